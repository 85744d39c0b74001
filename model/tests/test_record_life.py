import numpy as np
import pytest

import make_cases as mc
from clic_model import exchange
from clic_model.core import simulate
from clic_model.exchange import CaseError, SymbolStart
from clic_model.record import Run

LAYERS = 2
SLOT = mc.PAUSE_SLOT
LIFE = exchange.RECORD_LIFE
GUARD = exchange.LIFE_GUARD
NEW = 2 * mc.SUBCARRIERS
HEADER = 100


def flags(result, lane=0):
    return np.array([(word >> 45) & 0xF for word in result.expect[lane]])


def short_record(traffic, not_before, split=None):
    return traffic.record(mc.tag(SLOT, 5), 0, [Run(0, 7, mc.every_port(traffic.layers), (0, 0, 0, 0), 1, 81)],
                          not_before=not_before, split=split)


def ready_record(delay):
    """A short record of symbol 5 sent HEADER cycles after slot count SLOT, with the parser and the
    regenerator idle, so that its header reaches the head of the buffer as it is accepted. Its
    symbol comes delay cycles after that, with a pause between them."""
    traffic = mc.Traffic("unit", LAYERS, 21)
    channel = mc.Channel(traffic.rng, LAYERS)
    end = mc.before_pause(traffic, channel)
    grid = short_record(traffic, end + HEADER)
    start = mc.hold_to(traffic, end + 3000, end + HEADER + delay)
    traffic.symbol(start, mc.tag(SLOT, 5), grid, channel, mc.THETA_1US, [(0, 16)])
    traffic.finish()
    return simulate(traffic.case(), LAYERS)


# A ready record is emptied at the age RECORD_LIFE, unless a symbol takes it by then. Within
# the guard of that instant the case is refused.
@pytest.mark.parametrize("delay, outcome", [
    (LIFE - GUARD - 1, "used"),
    (LIFE - GUARD, "refused"),
    (LIFE, "refused"),
    (LIFE + GUARD, "refused"),
    (LIFE + GUARD + 1, "late"),
])
def test_ready_record_expires_at_its_life(delay, outcome):
    if outcome == "refused":
        with pytest.raises(CaseError, match="expires at a symbol start"):
            ready_record(delay)
        return
    result = ready_record(delay)
    f = flags(result)
    assert (f[:NEW] == 0).all()
    if outcome == "used":
        # after the pause the symbol has no estimates
        assert (f[NEW:NEW + 96] == 0b0101).all() and (f[NEW + 96:] == 0).all()
        assert list(result.reads.values()) == [0b100000]
    else:
        # emptied by age without a status bit, so only late_symbol is set
        assert (f[NEW:] == 0b0011).all()
        assert list(result.reads.values()) == [0b10]


def filling_record(rest):
    """The header of a short record of symbol 5 sent HEADER cycles after slot count SLOT and claimed,
    the rest of it rest cycles later, and its symbol 6,000 cycles after that."""
    traffic = mc.Traffic("unit", LAYERS, 22)
    channel = mc.Channel(traffic.rng, LAYERS)
    end = mc.before_pause(traffic, channel)
    offer = end + HEADER
    after = mc.hold_to(traffic, end + 3000, offer + rest)
    grid = short_record(traffic, offer, split=(1, after))
    start = mc.hold_to(traffic, after + 1, offer + rest + 6000)
    traffic.symbol(start, mc.tag(SLOT, 5), grid, channel, mc.THETA_1US, [(0, 16)])
    traffic.finish()
    return simulate(traffic.case(), LAYERS)


def test_filling_record_completed_within_its_life_is_used():
    result = filling_record(LIFE - 100000)
    f = flags(result)
    assert (f[NEW:NEW + 96] == 0b0101).all() and (f[NEW + 96:] == 0).all()
    assert list(result.reads.values()) == [0b100000]


def test_filling_record_completed_after_its_life_is_emptied():
    result = filling_record(LIFE + 10000)
    f = flags(result)
    assert (f[:NEW] == 0).all() and (f[NEW:] == 0b0011).all()
    assert list(result.reads.values()) == [0b10]


@pytest.mark.parametrize("layers", [2, 4])
def test_waiting_header_is_discarded_at_its_life(layers):
    """The exchange pass takes the symbol starts as given. Here both grid slots stay in use, the
    symbols having no next start, so the header of a third record waits until its age reaches
    RECORD_LIFE and is then read up to its TLAST and discarded with stale_record, and the header
    of a fourth record waits in turn. In a case made from lanes a header never waits that long:
    a symbol's slot frees when the next symbol's first beat leaves, and a record ready in the
    other slot expires before any header behind it."""
    traffic = mc.Traffic("unit", layers, 23)
    traffic.throwaway()
    for symbol in (1, 2, 3, 4):
        traffic.record(mc.tag(1, symbol), 0, [Run(0, 7, mc.every_port(layers), (1, 1, 1, 1), 1, 90 + symbol)],
                       not_before=20000 if symbol >= 3 else 0)
    symbols = [SymbolStart(10000, mc.tag(1, 1)), SymbolStart(10100, mc.tag(1, 2))]
    result = exchange.analyse(traffic.xch, symbols, [], layers)

    used, taken, waiting, behind = result.records
    assert [used.symbol, taken.symbol] == [0, 1]
    assert (waiting.outcome, waiting.reason) == ("stale", "expired")
    assert (behind.outcome, behind.reason) == ("stale", "expired")
    assert result.symbol_records == [used, taken]

    # the header is accepted at once into the input buffer, and the regenerator is idle, so its
    # age starts then in both bounds
    assert waiting.header_cycle == 20000 and waiting.expiry_cycle == 20000 + LIFE
    assert behind.header_cycle > waiting.expiry_cycle
    assert [name for name, _, _ in result.events] == ["stale_record", "stale_record"]
    assert result.events[0][1] == 20000 + LIFE
    assert result.events[1][1] > result.events[0][1]


@pytest.mark.parametrize("name", ["early_records", "early_records_long", "skipped_symbol", "skipped_slot"])
def test_records_across_silences_are_used_by_their_own_symbols(name):
    case, result = mc.build(name, LAYERS)
    tags = [symbol.tag for symbol in result.symbols]
    assert [record.header.tag for record in result.symbol_records] == tags
    assert result.flags == {"bypass": 0, "late": 0, "no_estimate": 0, "lane_error": 0}
    assert list(result.reads.values()) == [0]


@pytest.mark.parametrize("name, symbols, unused", [
    # the record of symbol 4 of slot count SLOT expires, and symbol 4 of slot count SLOT + 16
    # takes its own record
    ("skipped_symbol", 11, [mc.tag(SLOT, 4)]),
    # both records of the skipped slot expire, and slot count SLOT + 19 takes its own
    ("skipped_slot", 10, [mc.tag(SLOT + 3, 2), mc.tag(SLOT + 3, 3)]),
])
def test_records_of_skipped_symbols_expire(name, symbols, unused):
    _, result = mc.build(name, LAYERS)
    assert len(result.symbols) == symbols
    left = [record for record in result.records if record.symbol < 0]
    assert [record.header.tag for record in left] == unused
    assert all(record.outcome == "good" for record in left)
    assert not any(name == "stale_record" for name, _, _ in result.events)


def test_skipped_slot_records_sent_together_are_refused():
    # The data record's header follows the DMRS record at once and waits for a slot, so the DMRS
    # record's expiry, which frees its slot, comes within the guard of the header's own.
    with pytest.raises(CaseError, match="may expire as a slot frees"):
        simulate(mc.skipped_slot(LAYERS, together=True).case(), LAYERS)
