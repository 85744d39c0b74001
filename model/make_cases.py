#!/usr/bin/env python3
"""Generates the case files under tests/cases/, tests/cases_layers4/, tests/cases_random_start/,
tests/cases_pause/ and tests/cases_clear_reset/, which nothing else writes."""
import argparse
import itertools
import math
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from clic_model import qam  # noqa: E402
from clic_model.casefile import Case, lane_word, pack_iq  # noqa: E402
from clic_model import exchange  # noqa: E402
from clic_model.core import Clock, simulate  # noqa: E402
from clic_model.fixed import ROOT, SUBCARRIERS, num_layers  # noqa: E402
from clic_model.record import DMRS, DATA, Grid, Header, Run, record_words  # noqa: E402
from clic_model.ring import CORE_RESET, RING_RESET, WRITE, COMMIT, READ, END, PASS, PAUSE  # noqa: E402
from clic_model.ring import HOLD_OFF, QUIET_LAST, REQUEST_LEAD  # noqa: E402

CASES = ROOT / "tests" / "cases"
THETA_1US = 1966
THETA_2US5 = 4915
SLOT_CYCLES = 500000


def tag(slot, symbol):
    return ((slot & 0xF) << 4) | (symbol & 0xF)


class Channel:
    """Neighbor-to-antenna channel per layer, smooth over subcarriers."""

    def __init__(self, rng, layers, amplitude=1500.0, weak=0.0, correlation=0.97):
        self.layers = layers
        centers = 48 * np.arange(32) + 23.5
        k = np.arange(SUBCARRIERS)
        self.response = np.zeros((32, layers, SUBCARRIERS), dtype=complex)
        for antenna in range(32):
            for layer in range(layers):
                walk = np.zeros(32, dtype=complex)
                value = complex(*rng.normal(0, 1, 2))
                for bundle in range(32):
                    step = complex(*rng.normal(0, 1, 2))
                    value = correlation * value + math.sqrt(1 - correlation ** 2) * step
                    walk[bundle] = value
                scale = amplitude / math.sqrt(2)
                weak_bundles = rng.random(32) < weak
                walk = np.where(weak_bundles, walk * 0.004, walk)
                self.response[antenna, layer] = scale * (np.interp(k, centers, walk.real)
                                                         + 1j * np.interp(k, centers, walk.imag))

    def set(self, antennas, layer, first, stop, value):
        for antenna in antennas:
            self.response[antenna, layer, first:stop] = value


def transmit(grid):
    """Transmitted symbols per layer in DMRS units, from the record's levels."""
    x = np.zeros((grid.num_layers, SUBCARRIERS), dtype=complex)
    run_of_k = np.repeat(grid.run_of_prb, 12)
    nd2 = np.array([grid.runs[r].nd2 if r >= 0 else 1 for r in run_of_k])
    for layer in range(grid.num_layers):
        energy = np.array(qam.ENERGY)[grid.modulation[layer]]
        amplitude = np.where(nd2 == 0, np.sqrt(2.0 / energy), np.sqrt(1.0 / energy))
        amplitude = np.where(grid.kind[layer] == DATA, amplitude, np.where(grid.kind[layer] == DMRS, 1.0, 0.0))
        x[layer] = (grid.level_i[layer] + 1j * grid.level_q[layer]) * amplitude
    return x


class Traffic:
    def __init__(self, name, layers, seed):
        self.name = name
        self.layers = layers
        self.rng = np.random.default_rng(seed)
        self.rx = [dict(), dict()]
        self.xch = []
        self.events = []
        self.starts = []

    # ring

    def write(self, cycle, address, data):
        self.events.append((cycle, WRITE, (address << 16) | (data & 0xFFFF)))

    def commit(self, cycle):
        self.events.append((cycle, COMMIT, (0x04 << 16) | 1))

    def read(self, cycle, address):
        self.events.append((cycle, READ, address << 16))

    def pass_write(self, cycle, address, data, hops=1):
        """A write frame for a node further down the ring."""
        self.events.append((cycle, PASS, (hops << 24) | (address << 16) | (data & 0xFFFF)))

    def settings(self, cycle, theta=None, threshold=None, control=None):
        if control is not None:
            self.write(cycle, 0x01, control)
        if theta is not None:
            self.write(cycle, 0x02, theta)
        if threshold is not None:
            self.write(cycle, 0x03, threshold)
        self.commit(cycle)

    def core_reset(self, cycle, length=16):
        self.events.append((cycle, CORE_RESET, length))

    def ring_reset(self, cycle, length=8):
        self.events.append((cycle, RING_RESET, length))

    def pause(self, cycle, length):
        """Holds the case at cycle for length clk cycles, and returns the event's index."""
        self.events.append((cycle, PAUSE, length))
        return len(self.events) - 1

    # exchange

    def throwaway(self, not_before=0):
        self.xch.append((not_before, 1, 0))

    def record(self, tag_value, dmrs, runs, start_crb=0, not_before=0, split=None):
        """Appends a good record and returns its grid. split = (beat, not_before of the rest)."""
        grid = Grid(bool(dmrs), start_crb, runs, self.layers)
        bits = self.rng.integers(0, 2, grid.bits_needed)
        grid.fill_data(bits)
        words = record_words(tag_value, dmrs, start_crb, runs, bits)
        self.append_words(words, not_before, split)
        return grid

    def append_words(self, words, not_before, split=None, last_index=None):
        last_index = len(words) - 1 if last_index is None else last_index
        for index, word in enumerate(words):
            before = not_before
            if split is not None and index >= split[0]:
                before = split[1]
            self.xch.append((before, int(index == last_index), word))

    # received lanes

    def place(self, lane, cycle, user, value, last):
        if cycle in self.rx[lane]:
            raise ValueError(f"{self.name}: lane {lane} cycle {cycle} used twice")
        i = int(np.clip(np.round(value.real), -32768, 32767))
        q = int(np.clip(np.round(value.imag), -32768, 32767))
        self.rx[lane][cycle] = lane_word(1, last, user, pack_iq(i, q))

    def received(self, grid, channel, antenna, theta, noise=16.0):
        k = np.arange(SUBCARRIERS)
        if grid is None:
            values = self.rng.normal(0, 3000, SUBCARRIERS) + 1j * self.rng.normal(0, 3000, SUBCARRIERS)
        else:
            values = (channel.response[antenna] * transmit(grid)).sum(axis=0)
            values = values * np.exp(2j * np.pi * theta * k / 65536)
        return values + self.rng.normal(0, noise, SUBCARRIERS) + 1j * self.rng.normal(0, noise, SUBCARRIERS)

    def sweep(self, start, tag_value, antennas, values, gaps=None, lane_gaps=None, length=SUBCARRIERS,
              last_at=None):
        """Places one sweep per lane; gaps[k] idle cycles before subcarrier k. Returns the next free cycle."""
        gaps = gaps or {}
        lane_gaps = lane_gaps or {}
        last_at = length - 1 if last_at is None else last_at
        end = start
        for lane in (0, 1):
            cycle = start
            extra = lane_gaps.get(lane, {})
            user = (tag_value << 5) | antennas[lane]
            for k in range(length):
                cycle += gaps.get(k, 0) + extra.get(k, 0)
                self.place(lane, cycle, user, values[lane][k], k == last_at)
                cycle += 1
            end = max(end, cycle)
        return end

    def late_pass(self):
        """The exchange stream so far, with pessimistic times, and the clock of the case."""
        clock = Clock(self.events)
        starts = [exchange.SymbolStart(clock.time(cycle), value) for cycle, value in self.starts]
        for first, second in zip(starts, starts[1:]):
            first.next_cycle = second.cycle
        resets = sorted((clock.time(cycle), arg) for cycle, kind, arg in self.events if kind == CORE_RESET)
        xch = [(clock.time(not_before), last, word) for not_before, last, word in self.xch]

        # no beat comes before the end of a pause that follows the last one
        pauses = []
        if clock.holds:
            beats = sorted({clock.time(cycle) for lane in self.rx for cycle in lane})
            pauses = exchange.pause_instants(beats, resets, clock.holds[-1][1])
        late = exchange.Pass(xch, starts, resets, self.layers, late=True, pauses=pauses,
                             holds=clock.holds).run()
        return clock, late

    def ready(self, tag_value):
        """Earliest first-beat cycle at which the record for tag_value is surely on time."""
        clock, late = self.late_pass()
        for trace in late.traces:
            if trace.outcome == "good" and trace.header.tag == tag_value:
                ready = max(trace.complete_cycle + exchange.COMPLETE_MARGIN,
                            trace.last_cycle + exchange.OFFER_MARGIN)
                return clock.cycle(int(math.ceil(ready)) + 1)
        raise ValueError(f"{self.name}: no record for tag {tag_value:#04x}")

    def taken(self, cycle):
        """Earliest case cycle at which the bench may hold the case, when every exchange beat
        offered before case cycle cycle is surely taken."""
        clock, late = self.late_pass()
        accepts = [accept for (not_before, _, _), accept in zip(self.xch, late.accepts) if not_before < cycle]
        last = max(accepts, default=-math.inf)
        if last == math.inf:
            raise ValueError(f"{self.name}: an exchange beat offered before cycle {cycle} is never taken")
        return clock.cycle(int(math.ceil(last)) + exchange.HOLD_GUARD + 1)

    def symbol(self, start, tag_value, grid, channel, theta, pairs, noise=16.0, **options):
        self.starts.append((start, tag_value))
        cycle = start
        for pair in pairs:
            values = [self.received(grid, channel, antenna, theta, noise) for antenna in pair]
            cycle = self.sweep(cycle, tag_value, pair, values, **options)
        return cycle

    def idle_beat(self, cycle, tag_value, antennas=(0, 16)):
        for lane in (0, 1):
            self.rx[lane][cycle] = lane_word(1, 0, (tag_value << 5) | antennas[lane], 0)

    # output

    def finish(self, reads=(0x05,), margin=400):
        last_rx = max(max(lane) for lane in self.rx if lane)
        last_event = max([cycle for cycle, _, _ in self.events], default=0)
        cycle = max(last_rx + 100, last_event + 100)
        for address in reads:
            self.read(cycle, address)
            cycle += 60
        self.events.append((cycle + margin, END, 0))

    def case(self):
        length = max(max(lane) for lane in self.rx if lane) + 1
        rx = [np.zeros(length, dtype=np.int64), np.zeros(length, dtype=np.int64)]
        for lane in (0, 1):
            for cycle, word in self.rx[lane].items():
                rx[lane][cycle] = word
        events = sorted(self.events, key=lambda event: event[0])
        return Case(self.name, rx[0], rx[1], list(self.xch), events)


def full_runs(layers, rng, sizes, first=0, nd2=1, mods=None):
    """Consecutive runs of the given PRB sizes, every layer present."""
    ports = (1 << layers) - 1
    runs = []
    prb = first
    for index, size in enumerate(sizes):
        if mods is None:
            modulation = tuple(int(m) for m in rng.integers(0, 4, 4))
        else:
            modulation = mods[index]
        runs.append(Run(prb, prb + size - 1, ports, modulation, nd2, int(rng.integers(0, 1 << 31))))
        prb += size
    return runs


# runs


def ports(layers, *wanted):
    mask = 0
    for port in wanted:
        if port < layers:
            mask |= 1 << port
    return mask


def every_port(layers):
    return (1 << layers) - 1


def seed(name):
    return sum((index + 1) * ord(char) for index, char in enumerate(name))


def sweep_pairs(count):
    return [(antenna, antenna + 16) for antenna in range(count)]


def workload(layers):
    traffic = Traffic("workload", layers, seed("workload"))
    rng = traffic.rng
    channel = Channel(rng, layers, weak=0.06)
    traffic.settings(0, theta=THETA_1US)
    traffic.throwaway()
    runs = full_runs(layers, rng, [32, 40, 36])
    runs.append(Run(112, 127, every_port(layers), (0, 0, 0, 0), 1, int(rng.integers(0, 1 << 31))))
    dmrs = traffic.record(tag(1, 0), 1, runs)

    # data symbols: other run boundaries, every modulation, one run in PRBs without anchors
    first = full_runs(layers, rng, [10, 30, 16, 24, 18, 10],
                      mods=[(0, 1, 2, 3), (3, 2, 1, 0), (1, 1, 3, 3), (2, 0, 2, 0), (3, 3, 3, 3),
                            (0, 0, 1, 1)])
    first.append(Run(112, 119, ports(layers, 0, 1), (2, 3, 0, 0), 0, 11))
    first.append(Run(120, 127, every_port(layers), (1, 2, 3, 0), 1, 12))
    second = full_runs(layers, rng, [6, 42, 26, 34])
    second.append(Run(108, 113, every_port(layers), (3, 1, 0, 2), 1, 13))
    second.append(Run(114, 127, ports(layers, 2, 3, 0), (2, 2, 1, 3), 1, 14))
    grids = [dmrs, traffic.record(tag(1, 1), 0, first), traffic.record(tag(1, 2), 0, second)]

    cycle = traffic.ready(tag(1, 0))
    for symbol, grid in enumerate(grids):
        if symbol == 2 and traffic.ready(tag(1, 2)) > cycle:
            raise ValueError("workload: third record is not on time")
        cycle = traffic.symbol(cycle, tag(1, symbol), grid, channel, THETA_1US, sweep_pairs(16))
    traffic.finish()
    return traffic


def late(layers):
    traffic = Traffic("late", layers, seed("late"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.throwaway()
    runs = full_runs(layers, rng, [16, 24, 32], first=8)
    dmrs = traffic.record(tag(2, 0), 1, runs)

    # three broken records for symbol 2
    words = record_words(tag(2, 2), 0, 0, runs[:1], rng.integers(0, 2, 900))
    traffic.append_words(words[:-4], 0)
    words = record_words(tag(2, 2), 0, 0, runs[:1], rng.integers(0, 2, 900))
    header = Header.from_word(words[0])
    words[0] = Header(header.tag, 0, header.runs, 0, header.beats - 3).word()
    traffic.append_words(words, 0)
    overlap = [Run(0, 10, 1, (0, 0, 0, 0), 1, 5), Run(8, 20, 1, (0, 0, 0, 0), 1, 6)]
    words = [Header(tag(2, 2), 0, 2, 0, 8).word()] + [run.word() for run in overlap] + [0] * 5
    traffic.append_words(words, 0)

    # 17 sorted runs without ports need no coded bits, so only the run count can drop this one
    many = [Run(prb, prb, 0) for prb in range(17)]
    words = [Header(tag(2, 2), 0, len(many), 0, 1 + len(many)).word()] + [run.word() for run in many]
    traffic.append_words(words, 0)

    start = traffic.ready(tag(2, 0))
    one = start + SUBCARRIERS

    # symbol 1: header before its first beat, the rest after it
    traffic.record(tag(2, 1), 0, full_runs(layers, rng, [8], first=8), not_before=one - 300,
                   split=(1, one + 50))
    future = traffic.record(tag(2, 4), 0, full_runs(layers, rng, [8, 16], first=8), not_before=one + 100)

    cycle = traffic.symbol(start, tag(2, 0), dmrs, channel, 0, sweep_pairs(1))
    cycle = traffic.symbol(cycle, tag(2, 1), None, channel, 0, sweep_pairs(1))
    cycle = traffic.symbol(cycle, tag(2, 2), None, channel, 0, sweep_pairs(1))
    three = cycle
    cycle = traffic.symbol(cycle, tag(2, 3), None, channel, 0, sweep_pairs(1))

    # stale: a record for symbol 1 while symbol 3 is under way
    traffic.record(tag(2, 1), 0, full_runs(layers, rng, [8], first=8), not_before=three + 200)
    cycle = traffic.symbol(max(cycle, traffic.ready(tag(2, 4))), tag(2, 4), future, channel, 0,
                           sweep_pairs(1))
    traffic.finish()
    return traffic


def lanes(layers):
    traffic = Traffic("lanes", layers, seed("lanes"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.throwaway()
    data = traffic.record(tag(3, 1), 0, full_runs(layers, rng, [20, 60, 48], mods=[(0, 1, 1, 0)] * 3))
    dmrs = traffic.record(tag(3, 0), 1, full_runs(layers, rng, [40, 56, 32]))
    start = max(traffic.ready(tag(3, 0)), traffic.ready(tag(3, 1)) - 2 * SUBCARRIERS - 40)
    traffic.starts.append((start, tag(3, 0)))

    # DMRS symbol: a clean sweep, then lane 1 slips one beat at the bundle 10 edge
    values = [traffic.received(dmrs, channel, antenna, 0) for antenna in (0, 16)]
    cycle = traffic.sweep(start, tag(3, 0), (0, 16), values)
    values = [traffic.received(dmrs, channel, antenna, 0) for antenna in (1, 17)]
    cycle = traffic.sweep(cycle, tag(3, 0), (1, 17), values, gaps={480: 16}, lane_gaps={1: {480: 1}})
    cycle += 1

    # data symbol: slip, gaps inside and between sweeps, a TLAST on subcarrier 600
    cycle = max(cycle, traffic.ready(tag(3, 1)))
    traffic.starts.append((cycle, tag(3, 1)))
    values = [traffic.received(data, channel, antenna, 0) for antenna in (0, 16)]
    cycle = traffic.sweep(cycle, tag(3, 1), (0, 16), values, gaps={100: 5, 301: 1, 1000: 20},
                          lane_gaps={1: {700: 1}})
    cycle += 1 + 7
    values = [traffic.received(data, channel, antenna, 0) for antenna in (1, 17)]
    cycle = traffic.sweep(cycle, tag(3, 1), (1, 17), values, gaps={64: 2}, length=601) + 12
    values = [traffic.received(data, channel, antenna, 0) for antenna in (0, 16)]
    cycle = traffic.sweep(cycle, tag(3, 1), (0, 16), values, gaps={5: 1, 900: 3})

    cut_slots(traffic, channel, cycle, LANES_CUTS)
    traffic.finish()
    return traffic


# Slots of the cut sweeps in the lanes run: (slot, beats of the first sweep, beats of the last
# sweep, its antennas, idle cycles after it). Without gaps, anchor 0 of the next slot's DMRS
# sweep comes before the load of the last sweep's bundle 1 up to 71 beats, and a data sweep
# that starts within five beats of a bundle's first subcarrier takes its fetch.
LANES_CUTS = (
    (4, 53, 62, (0, 16), 0),
    (5, 54, 64, (2, 18), 0),
    (6, 50, 66, (0, 16), 0),
    (7, 49, 70, (0, 16), 1),
    (8, SUBCARRIERS, 72, (0, 16), 0),
)


def cut_slots(traffic, channel, cycle, cuts):
    """Slots whose data symbol starts and ends with a sweep cut by TLAST.

    The last sweep is followed at once by the next slot's DMRS symbol. Data occupies PRBs 0 to 7
    alone, which keeps each record short. Antennas 2 and 18 are never swept in a DMRS symbol,
    so they have no estimates.
    """
    layers = traffic.layers
    every = every_port(layers)
    whole = [Run(0, 127, every, (0, 0, 0, 0), 1, 80)]
    split = [Run(0, 4, every, (0, 0, 0, 0), 1, 81), Run(5, 127, every, (0, 0, 0, 0), 1, 82)]
    first_slot = cuts[0][0]
    dmrs = traffic.record(tag(first_slot, 0), 1, whole)
    cycle = max(cycle, traffic.ready(tag(first_slot, 0)))
    for index, (slot, first, last, pair, idle) in enumerate(cuts):
        data = traffic.record(tag(slot, 1), 0, [Run(0, 7, every, (0, 0, 0, 0), 1, 90 + slot)])
        cycle = traffic.symbol(cycle, tag(slot, 0), dmrs, channel, 0, sweep_pairs(2))

        cycle = max(cycle, traffic.ready(tag(slot, 1)))
        traffic.starts.append((cycle, tag(slot, 1)))
        dmrs = traffic.record(tag(slot + 1, 0), 1, whole if index + 1 < len(cuts) else split)
        sweeps = [((0, 16), first), ((1, 17), SUBCARRIERS), ((0, 16), SUBCARRIERS),
                  ((1, 17), SUBCARRIERS), (pair, last)]
        for antennas, length in sweeps:
            values = [traffic.received(data, channel, antenna, 0) for antenna in antennas]
            cycle = traffic.sweep(cycle, tag(slot, 1), antennas, values, length=length)
        cycle += idle
        if traffic.ready(tag(slot + 1, 0)) > cycle:
            raise ValueError(f"{traffic.name}: the slot {slot + 1} record is not on time")

    # last slot: anchor 2 spans two runs of the DMRS symbol, so bundle 1 takes anchor 3 alone
    # A sweep cut after 50 beats is followed at once by a symbol without a record, which starts
    # no fetch, so the cut bundle keeps its fetch while lane 1 already carries antenna 17.
    slot = cuts[-1][0] + 1
    data = traffic.record(tag(slot, 1), 0, [Run(0, 7, every, (0, 0, 0, 0), 1, 90 + slot)])
    cycle = traffic.symbol(cycle, tag(slot, 0), dmrs, channel, 0, sweep_pairs(1))
    cycle = max(cycle, traffic.ready(tag(slot, 1)))
    traffic.starts.append((cycle, tag(slot, 1)))
    values = [traffic.received(data, channel, antenna, 0) for antenna in (0, 16)]
    cycle = traffic.sweep(cycle, tag(slot, 1), (0, 16), values, length=50)
    return traffic.symbol(cycle, tag(slot, 2), None, None, 0, [(1, 17)], length=600, last_at=-1)


def gate(layers):
    traffic = Traffic("gate", layers, seed("gate"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    both = ports(layers, 0, 1)
    every = every_port(layers)
    crb = 72
    runs = [
        Run(0, 3, both, (0, 0, 0, 0), 1, 1001),
        Run(4, 7, every, (0, 0, 0, 0), 1, 1002),
        Run(8, 10, every, (0, 0, 0, 0), 1, 1003),
        Run(11, 15, every, (0, 0, 0, 0), 1, 1004),
        Run(17, 22, every, (0, 0, 0, 0), 1, 1005),
        Run(24, 25, ports(layers, 0), (0, 0, 0, 0), 1, 1006),
        Run(28, 39, both, (1, 3, 0, 0), 0, 1007),
        Run(40, 47, every, (0, 0, 0, 0), 1, 1008),
    ]
    traffic.throwaway()
    dmrs = traffic.record(tag(4, 0), 1, runs, start_crb=crb)
    data_runs = [
        Run(0, 3, both, (2, 1, 0, 0), 1, 1001),
        Run(4, 5, ports(layers, 0), (0, 0, 0, 0), 1, 1002),
        Run(6, 7, ports(layers, 0), (3, 0, 0, 0), 1, 1002),
        Run(8, 10, every, (1, 1, 1, 1), 1, 1003),
        Run(11, 15, every, (2, 2, 2, 2), 1, 1004),
        Run(16, 23, every, (3, 2, 1, 0), 1, 1005),
        Run(24, 25, ports(layers, 0, 2), (1, 0, 1, 0), 1, 1006),
        Run(28, 39, both, (2, 0, 0, 0), 0, 1007),
        Run(40, 47, every, (0, 1, 2, 3), 1, 1008),
        Run(48, 55, every, (1, 1, 1, 1), 1, 1009),
    ]
    data = traffic.record(tag(4, 1), 0, data_runs, start_crb=crb)

    # bundle 0: anchor 1 of layer 0 sees no signal and fails, anchor 0 passes
    channel.set((0, 16), 0, 24, 48, 0)
    # PRBs 11 to 15 go through another precoder than PRBs 8 to 10
    for antenna in (0, 16):
        channel.response[antenna, :, 132:192] *= np.exp(2.1j)

    start = max(traffic.ready(tag(4, 0)), traffic.ready(tag(4, 1)) - SUBCARRIERS)
    cycle = traffic.symbol(start, tag(4, 0), dmrs, channel, 0, sweep_pairs(1))
    one = max(cycle, traffic.ready(tag(4, 1)))
    cycle = traffic.symbol(one, tag(4, 1), data, channel, 0, sweep_pairs(1))

    # slot 5 at T = 40000, where Booth digit 8 of the gate's 3T is +2
    # Layer 0 alone and near full scale on PRBs 0 to 23 puts the group's summed S
    # above 2^33, so bit 34 of that digit's row is set. We raise the noise so the
    # residual stays above the excess that G18's rounding gives at that scale.
    strong_runs = [
        Run(0, 23, ports(layers, 0), (0, 0, 0, 0), 1, 1011),
        Run(24, 127, every, (0, 0, 0, 0), 1, 1012),
    ]
    strong = traffic.record(tag(5, 0), 1, strong_runs, start_crb=crb, not_before=one + 20)
    traffic.settings(one + 200, threshold=40000)
    channel.set((0, 16), 0, 0, 288, 26000.0)
    two = max(cycle, traffic.ready(tag(5, 0)), one + 200 + 600)
    traffic.symbol(two, tag(5, 0), strong, channel, 0, sweep_pairs(1), noise=300.0)
    traffic.finish()
    return traffic


def theta(layers):
    traffic = Traffic("theta", layers, seed("theta"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.settings(0, theta=0)
    traffic.throwaway()
    every = every_port(layers)
    first = [Run(0, 11, ports(layers, 0, 1), (0, 0, 0, 0), 1, 21)] + full_runs(layers, rng, [36, 40], first=12)
    grid0 = traffic.record(tag(5, 0), 1, first)
    grid1 = traffic.record(tag(6, 0), 1, full_runs(layers, rng, [64, 64]))

    # full-scale DMRS on PRBs 0 to 11: layer 0 alone, its estimate saturates
    for antenna in (0, 16):
        channel.response[antenna, :, 0:144] = 0
        channel.response[antenna, 0, 0:144] = 40000.0

    start = max(traffic.ready(tag(5, 0)), traffic.ready(tag(6, 0)) - SUBCARRIERS)
    cycle = traffic.symbol(start, tag(5, 0), grid0, channel, 0, sweep_pairs(1), noise=4.0)
    second = cycle
    traffic.settings(start + 200, theta=THETA_1US)
    cycle = traffic.symbol(max(cycle, traffic.ready(tag(6, 0))), tag(6, 0), grid1, channel, THETA_1US,
                           sweep_pairs(1))
    traffic.settings(second + 200, theta=THETA_2US5)

    # odd REs of an nd2 = 0 run carry data; we drive them against the channel so the output saturates
    runs = [Run(0, 23, ports(layers, 0, 1), (3, 2, 0, 0), 0, 31), Run(24, 63, every, (0, 0, 0, 0), 1, 32),
            Run(64, 127, every, (0, 0, 0, 0), 1, 33)]
    grid2 = traffic.record(tag(7, 0), 1, runs, not_before=second + 100)
    for antenna in (0, 16):
        channel.response[antenna, :, 0:288] *= 3.0
    cycle = max(cycle, traffic.ready(tag(7, 0)))
    traffic.starts.append((cycle, tag(7, 0)))
    values = []
    k = np.arange(SUBCARRIERS)
    for antenna in (0, 16):
        value = traffic.received(grid2, channel, antenna, THETA_2US5)
        odd = (k < 288) & (k % 2 == 1)
        value[odd] = -32768 * (np.sign(value[odd].real) + 1j * np.sign(value[odd].imag))
        values.append(value)
    cycle = traffic.sweep(cycle, tag(7, 0), (0, 16), values)
    traffic.read(cycle + 300, 0x07)
    traffic.read(cycle + 400, 0x02)
    traffic.finish()
    return traffic


def reset_core(layers):
    traffic = Traffic("reset_core", layers, seed("reset_core"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.throwaway()
    dmrs = traffic.record(tag(1, 0), 1, full_runs(layers, rng, [48, 48, 32]))

    # a record in flight and a DMRS sweep in progress when the reset comes
    start = traffic.ready(tag(1, 0))
    reset = start + 700
    restart = reset + 16
    traffic.record(tag(1, 1), 0, full_runs(layers, rng, [40], mods=[(1, 1, 1, 1)]), split=(12, restart + 40))
    traffic.starts.append((start, tag(1, 0)))
    values = [traffic.received(dmrs, channel, antenna, 0) for antenna in (0, 16)]
    guard = reset - 76 - start
    traffic.sweep(start, tag(1, 0), (0, 16), values, gaps={guard: 14}, length=reset - start - 14,
                  last_at=-1)
    traffic.core_reset(reset)

    # offered in the first cycle after the reset, while TREADY is still low
    traffic.idle_beat(restart, tag(1, 1))

    # after the reset: symbol 1 of the old slot has no estimates, then a new slot
    after = traffic.record(tag(1, 1), 0, full_runs(layers, rng, [40], mods=[(1, 1, 1, 1)]),
                           not_before=restart + 60)
    new = traffic.record(tag(2, 0), 1, full_runs(layers, rng, [64, 64]), not_before=restart + 60)
    second = max(restart + 600, traffic.ready(tag(1, 1)), traffic.ready(tag(2, 0)) - SUBCARRIERS)
    cycle = traffic.symbol(second, tag(1, 1), after, channel, 0, sweep_pairs(1))
    traffic.symbol(max(cycle, traffic.ready(tag(2, 0))), tag(2, 0), new, channel, 0, sweep_pairs(1))
    traffic.finish()
    return traffic


def reset_ring(layers):
    traffic = Traffic("reset_ring", layers, seed("reset_ring"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.settings(0, theta=THETA_1US)
    traffic.throwaway()
    data = traffic.record(tag(1, 1), 0, full_runs(layers, rng, [48, 48], mods=[(0, 1, 2, 3), (3, 2, 1, 0)]))
    dmrs = traffic.record(tag(1, 0), 1, full_runs(layers, rng, [64, 64]))
    start = max(traffic.ready(tag(1, 0)), traffic.ready(tag(1, 1)) - SUBCARRIERS)
    cycle = traffic.symbol(start, tag(1, 0), dmrs, channel, THETA_1US, sweep_pairs(1))
    traffic.ring_reset(start + 600)

    # the defaults wait for the next slot boundary, so symbol 1 still uses 1 us
    one = max(cycle, traffic.ready(tag(1, 1)))
    cycle = traffic.symbol(one, tag(1, 1), data, channel, THETA_1US, sweep_pairs(1))
    traffic.read(one + 500, 0x07)
    traffic.read(one + 600, 0x02)
    third = traffic.record(tag(3, 0), 1, full_runs(layers, rng, [32, 96]), not_before=one + 100)

    two = cycle
    cycle = traffic.symbol(two, tag(2, 0), None, channel, 0, sweep_pairs(1))
    traffic.read(two + 500, 0x07)

    # two commits back to back: the second arrives while the first transfer is open
    traffic.write(two + 700, 0x02, 1000)
    traffic.commit(two + 700)
    traffic.write(two + 700, 0x02, 3000)
    traffic.commit(two + 700)
    three = max(cycle, two + 700 + 800, traffic.ready(tag(3, 0)))
    cycle = traffic.symbol(three, tag(3, 0), third, channel, 3000, sweep_pairs(1))
    traffic.read(three + 500, 0x07)
    traffic.finish()
    return traffic


def reset_both(layers):
    traffic = Traffic("reset_both", layers, seed("reset_both"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.throwaway()

    # both resets at once, in the middle of a sweep
    cycle = 20
    reset = cycle + 1000
    traffic.starts.append((cycle, tag(1, 1)))
    values = [traffic.received(None, channel, antenna, 0) for antenna in (0, 16)]
    traffic.sweep(cycle, tag(1, 1), (0, 16), values, length=reset - 76 - cycle, last_at=-1)
    traffic.core_reset(reset)
    traffic.ring_reset(reset)
    traffic.read(reset + 400, 0x05)
    traffic.read(reset + 460, 0x02)
    traffic.read(reset + 520, 0x07)

    # a core reset at each step of a commit's transfer, then a slot boundary
    # steps of 13 cycles meet every phase of the 10-cycle ring clock once
    cycle = reset + 700
    for step in range(10):
        delay = 13 * step
        value = 500 + 333 * step
        traffic.write(cycle, 0x02, value)
        traffic.commit(cycle)
        frame = cycle + 11 + 30
        reset = frame + delay
        traffic.core_reset(reset)
        boundary = max(reset + 16 + 600, frame + 30 + 600) + 1
        slot = 2 + step
        traffic.starts.append((boundary, tag(slot, 0)))
        values = [traffic.received(None, channel, antenna, 0) for antenna in (step % 16, 16 + step % 16)]
        end = traffic.sweep(boundary, tag(slot, 0), (step % 16, 16 + step % 16), values, length=96,
                            last_at=-1)
        traffic.read(boundary + 300, 0x07)
        cycle = max(end + 100, boundary + 380)

    # a slot boundary before the core can have asked for the committed set keeps the defaults
    reset = cycle + 200
    traffic.core_reset(reset)
    early = reset + 16 + 20
    later = reset + 16 + 700
    for start, slot, pair in ((early, 12, (10, 26)), (later, 13, (11, 27))):
        traffic.starts.append((start, tag(slot, 0)))
        values = [traffic.received(None, channel, antenna, 0) for antenna in pair]
        traffic.sweep(start, tag(slot, 0), pair, values, length=96, last_at=-1)
        traffic.read(start + 300, 0x07)
    traffic.finish()
    return traffic


def frame(layers):
    traffic = Traffic("frame", layers, seed("frame"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.settings(0, theta=THETA_1US)
    traffic.throwaway()
    first = traffic.record(tag(15, 0), 1, full_runs(layers, rng, [64, 64]))
    start = traffic.ready(tag(15, 0))
    cycle = traffic.symbol(start, tag(15, 0), first, channel, THETA_1US, sweep_pairs(1))

    # header of slot 0 while slot 15 is on the input
    wrapped = traffic.record(tag(0, 0), 1, full_runs(layers, rng, [32, 96]), not_before=start + 20)
    one = max(cycle, traffic.ready(tag(0, 0)) - 1200)

    # late symbol of slot 15 with a lane error; the slot 0 record must stay ready
    traffic.starts.append((one, tag(15, 1)))
    values = [traffic.received(None, channel, antenna, 0) for antenna in (1, 17)]
    cycle = traffic.sweep(one, tag(15, 1), (1, 17), values, length=501)
    traffic.write(one + 600, 0x05, 1)
    traffic.read(one + 1400, 0x05)
    traffic.write(one + 1460, 0x02, 2500)

    # a status clear carries no set, so slot 0 keeps the committed theta, not the shadow one
    traffic.write(one + 1500, 0x05, 0x02)

    two = max(cycle, traffic.ready(tag(0, 0)), one + 1600)
    cycle = traffic.symbol(two, tag(0, 0), wrapped, channel, THETA_1US, sweep_pairs(1))
    traffic.write(two + 200, 0x03, 2800)
    traffic.commit(two + 300)

    # slot 1: short sweeps ending on subcarrier 11, each a lane error, racing a status clear
    three = cycle + 800
    traffic.starts.append((three, tag(1, 0)))
    values = [traffic.received(None, channel, antenna, 0) for antenna in (2, 18)]
    cycle = three
    for _ in range(80):
        cycle = traffic.sweep(cycle, tag(1, 0), (2, 18), values, length=12)
    traffic.write(three + 200, 0x05, 1)

    # writes addressed to nodes further down pass through unexecuted
    traffic.pass_write(cycle + 300, 0x02, 0x7777, hops=2)
    traffic.pass_write(cycle + 300, 0x01, 0x0000, hops=1)
    traffic.read(cycle + 400, 0x07)
    traffic.read(cycle + 460, 0x03)
    traffic.read(cycle + 520, 0x02)
    traffic.read(cycle + 580, 0x01)

    # traffic back on slot counts 2 and 3 after a pause as long as 16 slots
    cycle = paused_slot(traffic, channel, cycle + 700, 2, 0, 1)
    paused_slot(traffic, channel, cycle, 3, 2, 4)
    traffic.finish()
    return traffic


def paused_slot(traffic, channel, cycle, slot, first_symbol, next_symbol, theta=2500):
    """Slot count slot before and after a pause that brings it back.

    The old slot has DMRS symbol 2 and data symbol 3 on time. The new one starts with
    first_symbol without a record and goes on with next_symbol on time, whose record follows
    that start because it would be stale before it.
    """
    layers = traffic.layers
    every = every_port(layers)
    rng = traffic.rng
    dmrs = traffic.record(tag(slot, 2), 1, full_runs(layers, rng, [64, 64]))
    data = traffic.record(tag(slot, 3), 0, full_runs(layers, rng, [48, 80]))
    cycle = max(cycle, traffic.ready(tag(slot, 2)))
    cycle = traffic.symbol(cycle, tag(slot, 2), dmrs, channel, theta, [(0, 16)])
    cycle = traffic.symbol(max(cycle, traffic.ready(tag(slot, 3))), tag(slot, 3), data, channel, theta,
                           [(0, 16)])

    # the new slot
    first = cycle
    cycle = traffic.symbol(cycle, tag(slot, first_symbol), None, channel, theta, [(0, 16)])
    after = traffic.record(tag(slot, next_symbol), 0, [Run(0, 127, every, (1, 1, 1, 1), 1, 70 + slot)],
                           not_before=first + 20)
    cycle = max(cycle, traffic.ready(tag(slot, next_symbol)))
    return traffic.symbol(cycle, tag(slot, next_symbol), after, channel, theta, [(0, 16)])


def dmrs_gap(layers):
    traffic = Traffic("dmrs_gap", layers, seed("dmrs_gap"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.throwaway()
    data = traffic.record(tag(1, 1), 0, full_runs(layers, rng, [24, 64, 40]))
    dmrs = traffic.record(tag(1, 0), 1, full_runs(layers, rng, [40, 48, 40]))

    # gaps inside bundles 3 and 8 and across the bundle 5 to 6 edge
    gaps = {48 * 3 + 20: 1, 48 * 5 + 47: 1, 48 * 6: 30, 48 * 8 + 10: 30, 48 * 12 + 47: 3,
            48 * 20 + 1: 2, 48 * 25 + 30: 1}
    start = max(traffic.ready(tag(1, 0)), traffic.ready(tag(1, 1)) - 1700)
    cycle = traffic.symbol(start, tag(1, 0), dmrs, channel, 0, [(0, 16)], gaps=gaps)
    cycle = traffic.symbol(max(cycle, traffic.ready(tag(1, 1))), tag(1, 1), data, channel, 0, [(0, 16)])
    traffic.finish()
    return traffic


def boundary(layers):
    traffic = Traffic("boundary", layers, seed("boundary"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    every = every_port(layers)
    traffic.settings(0, theta=THETA_1US)
    traffic.throwaway()

    # anchor 2 spans two runs of the DMRS symbol, so bundle 1 of the data symbol has anchor 3 alone
    dmrs_runs = [Run(0, 4, every, (0, 0, 0, 0), 1, 41), Run(5, 127, every, (0, 0, 0, 0), 1, 42)]

    # sixteen runs in grid slot 1, run 13 starting on odd PRB 87 right after run 12
    data_runs = full_runs(layers, rng, [20, 5, 5, 6, 5, 6, 5, 6, 5, 5, 5, 5, 5, 14, 13, 14], first=4)
    dmrs = traffic.record(tag(1, 0), 1, dmrs_runs)
    data = traffic.record(tag(1, 1), 0, data_runs)
    start = max(traffic.ready(tag(1, 0)), traffic.ready(tag(1, 1)) - 2 * SUBCARRIERS)
    cycle = traffic.symbol(start, tag(1, 0), dmrs, channel, THETA_1US, sweep_pairs(2))

    # an idle cycle at the symbol boundary, and a record that needs the slot the DMRS symbol frees
    one = max(cycle + 1, traffic.ready(tag(1, 1)))
    following = traffic.record(tag(2, 0), 1, [Run(0, 127, every, (0, 0, 0, 0), 1, 61)], not_before=one + 20)
    traffic.settings(one + 100, theta=THETA_2US5)
    traffic.starts.append((one, tag(1, 1)))

    # TLAST on subcarrier 49: lane 1 changes antenna two cycles after bundle 1 asks for its anchors
    values = [traffic.received(data, channel, antenna, THETA_1US) for antenna in (0, 16)]
    cycle = traffic.sweep(one, tag(1, 1), (0, 16), values, length=50)
    for pair in ((1, 17), (0, 16), (1, 17)):
        values = [traffic.received(data, channel, antenna, THETA_1US) for antenna in pair]
        cycle = traffic.sweep(cycle, tag(1, 1), pair, values)

    # antennas 2 and 18, not swept in the DMRS symbol, cut by TLAST on subcarrier 68
    # Slot 2's first anchors reach the anchor store while bundle 1's anchors are
    # fetched. Bundle 1 has no estimate, and a data bundle must not set anchor_late.
    values = [traffic.received(data, channel, antenna, THETA_1US) for antenna in (2, 18)]
    cycle = traffic.sweep(cycle, tag(1, 1), (2, 18), values, length=69)

    # slot 2 follows at once, so the last beats of slot 1 are still in the pipeline at its boundary
    if traffic.ready(tag(2, 0)) > cycle:
        raise ValueError("boundary: the slot 2 record is not on time")
    two = cycle
    cycle = traffic.symbol(two, tag(2, 0), following, channel, THETA_2US5, sweep_pairs(1))

    # one beat of slot 3, which has no record, right behind slot 2's cancelled sweep
    # The input side takes theta = 1 us at that beat, while the last beats of slot 2 still
    # need 2.5 us at the output side.
    traffic.settings(two + 100, theta=THETA_1US)
    cycle = traffic.symbol(cycle, tag(3, 0), None, None, 0, [(0, 16)], length=1, last_at=-1)

    # the status read waits until the late symbol's event has surely reached the ring
    traffic.read(cycle + 300, 0x05)

    # slot boundaries 48 and 52 beats apart, with a set arriving between them
    cycle = close_boundaries(traffic, channel, cycle + 400, 4, 48, 0x1800, 0xA000)
    close_boundaries(traffic, channel, cycle, 6, 52, 0x2400, 0x9400)
    traffic.finish(reads=())
    return traffic


# The second set is committed this many cycles ahead of the cut slot's first beat. It reaches
# the core 20 to 29 cycles after that beat, and the ring model's window allows 12 to 37.
CLOSE_COMMIT_LEAD = 23


def close_boundaries(traffic, channel, cycle, slot, beats, first_theta, second_theta):
    """A DMRS symbol of slot cut by TLAST after beats beats, followed at once by the next slot's.

    The first set applies at the cut symbol's boundary and the second one arrives before the next
    boundary, so each slot must leave with its own set. The cut symbol occupies PRBs 0 and 1
    alone, which use anchor 0 only, because the cut leaves anchor 1 without a single reading.
    """
    # a one-beat symbol of the previous slot count with TLAST restarts the lane counters and
    # frees the last symbol's grid slot for the two records
    cycle = traffic.symbol(cycle, tag(slot - 1, 3), None, None, 0, [(0, 16)], length=1)
    every = every_port(traffic.layers)
    short = traffic.record(tag(slot, 2), 1, [Run(0, 1, every, (0, 0, 0, 0), 1, 50 + slot)],
                           not_before=cycle + 20)
    following = traffic.record(tag(slot + 1, 2), 1, [Run(0, 127, every, (0, 0, 0, 0), 1, 51 + slot)],
                               not_before=cycle + 20)
    traffic.settings(cycle, theta=first_theta)
    traffic.write(cycle + 100, 0x02, second_theta)
    start = max(cycle + 1000, traffic.ready(tag(slot, 2)), traffic.ready(tag(slot + 1, 2)))
    traffic.commit(start - CLOSE_COMMIT_LEAD)

    traffic.starts.append((start, tag(slot, 2)))
    values = [traffic.received(short, channel, antenna, first_theta) for antenna in (1, 17)]
    cycle = traffic.sweep(start, tag(slot, 2), (1, 17), values, length=beats)
    return traffic.symbol(cycle, tag(slot + 1, 2), following, channel, second_theta, [(2, 18)])


def readers(layers):
    traffic = Traffic("readers", layers, seed("readers"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    traffic.throwaway()
    data = traffic.record(tag(1, 1), 0, full_runs(layers, rng, [64, 64]))
    dmrs = traffic.record(tag(2, 0), 1, full_runs(layers, rng, [64, 64]))

    # data sweep in slot 0 cut by TLAST on subcarrier 1,200, its words in SRAM 1
    # The two idle cycles put the canceller's word fetches on the same cycles as the estimator's.
    start = max(traffic.ready(tag(1, 1)), traffic.ready(tag(2, 0)) - 1203)
    traffic.starts.append((start, tag(1, 1)))
    values = [traffic.received(data, channel, antenna, 0) for antenna in (0, 16)]
    cycle = traffic.sweep(start, tag(1, 1), (0, 16), values, length=1201, gaps={1180: 2})

    # DMRS symbol in slot 1: lane 1 one beat behind lane 0 up to TLAST on subcarrier 52
    # The sweep is as long as the tap's lead, so both readers ask for word 0 of slot 1 together
    # right after each has asked for a new word, and the clean sweep's anchor 0 needs that word.
    traffic.starts.append((cycle, tag(2, 0)))
    values = [traffic.received(dmrs, channel, antenna, 0) for antenna in (1, 17)]
    for k in range(53):
        traffic.place(0, cycle + k, (tag(2, 0) << 5) | 1, values[0][k], k == 52)
        if k > 0:
            traffic.place(1, cycle + k, (tag(2, 0) << 5) | 17, values[1][k - 1], k == 52)

    # clean sweep
    values = [traffic.received(dmrs, channel, antenna, 0) for antenna in (2, 18)]
    traffic.sweep(cycle + 53, tag(2, 0), (2, 18), values)
    traffic.finish()
    return traffic


def power_up(layers):
    traffic = Traffic("power_up", layers, seed("power_up"))
    rng = traffic.rng
    channel = Channel(rng, layers)

    # both resets together at their minimum lengths, the first events after power-up
    traffic.core_reset(0, 16)
    traffic.ring_reset(0, 8)

    # slot 7: one beat with TLAST on subcarrier 0, as soon as TREADY is surely high
    seven = 16 + exchange.READY_LATE + 1
    traffic.symbol(seven, tag(7, 0), None, None, 0, [(0, 16)], length=1, last_at=0)

    # slot 8: a symbol without a record, then its DMRS and data symbols with records on time
    eight = seven + 40
    cycle = traffic.symbol(eight, tag(8, 0), None, channel, 0, [(1, 17)])
    traffic.throwaway(not_before=cycle + 20)
    dmrs = traffic.record(tag(8, 2), 1, full_runs(layers, rng, [48, 48, 32]), not_before=cycle + 20)
    data = traffic.record(tag(8, 3), 0, full_runs(layers, rng, [40, 56, 32]), not_before=cycle + 20)
    for address in (0x00, 0x01, 0x02, 0x03):
        traffic.read(cycle + 100 + 60 * address, address)

    two = max(cycle, traffic.ready(tag(8, 2)), traffic.ready(tag(8, 3)) - SUBCARRIERS)
    cycle = traffic.symbol(two, tag(8, 2), dmrs, channel, 0, [(0, 16)])
    traffic.read(two + 300, 0x07)
    traffic.symbol(cycle, tag(8, 3), data, channel, 0, [(0, 16)])
    traffic.finish()
    return traffic


# Slot count before the pause of each pause run
PAUSE_SLOT = 3


def before_pause(traffic, channel, timed=False):
    """DMRS symbol 2 and data symbol 3 of slot count PAUSE_SLOT on time, each one sweep of antennas
    0 and 16 over PRBs 0 to 127 with every port, symbol 3 at once or, with timed, SYMBOL_CYCLES
    after symbol 2. Returns the cycle after the last beat."""
    layers = traffic.layers
    rng = traffic.rng
    traffic.settings(0, theta=THETA_1US)
    traffic.throwaway()
    dmrs = traffic.record(tag(PAUSE_SLOT, 2), 1, [Run(0, 127, every_port(layers), (0, 0, 0, 0), 1, 201)])
    data = traffic.record(tag(PAUSE_SLOT, 3), 0, full_runs(layers, rng, [128]))
    cycle = traffic.symbol(traffic.ready(tag(PAUSE_SLOT, 2)), tag(PAUSE_SLOT, 2), dmrs, channel, THETA_1US,
                           [(0, 16)])
    if timed:
        return timed_symbol(traffic, channel, cycle, traffic.starts[0][0] + SYMBOL_CYCLES, tag(PAUSE_SLOT, 3),
                            data)
    return traffic.symbol(max(cycle, traffic.ready(tag(PAUSE_SLOT, 3))), tag(PAUSE_SLOT, 3), data, channel,
                          THETA_1US, [(0, 16)])


def resume(traffic, pause, first, idle):
    """Sets the length of the pause that starts right after the last beat, so that the next beat
    comes at case cycle first after idle cycles without one."""
    cycle, kind, _ = traffic.events[pause]
    traffic.events[pause] = (cycle, kind, idle - (first - cycle))


def pause_records(layers, idle=10 * SLOT_CYCLES):
    """Slot count PAUSE_SLOT, then no received beat for idle cycles, ten slots by default, and
    the DMRS and data symbols of slot count PAUSE_SLOT + 10, each with its record sent after
    the pause."""
    traffic = Traffic("pause_records", layers, seed("pause_records"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    end = before_pause(traffic, channel)
    pause = traffic.pause(end, idle)

    # Tag {13, 2} is not after {3, 3}, so without the pause its record would be stale.
    new = (PAUSE_SLOT + 10) % 16
    dmrs = traffic.record(tag(new, 2), 1, [Run(0, 127, every_port(layers), (0, 0, 0, 0), 1, 202)],
                          not_before=end + 20)
    start = traffic.ready(tag(new, 2))
    resume(traffic, pause, start, idle)
    cycle = traffic.symbol(start, tag(new, 2), dmrs, channel, THETA_1US, [(0, 16)])
    data = traffic.record(tag(new, 3), 0, full_runs(layers, rng, [128]), not_before=start + 20)
    traffic.symbol(max(cycle, traffic.ready(tag(new, 3))), tag(new, 3), data, channel, THETA_1US, [(0, 16)])
    traffic.finish()
    return traffic


def pause_estimates(layers, idle=16 * SLOT_CYCLES):
    """Slot count PAUSE_SLOT, then no received beat for idle cycles, sixteen slots by default,
    and symbol 5 of the new slot, whose DMRS symbol is not received, with its record on time."""
    traffic = Traffic("pause_estimates", layers, seed("pause_estimates"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    end = before_pause(traffic, channel)
    pause = traffic.pause(end, idle)
    data = traffic.record(tag(PAUSE_SLOT, 5), 0, full_runs(layers, rng, [128]), not_before=end + 20)
    start = traffic.ready(tag(PAUSE_SLOT, 5))
    resume(traffic, pause, start, idle)
    traffic.symbol(start, tag(PAUSE_SLOT, 5), data, channel, THETA_1US, [(0, 16)])
    traffic.finish()
    return traffic


# Symbols at fixed clk times after a silence of many slots. A symbol lasts SYMBOL_CYCLES at
# 1.0 GHz, and symbol 2 of a slot begins SLOT_CYCLES after that of the slot before. A record
# is offered RECORD_LEAD cycles ahead of its symbol, or RECORD_AFTER cycles after the previous
# symbol's first beat if that is later. The bench holds the case over a wait of more than
# HOLD_LEAST cycles, so that rx.hex keeps to the cycles with traffic.
SYMBOL_CYCLES = 35714
RECORD_LEAD = 30000
RECORD_AFTER = 100
HOLD_LEAST = 10000


def hold_to(traffic, cycle, time):
    """Case cycle from cycle on that runs at the clk time time. A wait of more than HOLD_LEAST
    cycles becomes a pause event, once every exchange beat offered before cycle is surely
    taken."""
    if time - Clock(traffic.events).time(cycle) > HOLD_LEAST:
        cycle = max(cycle, traffic.taken(cycle))
        length = time - Clock(traffic.events).time(cycle)
        if length > 0:
            if any(kind == PAUSE and at == cycle for at, kind, _ in traffic.events):
                raise ValueError(f"{traffic.name}: two pauses at case cycle {cycle}")
            traffic.pause(cycle, length)
            return cycle
    wait = time - Clock(traffic.events).time(cycle)
    if wait < 0:
        raise ValueError(f"{traffic.name}: clk time {time} is already past at case cycle {cycle}")
    return cycle + wait


def slot_time(t0, offset, number, slot_cycles=SLOT_CYCLES):
    """Clk time of symbol number of the slot offset slots after the one whose symbol 2 is at t0."""
    return t0 + offset * slot_cycles + (number - 2) * SYMBOL_CYCLES


def slot_record(traffic, tag_value, not_before, split=None):
    """Record of symbol 2 (DMRS) or a data symbol over PRBs 0 to 127 with every port and nd2 = 1."""
    layers = traffic.layers
    if tag_value & 0xF == 2:
        runs = [Run(0, 127, every_port(layers), (0, 0, 0, 0), 1, 300 + (tag_value >> 4))]
    else:
        runs = full_runs(layers, traffic.rng, [128])
    return traffic.record(tag_value, int(tag_value & 0xF == 2), runs, not_before=not_before, split=split)


def timed_symbol(traffic, channel, cycle, time, tag_value, grid, pairs=((0, 16),)):
    """Symbol tag_value at clk time time, from case cycle cycle on, with its record surely on time.
    Returns the cycle after its last beat."""
    start = hold_to(traffic, cycle, time)
    if traffic.ready(tag_value) > start:
        raise ValueError(f"{traffic.name}: the record for tag {tag_value:#04x} is not surely on time")
    return traffic.symbol(start, tag_value, grid, channel, THETA_1US, list(pairs))


def timed_slots(traffic, channel, cycle, t0, symbols, slot_cycles=SLOT_CYCLES):
    """Symbols (slot offset, symbol number) after slot count PAUSE_SLOT, at their clk times from
    t0, each one sweep of antennas 0 and 16 with its record offered as RECORD_LEAD says."""
    previous = -math.inf
    for offset, number in symbols:
        time = slot_time(t0, offset, number, slot_cycles)
        value = tag(PAUSE_SLOT + offset, number)
        offer = hold_to(traffic, cycle, max(time - RECORD_LEAD, previous + RECORD_AFTER))
        grid = slot_record(traffic, value, offer)
        cycle = timed_symbol(traffic, channel, offer + 1, time, value, grid)
        previous = time
    return cycle


def early_records(layers, lead=300000, name="early_records"):
    """Slot count PAUSE_SLOT, then the records of symbols 2 (DMRS) and 3 of slot count
    PAUSE_SLOT + 3, sent lead cycles after the last beat and before the pause, and their symbols,
    symbol 2 with two sweeps, from clk time t0 + 3 slots."""
    traffic = Traffic(name, layers, seed(name))
    channel = Channel(traffic.rng, layers)
    end = before_pause(traffic, channel)
    t0 = traffic.starts[0][0]
    new = PAUSE_SLOT + 3

    # The grid slot of symbol 3 stays in use until the next symbol, so the data record's header
    # waits in the input buffer through the pause, and the rest of it is offered after the hold.
    offer = hold_to(traffic, end, end - 1 + lead)
    dmrs = slot_record(traffic, tag(new, 2), offer)
    rest = offer + 2 * HOLD_LEAST
    data = slot_record(traffic, tag(new, 3), offer, split=(1, rest))
    time = slot_time(t0, 3, 2)
    if hold_to(traffic, rest, time - exchange.HOLD_GUARD) != rest:
        raise ValueError(f"{name}: no hold before the rest of the data record")
    cycle = timed_symbol(traffic, channel, rest, time, tag(new, 2), dmrs, sweep_pairs(2))
    timed_symbol(traffic, channel, cycle, slot_time(t0, 3, 3), tag(new, 3), data)
    traffic.finish()
    return traffic


def early_records_long(layers):
    return early_records(layers, lead=1000000, name="early_records_long")


def skipped_symbol(layers):
    """Slot count PAUSE_SLOT with the record of a symbol 4 that the lanes do not carry, then no
    received beat for ten slots, and slot counts PAUSE_SLOT + 10 to PAUSE_SLOT + 16 every second
    slot, the last with symbol 4, whose tag is that of the old record."""
    traffic = Traffic("skipped_symbol", layers, seed("skipped_symbol"))
    channel = Channel(traffic.rng, layers)
    end = before_pause(traffic, channel)
    slot_record(traffic, tag(PAUSE_SLOT, 4), 0)
    t0 = traffic.starts[0][0]
    symbols = [(offset, number) for offset in (10, 12, 14, 16) for number in (2, 3)] + [(16, 4)]
    timed_slots(traffic, channel, end, t0, symbols)
    traffic.finish()
    return traffic


# Cycles from the offer of the skipped slot's DMRS record to the rest of its data record
SKIPPED_REST = 3_980_000


def skipped_slot(layers, together=False):
    """Slot count PAUSE_SLOT, then no received beat for thirteen slots, but after the pause the
    records of symbols 2 (DMRS) and 3 of slot count PAUSE_SLOT + 3, which the lanes skip. Then slot
    counts PAUSE_SLOT + 13 to PAUSE_SLOT + 19 every second slot, the last with the tags of the
    skipped slot. With together, the data record's header follows the DMRS record at once."""
    traffic = Traffic("skipped_slot", layers, seed("skipped_slot"))
    channel = Channel(traffic.rng, layers)
    end = before_pause(traffic, channel)
    t0 = traffic.starts[0][0]
    skipped = PAUSE_SLOT + 3

    # The DMRS record takes the free grid slot. The other stays in use by symbol 3 until the next
    # symbol, so the data record's header waits in the input buffer, offered as its symbol's
    # would be, until the DMRS record expires and frees its slot. The rest of the data record
    # is offered after the hold, before that.
    offer = hold_to(traffic, end, slot_time(t0, 3, 2) - RECORD_LEAD)
    slot_record(traffic, tag(skipped, 2), offer)
    header = offer if together else hold_to(traffic, offer + 1, slot_time(t0, 3, 3) - RECORD_LEAD)
    clock = Clock(traffic.events)
    rest = hold_to(traffic, header + 2 * HOLD_LEAST, clock.time(offer) + SKIPPED_REST)
    slot_record(traffic, tag(skipped, 3), header, split=(1, rest))
    symbols = [(offset, number) for offset in (13, 15, 17, 19) for number in (2, 3)]
    timed_slots(traffic, channel, rest + 1, t0, symbols)
    traffic.finish()
    return traffic


# Slots of 0.5 ms, in which the parser's input position steps 14 symbols
SBFD_SLOT_CYCLES = exchange.SLOT_CYCLES


def queue_skipped_records(traffic, end, t0, offset, count):
    """Queues the records of symbols 2 (DMRS) to count + 1 of slot count PAUSE_SLOT + offset, a
    slot that the lanes skip, from cycle end on, each RECORD_LEAD cycles before its symbol would
    begin in slots of SBFD_SLOT_CYCLES after t0, the first beat of symbol 2 of PAUSE_SLOT, whose
    symbol 3 is the last on the lanes before the skipped slot. Returns the cycle of the last
    offer.

    The first record takes the free grid slot; the other stays in use by symbol 3 until the next
    symbol. Each later header waits in the input buffer, and the records behind it on the
    stream, until the record before it falls behind the input, which is when the input's
    position, two symbols behind the slot count from the first beat of symbol 3, reaches that
    record's tag. The bench holds the exchange idle through a hold, so the rest of each waiting
    record is offered 2 * HOLD_GUARD cycles before that instant, and the next header once the
    record is surely taken."""
    skipped = PAUSE_SLOT + offset
    symbol3 = t0 + SYMBOL_CYCLES
    offer = hold_to(traffic, end, slot_time(t0, offset, 2, SBFD_SLOT_CYCLES) - RECORD_LEAD)
    slot_record(traffic, tag(skipped, 2), offer)
    for number in range(3, 2 + count):
        queued = slot_time(t0, offset, number, SBFD_SLOT_CYCLES) - RECORD_LEAD
        header = hold_to(traffic, offer + 1, max(queued, Clock(traffic.events).time(offer) + 1))
        before = exchange.position_cycles(tag(PAUSE_SLOT, 3), tag(skipped, number - 1))
        rest = hold_to(traffic, header + 2 * exchange.HOLD_GUARD, symbol3 + before - 2 * exchange.HOLD_GUARD)
        slot_record(traffic, tag(skipped, number), header, split=(1, rest))
        offer = rest
    return offer


def skipped_queue(layers, count=3, name="skipped_queue3"):
    """Slot count PAUSE_SLOT with symbol 3 one symbol after symbol 2, then no received beat for
    thirteen slots. The records of symbols 2 (DMRS) to count + 1 of slot count PAUSE_SLOT + 3 are
    queued on the stream, each RECORD_LEAD cycles before its symbol would begin, but the lanes
    skip that slot. Then symbols 2 and 3 of slot counts PAUSE_SLOT + 13 to PAUSE_SLOT + 19 every
    second slot and symbol 4 of the last, at their times in slots of 14 symbols, each record
    offered as RECORD_LEAD says. Slots are SBFD_SLOT_CYCLES long throughout."""
    traffic = Traffic(name, layers, seed(name))
    channel = Channel(traffic.rng, layers)
    end = before_pause(traffic, channel, timed=True)
    t0 = traffic.starts[0][0]
    offer = queue_skipped_records(traffic, end, t0, 3, count)
    symbols = [(offset, number) for offset in (13, 15, 17, 19) for number in (2, 3)] + [(19, 4)]
    timed_slots(traffic, channel, offer + 1, t0, symbols, SBFD_SLOT_CYCLES)
    traffic.finish()
    return traffic


def skipped_queue6(layers):
    return skipped_queue(layers, count=6, name="skipped_queue6")


def skipped_running(layers, count=2, name="skipped_running"):
    """Slot count PAUSE_SLOT with symbol 3 one symbol after symbol 2. The records of symbols 2
    (DMRS) to count + 1 of slot count PAUSE_SLOT + 1 are queued on the stream, each RECORD_LEAD
    cycles before its symbol would begin, but the lanes skip that slot. Then symbols 2 and 3 of
    slot counts PAUSE_SLOT + 2 and PAUSE_SLOT + 3 at their times, each record offered as
    RECORD_LEAD says. The longest gap on the lanes is shorter than a pause, so the traffic runs
    on throughout."""
    traffic = Traffic(name, layers, seed(name))
    channel = Channel(traffic.rng, layers)
    end = before_pause(traffic, channel, timed=True)
    t0 = traffic.starts[0][0]
    offer = queue_skipped_records(traffic, end, t0, 1, count)
    symbols = [(offset, number) for offset in (2, 3) for number in (2, 3)]
    timed_slots(traffic, channel, offer + 1, t0, symbols, SBFD_SLOT_CYCLES)
    traffic.finish()
    return traffic


RUNS = {
    "workload": workload,
    "late": late,
    "lanes": lanes,
    "gate": gate,
    "theta": theta,
    "dmrs_gap": dmrs_gap,
    "reset_core": reset_core,
    "reset_ring": reset_ring,
    "reset_both": reset_both,
    "frame": frame,
    "boundary": boundary,
    "readers": readers,
}


def mix_bits(mods):
    return sum(2 * (modulation + 1) for modulation in mods)


def mixes(layers):
    """Data records of every four-layer mix of 26 to 30 bits a subcarrier, each timed exactly.

    The header of each record comes when the core and the regenerator are idle, its beats follow
    without gaps, and its symbol's first beat comes the interface's record time after the header.
    """
    if layers != 4:
        raise ValueError("mixes: the run needs NUM_LAYERS = 4")
    traffic = Traffic("mixes", layers, seed("mixes"))
    rng = traffic.rng
    channel = Channel(rng, layers)
    every = every_port(layers)
    traffic.throwaway()

    # every mix of 26, 28 and 30 bits, with 32, 24 and 16 bits as controls
    tested = [mods for bits in (26, 28, 30) for mods in itertools.product(range(4), repeat=4)
              if mix_bits(mods) == bits]
    order = [(3, 3, 3, 3), (3, 1, 3, 1)] + tested + [(1, 1, 1, 1)]

    cycle = 0
    for slot, first in enumerate(range(0, len(order), 13), start=1):
        header = cycle + 100
        dmrs = traffic.record(tag(slot, 0), 1, [Run(0, 127, every, (0, 0, 0, 0), 1, 100 + slot)],
                              not_before=header)
        cycle = traffic.symbol(traffic.ready(tag(slot, 0)), tag(slot, 0), dmrs, channel, 0, sweep_pairs(2))
        for symbol, mods in enumerate(order[first:first + 13], start=1):
            header = cycle + 100
            runs = [Run(0, 127, every, mods, 1, int(rng.integers(0, 1 << 31)))]
            grid = traffic.record(tag(slot, symbol), 0, runs, not_before=header)
            start = header + exchange.RECORD_CYCLES + len(runs)
            cycle = traffic.symbol(start, tag(slot, symbol), grid, channel, 0, [sweep_pairs(2)[symbol % 2]])
    traffic.finish()
    return traffic


# Status clears under way at a core reset. The clear's request rises 40 to 49 cycles after its
# event and the clear lands 3 cycles later. The resets start 37 to 66 cycles after the event,
# the earliest at which the model can rule out that the reset holds the clear back.
CLEAR_RESET_STEPS = 40
CLEAR_RESET_FIRST = QUIET_LAST - REQUEST_LEAD - HOLD_OFF
SWEEP_BEFORE_RESET = 700
BEATS_AFTER_RESET = 120


def clear_reset(layers):
    """Forty status clears, each followed by a core reset while its transfer is under way.

    The reset moves later by 3 cycles every 4 steps and its length goes over 16 to 23 cycles,
    and the clear meets every phase of the ring clock four times. Every second sweep has idle
    cycles on both sides of the reset.
    """
    traffic = Traffic("clear_reset", layers, seed("clear_reset"))
    traffic.throwaway()
    cycle = 100
    for step in range(CLEAR_RESET_STEPS):
        delay = CLEAR_RESET_FIRST + (3 * step) // 4
        first = cycle + (3 * step - (cycle + SWEEP_BEFORE_RESET - delay)) % 10
        last = clear_under_reset(traffic, first, tag(1 + step // 16, step % 16), (step % 16, 16 + step % 16),
                                 delay, 16 + step % 8, idle=step % 2 == 1)
        cycle = last + 360
    traffic.finish(reads=())
    return traffic


def clear_under_reset(traffic, first, tag_value, pair, delay, length, idle=False, resume=0):
    """A sweep of a symbol without a record, a clear of every status bit, and a core reset delay
    cycles after the clear, 700 cycles into the sweep.

    The sweep goes on for 120 beats from resume cycles after TREADY is surely high again, so its
    first beat after the reset starts a late symbol and its TLAST is a lane error. A status read
    follows them. Returns the cycle of the last beat.
    """
    reset = first + SWEEP_BEFORE_RESET
    restart = reset + length + exchange.READY_LATE + 1 + resume
    gaps = {first + 150, first + 151, first + 400, restart + 30, restart + 31, restart + 80} if idle else set()

    # no beat may leave next to the reset, so the sweep pauses 76 to 63 cycles before it
    cycles = [beat for beat in range(first, reset) if not reset - 76 <= beat < reset - 62 and beat not in gaps]
    beat = restart
    after = 0
    while after < BEATS_AFTER_RESET:
        if beat not in gaps:
            cycles.append(beat)
            after += 1
        beat += 1

    traffic.starts.append((first, tag_value))
    for lane, antenna in enumerate(pair):
        values = traffic.received(None, None, antenna, 0)
        for k, beat in enumerate(cycles):
            traffic.place(lane, beat, (tag_value << 5) | antenna, values[k], beat == cycles[-1])

    traffic.write(reset - delay, 0x05, 0x3F)
    traffic.core_reset(reset, length)
    traffic.read(cycles[-1] + 260, 0x05)
    return cycles[-1]


# Runs of other layer counts, written only when named
LAYER_RUNS = {
    "mixes": mixes,
}


# Runs of a bench target of their own, written only when named
RESET_RUNS = {
    "clear_reset": clear_reset,
}


# Runs of the bench's power-up from a random state (+power_up=minimum), in their own folder
RANDOM_START_RUNS = {
    "power_up": power_up,
}
RANDOM_START_CASES = ROOT / "tests" / "cases_random_start"

# Runs with pauses of millions of cycles, in their own folder
PAUSE_RUNS = {
    "pause_records": pause_records,
    "pause_estimates": pause_estimates,
    "early_records": early_records,
    "early_records_long": early_records_long,
    "skipped_symbol": skipped_symbol,
    "skipped_slot": skipped_slot,
    "skipped_queue3": skipped_queue,
    "skipped_queue6": skipped_queue6,
    "skipped_running": skipped_running,
}
PAUSE_CASES = ROOT / "tests" / "cases_pause"


def build(name, layers):
    traffic = {**RUNS, **LAYER_RUNS, **RESET_RUNS, **RANDOM_START_RUNS, **PAUSE_RUNS}[name](layers)
    case = traffic.case()
    result = simulate(case, layers)
    for index, value in result.reads.items():
        cycle, kind, arg = case.events[index]
        case.events[index] = (cycle, kind, (arg & 0xFF0000) | value)
    case.expect = result.expect
    return case, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    parser.add_argument("--out", help="folder of the runs, by default tests/cases, tests/cases_random_start "
                        "or tests/cases_pause")
    parser.add_argument("--layers", type=int, choices=(2, 3, 4),
                        help="layer count, else NUM_LAYERS of rtl/clic_pkg.sv")
    parser.add_argument("--random-start", action="store_true",
                        help=f"write the runs of the power-up from a random state, into {RANDOM_START_CASES}")
    parser.add_argument("--pause", action="store_true", help=f"write the runs with pauses, into {PAUSE_CASES}")
    args = parser.parse_args()
    if args.random_start and args.pause:
        parser.error("--random-start and --pause write different folders")
    if args.random_start:
        runs, out, default = RANDOM_START_RUNS, RANDOM_START_CASES, list(RANDOM_START_RUNS)
    elif args.pause:
        runs, out, default = PAUSE_RUNS, PAUSE_CASES, list(PAUSE_RUNS)
    else:
        runs, out, default = {**RUNS, **LAYER_RUNS, **RESET_RUNS}, CASES, list(RUNS)
    out = args.out or out
    unknown = [name for name in args.names if name not in runs]
    if unknown:
        parser.error(f"no run named {', '.join(unknown)}")
    layers = args.layers or num_layers()
    for name in args.names or default:
        began = time.time()
        case, result = build(name, layers)
        case.write(Path(out) / name)
        cycles = len(case.rx0)
        print(f"{name}: {cycles} cycles, {len(result.expect[0])}+{len(result.expect[1])} beats, "
              f"{len(case.xch)} exchange beats, {result.flags}, {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
