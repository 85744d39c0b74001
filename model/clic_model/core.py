"""Beat-level model of the whole block."""
import bisect
import math
from dataclasses import dataclass, field

import numpy as np

from . import exchange
from .canceller import cancel
from .casefile import Case, expect_word, lane_fields
from .estimator import Anchors, estimate
from .exchange import CaseError, SymbolStart
from .fixed import (ANCHOR_DELIVERY, BUNDLE_LOAD, FETCH_BUSY, LAST_SUBCARRIER, LATENCY,
                    SUBCARRIERS, tag_after)
from .interpolator import channel
from .record import INACTIVE
from .ring import DEFAULTS, PAUSE, SETUP, Ring
from .rotator import rotate, sweep_phase

BYPASS, LATE, NO_ESTIMATE, LANE_ERROR = 1, 2, 4, 8
OUTPUT_GUARD = (4, 8)


@dataclass
class LaneBeat:
    cycle: int
    k: int
    data: int
    last: int
    user: int
    lane_error: bool
    symbol: int
    sweep: int
    settings: object
    estimates: bool


@dataclass
class Result:
    expect: list
    reads: dict
    events: list
    symbols: list
    records: list
    symbol_records: list
    accepted: list
    flags: dict = field(default_factory=dict)


class Clock:
    """Case cycles and the bench's clk cycles of traffic, which run on while a pause holds the case."""

    def __init__(self, events):
        self.pauses = sorted((cycle, length) for cycle, kind, length in events if kind == PAUSE)
        self.holds = []
        held = 0
        for cycle, length in self.pauses:
            self.holds.append((cycle + held, cycle + held + length))
            held += length

    def time(self, cycle):
        return cycle + sum(length for start, length in self.pauses if start <= cycle)

    def cycle(self, time):
        """Earliest case cycle that runs at or after time."""
        held, low = 0, -math.inf
        for start, length in self.pauses:
            if max(low, time - held) < start:
                break
            held += length
            low = start
        return max(low, time - held)


def in_time(case):
    """The case with every pause written out as idle cycles, and the pauses as (begin, end)."""
    clock = Clock(case.events)
    if not clock.pauses:
        return case, []
    rx = [case.rx0, case.rx1]
    for start, length in reversed(clock.pauses):
        if start < len(case.rx0):
            rx = [np.insert(lane, start, np.zeros(length, dtype=lane.dtype)) for lane in rx]
    xch = [(clock.time(not_before), last, data) for not_before, last, data in case.xch]
    events = [(clock.time(cycle), kind, arg) for cycle, kind, arg in case.events]
    return Case(case.name, rx[0], rx[1], xch, events), clock.holds


def accepted_cycles(case, resets):
    """Accepted beats of each lane, after the core-reset rules."""
    cycles = len(case.rx0)
    valid0 = (case.rx0 >> 46) & 1
    valid1 = (case.rx1 >> 46) & 1
    ready = np.ones(cycles, dtype=bool)
    for reset, length in resets:
        stop = min(cycles, reset + length + exchange.READY_LATE + 1)
        busy = np.nonzero((valid0[reset:stop] | valid1[reset:stop]) != 0)[0] + reset
        if any(cycle != reset + length for cycle in busy):
            raise CaseError(f"received beats while TREADY may still be low after the core reset at {reset}")
        ready[reset:stop] = False

    accepted = [np.nonzero((valid0 != 0) & ready)[0], np.nonzero((valid1 != 0) & ready)[0]]
    for reset, _ in resets:
        for lane in accepted:
            out = lane + LATENCY
            near = (out >= reset - OUTPUT_GUARD[0]) & (out <= reset + OUTPUT_GUARD[1])
            if near.any():
                raise CaseError(f"a beat leaves near the core reset at {reset}")
    return accepted


def lost(cycle, resets):
    return any(cycle < reset <= cycle + LATENCY for reset, _ in resets)


class Model:
    def __init__(self, case, layers):
        self.case, self.holds = in_time(case)
        self.layers = layers
        self.ring = Ring(self.case.events)
        self.resets = sorted(self.ring.core_resets)
        self.pauses = []
        self.events = []
        self.theta_changes = [(-math.inf, DEFAULTS.theta)]

    def cycles_with_beats(self):
        accepted = accepted_cycles(self.case, self.resets)
        cycles = sorted(set(accepted[0].tolist()) | set(accepted[1].tolist()))
        flags = {0: set(accepted[0].tolist()), 1: set(accepted[1].tolist())}
        return accepted, cycles, flags

    def lane(self, number, cycle):
        word = (self.case.rx0 if number == 0 else self.case.rx1)[cycle]
        return lane_fields(word)

    def check_holds(self):
        """The bench issues no ring frame and runs no event while it holds the case."""
        for begin, end in self.holds:
            for cycle, kind, _ in self.case.events:
                if kind != PAUSE and begin - exchange.HOLD_GUARD <= cycle <= end:
                    raise CaseError(f"event at cycle {cycle} near the pause of cycle {begin}")
            for start, stop in self.ring.frames:
                if start != SETUP and start <= end and stop + exchange.HOLD_GUARD >= begin:
                    raise CaseError(f"ring frame at cycle {start} near the pause of cycle {begin}")

    def symbol_starts(self, cycles, flags):
        symbols = []
        current = None
        resets = iter(self.resets + [(math.inf, 0)])
        reset = next(resets)
        pauses = iter(self.pauses + [math.inf])
        pause = next(pauses)
        for cycle in cycles:
            while reset[0] <= cycle:
                current = None
                reset = next(resets)
            while pause < cycle:
                current = None
                pause = next(pauses)
            tag = self.beat_tag(cycle, flags)
            if current is None or tag != current:
                symbols.append(SymbolStart(cycle, tag))
                current = tag
        for first, second in zip(symbols, symbols[1:]):
            first.next_cycle = second.cycle
        return symbols

    def beat_tag(self, cycle, flags):
        lane = 0 if cycle in flags[0] else 1
        return self.lane(lane, cycle)[2] >> 5

    def run(self):
        accepted, cycles, flags = self.cycles_with_beats()
        self.check_holds()
        horizon = -math.inf if self.ring.end is None else self.ring.end
        self.pauses = exchange.pause_instants(cycles, self.resets, horizon)
        symbols = self.symbol_starts(cycles, flags)
        traffic = exchange.analyse(self.case.xch, symbols, self.resets, self.layers, self.pauses, self.holds)
        if self.ring.end is None or traffic.last_accept + 100 > self.ring.end:
            raise CaseError("exchange beats may still wait at the end of traffic")
        for name, low, high in traffic.events:
            self.events.append((name, low, high))
        for index, symbol in enumerate(symbols):
            if traffic.symbol_records[index] is None:
                self.events.append(("late_symbol", symbol.cycle, symbol.cycle + 4))

        beats, sweep_errors = self.sequence(cycles, flags, symbols, traffic.symbol_records)
        expect, flag_counts = self.outputs(beats, sweep_errors, traffic.symbol_records)
        reads = self.reads()
        return Result(expect, reads, self.events, symbols, traffic.records,
                      traffic.symbol_records, accepted, flag_counts)

    # input side

    def sequence(self, cycles, flags, symbols, symbol_records):
        beats = [[], []]
        sweep_errors = {}
        count = [0, 0]
        error_state = False
        sweep = 0
        sweep_error = False
        symbol = -1
        previous_slot = None
        settings = DEFAULTS
        applied_at = -math.inf
        estimate_slot = None
        valid = [False] * 32
        previous_tag = None
        symbol_iter = iter(enumerate(symbols))
        next_symbol = next(symbol_iter, None)
        reset_list = self.resets + [(math.inf, 0)]
        reset_index = 0
        pause_list = self.pauses + [math.inf]
        pause_index = 0

        for cycle in cycles:
            while reset_list[reset_index][0] <= cycle:
                reset_cycle = reset_list[reset_index][0]
                count = [0, 0]
                error_state = False
                sweep += 1
                sweep_error = False
                previous_slot = None
                settings = DEFAULTS
                self.theta_changes.append((reset_cycle, DEFAULTS.theta))
                estimate_slot = None
                valid = [False] * 32
                previous_tag = None
                reset_index += 1

            # A pause drops the current symbol and the estimates, so the next beat starts a slot.
            while pause_list[pause_index] < cycle:
                previous_slot = None
                estimate_slot = None
                valid = [False] * 32
                previous_tag = None
                pause_index += 1

            lanes = [self.lane(0, cycle) if cycle in flags[0] else None,
                     self.lane(1, cycle) if cycle in flags[1] else None]
            k = list(count)

            # lane errors
            error = lanes[0] is None or lanes[1] is None
            if not error:
                error = (lanes[0][2] >> 5 != lanes[1][2] >> 5 or lanes[0][1] != lanes[1][1]
                         or k[0] != k[1])
            for number in (0, 1):
                if lanes[number] is not None and lanes[number][1] != (k[number] == LAST_SUBCARRIER):
                    error = True
            if lanes[0] is not None and lanes[1] is not None and k[0] == 0 and k[1] == 0:
                error_state = False
                sweep += 1
                sweep_error = False
            if error:
                error_state = True
                self.events.append(("lane_error", cycle, cycle + 4))
                sweep_errors.setdefault(sweep, cycle)
            sweep_error = sweep_error or error_state

            # symbol start
            tag = self.beat_tag(cycle, flags)
            if next_symbol is not None and next_symbol[1].cycle == cycle:
                symbol = next_symbol[0]
                next_symbol = next(symbol_iter, None)
                record = symbol_records[symbol]
                # After a pause the slot count may come back unchanged, so a tag that is not
                # after the previous symbol's starts a slot without estimates.
                if previous_tag is not None and not tag_after(tag, previous_tag):
                    estimate_slot = None
                    valid = [False] * 32
                if record is not None and record.header.dmrs:
                    estimate_slot = tag >> 4
                    valid = [False] * 32
                previous_tag = tag

            # slot boundary
            slot = tag >> 4
            if previous_slot is None or slot != previous_slot:
                try:
                    self.ring.check_boundary(cycle)
                    arrived = self.ring.pending(applied_at, cycle)
                except CaseError:
                    # Transfers open at the boundary are harmless when none can change the set.
                    if not self.ring.unchanged(applied_at, cycle, settings):
                        raise
                    arrived = False
                if arrived:
                    new = self.ring.committed(cycle)
                    if new.theta != settings.theta:
                        self.theta_changes.append((cycle, new.theta))
                    settings = new
                    applied_at = cycle
            previous_slot = slot

            record = symbol_records[symbol]
            for number in (0, 1):
                if lanes[number] is None:
                    continue
                _, last, user, data = lanes[number]
                beat_slot = user >> 9
                usable = (estimate_slot is not None and estimate_slot == beat_slot
                          and valid[user & 31])
                beats[number].append(LaneBeat(cycle, k[number], data, last, user, error_state,
                                              symbol, sweep, settings, usable))
                count[number] = 0 if last else k[number] + 1

            # end of a clean DMRS sweep
            if (record is not None and record.header.dmrs and not sweep_error
                    and lanes[0] is not None and lanes[1] is not None and lanes[0][1] and lanes[1][1]):
                valid[lanes[0][2] & 31] = True
                valid[lanes[1][2] & 31] = True
        return beats, sweep_errors

    # output side

    def outputs(self, beats, sweep_errors, symbol_records):
        segments = []
        for number in (0, 1):
            start = 0
            lane = beats[number]
            for index in range(1, len(lane) + 1):
                if index == len(lane) or (lane[index].sweep, lane[index].symbol) != (
                        lane[start].sweep, lane[start].symbol):
                    segments.append((lane[start].cycle, number, lane[start:index]))
                    start = index
        segments.sort(key=lambda item: (item[0], item[1]))

        failed = self.failed_fetches(beats[0], symbol_records)
        store = {}
        words = {0: {}, 1: {}}
        counts = {"bypass": 0, "late": 0, "no_estimate": 0, "lane_error": 0}
        for _, number, segment in segments:
            record = symbol_records[segment[0].symbol] if segment[0].symbol >= 0 else None
            result = self.segment(number, segment, record, store, sweep_errors, failed)
            for beat, flag, data in zip(segment, *result):
                if lost(beat.cycle, self.resets):
                    continue
                user = (int(flag) << 13) | beat.user
                words[number][beat.cycle] = expect_word(beat.last, user, int(data))
                for name, bit in (("bypass", BYPASS), ("late", LATE),
                                  ("no_estimate", NO_ESTIMATE), ("lane_error", LANE_ERROR)):
                    if flag & bit:
                        counts[name] += 1
        expect = [[words[number][cycle] for cycle in sorted(words[number])] for number in (0, 1)]
        return expect, counts

    def failed_fetches(self, lane, symbol_records):
        """Data bundles whose anchor fetch fails, as (sweep, symbol, bundle).

        Lane 0 drives the fetches and the anchor bus timing. A fetch fails when an
        anchor is delivered from A(48b) + 14 to the cycle before its load, or when a
        later fetch starts before its load.
        """
        fetches = []
        deliveries = []
        for beat in lane:
            record = symbol_records[beat.symbol] if beat.symbol >= 0 else None
            if record is None:
                continue
            if record.header.dmrs:
                if beat.k % 24 == 23 and beat.k <= LAST_SUBCARRIER:
                    deliveries.append(beat.cycle + ANCHOR_DELIVERY)
            elif beat.k % 48 == 0 and not beat.lane_error:
                fetches.append((beat.cycle, (beat.sweep, beat.symbol, beat.k // 48)))

        deliveries.sort()
        starts = [cycle for cycle, _ in fetches]
        failed = set()
        for index, (cycle, bundle) in enumerate(fetches):
            first = bisect.bisect_left(deliveries, cycle + ANCHOR_DELIVERY)
            met = first < len(deliveries) and deliveries[first] < cycle + BUNDLE_LOAD
            replaced = index + 1 < len(starts) and starts[index + 1] <= cycle + FETCH_BUSY
            if met or replaced:
                failed.add(bundle)
        return failed

    def segment(self, number, segment, record, store, sweep_errors, failed):
        cycles = np.array([beat.cycle for beat in segment], dtype=np.int64)
        k = np.array([beat.k for beat in segment], dtype=np.int64)
        data = np.array([beat.data for beat in segment], dtype=np.int64)
        y_i = ((data & 0xFFFF) ^ 0x8000) - 0x8000
        y_q = (((data >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
        error = np.array([beat.lane_error for beat in segment])
        settings = segment[0].settings
        if any(beat.settings != settings for beat in segment):
            raise CaseError(f"configuration changes inside a sweep at cycle {segment[0].cycle}")

        flags = np.where(error, LANE_ERROR | BYPASS, 0)
        if record is None:
            flags |= LATE | BYPASS
        if not settings.enable:
            flags |= BYPASS
        out_i, out_q = y_i.copy(), y_q.copy()

        antenna = segment[0].user & 31
        grid = record.grid if record is not None else None
        if grid is not None and grid.dmrs:
            anchors, bundle_late, unsure, unknown = self.dmrs_sweep(number, segment, cycles, k, y_i, y_q,
                                                                    error, grid, settings, sweep_errors)
            store[antenna] = anchors
        live = flags == 0
        if grid is None or not live.any():
            return flags, pack(out_i, out_q)

        # REs with at least one active layer
        kk = np.minimum(k, LAST_SUBCARRIER)
        active = grid.kind[:, kk] != INACTIVE
        occupied = active.any(axis=0)
        if grid.dmrs:
            late_bundle = bundle_late[kk // 48]
            run = grid.run_of_prb[kk // 12]
            first = 2 * (kk // 48)
            depends = ((grid.covers(run, first) & unsure[first])
                       | (grid.covers(run, first + 1) & unsure[first + 1]) | unknown[kk // 48])
            if np.any(live & occupied & depends):
                raise CaseError(f"lane error at cycle {segment[0].cycle}+ leaves a DMRS bundle "
                                "without one reading")
        else:
            usable_slot = np.array([beat.estimates for beat in segment])
            anchors = store.get(antenna) if usable_slot.any() else None
            if anchors is None:
                anchors = Anchors.absent(self.layers)
            fetch_failed = np.array([(beat.sweep, beat.symbol, beat.k // 48) in failed
                                     for beat in segment])
            late_bundle = ~usable_slot | fetch_failed

        h_i, h_q, usable, kept = channel(anchors, grid, kk)
        missing = (active & ~usable).any(axis=0)
        no_estimate = live & occupied & (late_bundle | missing)
        flags = np.where(no_estimate, NO_ESTIMATE | BYPASS, flags)
        # a beat lost in a core reset raises no status event after it
        leaving = np.array([not lost(int(cycle), self.resets) for cycle in cycles])
        if grid.dmrs:
            for cycle in cycles[no_estimate & late_bundle & leaving]:
                self.events.append(("anchor_late", int(cycle) + 55, int(cycle) + LATENCY + 4))
        for cycle in cycles[no_estimate & leaving]:
            self.events.append(("no_estimate", int(cycle) + 55, int(cycle) + LATENCY + 4))

        work = live & occupied & ~no_estimate
        if work.any():
            x_i, x_q = grid.x()
            take = active & kept
            xi = np.where(take, x_i[:, kk], 0)[:, work]
            xq = np.where(take, x_q[:, kk], 0)[:, work]
            w_c, w_s = rotate(sweep_phase(settings.theta, kk[work]))
            ci, cq = cancel(y_i[work], y_q[work], h_i[:, work], h_q[:, work], xi, xq, w_c, w_s)
            out_i[work] = ci
            out_q[work] = cq
        return flags, pack(out_i, out_q)

    def dmrs_sweep(self, number, segment, cycles, k, y_i, y_q, error, grid, settings, sweep_errors):
        """Anchors of one lane's DMRS sweep, the bundles that load too late, and what a lane error
        leaves open: the anchors without one reading and the bundles whose load time is unknown."""
        error_cycle = sweep_errors.get(segment[0].sweep, math.inf)
        arrival = np.full(SUBCARRIERS, math.inf)
        taken = np.full(SUBCARRIERS, math.inf)
        full_i = np.zeros(SUBCARRIERS, dtype=np.int64)
        full_q = np.zeros(SUBCARRIERS, dtype=np.int64)
        inside = k <= LAST_SUBCARRIER
        if segment[0].k != 0:
            inside[:] = False
        clean = inside & (cycles < error_cycle)
        arrival[k[clean]] = cycles[clean]
        taken[k[inside]] = cycles[inside]
        full_i[k[clean]] = y_i[clean]
        full_q[k[clean]] = y_q[clean]

        last_re = arrival[23::24]
        complete = last_re < error_cycle
        delivered = last_re + ANCHOR_DELIVERY

        # An anchor whose last RE came with the error or after it is still delivered on time
        # (as absent), because every accepted beat moves the estimator's pipeline.
        delivered_any = taken[23::24] + ANCHOR_DELIVERY

        # an anchor finished but not yet delivered at the error, or one cut by it,
        # has no single reading, so no live RE may depend on it
        doubtful = complete & (delivered >= error_cycle)
        present = grid.anchor_present() & complete[None, :]
        anchors = estimate(full_i, full_q, settings.theta, settings.threshold, grid, present)

        load = arrival[0::48] + BUNDLE_LOAD
        bundle_late = (delivered_any[0::2] > load) | (delivered_any[1::2] > load)
        started = arrival[0::48] < error_cycle
        unsure = doubtful.copy()
        unknown = np.zeros(len(started), dtype=bool)
        if error_cycle < math.inf:
            unsure |= ~complete
            # a started bundle with an anchor that never ends loads at a time the plan leaves open
            unknown = started & ~(np.isfinite(delivered_any[0::2]) & np.isfinite(delivered_any[1::2]))
        return anchors, np.where(started, bundle_late, True), unsure, unknown

    # ring reads

    def reads(self):
        values = {}
        for read in self.ring.reads:
            if read.address == 0x05:
                read.value = self.ring.status_value(self.events, read)
            elif read.address == 0x07:
                read.value = self.theta_at(read)
            elif read.address == 0x06:
                read.value = self.commit_idle(read)
            values[read.index] = read.value
        return values

    def theta_at(self, read):
        value = DEFAULTS.theta
        for cycle, theta in sorted(self.theta_changes):
            if cycle > read.high + 10:
                break
            if theta == value:
                continue
            if read.low - 10 <= cycle <= read.high + 10:
                raise CaseError(f"active_theta changes during the read at {read.low}..{read.high}")
            if cycle < read.low:
                value = theta
        return value

    def commit_idle(self, read):
        for start, stop in self.ring.open:
            if start <= read.high and stop >= read.low:
                raise CaseError(f"commit_status read at {read.low} meets a transfer")
        return 0


def pack(out_i, out_q):
    return ((out_q & 0xFFFF) << 16) | (out_i & 0xFFFF)


def simulate(case, layers):
    return Model(case, layers).run()
