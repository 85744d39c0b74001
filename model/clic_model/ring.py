"""Register ring, configuration sets and sticky status as the bench sees them."""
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

    def status_value(self, events, read):
        """Sticky status seen by a read, or CaseError when timing decides it."""
        low, high = read.low, read.high
        resets = [reset for reset, _ in self.core_resets]
        for reset, length in self.core_resets:
            if low - length <= reset <= high:
                raise CaseError(f"status read at {low}..{high} meets a core reset")
        last_reset = max([reset for reset in resets if reset < low], default=-math.inf)
        value = 0
        for name, bit in STATUS_BITS.items():
            marks = [(a, b) for event, a, b in events if event == name and a >= last_reset]
            clears = [(a, b) for a, b, mask in self.clears if (mask >> bit) & 1 and a >= last_reset]
            if any(a <= high and b >= low for a, b in clears):
                raise CaseError(f"status clear overlaps the read at {low}..{high}")
            settled = [(a, b) for a, b in marks if b < low]
            surely_set = any(all(cb <= a or ca > high for ca, cb in clears) for a, b in settled)
            surely_clear = all(a > high or any(ca > b and cb < low for ca, cb in clears)
                               for a, b in marks)
            if surely_set:
                value |= 1 << bit
            elif not surely_clear:
                raise CaseError(f"status bit {name} is not settled for the read at {low}..{high}")
        return value
