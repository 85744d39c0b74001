import numpy as np
import pytest

import make_cases as mc
from clic_model import exchange
from clic_model.core import simulate
from clic_model.exchange import CaseError, SymbolStart, next_symbol, symbols_before
from clic_model.fixed import tag_after
from clic_model.record import Run

LAYERS = 2
SLOT = mc.PAUSE_SLOT
STEP = exchange.SYMBOL_CYCLES
GUARD = exchange.BEHIND_GUARD
NEW = 2 * mc.SUBCARRIERS
HEADER = 100

# Symbols from the position's start, two before symbol 3 of slot count SLOT, to symbol 2 of
# slot count SLOT + 3
TO_NEXT_DMRS = 3 * 14 + 1


def flags(result, lane=0):
    return np.array([(word >> 45) & 0xF for word in result.expect[lane]])


def test_position_steps_through_symbols_and_slot_counts():
    assert [next_symbol(value) for value in (0x00, 0x0C, 0x0D, 0xFD)] == [0x01, 0x0D, 0x10, 0x00]
    assert [symbols_before(value, 2) for value in (0x33, 0x31, 0x30, 0x00)] == [0x31, 0x2D, 0x2C, 0xFC]
    position = symbols_before(mc.tag(SLOT, 3), exchange.POSITION_LAG)
    for _ in range(TO_NEXT_DMRS):
        position = next_symbol(position)
    assert position == mc.tag(SLOT + 3, 2)


def short_record(traffic, value, not_before, split=None):
    return traffic.record(value, 0, [Run(0, 7, mc.every_port(traffic.layers), (0, 0, 0, 0), 1, 81)],
                          not_before=not_before, split=split)


def ready_record(offset):
    """A short record for symbol 2 of slot count SLOT + 3, sent HEADER cycles after slot count
    SLOT, and its symbol offset cycles after the instant the input's position reaches that tag,
    with a pause between. The position starts at the first beat of symbol 3 of slot count SLOT."""
    traffic = mc.Traffic("unit", LAYERS, 21)
    channel = mc.Channel(traffic.rng, LAYERS)
    end = mc.before_pause(traffic, channel)
    value = mc.tag(SLOT + 3, 2)
    grid = short_record(traffic, value, end + HEADER)
    behind = traffic.starts[1][0] + 1 + exchange.position_cycles(mc.tag(SLOT, 3), value)
    start = mc.hold_to(traffic, end + 3000, behind + offset)
    traffic.symbol(start, value, grid, channel, mc.THETA_1US, [(0, 16)])
    traffic.finish()
    return simulate(traffic.case(), LAYERS)


# A ready record is emptied once the pause's input position reaches its tag, unless its symbol
# takes it by then. Within the guard of that instant the case is refused.
@pytest.mark.parametrize("offset, outcome", [
    (-GUARD - 1, "used"),
    (-GUARD, "refused"),
    (0, "refused"),
    (GUARD, "refused"),
    (GUARD + 1, "late"),
])
def test_ready_record_is_emptied_as_the_position_reaches_it(offset, outcome):
    if outcome == "refused":
        with pytest.raises(CaseError, match="falls behind the input at a symbol start"):
            ready_record(offset)
        return
    result = ready_record(offset)
    f = flags(result)
    assert (f[:NEW] == 0).all()
    if outcome == "used":
        # after the pause the symbol has no estimates
        assert (f[NEW:NEW + 96] == 0b0101).all() and (f[NEW + 96:] == 0).all()
        assert list(result.reads.values()) == [0b100000]
    else:
        # emptied without a status bit, so only late_symbol is set
        assert (f[NEW:] == 0b0011).all()
        assert list(result.reads.values()) == [0b10]


def filling_record(rest):
    """The header of a short record for symbol 2 of slot count SLOT + 3 sent HEADER cycles after
    slot count SLOT and claimed, the rest of it rest cycles after the instant the input's
    position reaches its tag, and its symbol 6,000 cycles after the rest."""
    traffic = mc.Traffic("unit", LAYERS, 22)
    channel = mc.Channel(traffic.rng, LAYERS)
    end = mc.before_pause(traffic, channel)
    value = mc.tag(SLOT + 3, 2)
    behind = traffic.starts[1][0] + 1 + exchange.position_cycles(mc.tag(SLOT, 3), value)
    after = mc.hold_to(traffic, end + 3000, behind + rest)
    grid = short_record(traffic, value, end + HEADER, split=(1, after))
    start = mc.hold_to(traffic, after + 1, behind + rest + 6000)
    traffic.symbol(start, value, grid, channel, mc.THETA_1US, [(0, 16)])
    traffic.finish()
    return simulate(traffic.case(), LAYERS)


def test_filling_record_completed_before_the_position_reaches_it_is_used():
    # its symbol comes after the position has reached the tag, so a record completed then is
    # emptied while ready; here the symbol comes before
    with pytest.raises(CaseError, match="falls behind the input at a symbol start|is neither"):
        filling_record(-6000)
    result = filling_record(-30000)
    f = flags(result)
    assert (f[NEW:NEW + 96] == 0b0101).all() and (f[NEW + 96:] == 0).all()
    assert list(result.reads.values()) == [0b100000]


def test_filling_record_completed_behind_the_position_is_emptied():
    result = filling_record(10000)
    f = flags(result)
    assert (f[:NEW] == 0).all() and (f[NEW:] == 0b0011).all()
    assert list(result.reads.values()) == [0b10]


@pytest.mark.parametrize("layers", [2, 4])
def test_waiting_header_is_discarded_when_the_position_passes_it(layers):
    """The exchange pass takes the symbol starts and the pause as given. Both grid slots stay in
    use, the symbols having no next start, so the header of a third record waits until the
    position, stepping on from the last symbol, reaches its tag, three steps on and before the
    pause. It is then read up to its TLAST and discarded with stale_record, and the header of a
    fourth record, offered after the pause, is stale as it comes."""
    traffic = mc.Traffic("unit", layers, 23)
    traffic.throwaway()
    pause = 10100 + exchange.PAUSE_CYCLES
    for symbol in (1, 2, 3, 4):
        traffic.record(mc.tag(1, symbol), 0, [Run(0, 7, mc.every_port(layers), (1, 1, 1, 1), 1, 90 + symbol)],
                       not_before={1: 0, 2: 0, 3: 20000, 4: pause + 1000}[symbol])
    symbols = [SymbolStart(10000, mc.tag(1, 1)), SymbolStart(10100, mc.tag(1, 2))]
    result = exchange.analyse(traffic.xch, symbols, [], layers, pauses=[pause])

    used, taken, waiting, behind = result.records
    assert [used.symbol, taken.symbol] == [0, 1]
    assert (waiting.outcome, waiting.reason) == ("stale", "behind")
    assert (behind.outcome, behind.reason) == ("stale", "")
    assert result.symbol_records == [used, taken]
    reached = 10100 + 1 + exchange.position_cycles(mc.tag(1, 2), mc.tag(1, 3))
    assert waiting.header_cycle == 20000 and waiting.expiry_cycle == reached
    assert behind.header_cycle == pause + 1000
    assert [name for name, _, _ in result.events] == ["stale_record", "stale_record"]
    assert result.events[0][1] == reached
    assert result.events[1][1] > result.events[0][1]


def test_header_waits_until_the_position_passes_it_without_a_pause():
    # as above with no pause: the position, stepping on from the last symbol in running
    # traffic, passes the waiting header's tag, which is then discarded
    traffic = mc.Traffic("unit", LAYERS, 23)
    traffic.throwaway()
    for symbol in (1, 2, 3):
        traffic.record(mc.tag(1, symbol), 0, [Run(0, 7, mc.every_port(LAYERS), (1, 1, 1, 1), 1, 90 + symbol)],
                       not_before=20000 if symbol >= 3 else 0)
    symbols = [SymbolStart(10000, mc.tag(1, 1)), SymbolStart(10100, mc.tag(1, 2))]
    result = exchange.analyse(traffic.xch, symbols, [], LAYERS)
    assert result.records[2].expiry_cycle == 10100 + 1 + exchange.position_cycles(mc.tag(1, 2), mc.tag(1, 3))
    assert result.last_accept < np.inf


@pytest.mark.parametrize("name", ["early_records", "early_records_long", "skipped_symbol", "skipped_slot",
                                  "skipped_queue3", "skipped_queue6"])
def test_records_across_silences_are_used_by_their_own_symbols(name):
    case, result = mc.build(name, LAYERS)
    tags = [symbol.tag for symbol in result.symbols]
    assert [record.header.tag for record in result.symbol_records] == tags
    assert result.flags == {"bypass": 0, "late": 0, "no_estimate": 0, "lane_error": 0}
    assert list(result.reads.values()) == [0]


@pytest.mark.parametrize("name, symbols, unused", [
    # the record of symbol 4 of slot count SLOT is emptied at the pause, and symbol 4 of slot
    # count SLOT + 16 takes its own record
    ("skipped_symbol", 11, [mc.tag(SLOT, 4)]),
    # the records of the skipped slot are emptied as the position passes them, and slot count
    # SLOT + 19 takes its own
    ("skipped_slot", 10, [mc.tag(SLOT + 3, 2), mc.tag(SLOT + 3, 3)]),
    ("skipped_queue3", 11, [mc.tag(SLOT + 3, number) for number in (2, 3, 4)]),
    ("skipped_queue6", 11, [mc.tag(SLOT + 3, number) for number in range(2, 8)]),
])
def test_records_of_skipped_symbols_fall_behind(name, symbols, unused):
    _, result = mc.build(name, LAYERS)
    assert len(result.symbols) == symbols
    left = [record for record in result.records if record.symbol < 0]
    assert [record.header.tag for record in left] == unused
    assert all(record.outcome == "good" for record in left)
    assert not any(name == "stale_record" for name, _, _ in result.events)


def test_queued_records_fall_behind_one_symbol_apart():
    # each record of the skipped slot is emptied as the position reaches its tag, one symbol after
    # the one before it, long before the traffic comes back
    _, result = mc.build("skipped_queue6", LAYERS)
    left = [record for record in result.records if record.symbol < 0]
    assert np.diff([record.expiry_cycle for record in left]).tolist() == [
        exchange.step_cycles(mc.tag(SLOT + 3, number)) for number in range(2, 7)]
    first = next(record for record in result.records if record.symbol >= 0 and record.header.tag ==
                 mc.tag(SLOT + 13, 2))
    assert left[-1].expiry_cycle < first.header_cycle


def test_skipped_slot_records_sent_together_are_used_as_they_come():
    # The data record's header follows the DMRS record at once and waits for the slot that the
    # DMRS record frees, a symbol before its own tag falls behind, so the case has one outcome.
    result = simulate(mc.skipped_slot(LAYERS, together=True).case(), LAYERS)
    assert result.flags == {"bypass": 0, "late": 0, "no_estimate": 0, "lane_error": 0}


def test_position_never_passes_a_record_within_the_allowed_lead():
    # A record offered less than RECORD_LEAD_LIMIT cycles before its symbol, which comes within the
    # interface's window after the last symbol before the pause, reads as after the position.
    last = mc.tag(SLOT, 3)
    for n in range(30, 260):
        symbol = last
        for _ in range(n):
            symbol = next_symbol(symbol)
        latest = (n + exchange.POSITION_LAG) * STEP - 1
        earliest = (n - 3) * STEP
        for arrival in (earliest, latest):
            offer = max(0, arrival - exchange.RECORD_LEAD_LIMIT + 1)
            position = symbols_before(last, exchange.POSITION_LAG)
            for _ in range((offer - 1) // STEP):
                position = next_symbol(position)
            assert tag_after(symbol, position), (n, arrival)
