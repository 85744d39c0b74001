import numpy as np
import pytest

import make_cases as mc
from clic_model import exchange
from clic_model.core import Clock, simulate
from clic_model.exchange import CaseError
from clic_model.record import Run
from clic_model.ring import END, PAUSE

LAYERS = 2
SLOT = mc.PAUSE_SLOT
LIMIT = exchange.PAUSE_CYCLES - 1
NEW = 2 * mc.SUBCARRIERS


def flags(result, lane=0):
    return np.array([(word >> 45) & 0xF for word in result.expect[lane]])


def run(traffic):
    return simulate(traffic.case(), LAYERS)


def test_clock_holds_the_case_at_each_pause():
    clock = Clock([(100, PAUSE, 50), (200, END, 0), (300, PAUSE, 20)])
    assert clock.holds == [(100, 150), (350, 370)]
    assert [clock.time(cycle) for cycle in (99, 100, 299, 300)] == [99, 150, 349, 370]
    assert [clock.cycle(time) for time in (99, 120, 150, 151, 360, 371)] == [99, 100, 100, 101, 300, 301]


# Symbol 5 after idle cycles without a received beat, its record sent 20 cycles after the
# last beat. A pause comes from 2^20 - 1 idle cycles on, when the record has been claimed.
# Within the guard of that count the case is refused. On either side of it symbol 5 comes
# about 29 symbols after symbol 3, far later than the slot count allows: the input's position
# passes tag {SLOT, 5} four steps after symbol 3, in running traffic as through a pause, so
# the record is emptied or stale and the generator finds none.
@pytest.mark.parametrize("idle, outcome", [
    (LIMIT - exchange.PAUSE_GUARD - 1, "behind"),
    (LIMIT - exchange.PAUSE_GUARD, "refused"),
    (LIMIT, "refused"),
    (LIMIT + exchange.PAUSE_GUARD, "refused"),
    (LIMIT + exchange.PAUSE_GUARD + 1, "behind"),
])
def test_pause_from_the_limit_count(idle, outcome):
    if outcome == "refused":
        with pytest.raises(CaseError, match="near the pause"):
            run(mc.pause_estimates(LAYERS, idle=idle))
        return
    if outcome == "behind":
        with pytest.raises(ValueError, match="no record"):
            mc.pause_estimates(LAYERS, idle=idle)
        return
    f = flags(run(mc.pause_estimates(LAYERS, idle=idle)))
    assert len(f) == NEW + mc.SUBCARRIERS
    assert (f[:NEW] == 0).all()
    assert (f[NEW:] == (0 if outcome == "cancelled" else 0b0101)).all()


def test_pause_clears_the_estimates():
    result = run(mc.pause_estimates(LAYERS))
    f = flags(result)
    assert (f[:NEW] == 0).all() and (f[NEW:] == 0b0101).all()
    assert list(result.reads.values()) == [0b100000]


def test_records_after_a_pause_are_not_stale():
    result = run(mc.pause_records(LAYERS))
    assert (flags(result) == 0).all()
    assert list(result.reads.values()) == [0]


def test_records_after_a_short_gap_are_stale():
    # the record of the new slot's DMRS symbol is stale against symbol 3 without a pause
    with pytest.raises(ValueError, match="no record"):
        mc.pause_records(LAYERS, idle=LIMIT - 1000)


def claimed(offset, hold=exchange.PAUSE_CYCLES - 3000, slot=SLOT + 2):
    """A short record of symbol 5 of slot count slot claimed offset cycles after the pause instant,
    its symbol later. Slot count SLOT + 2 follows the free-running count through the pause."""
    traffic = mc.Traffic("unit", LAYERS, 13)
    channel = mc.Channel(traffic.rng, LAYERS)
    end = mc.before_pause(traffic, channel)
    traffic.pause(end, hold)

    # the last beat is at case cycle end - 1, and case cycle end + 2,999 runs at its time + 2^20
    header = end - 1 + exchange.PAUSE_CYCLES - hold + offset
    grid = traffic.record(mc.tag(slot, 5), 0, [Run(0, 7, mc.every_port(LAYERS), (0, 0, 0, 0), 1, 77)],
                          not_before=header)
    traffic.symbol(header + 6000, mc.tag(slot, 5), grid, channel, mc.THETA_1US, [(0, 16)])
    traffic.finish()
    return run(traffic)


def test_record_claimed_before_the_pause_is_kept():
    f = flags(claimed(-100))
    assert (f[:NEW] == 0).all() and (f[NEW:NEW + 96] == 0b0101).all() and (f[NEW + 96:] == 0).all()


def test_record_claimed_before_the_pause_behind_its_position_is_emptied():
    # tag {SLOT, 5} is after the current symbol {SLOT, 3} until the pause, and behind the
    # input's position from the pause on
    f = flags(claimed(-100, slot=SLOT))
    assert (f[:NEW] == 0).all() and (f[NEW:] == 0b0011).all()


def test_record_claimed_after_the_pause_is_used_without_estimates():
    f = flags(claimed(100))
    assert (f[:NEW] == 0).all() and (f[NEW:NEW + 96] == 0b0101).all() and (f[NEW + 96:] == 0).all()


def test_record_claimed_at_the_pause_is_refused():
    with pytest.raises(CaseError):
        claimed(0)


def ready_before(slots, ahead=None):
    """A short record of symbol 5 of slot count SLOT + ahead ready before a pause of slots slots,
    its symbol after it; ahead is slots by default, as the free-running slot count has it."""
    ahead = slots if ahead is None else ahead
    traffic = mc.Traffic("unit", LAYERS, 14)
    channel = mc.Channel(traffic.rng, LAYERS)
    end = mc.before_pause(traffic, channel)
    grid = traffic.record(mc.tag(SLOT + ahead, 5), 0, [Run(0, 7, mc.every_port(LAYERS), (0, 0, 0, 0), 1, 78)],
                          not_before=end - 1400)
    traffic.pause(end, slots * mc.SLOT_CYCLES)
    traffic.symbol(end + 6000, mc.tag(SLOT + ahead, 5), grid, channel, mc.THETA_1US, [(0, 16)])
    traffic.finish()
    return run(traffic)


def test_record_ready_before_the_pause_is_kept():
    # its tag, three slot counts on, stays after the input's position through the pause
    result = ready_before(3)
    f = flags(result)
    assert (f[:NEW] == 0).all() and (f[NEW:NEW + 96] == 0b0101).all() and (f[NEW + 96:] == 0).all()
    assert list(result.reads.values()) == [0b100000]


def test_record_sent_ten_slots_early_is_emptied():
    # sent about 5,000,000 cycles before its symbol, more than the interface allows: its tag, ten
    # slot counts after the current symbol, reads as behind it, so the record is stale
    assert 10 * mc.SLOT_CYCLES > exchange.RECORD_LEAD_LIMIT
    result = ready_before(10)
    f = flags(result)
    assert (f[:NEW] == 0).all() and (f[NEW:] == 0b0011).all()
    assert list(result.reads.values()) == [0b1010]


def test_record_ready_before_a_pause_behind_its_position_is_emptied():
    # tag {SLOT, 5} after a pause of ten slots: the position passes it at the pause, and the
    # record is emptied without a status bit, so symbol 5 is late
    result = ready_before(10, ahead=0)
    f = flags(result)
    assert (f[:NEW] == 0).all() and (f[NEW:] == 0b0011).all()
    assert list(result.reads.values()) == [0b10]


def test_exchange_beat_waiting_at_a_pause_is_refused():
    traffic = mc.Traffic("unit", LAYERS, 15)
    channel = mc.Channel(traffic.rng, LAYERS)
    end = mc.before_pause(traffic, channel)
    traffic.record(mc.tag(SLOT, 5), 0, [Run(0, 7, mc.every_port(LAYERS), (0, 0, 0, 0), 1, 79)],
                   not_before=end - 500)
    traffic.pause(end, 10 * mc.SLOT_CYCLES)
    traffic.finish()
    with pytest.raises(CaseError, match="wait at the pause"):
        run(traffic)


def test_ring_event_near_a_pause_is_refused():
    traffic = mc.pause_estimates(LAYERS)
    pause = next(cycle for cycle, kind, _ in traffic.events if kind == PAUSE)
    traffic.read(pause - 500, 0x07)
    with pytest.raises(CaseError, match="near the pause"):
        run(traffic)


@pytest.mark.parametrize("name", list(mc.PAUSE_RUNS))
def test_pause_case_files_are_current(name, tmp_path):
    case, _ = mc.build(name, mc.num_layers())
    case.write(tmp_path)
    for file in ("rx", "xch", "expect0", "expect1", "events", "count"):
        assert (tmp_path / f"{file}.hex").read_text() == (mc.PAUSE_CASES / name / f"{file}.hex").read_text()
