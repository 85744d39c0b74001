import pytest

import make_cases as mc
from clic_model.core import simulate
from clic_model.exchange import CaseError
from clic_model.ring import (CORE_RESET, END, HOLD_OFF, QUIET_LAST, READ, REQUEST_LEAD, RING_RESET, WRITE,
                             Ring)

LAYERS = 2
CASES = mc.ROOT / "tests" / "cases_clear_reset"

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


def clear_run(delay, resume=0, idle=False):
    traffic = mc.Traffic("unit", LAYERS, 13)
    traffic.throwaway()
    mc.clear_under_reset(traffic, 1000, mc.tag(1, 0), (0, 16), delay, 16, idle=idle, resume=resume)
    traffic.finish(reads=())
    return simulate(traffic.case(), LAYERS)


@pytest.mark.parametrize("delay, idle", [(EARLIEST, False), (50, True), (66, False), (120, True)])
def test_clear_under_way_at_a_core_reset_keeps_the_events_after_it(delay, idle):
    # lane_error and late_symbol, both raised after the reset
    assert list(clear_run(delay, idle=idle).reads.values()) == [0b11]


def test_clear_that_the_reset_may_hold_back_is_refused():
    with pytest.raises(CaseError):
        clear_run(EARLIEST - 1)


def test_clear_held_back_is_accepted_when_the_events_come_after_it_lands():
    assert list(clear_run(20, resume=650).reads.values()) == [0b11]


def test_clear_reset_files_are_current(tmp_path):
    assert mc.CLEAR_RESET_FIRST == EARLIEST
    case, result = mc.build("clear_reset", LAYERS)
    assert set(result.reads.values()) == {0b11}
    case.write(tmp_path)
    for file in ("rx", "xch", "expect0", "expect1", "events", "count"):
        assert (tmp_path / f"{file}.hex").read_text() == (CASES / "clear_reset" / f"{file}.hex").read_text()
