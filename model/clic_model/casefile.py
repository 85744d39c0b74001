"""Case files read by the testbench."""
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

VALID = 1 << 46
LAST = 1 << 45


def lane_word(valid, last, user, data):
    return (int(valid) << 46) | (int(last) << 45) | ((user & 0x1FFF) << 32) | (data & 0xFFFFFFFF)


def lane_fields(word):
    word = int(word)
    return (word >> 46) & 1, (word >> 45) & 1, (word >> 32) & 0x1FFF, word & 0xFFFFFFFF


def pack_iq(i, q):
    return ((int(q) & 0xFFFF) << 16) | (int(i) & 0xFFFF)


def expect_word(last, user, data):
    return (int(last) << 49) | ((user & 0x1FFFF) << 32) | (data & 0xFFFFFFFF)


@dataclass
class Case:
    name: str
    rx0: np.ndarray
    rx1: np.ndarray
    xch: list = field(default_factory=list)
    events: list = field(default_factory=list)
    expect: list = field(default_factory=lambda: [[], []])

    def lines(self):
        used = np.nonzero((self.rx0 | self.rx1) != 0)[0]
        length = int(used[-1]) + 1 if len(used) else 0
        rx = [f"{(int(a) | int(b) << 47):024x}" for a, b in zip(self.rx0[:length], self.rx1[:length])]
        xch = [f"{(nb << 68) | (last << 64) | data:025x}" for nb, last, data in self.xch]
        expect = [[f"{word:013x}" for word in lane] for lane in self.expect]
        events = [f"{(cycle << 32) | (kind << 28) | (arg & 0xFFFFFFF):016x}"
                  for cycle, kind, arg in self.events]
        return {"rx": rx, "xch": xch, "expect0": expect[0], "expect1": expect[1], "events": events}

    def write(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        files = self.lines()
        counts = []
        for name in ("rx", "xch", "expect0", "expect1", "events"):
            lines = files[name]
            counts.append(len(lines))
            (folder / f"{name}.hex").write_text("\n".join(lines or ["0"]) + "\n")
        (folder / "count.hex").write_text("".join(f"{count:08x}\n" for count in counts))


def read_counts(folder):
    return [int(line, 16) for line in (Path(folder) / "count.hex").read_text().split()]
