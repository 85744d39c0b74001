"""Register ring, configuration sets and sticky status as the bench sees them."""
import itertools
import math
from dataclasses import dataclass

from .fixed import CONTROL_DEFAULT, THETA_DEFAULT, THRESHOLD_DEFAULT, ID_VALUE
from .exchange import CaseError

CORE_RESET, RING_RESET, WRITE, COMMIT, READ, END, PASS, PAUSE = 1, 2, 3, 4, 5, 6, 7, 8

STATUS_BITS = {"lane_error": 0, "late_symbol": 1, "record_error": 2,
               "stale_record": 3, "anchor_late": 4, "no_estimate": 5}

# bench frame timing, in core cycles, with slack
FRAME_START = 11
FRAME_CYCLES = 30
DELIVERY = 600
# the core's status sender waits 32 cycles after a core reset before it can ask for the committed set
RESEND_EARLIEST = 32
RING_RESET_CYCLES = 100
READ_LAG = 250
READ_LEAD = 50
CLEAR_DELAY = 400
SETUP = -10 ** 9
# A commit that finds the ring and the transfer to the core idle, with no reset near, reaches
# the core 43 to 52 cycles after its event in the bench, over the ten phases of the ring clock.
# We allow 35 to 60.
QUIET_FIRST = 35
QUIET_LAST = 60

# A status clear whose transfer is under way at a core reset acts before the reset or not at
# all, and one still waiting in the ring node acts once the core takes transfers again, 32
# cycles after the reset ends. A request reaches the core 3 cycles before the clear acts. A core
# reset holds the ring node's sender off from at least 23 cycles after rst_n falls (two clk
# flops, the acknowledge, two ring_clk flops); we take 20. Up to 2 cycles after rst_n falls the
# clear may still act ahead of the reset.
RECEIVE_HOLD = 32
REQUEST_LEAD = 3
HOLD_OFF = 20
RESET_SYNC = 2
# most combinations of clear timings that one status read is checked against
STATUS_WAYS_LIMIT = 4096


@dataclass(frozen=True)
class Settings:
    control: int = CONTROL_DEFAULT
    theta: int = THETA_DEFAULT
    threshold: int = THRESHOLD_DEFAULT

    @property
    def enable(self):
        return self.control & 1


DEFAULTS = Settings()


@dataclass
class Read:
    index: int
    address: int
    low: int
    high: int
    value: int = None


class Ring:
    def __init__(self, events):
        self.core_resets = []
        self.ring_resets = []
        self.commits = []
        self.clears = []
        self.clear_events = []
        self.reads = []
        self.frames = []
        self.end = None

        shadow = {1: CONTROL_DEFAULT, 2: THETA_DEFAULT, 3: THRESHOLD_DEFAULT}
        frame_end = SETUP
        alone = []
        for index, (cycle, kind, arg) in enumerate(events):
            setup = cycle == 0 and kind in (WRITE, COMMIT, READ, PASS)
            if kind == CORE_RESET:
                self.core_resets.append((cycle, arg))
                continue
            if kind == END:
                self.end = cycle
                continue
            if kind == PAUSE:
                continue
            if kind == RING_RESET:
                shadow = {1: CONTROL_DEFAULT, 2: THETA_DEFAULT, 3: THRESHOLD_DEFAULT}
                self.ring_resets.append((cycle, arg))
                self.commits.append((cycle, cycle + 10 * arg + DELIVERY, DEFAULTS))
                continue

            idle = not setup and frame_end <= cycle
            start = SETUP if setup else max(cycle + FRAME_START, frame_end)
            frame_end = SETUP if setup else start + FRAME_CYCLES
            self.frames.append((start, frame_end))
            address = (arg >> 16) & 0xFF
            data = arg & 0xFFFF
            if kind == COMMIT or (kind == WRITE and address == 0x04):
                settings = Settings(shadow[1], shadow[2], shadow[3])
                if idle:
                    alone.append((len(self.commits), cycle))
                self.commits.append((start, frame_end + DELIVERY, settings))
            elif kind == WRITE and address in shadow:
                shadow[address] = data
            elif kind == WRITE and address == 0x05:
                self.clears.append((start, frame_end + CLEAR_DELAY, data))
                self.clear_events.append((cycle, idle))
            elif kind == READ:
                read = Read(index, address, start - READ_LAG, frame_end + READ_LEAD)
                if address == 0x00:
                    read.value = ID_VALUE
                elif address in shadow:
                    read.value = shadow[address]
                elif address not in (0x05, 0x06, 0x07):
                    read.value = 0
                self.reads.append(read)

        self.resends = [(cycle + length + RESEND_EARLIEST, cycle + length + DELIVERY)
                        for cycle, length in self.core_resets]
        self.open = self.transfers()
        self.narrow(alone)

        for cycle, length in self.ring_resets:
            low, high = cycle, cycle + 10 * length + 20
            for start, stop in self.frames:
                if start != SETUP and start - 20 <= high and stop + 20 >= low:
                    raise CaseError(f"ring frame at cycle {start} meets the ring reset of cycle {cycle}")

    def narrow(self, alone):
        """Gives each quiet commit its measured arrival window."""
        resets = [reset for reset, _ in self.core_resets + self.ring_resets]
        for position, cycle in alone:
            high = cycle + QUIET_LAST
            others = [window for index, window in enumerate(self.open) if index != position]
            others += [(start, stop) for start, stop, _ in self.clears]
            quiet = all(stop < cycle or start > high for start, stop in others)
            if quiet and not any(cycle - DELIVERY <= reset <= high for reset in resets):
                self.commits[position] = (cycle + QUIET_FIRST, high, self.commits[position][2])

    # configuration

    def committed(self, cycle):
        settings = DEFAULTS
        for start, _, value in self.commits:
            if start <= cycle:
                settings = value
        return settings

    def transfers(self):
        """Windows in which a set may reach the core."""
        return [(start, stop) for start, stop, _ in self.commits] + self.resends

    def unchanged(self, applied, cycle, settings):
        """No transfer that may land by the boundary at cycle can change the set in force."""
        if self.committed(cycle) != settings:
            return False
        floor = max([applied] + [reset for reset, _ in self.core_resets if applied < reset <= cycle])
        for start, stop in self.transfers():
            if start == SETUP or start > cycle or stop < floor:
                continue
            sets = {self.committed(start)} | {value for begin, _, value in self.commits if start < begin <= stop}
            if sets != {settings}:
                return False
        return True

    def check_boundary(self, cycle):
        for start, stop in self.transfers():
            if start <= cycle <= stop and start != SETUP:
                raise CaseError(f"slot boundary at cycle {cycle} meets a configuration transfer")
        for reset, length in self.core_resets:
            if reset <= cycle <= reset + length:
                raise CaseError(f"slot boundary at cycle {cycle} inside the core reset of cycle {reset}")

    def pending(self, applied, cycle):
        """A set reached the core after the boundary at applied and before cycle.

        A core reset drops a pending set, and a transfer that was open during the reset may land
        on either side of it, so we refuse the boundary unless another set surely arrived after.
        """
        floor = max([applied] + [reset for reset, _ in self.core_resets if applied < reset <= cycle])
        arrived = False
        straddling = False
        for start, stop in self.transfers():
            if floor < start <= cycle:
                arrived = True
            elif start <= floor <= stop and floor != applied:
                straddling = True
        if straddling and not arrived:
            raise CaseError(f"slot boundary at cycle {cycle}: a set open at the core reset may land "
                            "on either side of it")
        return arrived

    # status

    def clear_quiet(self, index):
        """The clear's frame finds the ring idle, with no other transfer open and no reset
        in the 600 cycles before it, so it lands 35 to 60 cycles after its event."""
        cycle, idle = self.clear_events[index]
        high = cycle + QUIET_LAST
        others = self.transfers() + [(start, stop) for number, (start, stop, _) in enumerate(self.clears)
                                     if number != index]
        resets = [reset for reset, _ in self.core_resets + self.ring_resets]
        return (idle and all(stop < cycle or start > high for start, stop in others)
                and not any(cycle - DELIVERY <= reset < cycle for reset in resets))

    def clear_ways(self, index):
        """Windows in which a status clear may act, with None where it may never act."""
        start, stop, _ = self.clears[index]
        for reset, _ in self.ring_resets:
            if start <= reset <= stop:
                raise CaseError(f"status clear at cycle {start} meets the ring reset of cycle {reset}")
        meeting = [(reset, length) for reset, length in self.core_resets if start <= reset <= stop]
        if not meeting:
            return [(start, stop)]
        if len(meeting) > 1:
            raise CaseError(f"status clear at cycle {start} meets two core resets")
        reset, length = meeting[0]

        cycle, _ = self.clear_events[index]
        quiet = self.clear_quiet(index)
        first, last = (cycle + QUIET_FIRST, cycle + QUIET_LAST) if quiet else (start, stop)
        if reset > last:
            return [(first, last)]
        ways = [None]
        if first <= reset + RESET_SYNC:
            ways.append((first, min(last, reset + RESET_SYNC)))
        if not quiet or reset < cycle + QUIET_LAST - REQUEST_LEAD - HOLD_OFF:
            after = (reset + length + RECEIVE_HOLD, max(stop, reset + length + DELIVERY))
            for other, _ in self.core_resets:
                if other != reset and after[0] - RECEIVE_HOLD <= other <= after[1]:
                    raise CaseError(f"status clear at cycle {start} may wait past the core reset of "
                                    f"cycle {reset} into that of cycle {other}")
            ways.append(after)
        return ways

    def status_value(self, events, read):
        """Sticky status seen by a read, or CaseError when timing decides it.

        A clear that may act on either side of a core reset, or not at all, gives each of its
        ways in turn, and the read must come out the same in every combination.
        """
        low, high = read.low, read.high
        resets = [reset for reset, _ in self.core_resets]
        for reset, length in self.core_resets:
            if low - length <= reset <= high:
                raise CaseError(f"status read at {low}..{high} meets a core reset")
        last_reset = max([reset for reset in resets if reset < low], default=-math.inf)

        # A way before the last reset, or after the read, leaves the read as no clear would.
        choices = []
        for index, (_, _, mask) in enumerate(self.clears):
            ways = []
            for way in self.clear_ways(index):
                if way is not None and (way[0] < last_reset or way[0] > high):
                    way = None
                if way not in ways:
                    ways.append(way)
            choices.append([(way, mask) for way in ways])
        if math.prod(len(ways) for ways in choices) > STATUS_WAYS_LIMIT:
            raise CaseError(f"status read at {low}..{high} has too many clear timings to follow")

        values = set()
        for chosen in itertools.product(*choices):
            clears = [(way[0], way[1], mask) for way, mask in chosen if way is not None]
            values.add(self.settled_status(events, last_reset, low, high, clears))
        if len(values) > 1:
            raise CaseError(f"status read at {low}..{high} depends on whether a clear meeting a core "
                            "reset acts before it, after it or never")
        return values.pop()

    def settled_status(self, events, last_reset, low, high, clears):
        value = 0
        for name, bit in STATUS_BITS.items():
            marks = [(a, b) for event, a, b in events if event == name and a >= last_reset]
            bit_clears = [(a, b) for a, b, mask in clears if (mask >> bit) & 1]
            if any(a <= high and b >= low for a, b in bit_clears):
                raise CaseError(f"status clear overlaps the read at {low}..{high}")
            settled = [(a, b) for a, b in marks if b < low]
            surely_set = any(all(cb <= a or ca > high for ca, cb in bit_clears) for a, b in settled)
            surely_clear = all(a > high or any(ca > b and cb < low for ca, cb in bit_clears)
                               for a, b in marks)
            if surely_set:
                value |= 1 << bit
            elif not surely_clear:
                raise CaseError(f"status bit {name} is not settled for the read at {low}..{high}")
        return value
