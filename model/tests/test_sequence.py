import numpy as np
import pytest

import make_cases as mc
from clic_model.core import simulate
from clic_model.exchange import CaseError
from clic_model.fixed import SUBCARRIERS, tag_after
from clic_model.record import Grid, Run

LAYERS = 2
START = 4500


def dmrs_traffic(gaps=None, lane_gaps=None, theta=0):
    traffic = mc.Traffic("unit", LAYERS, 5)
    channel = mc.Channel(traffic.rng, LAYERS)
    traffic.throwaway()
    grid = traffic.record(mc.tag(1, 0), 1, [Run(0, 127, 3, (0, 0, 0, 0), 1, 99)])
    end = traffic.symbol(START, mc.tag(1, 0), grid, channel, theta, [(0, 16)], gaps=gaps,
                         lane_gaps=lane_gaps)
    return traffic, end


def run(traffic):
    traffic.finish(reads=())
    return simulate(traffic.case(), LAYERS)


def flags(result, lane=0):
    return np.array([(word >> 45) & 0xF for word in result.expect[lane]])


def test_bundle_late_only_for_gap_inside():
    traffic, _ = dmrs_traffic(gaps={48 * 3 + 20: 1, 48 * 6: 40, 48 * 9 + 47: 1})
    result = run(traffic)
    late = flags(result) == 0b0101
    bundles = sorted(set((np.nonzero(late)[0] // 48).tolist()))
    assert bundles == [3, 9]
    # ports 0 and 1 occupy only the even REs of the DMRS symbol
    assert late.sum() == 48


def test_gap_before_bundle_start_is_harmless():
    # the load waits for subcarrier 48b itself, so only a gap after it delays the bundle
    traffic, _ = dmrs_traffic(gaps={48 * 4: 40, 48 * 7 + 1: 1})
    result = run(traffic)
    assert ((flags(result) == 0b0101).nonzero()[0] // 48).tolist() == [7] * 24


def test_slip_flags_both_lanes():
    traffic, _ = dmrs_traffic(gaps={480: 16}, lane_gaps={1: {480: 1}})
    result = run(traffic)
    for lane in (0, 1):
        f = flags(result, lane)
        assert (f[:480] == 0).all() and (f[480:] == 0b1001).all()


def test_slip_inside_an_anchor_has_no_reading():
    traffic, _ = dmrs_traffic(lane_gaps={1: {490: 1}})
    with pytest.raises(CaseError):
        run(traffic)


def cut_traffic(beats, follow, idle=0):
    """A data symbol whose last sweep is cut by TLAST, followed by a DMRS or a data sweep."""
    traffic = mc.Traffic("unit", LAYERS, 8)
    channel = mc.Channel(traffic.rng, LAYERS)
    every = mc.every_port(LAYERS)
    traffic.throwaway()
    dmrs = traffic.record(mc.tag(1, 0), 1, [Run(0, 127, every, (0, 0, 0, 0), 1, 41)])
    data = traffic.record(mc.tag(1, 1), 0, [Run(0, 7, every, (0, 0, 0, 0), 1, 42)])
    cycle = traffic.symbol(traffic.ready(mc.tag(1, 0)), mc.tag(1, 0), dmrs, channel, 0, [(0, 16)])
    one = max(cycle, traffic.ready(mc.tag(1, 1)))
    following = traffic.record(mc.tag(2, 0), 1, [Run(0, 127, every, (0, 0, 0, 0), 1, 43)])
    traffic.starts.append((one, mc.tag(1, 1)))
    cycle = one
    for length in (SUBCARRIERS, SUBCARRIERS, SUBCARRIERS, beats):
        values = [traffic.received(data, channel, antenna, 0) for antenna in (0, 16)]
        cycle = traffic.sweep(cycle, mc.tag(1, 1), (0, 16), values, length=length)
    cycle += idle
    if follow == "dmrs":
        assert traffic.ready(mc.tag(2, 0)) <= cycle
        traffic.symbol(cycle, mc.tag(2, 0), following, channel, 0, [(0, 16)])
    else:
        values = [traffic.received(data, channel, antenna, 0) for antenna in (0, 16)]
        traffic.sweep(cycle, mc.tag(1, 1), (0, 16), values)
    return run(traffic)


CUT = 4 * SUBCARRIERS


@pytest.mark.parametrize("beats, idle", [(50, 0), (66, 0), (71, 0), (70, 1)])
def test_cut_bundle_fails_when_the_next_dmrs_anchor_comes_before_its_load(beats, idle):
    result = cut_traffic(beats, "dmrs", idle)
    for lane in (0, 1):
        f = flags(result, lane)
        cut = f[CUT:CUT + beats]
        assert (cut[:48] == 0).all()
        assert (cut[48:-1] == 0b0101).all() and cut[-1] == 0b1001
        # the DMRS sweep behind the cut is estimated and cancelled as usual
        assert (f[CUT + beats:] == 0).all()
    assert "anchor_late" not in [event[0] for event in result.events]


@pytest.mark.parametrize("beats, idle", [(72, 0), (70, 2)])
def test_cut_bundle_is_cancelled_when_the_next_dmrs_anchor_comes_later(beats, idle):
    f = flags(cut_traffic(beats, "dmrs", idle))
    assert (f[CUT:CUT + beats - 1] == 0).all() and f[CUT + beats - 1] == 0b1001
    assert (f[CUT + beats:] == 0).all()


@pytest.mark.parametrize("beats, failed", [(49, False), (50, True), (53, True), (54, False)])
def test_next_data_sweep_takes_the_fetch_of_the_cut_bundle(beats, failed):
    f = flags(cut_traffic(beats, "data"))
    cut = f[CUT + 48:CUT + beats - 1]
    assert (cut == (0b0101 if failed else 0)).all() and f[CUT + beats - 1] == 0b1001
    assert (f[CUT + beats:] == 0).all()


@pytest.mark.parametrize("first_symbol, next_symbol", [(0, 1), (2, 4)])
def test_slot_count_back_after_a_pause_has_no_estimates(first_symbol, next_symbol):
    traffic = mc.Traffic("unit", LAYERS, 9)
    channel = mc.Channel(traffic.rng, LAYERS)
    traffic.throwaway()
    mc.paused_slot(traffic, channel, START, 2, first_symbol, next_symbol, theta=0)
    f = flags(run(traffic))
    assert len(f) == 4 * SUBCARRIERS
    # the old slot's data symbol is cancelled, the new slot's symbols are late or have no estimates
    assert (f[:2 * SUBCARRIERS] == 0).all()
    assert (f[2 * SUBCARRIERS:3 * SUBCARRIERS] == 0b0011).all()
    assert (f[3 * SUBCARRIERS:] == 0b0101).all()


@pytest.mark.parametrize("last_prb, refused", [(1, False), (3, True)])
def test_dmrs_sweep_cut_after_48_beats(last_prb, refused):
    # anchor 1 ends with the TLAST beat, so only REs that use it are left open
    traffic = mc.Traffic("unit", LAYERS, 11)
    channel = mc.Channel(traffic.rng, LAYERS)
    traffic.throwaway()
    grid = traffic.record(mc.tag(1, 0), 1, [Run(0, last_prb, 3, (0, 0, 0, 0), 1, 99)])
    start = traffic.ready(mc.tag(1, 0))
    traffic.starts.append((start, mc.tag(1, 0)))
    values = [traffic.received(grid, channel, antenna, 0) for antenna in (0, 16)]
    traffic.sweep(start, mc.tag(1, 0), (0, 16), values, length=48)
    if refused:
        with pytest.raises(CaseError):
            run(traffic)
    else:
        f = flags(run(traffic))
        assert (f[:47] == 0).all() and f[47] == 0b1001


def close_result(beats, second_theta):
    traffic = mc.Traffic("unit", LAYERS, 12)
    channel = mc.Channel(traffic.rng, LAYERS)
    traffic.throwaway()
    mc.close_boundaries(traffic, channel, START, 4, beats, 0x1800, second_theta)
    result = run(traffic)
    received = [traffic.rx[0][cycle] & 0xFFFFFFFF for cycle in sorted(traffic.rx[0])]
    return result, received


@pytest.mark.parametrize("beats", [48, 52])
def test_each_slot_leaves_with_the_set_of_its_own_boundary(beats):
    changed, received = close_result(beats, 0xA000)
    kept, _ = close_result(beats, 0x1800)
    cut = slice(1, 1 + beats)
    for lane in (0, 1):
        assert changed.expect[lane][cut] == kept.expect[lane][cut]
        assert changed.expect[lane][1 + beats:] != kept.expect[lane][1 + beats:]
    # the cut symbol's DMRS REs on PRBs 0 and 1 are cancelled
    for k in range(2, 24, 2):
        word = changed.expect[0][1 + k]
        assert (word >> 45) & 0xF == 0 and word & 0xFFFFFFFF != received[1 + k]


@pytest.mark.parametrize("lead", [12, 35])
def test_set_arriving_near_a_close_boundary_is_refused(lead, monkeypatch):
    monkeypatch.setattr(mc, "CLOSE_COMMIT_LEAD", lead)
    with pytest.raises(CaseError):
        close_result(48, 0xA000)


def test_core_reset_loses_beats_in_flight():
    traffic = mc.Traffic("unit", LAYERS, 5)
    channel = mc.Channel(traffic.rng, LAYERS)
    traffic.throwaway()
    grid = traffic.record(mc.tag(1, 0), 1, [Run(0, 127, 3, (0, 0, 0, 0), 1, 99)])
    values = [traffic.received(grid, channel, antenna, 0) for antenna in (0, 16)]
    traffic.sweep(START, mc.tag(1, 0), (0, 16), values, gaps={900: 14}, length=950, last_at=-1)
    traffic.core_reset(START + 975)
    result = run(traffic)
    f = flags(result)
    assert len(f) == 900
    # bundle 18 loads before its second anchor arrives, which the reset does not change
    assert (f[864:900:2] == 0b0101).all() and (f[:864] == 0).all()


def test_reset_guard():
    traffic, end = dmrs_traffic()
    traffic.core_reset(end + 70)
    with pytest.raises(CaseError):
        run(traffic)


def test_record_after_first_beat_is_late():
    traffic = mc.Traffic("unit", LAYERS, 6)
    channel = mc.Channel(traffic.rng, LAYERS)
    traffic.throwaway()
    grid = traffic.record(mc.tag(2, 0), 1, [Run(0, 63, 3)], not_before=START + 10)
    traffic.symbol(START, mc.tag(2, 0), grid, channel, 0, [(0, 16)])
    traffic.read(START + 3000, 0x05)
    result = run(traffic)
    assert (flags(result) == 0b0011).all()
    assert list(result.reads.values()) == [0b1010]


def test_record_near_the_margin_is_refused():
    traffic = mc.Traffic("unit", LAYERS, 7)
    channel = mc.Channel(traffic.rng, LAYERS)
    traffic.throwaway()
    grid = traffic.record(mc.tag(2, 0), 1, [Run(0, 63, 3)])
    traffic.symbol(traffic.ready(mc.tag(2, 0)) - 500, mc.tag(2, 0), grid, channel, 0, [(0, 16)])
    with pytest.raises(CaseError):
        run(traffic)


def test_configuration_waits_for_slot_boundary():
    traffic, end = dmrs_traffic()
    traffic.settings(end + 100, theta=1234)
    traffic.read(end + 1000, 0x07)
    second = traffic.symbol(end + 1500, mc.tag(2, 0), None, None, 0, [(1, 17)])
    traffic.read(second + 300, 0x07)
    result = run(traffic)
    assert [result.reads[index] for index in sorted(result.reads)] == [0, 1234]


def test_boundary_during_transfer_is_refused():
    traffic, end = dmrs_traffic()
    traffic.settings(end + 100, theta=1234)
    traffic.symbol(end + 400, mc.tag(2, 0), None, None, 0, [(1, 17)])
    with pytest.raises(CaseError):
        run(traffic)


def reset_traffic(delay):
    traffic, end = dmrs_traffic()
    traffic.settings(end + 100, theta=1234)
    second = traffic.symbol(end + 1000, mc.tag(2, 0), None, None, 0, [(1, 17)], length=96, last_at=-1)
    reset = second + 200
    traffic.core_reset(reset)
    boundary = reset + 16 + delay
    traffic.symbol(boundary, mc.tag(3, 0), None, None, 0, [(2, 18)], length=96, last_at=-1)
    traffic.read(boundary + 300, 0x07)
    return traffic


def test_boundary_before_the_set_is_asked_for_keeps_defaults():
    result = run(reset_traffic(20))
    assert list(result.reads.values()) == [0]


def test_boundary_while_the_set_may_arrive_is_refused():
    with pytest.raises(CaseError):
        run(reset_traffic(100))


def test_boundary_during_a_transfer_of_the_same_set_keeps_it():
    traffic, end = dmrs_traffic()
    traffic.settings(end + 100, theta=0)
    traffic.symbol(end + 400, mc.tag(2, 0), None, None, 0, [(1, 17)])
    traffic.read(end + 1500, 0x07)
    result = run(traffic)
    assert list(result.reads.values()) == [0]


def test_boundaries_after_both_resets_keep_the_defaults():
    traffic = mc.Traffic("unit", LAYERS, 5)
    traffic.core_reset(0)
    traffic.ring_reset(0)
    traffic.symbol(23, mc.tag(7, 0), None, None, 0, [(0, 16)], length=1, last_at=0)
    traffic.symbol(63, mc.tag(8, 0), None, None, 0, [(1, 17)], length=96, last_at=-1)
    traffic.read(800, 0x07)
    result = run(traffic)
    assert list(result.reads.values()) == [0]


def test_beats_while_tready_may_be_low_are_refused():
    with pytest.raises(CaseError):
        run(reset_traffic(3))


def test_write_for_another_node_changes_no_register():
    traffic, end = dmrs_traffic()
    traffic.pass_write(end + 100, 0x02, 777)
    traffic.read(end + 200, 0x02)
    result = run(traffic)
    assert list(result.reads.values()) == [0]


def test_record_waiting_at_the_end_is_refused():
    traffic, _ = dmrs_traffic()
    traffic.record(mc.tag(1, 1), 0, [Run(0, 3, 1)])
    traffic.record(mc.tag(1, 2), 0, [Run(0, 3, 1)])
    with pytest.raises(CaseError):
        run(traffic)


def test_tag_order_across_wrap():
    assert tag_after(0x00, 0xF3)
    assert tag_after(0x12, 0x11)
    assert not tag_after(0xF3, 0x00)
    assert not tag_after(0x40, 0x40)


def test_coded_bits_of_dmrs_symbol():
    both = Grid(True, 0, [Run(0, 9, 0b1111, (1, 1, 1, 1), 1, 3)], 4)
    one = Grid(True, 0, [Run(0, 9, 0b1111, (1, 1, 1, 1), 0, 3)], 4)
    data = Grid(False, 0, [Run(0, 9, 0b1111, (1, 1, 1, 1), 0, 3)], 4)
    assert both.bits_needed == 0
    # nd2 = 0: ports 0 and 1 on odd REs only, ports 2 and 3 on every RE
    assert one.bits_needed == 4 * (60 + 60 + 120 + 120)
    assert data.bits_needed == 4 * 4 * 120


def test_case_files_are_consistent():
    root = mc.CASES
    for name in mc.RUNS:
        folder = root / name
        counts = [int(line, 16) for line in (folder / "count.hex").read_text().split()]
        widths = {"rx": 24, "xch": 25, "expect0": 13, "expect1": 13, "events": 16}
        for count, (file, width) in zip(counts, widths.items()):
            lines = (folder / f"{file}.hex").read_text().split("\n")[:-1]
            if count == 0:
                assert lines == ["0"]
            else:
                assert len(lines) == count and all(len(line) == width for line in lines)


@pytest.mark.parametrize("name", ["gate", "dmrs_gap"])
def test_case_files_are_current(name, tmp_path):
    case, _ = mc.build(name, mc.num_layers())
    case.write(tmp_path)
    for file in ("rx", "xch", "expect0", "expect1", "events", "count"):
        assert (tmp_path / f"{file}.hex").read_text() == (mc.CASES / name / f"{file}.hex").read_text()


def test_random_start_case_files_are_current(tmp_path):
    for name in mc.RANDOM_START_RUNS:
        case, _ = mc.build(name, mc.num_layers())
        case.write(tmp_path / name)
        for file in ("rx", "xch", "expect0", "expect1", "events", "count"):
            assert ((tmp_path / name / f"{file}.hex").read_text()
                    == (mc.RANDOM_START_CASES / name / f"{file}.hex").read_text())
