import pytest

from clic_model.exchange import CaseError
from clic_model.ring import (CORE_RESET, END, HOLD_OFF, QUIET_LAST, READ, REQUEST_LEAD, RING_RESET, WRITE,
                             Ring)

# the earliest core reset after a quiet clear's event that can no longer hold the clear back
EARLIEST = QUIET_LAST - REQUEST_LEAD - HOLD_OFF


def status_read(reset, mark, kind=CORE_RESET):
    """Status read long after a clear of every bit at cycle 1000, a reset reset cycles after
    it and a late_symbol event at cycle 1000 + mark."""
    length = 16 if kind == CORE_RESET else 8
    events = [(1000, WRITE, (0x05 << 16) | 0x3F), (1000 + reset, kind, length),
              (3000, READ, 0x05 << 16), (4000, END, 0)]
    ring = Ring(events)
    return ring.status_value([("late_symbol", 1000 + mark, 1000 + mark + 4)], ring.reads[0])


def test_read_that_depends_on_when_the_clear_lands_is_refused():
    # the reset may hold the clear back until after the event
    with pytest.raises(CaseError, match="depends on whether a clear"):
        status_read(EARLIEST - 1, 43)


def test_read_that_every_landing_leaves_alike_is_accepted():
    # the event comes after the latest landing, or the clear acts before the reset or never
    assert status_read(20, 700) == 0b10
    assert status_read(EARLIEST, 80) == 0b10
    assert status_read(100, 130) == 0b10


def test_clear_meeting_a_ring_reset_is_refused():
    with pytest.raises(CaseError, match="meets the ring reset"):
        status_read(150, 300, kind=RING_RESET)
