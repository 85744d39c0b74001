"""Exchange record fields and the grid a record describes."""
from dataclasses import dataclass, field

import numpy as np

from . import qam
from .fixed import PRBS, SUBCARRIERS, MAX_RUNS
from .gold import gold_bits

INACTIVE = 0
DATA = 1
DMRS = 2


@dataclass(frozen=True)
class Run:
    first: int
    last: int
    ports: int
    mods: tuple = (0, 0, 0, 0)
    nd2: int = 1
    c_init: int = 0

    def word(self):
        mod_bits = 0
        for port, modulation in enumerate(self.mods):
            mod_bits |= (modulation & 3) << (2 * port)
        return (self.first & 0x7F | (self.last & 0x7F) << 7 | (self.ports & 0xF) << 14
                | mod_bits << 18 | (self.nd2 & 1) << 26 | (self.c_init & 0x7FFFFFFF) << 27)

    @classmethod
    def from_word(cls, word):
        mods = tuple((word >> (18 + 2 * port)) & 3 for port in range(4))
        return cls(word & 0x7F, (word >> 7) & 0x7F, (word >> 14) & 0xF, mods,
                   (word >> 26) & 1, (word >> 27) & 0x7FFFFFFF)


@dataclass(frozen=True)
class Header:
    tag: int
    dmrs: int
    runs: int
    start_crb: int
    beats: int

    def word(self):
        return (self.tag & 0xFF | (self.dmrs & 1) << 8 | (self.runs & 0x1F) << 9
                | (self.start_crb & 0x1FF) << 14 | (self.beats & 0xFFFF) << 32)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFF, (word >> 8) & 1, (word >> 9) & 0x1F,
                   (word >> 14) & 0x1FF, (word >> 32) & 0xFFFF)


def runs_valid(runs):
    if len(runs) > MAX_RUNS:
        return False
    previous_last = -1
    for run in runs:
        if run.first > run.last or run.first <= previous_last:
            return False
        previous_last = run.last
    return True


@dataclass
class Grid:
    """Per layer and subcarrier: kind, levels and scale of one symbol."""
    dmrs: bool
    start_crb: int
    runs: list
    num_layers: int
    run_of_prb: np.ndarray = None
    kind: np.ndarray = None
    level_i: np.ndarray = None
    level_q: np.ndarray = None
    scale: np.ndarray = None
    data_positions: tuple = None
    bits_needed: int = 0
    modulation: np.ndarray = field(default=None, repr=False)

    def __post_init__(self):
        layers = self.num_layers
        self.run_of_prb = np.full(PRBS, -1, dtype=np.int64)
        for index, run in enumerate(self.runs):
            self.run_of_prb[run.first:run.last + 1] = index
        run_of_k = np.repeat(self.run_of_prb, 12)
        self.kind = np.zeros((layers, SUBCARRIERS), dtype=np.int64)
        self.modulation = np.zeros((layers, SUBCARRIERS), dtype=np.int64)
        self.scale = np.zeros((layers, SUBCARRIERS), dtype=np.int64)
        self.level_i = np.zeros((layers, SUBCARRIERS), dtype=np.int64)
        self.level_q = np.zeros((layers, SUBCARRIERS), dtype=np.int64)
        group_of_re = np.arange(SUBCARRIERS) & 1

        for index, run in enumerate(self.runs):
            in_run = run_of_k == index
            for layer in range(layers):
                if not (run.ports >> layer) & 1:
                    continue
                if not self.dmrs:
                    self.kind[layer, in_run] = DATA
                else:
                    group = layer >> 1
                    dmrs_re = (group_of_re == 0) | (run.nd2 == 1)
                    own = dmrs_re & (group_of_re == group)
                    empty = dmrs_re & (group_of_re != group) & (run.nd2 == 1)
                    kind = np.where(own, DMRS, np.where(empty, INACTIVE, DATA))
                    self.kind[layer, in_run] = kind[in_run]
                self.modulation[layer, in_run] = run.mods[layer]
                data = in_run & (self.kind[layer] == DATA)
                self.scale[layer, data] = qam.DATA_SCALE[run.nd2][run.mods[layer]]
                self.scale[layer, in_run & (self.kind[layer] == DMRS)] = qam.DMRS_SCALE

            if self.dmrs:
                self._insert_dmrs(run, in_run)

        # coded bits, subcarrier by subcarrier, then layer by layer
        k_of, layer_of = np.nonzero(self.kind.T == DATA)
        self.data_positions = (k_of, layer_of)
        symbol_bits = 2 * (self.modulation[layer_of, k_of] + 1)
        self.bits_needed = int(symbol_bits.sum())

    def _insert_dmrs(self, run, in_run):
        k = np.nonzero(in_run)[0]
        k_abs = 12 * (self.start_crb + k // 12) + k % 12
        group = k_abs & 1
        k_prime = ((k_abs - group) % 4) // 2
        m = 2 * (k_abs // 4) + k_prime
        c = gold_bits(run.c_init, int(2 * m.max() + 2)).astype(np.int64)
        sign_i = 1 - 2 * c[2 * m]
        sign_q = 1 - 2 * c[2 * m + 1]
        for layer in range(self.num_layers):
            if not (run.ports >> layer) & 1:
                continue
            cover = np.where(k_prime == 1, -1, 1) if layer & 1 else 1
            own = self.kind[layer, k] == DMRS
            self.level_i[layer, k[own]] = (sign_i * cover)[own]
            self.level_q[layer, k[own]] = (sign_q * cover)[own]

    def fill_data(self, bits):
        """Place QAM levels from the coded bits (array of 0/1, at least bits_needed)."""
        bits = np.asarray(bits, dtype=np.int64)
        k_of, layer_of = self.data_positions
        modulation = self.modulation[layer_of, k_of]
        width = 2 * (modulation + 1)
        offset = np.concatenate(([0], np.cumsum(width)[:-1])).astype(np.int64)
        for scheme in range(4):
            pick = modulation == scheme
            if not pick.any():
                continue
            index = offset[pick][:, None] + np.arange(2 * (scheme + 1))[None, :]
            level_i, level_q = qam.symbol_levels(bits[index], scheme)
            self.level_i[layer_of[pick], k_of[pick]] = level_i
            self.level_q[layer_of[pick], k_of[pick]] = level_q

    def covers(self, run_index, anchor):
        """Run run_index holds both PRBs of anchor (vectorized over both)."""
        run_index = np.asarray(run_index)
        anchor = np.asarray(anchor)
        first = self.run_of_prb[2 * anchor]
        second = self.run_of_prb[2 * anchor + 1]
        return (run_index >= 0) & (first == run_index) & (second == run_index)

    def anchor_present(self):
        """Presence of each layer's anchors in this DMRS symbol, shape (layers, 64)."""
        present = np.zeros((self.num_layers, PRBS // 2), dtype=bool)
        for anchor in range(PRBS // 2):
            first = self.run_of_prb[2 * anchor]
            if first < 0 or self.run_of_prb[2 * anchor + 1] != first:
                continue
            run = self.runs[first]
            for layer in range(self.num_layers):
                has_dmrs = (layer >> 1) == 0 or run.nd2 == 1
                present[layer, anchor] = bool((run.ports >> layer) & 1) and has_dmrs
        return present

    def x(self):
        """Scaled symbols, shape (layers, subcarriers), in units of 1/2048."""
        return self.level_i * self.scale, self.level_q * self.scale

    def codes(self):
        """Grid entries as the regenerator writes them, zero where inactive."""
        active = self.kind != INACTIVE
        code = qam.entry_code(self.level_i) | (qam.entry_code(self.level_q) << 4)
        return np.where(active, code, 0)


def bit_beats(bits_needed):
    return (bits_needed + 63) // 64


def pack_bits(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    padded = np.zeros(64 * ((len(bits) + 63) // 64), dtype=np.uint8)
    padded[:len(bits)] = bits
    packed = np.packbits(padded, bitorder="little").view("<u8")
    return [int(word) for word in packed]


def unpack_bits(words):
    array = np.array([int(word) for word in words], dtype="<u8")
    return np.unpackbits(array.view(np.uint8), bitorder="little")


def record_words(tag, dmrs, start_crb, runs, bits):
    """Header, run and coded-bit words of a well-formed record."""
    payload = pack_bits(bits)
    header = Header(tag, int(dmrs), len(runs), start_crb, 1 + len(runs) + len(payload))
    return [header.word()] + [run.word() for run in runs] + payload
