import pytest

import make_cases as mc
from clic_model import exchange
from clic_model.core import simulate
from clic_model.exchange import CaseError
from clic_model.record import Run

LAYERS = 4
HEADER = 100
CASES = mc.ROOT / "tests" / "cases_layers4"


def record_run(delay, gap=0):
    """One data record of 26 bits a subcarrier and its symbol, delay cycles after the header."""
    traffic = mc.Traffic("unit", LAYERS, 11)
    channel = mc.Channel(traffic.rng, LAYERS)
    traffic.throwaway()
    grid = traffic.record(mc.tag(1, 1), 0, [Run(0, 127, 15, (2, 3, 1, 3), 1, 77)], not_before=HEADER)
    if gap:
        before, last, word = traffic.xch[-1]
        traffic.xch[-1] = (before + gap, last, word)
    traffic.symbol(HEADER + delay, mc.tag(1, 1), grid, channel, 0, [(0, 16)])
    traffic.finish()
    return simulate(traffic.case(), LAYERS)


def test_record_on_the_interface_figure_is_on_time():
    result = record_run(exchange.RECORD_CYCLES + 1)
    assert result.flags["late"] == 0
    assert [value & 0b10 for value in result.reads.values()] == [0]


def test_record_a_cycle_short_of_the_figure_is_refused():
    with pytest.raises(CaseError):
        record_run(exchange.RECORD_CYCLES)


def test_record_with_a_gap_has_no_figure():
    with pytest.raises(CaseError):
        record_run(exchange.RECORD_CYCLES + 1, gap=2)


def test_mixes_files_are_current(tmp_path):
    case, result = mc.build("mixes", LAYERS)
    assert result.flags["late"] == 0
    case.write(tmp_path)
    for file in ("rx", "xch", "expect0", "expect1", "events", "count"):
        assert (tmp_path / f"{file}.hex").read_text() == (CASES / "mixes" / f"{file}.hex").read_text()


# runs of tests/cases_pause written at four layers, python3 model/make_cases.py --pause --layers 4
PAUSE_RUNS = ["skipped_symbol", "skipped_slot", "skipped_queue3", "skipped_queue6"]


@pytest.mark.parametrize("name", PAUSE_RUNS)
def test_pause_files_are_current(name, tmp_path):
    case, result = mc.build(name, LAYERS)
    assert [record.header.tag for record in result.symbol_records] == [symbol.tag for symbol in result.symbols]
    assert result.flags == {"bypass": 0, "late": 0, "no_estimate": 0, "lane_error": 0}
    case.write(tmp_path)
    for file in ("rx", "xch", "expect0", "expect1", "events", "count"):
        assert (tmp_path / f"{file}.hex").read_text() == (CASES / name / f"{file}.hex").read_text()
