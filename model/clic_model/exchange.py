"""Exchange parser, grid slots and the timing bounds of the exchange stream."""
import math
from dataclasses import dataclass, field

import numpy as np

from .fixed import SUBCARRIERS, LATENCY, OUT_CYCLE, tag_after
from .record import Grid, Header, Run, bit_beats, runs_valid, unpack_bits

# on-time rule of the cases
OFFER_MARGIN = 4000
COMPLETE_MARGIN = 1500

# pessimistic regeneration, a little slower than the specification's figures
CYCLES_PER_SUBCARRIER = 1.1
GOLD_CYCLES = 300
REGEN_OVERHEAD = 60

# The interface gives a data record this many cycles plus one per run from its header, when
# its beats come without gaps into an idle regenerator and an empty slot. Such a record is
# also on time by that figure alone, without the margins above.
RECORD_CYCLES = 1546

# the core's TREADY after a core reset, in cycles after the reset ends
READY_EARLY = 2
READY_LATE = 6
RESET_GUARD = 3

# The sequencer ends the traffic's slot when no beat is received for PAUSE_CYCLES - 1 cycles.
# A beat, core reset or record claim within PAUSE_GUARD cycles of that instant is refused, and
# ring frames and exchange beats keep HOLD_GUARD cycles clear of the bench's pause.
PAUSE_CYCLES = 1 << 20
PAUSE_GUARD = 16
HOLD_GUARD = 1000

# Input position. It starts two symbols before the tag of each symbol that starts and steps
# one symbol, from symbol 13 to symbol 0 of the next slot count, after SYMBOL_CYCLES cycles, or
# one more from the symbols of LONG_STEPS, so that 14 steps take SLOT_CYCLES. From the first
# symbol after a core reset on, in running traffic and through a pause alike, a tag that is not
# after the position is behind the input: a header is read up to its TLAST and discarded as
# stale, a ready record is emptied at once and a filling one when it completes.
# A header, symbol start or slot freeing within BEHIND_GUARD cycles of the instant the position
# reaches a record's tag is refused.
SLOT_CYCLES = 500_000
SYMBOL_CYCLES = 35_714
# The steps from these symbols take one cycle more, spread over the slot as in the RTL
LONG_STEPS = tuple(s for s in range(14)
                   if (s + 1) * (SLOT_CYCLES - 14 * SYMBOL_CYCLES) // 14
                   != s * (SLOT_CYCLES - 14 * SYMBOL_CYCLES) // 14)
POSITION_LAG = 2
BEHIND_GUARD = 16

# The interface's longest lead of a record's header before its symbol's first beat, with the
# traffic after a pause coming from (n - 3) to (n + POSITION_LAG) symbols after the last symbol
# before it, n being the symbols between their tags. Within it a record's tag is less than eight
# slots after the position. The model takes what it is given; model/tests checks the bound.
RECORD_LEAD_LIMIT = 3_750_000


def next_symbol(tag):
    return ((tag & 0xF0) + 0x10) & 0xFF if tag & 0xF >= 13 else tag + 1


def step_cycles(position):
    """Cycles that the input's position holds the value position."""
    return SYMBOL_CYCLES + (1 if position & 0xF in LONG_STEPS else 0)


def position_cycles(last_tag, tag):
    """Cycles from the cycle after the first beat of the symbol last_tag until the input's
    position, counting from that symbol, is no longer before tag."""
    position, cycles = symbols_before(last_tag, POSITION_LAG), 0
    while tag_after(tag, position):
        cycles += step_cycles(position)
        position = next_symbol(position)
    return cycles


def symbols_before(tag, count):
    slot, symbol = tag >> 4, (tag & 0xF) - count
    while symbol < 0:
        slot, symbol = slot - 1, symbol + 14
    return ((slot % 16) << 4) | symbol


class CaseError(Exception):
    """The case does not have one outcome under the specification's timing."""


@dataclass
class SymbolStart:
    cycle: int
    tag: int
    next_cycle: float = math.inf


@dataclass
class Trace:
    """One record as one pass saw it."""
    first_beat: int
    header: Header = None
    words: list = field(default_factory=list)
    header_cycle: int = 0
    claim_cycle: float = 0
    expiry_cycle: float = math.inf
    last_cycle: int = 0
    outcome: str = "open"
    reason: str = ""
    detect_cycle: int = 0
    complete_cycle: float = 0
    regen_start: float = 0
    grid: Grid = None
    slot: int = -1
    symbol: int = -1
    consumption: np.ndarray = None
    stall: float = 0
    gapless: bool = False
    figure_cycle: float = math.inf


def pause_instants(beats, resets, horizon=-math.inf):
    """Cycles in which the sequencer ends the traffic's slot, from the sorted cycles of the
    accepted beats. No beat comes before horizon after the last one. A core reset sets the idle
    count to its end, so a gap with a reset in it has no pause."""
    instants = []
    if not beats:
        return instants
    following = list(beats[1:]) + [max(horizon, beats[-1])]
    for last, after in zip(beats, following):
        instant = last + PAUSE_CYCLES
        if after < instant - PAUSE_GUARD:
            continue
        between = [cycle for cycle, _ in resets if last < cycle <= instant + PAUSE_GUARD]
        if any(cycle >= instant - PAUSE_GUARD for cycle in between):
            raise CaseError(f"core reset near the pause at cycle {instant}")
        if between:
            continue
        if after <= instant + PAUSE_GUARD:
            raise CaseError(f"received beat at cycle {after} near the pause at cycle {instant}")
        instants.append(instant)
    return instants


def gold_cycles(header):
    return GOLD_CYCLES + (12 * header.start_crb) // 20


def regen_cycles(header, runs):
    gold = gold_cycles(header) * len(runs) if header.dmrs else 0
    return CYCLES_PER_SUBCARRIER * SUBCARRIERS + gold + REGEN_OVERHEAD


class Pass:
    def __init__(self, xch, symbols, resets, num_layers, late, pauses=(), holds=()):
        self.xch = xch
        self.symbols = symbols
        self.resets = resets
        self.pauses = list(pauses)
        self.holds = list(holds)
        self.layers = num_layers
        self.late = late
        self.traces = []
        self.events = []
        self.post_reset = []
        self.accepts = []

    # symbol lookups

    def current_tag(self, cycle):
        since = max([c for c, _ in self.resets if c <= cycle] + [c for c in self.pauses if c <= cycle],
                    default=-math.inf)
        tag = None
        for symbol in self.symbols:
            if since <= symbol.cycle < cycle:
                tag = symbol.tag
        return tag

    def next_reset(self, cycle):
        return min([c for c, _ in self.resets if c > cycle], default=math.inf)

    def behind_cycle(self, tag, cycle):
        """First cycle from cycle on in which the input's position is not before tag, or
        infinity."""
        for last in self.symbols:
            # the position counts from each symbol start to the next one or a core reset
            end = min([s.cycle for s in self.symbols if s.cycle > last.cycle] + [self.next_reset(last.cycle)])
            if end <= cycle:
                continue
            first = max(last.cycle + 1, cycle)
            if not tag_after(tag, last.tag):
                # behind the current symbol already, and so through the position only once a
                # pause has ended the traffic's symbol
                pauses = [p for p in self.pauses if last.cycle < p < end]
                if not pauses:
                    continue
                first = max(first, pauses[0])
            # the position in the first cycle that counts, then each step after it
            position = symbols_before(last.tag, POSITION_LAG)
            held = last.cycle + 1
            while held + step_cycles(position) <= first:
                held += step_cycles(position)
                position = next_symbol(position)
            while tag_after(tag, position):
                held += step_cycles(position)
                position = next_symbol(position)
            behind = max(first, held)
            if abs(behind - end) <= BEHIND_GUARD:
                raise CaseError(f"record for tag {tag:#04x} falls behind the input at a symbol start")
            if behind < end:
                return behind
        return math.inf

    def stale(self, tag, cycle):
        answers = {self.current_tag(cycle - 8), self.current_tag(cycle + 8)}
        if len(answers) != 1:
            raise CaseError(f"record header at cycle {cycle} too close to a symbol start")
        current = answers.pop()
        behind = self.behind_cycle(tag, cycle - BEHIND_GUARD)
        if cycle - BEHIND_GUARD < behind <= cycle + BEHIND_GUARD:
            raise CaseError(f"record header at cycle {cycle} too close to the input position")
        return (current is not None and not tag_after(tag, current)) or behind <= cycle

    def ready(self, trace, start):
        if self.late and trace.figure_cycle < start:
            return True
        if self.late:
            return (trace.complete_cycle + COMPLETE_MARGIN <= start
                    and trace.last_cycle + OFFER_MARGIN <= start)
        return trace.complete_cycle < start

    def fate(self, trace):
        """Symbol that uses the record and the cycle its slot is emptied."""
        reset = self.next_reset(trace.header_cycle)
        expiry = trace.expiry_cycle
        for index, symbol in enumerate(self.symbols):
            if symbol.cycle <= trace.header_cycle or symbol.cycle >= reset:
                continue
            if tag_after(trace.header.tag, symbol.tag):
                continue
            if symbol.cycle >= expiry - BEHIND_GUARD:
                if symbol.cycle <= expiry + BEHIND_GUARD:
                    raise CaseError(f"record for tag {trace.header.tag:#04x} at exchange beat "
                                    f"{trace.first_beat} falls behind the input at a symbol start")
                break
            if symbol.tag == trace.header.tag and self.ready(trace, symbol.cycle):
                release = symbol.next_cycle + (LATENCY + 4 if self.late else OUT_CYCLE)
                return index, min(release, reset)
            if self.late:
                return -1, min(max(symbol.cycle, trace.complete_cycle) + 1, reset)
            return -1, symbol.cycle
        # a record that no symbol takes is emptied as it falls behind the input in a pause, or
        # when it completes after that
        return -1, min(max(expiry, trace.complete_cycle) + (1 if self.late else 0), reset)

    # the stream

    def run(self):
        slots = [-math.inf, -math.inf]
        regen_end = -math.inf
        state = "discard"
        trace = None
        wait_until = -math.inf
        previous = -1
        applied = set()

        for index, (not_before, last, data) in enumerate(self.xch):
            offer = max(not_before, previous + 1)
            accept = max(offer, wait_until)
            if self.late and trace is not None and trace.consumption is not None:
                bit_index = len(trace.words) - 1 - trace.header.runs
                if 0 <= bit_index < len(trace.consumption):
                    # a coded beat that comes after the regenerator wanted it stalls the
                    # regenerator, and every later beat is wanted that much later
                    accept = max(accept, trace.consumption[bit_index] + trace.stall)
                    trace.stall = max(trace.stall, accept - trace.consumption[bit_index])

            # core resets between the previous beat and this one
            after = False
            for number, (cycle, length) in enumerate(self.resets):
                if number in applied or cycle > accept + RESET_GUARD:
                    continue
                if cycle - RESET_GUARD <= offer <= cycle + RESET_GUARD:
                    raise CaseError(f"exchange beat {index} offered at the core reset of cycle {cycle}")
                if cycle - RESET_GUARD <= accept <= cycle + RESET_GUARD:
                    raise CaseError(f"exchange beat {index} may be accepted at the core reset of cycle {cycle}")
                applied.add(number)
                accept = max(offer, cycle + length + (READY_LATE if self.late else READY_EARLY))
                slots = [min(slot, cycle) for slot in slots]
                regen_end = cycle + length
                if trace is not None and trace.outcome == "open":
                    trace.outcome = "abandoned"
                    self.traces.append(trace)
                trace = None
                state = "discard"
                wait_until = -math.inf
                after = True
            self.post_reset.append(after)
            self.accepts.append(accept)
            previous = accept

            for begin, end in self.holds:
                if not_before < end and accept >= begin - HOLD_GUARD:
                    raise CaseError(f"exchange beat {index} may still wait at the pause of cycle {begin}")

            if state == "discard":
                if last:
                    state = "header"
                continue

            if state == "header":
                header = Header.from_word(data)
                trace = Trace(index, header, [data], accept)
                trace.last_cycle = accept
                wait_until = -math.inf
                if self.stale(header.tag, accept):
                    trace.outcome = "stale"
                    self.events.append(("stale_record", accept))
                else:
                    trace.expiry_cycle = self.behind_cycle(header.tag, accept)
                    slot = int(np.argmin(slots))
                    claim = max(accept, slots[slot])
                    if abs(claim - trace.expiry_cycle) <= BEHIND_GUARD:
                        raise CaseError(f"record header at exchange beat {index} may fall behind the input "
                                        f"as a slot frees")
                    if claim > trace.expiry_cycle:
                        # read up to its TLAST and discarded, as a stale header is
                        trace.outcome, trace.reason = "stale", "behind"
                        self.events.append(("stale_record", trace.expiry_cycle))
                        wait_until = trace.expiry_cycle
                    else:
                        trace.slot = slot
                        trace.claim_cycle = claim
                        if any(abs(trace.claim_cycle - cycle) <= PAUSE_GUARD for cycle in self.pauses):
                            raise CaseError(f"record at exchange beat {index} claims its slot near a pause")
                        slots[slot] = math.inf
                        wait_until = trace.claim_cycle
                    trace.regen_start = max(trace.claim_cycle + header.runs + 2, regen_end)
                    trace.gapless = bool(self.late and not header.dmrs and trace.claim_cycle == accept
                                         and regen_end <= accept)
                state = "body"
            else:
                trace.words.append(data)
                trace.last_cycle = accept
                if not_before > trace.header_cycle:
                    trace.gapless = False

            count = len(trace.words)
            header = trace.header

            # run list complete: build the grid for the bit pacing
            if trace.outcome == "open" and count == 1 + header.runs and header.runs <= 16:
                runs = [Run.from_word(word) for word in trace.words[1:]]
                if runs_valid(runs):
                    trace.grid = Grid(bool(header.dmrs), header.start_crb, runs, self.layers)
                    trace.consumption = self.consumption(trace)

            if last or count == header.beats:
                self.finish(trace, index, accept, last)
                if trace.slot >= 0 and trace.outcome == "dropped":
                    slots[trace.slot] = accept + (100 if self.late else 1)
                elif trace.slot >= 0:
                    slots[trace.slot] = self.fate(trace)[1]
                if trace.outcome == "good" and self.late:
                    regen_end = trace.complete_cycle
                elif trace.outcome == "dropped" and self.late and trace.slot >= 0:
                    regen_end = max(regen_end, accept + 100)
                self.traces.append(trace)
                state = "discard" if (trace.reason == "overlong" and not last) else "header"
                trace = None
                wait_until = -math.inf

        if trace is not None:
            trace.outcome = "unfinished"
            self.traces.append(trace)
        self.last_accept = previous
        return self

    def consumption(self, trace):
        """Latest cycle at which each coded-bit beat can be accepted."""
        grid = trace.grid
        beats = bit_beats(grid.bits_needed)
        k_of, layer_of = grid.data_positions
        width = 2 * (grid.modulation[layer_of, k_of] + 1)
        end_bit = np.cumsum(width)
        gold = np.zeros(SUBCARRIERS)
        if trace.header.dmrs:
            for run in grid.runs:
                gold[12 * run.first:] += gold_cycles(trace.header)
        cycles = np.zeros(beats)
        for beat in range(1, beats):
            position = int(np.searchsorted(end_bit, 64 * beat, side="left"))
            position = min(position, len(k_of) - 1)
            k = int(k_of[position])
            cycles[beat] = gold[k] + CYCLES_PER_SUBCARRIER * k + 20
        return trace.regen_start + cycles

    def finish(self, trace, index, cycle, last):
        header = trace.header
        count = len(trace.words)
        if trace.outcome == "stale":
            if not (last and count == header.beats):
                raise CaseError(f"stale record at beat {trace.first_beat} is not well framed")
            return
        trace.detect_cycle = cycle
        if last and count != header.beats:
            trace.outcome, trace.reason = "dropped", "truncated"
        elif not last:
            trace.outcome, trace.reason = "dropped", "overlong"
        elif header.runs > 16 or trace.grid is None:
            trace.outcome, trace.reason = "dropped", "runs"
        elif count - 1 - header.runs != bit_beats(trace.grid.bits_needed):
            trace.outcome, trace.reason = "dropped", "bit count"
        else:
            trace.outcome = "good"
            bits = unpack_bits(trace.words[1 + header.runs:])
            trace.grid.fill_data(bits)
        if trace.outcome == "dropped":
            # the parser may see a bad run list before the last beat
            self.events.append(("record_error", cycle if self.late else trace.header_cycle))
            return
        if self.late:
            trace.complete_cycle = max(trace.regen_start + regen_cycles(header, trace.grid.runs) + trace.stall,
                                       cycle + 50)
            if trace.gapless:
                trace.figure_cycle = trace.header_cycle + RECORD_CYCLES + header.runs - 1
        else:
            trace.complete_cycle = cycle + 1


@dataclass
class Exchange:
    records: list
    symbol_records: list
    events: list
    last_accept: float


def analyse(xch, symbols, resets, num_layers, pauses=(), holds=()):
    """Fate of every record and the record of every symbol start."""
    # Acceptance times depend on the RTL's regeneration speed, so we run the stream as early as
    # the rules allow and again with pessimistic times, and take only fates that both agree on.
    early = Pass(xch, symbols, resets, num_layers, late=False, pauses=pauses, holds=holds).run()
    late = Pass(xch, symbols, resets, num_layers, late=True, pauses=pauses, holds=holds).run()

    if early.post_reset != late.post_reset:
        index = next(i for i, (a, b) in enumerate(zip(early.post_reset, late.post_reset)) if a != b)
        raise CaseError(f"exchange beat {index} is not on one side of a core reset")
    if len(early.traces) != len(late.traces):
        raise CaseError("exchange framing differs between the timing bounds")

    records = []
    for first, second in zip(early.traces, late.traces):
        if (first.first_beat, first.outcome, first.reason) != (second.first_beat, second.outcome, second.reason):
            raise CaseError(f"record at exchange beat {first.first_beat}: {first.outcome} "
                            f"or {second.outcome} depending on timing")
        records.append((first, second))

    symbol_records = [None] * len(symbols)
    for first, second in records:
        if first.outcome != "good":
            continue
        early_use, _ = early.fate(first)
        late_use, _ = late.fate(second)
        if early_use != late_use:
            tag = first.header.tag
            raise CaseError(f"record for tag {tag:#04x} at exchange beat {first.first_beat} "
                            f"is neither surely on time nor surely late")
        if early_use >= 0:
            if symbol_records[early_use] is not None:
                raise CaseError(f"two records for the symbol at cycle {symbols[early_use].cycle}")
            symbol_records[early_use] = second
            first.symbol = second.symbol = early_use

    # status events as windows between the bounds
    events = []
    if len(early.events) != len(late.events):
        raise CaseError("exchange status events differ between the timing bounds")
    for (name, low), (other, high) in zip(early.events, late.events):
        if name != other:
            raise CaseError("exchange status events differ between the timing bounds")
        events.append((name, low, high + 4))
    return Exchange([second for _, second in records], symbol_records, events, late.last_accept)
