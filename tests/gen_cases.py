#!/usr/bin/env python3
import argparse
import copy
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import array, gen_cmem, tile  # noqa: E402
from model.fixed import noise_operand  # noqa: E402

CASES = ROOT / "tests" / "cases"
SEED = 5417

MRC, MMSE, SIC = 0, 1, 2
QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3
BITS = {QPSK: 2, QAM16: 4, QAM64: 6, QAM256: 8}
SCALE = {QPSK: np.sqrt(2), QAM16: np.sqrt(10), QAM64: np.sqrt(42), QAM256: np.sqrt(170)}

# rough operating points, in dB of receive SNR per antenna
SNR_DB = {QPSK: 12.0, QAM16: 19.0, QAM64: 25.0, QAM256: 31.0}

# the specification's reset value of PROG
PROG_RESET = 0x00201000

# parameter file slots, as the testbench reads them
PAR_N0, PAR_LLR_SHIFT, PAR_PIVOT_CYCLES, PAR_PROG = 0, 1, 2, 3
PAR_PHASES, PAR_DELAY, PAR_CMEM = 4, 5, 6
PAR_PHASE, PAR_ERR, PAR_EXTRA, PAR_SPECIAL, PAR_RESET = 8, 24, 32, 48, 56
PAR_WORDS = 64

# cycles from the last beat of a linear MMSE block to the release of the matrix that races its build
RACE_DELAY = 40

# blocks that fill the vector store while the output is stalled: three in the LLR buffers, one stopped in the
# detector, which keeps its place in the store, and seven more there
ORDER_QUEUED = 11

# matrix and block beats taken before the core reset that cuts them
CUT_BEATS = (2, 10)

# entry words of the programs run's own MRC, linear MMSE and ordered MMSE-SIC programs, the second set with
# words after EQUALIZE that must not run
PROGRAM_ENTRIES = (126, 48, 64)
EQUALIZE_ENTRIES = (84, 94, 106)


def pam(bits):
    """One real dimension of the TS 38.211 mapping, bits b0, b2, ... of the dimension in order."""
    level = 1.0
    for position in range(len(bits) - 1, 0, -1):
        level = 2 ** (len(bits) - position) - (1 - 2 * bits[position]) * level
    return (1 - 2 * bits[0]) * level


def symbol(bits, modulation):
    return complex(pam(bits[0::2]), pam(bits[1::2])) / SCALE[modulation]


def n0_register(n0):
    return int(round(n0 * 2 ** 24)) & 0xFFFFFFFF


def quantize(values, scale):
    raw = np.round(np.asarray(values) * scale)
    real = np.clip(raw.real, -2048, 2047).astype(int)
    imag = np.clip(raw.imag, -2048, 2047).astype(int)
    return [[(int(i), int(q)) for i, q in zip(row_i, row_q)] for row_i, row_q in zip(np.atleast_2d(real), np.atleast_2d(imag))]


def entry_bits(pair):
    i, q = pair
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def beat_bits(entries):
    word = 0
    for c, pair in enumerate(entries):
        word |= entry_bits(pair) << (24 * c)
    return word


class Channel:
    """A random Rayleigh channel, its quantized matrix and its block exponent."""

    def __init__(self, rng, gain):
        self.true = gain * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / np.sqrt(2)
        largest = max(np.abs(self.true.real).max(), np.abs(self.true.imag).max())
        self.exponent = int(np.ceil(np.log2(largest * 2048 / 2047)))
        self.rows = quantize(self.true * 2.0 ** (-self.exponent), 2048)

    def with_exponent(self, exponent):
        """The same channel held with another block exponent."""
        other = copy.copy(self)
        other.exponent = exponent
        other.rows = quantize(self.true * 2.0 ** (-exponent), 2048)
        return other


def degenerate_channel(rng, zero_column=None):
    """A rank-one channel, or one with a zero column: its Gram matrix has a zero pivot when N0 is 0."""
    channel = Channel(rng, 0.1)
    if zero_column is None:
        channel.true = np.outer(channel.true[:, 0], np.ones(4))
    else:
        channel.true[:, zero_column] = 0
    return channel.with_exponent(channel.exponent)


def twin_channel(rng, gain):
    """A channel in which streams 2 and 3 arrive through the same column, so that only the noise keeps its Gram
    matrix invertible."""
    channel = Channel(rng, gain)
    channel.true[:, 3] = channel.true[:, 2]
    largest = max(np.abs(channel.true.real).max(), np.abs(channel.true.imag).max())
    return channel.with_exponent(int(np.ceil(np.log2(largest * 2048 / 2047))))


class Block:
    """32 received vectors through a channel, with the transmitted bits kept for a sanity check."""

    def __init__(self, rng, channel, modulation, n0):
        q = BITS[modulation]
        self.bits = rng.integers(0, 2, size=(32, 4, q))
        x = np.array([[symbol(self.bits[v, s], modulation) for s in range(4)] for v in range(32)])
        noise = np.sqrt(n0 / 2) * (rng.standard_normal((32, 4)) + 1j * rng.standard_normal((32, 4)))
        received = x @ channel.true.T + noise
        self.vectors = quantize(received, 2048)


class Case:
    """Beats for both input streams, the expected packets, and the parameter words of one bench run.

    Events reach the tile model in the order in which the bench makes them take effect at the ports.
    """

    def __init__(self, name, seed, reference):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.reference = reference
        self.h_beats = []
        self.y_beats = []
        self.params = [0] * PAR_WORDS
        self.phase = 0
        self.bits = []
        self.first_bits = None
        self.params[PAR_PROG] = PROG_RESET

    @property
    def packets(self):
        return self.reference.packets

    def configure(self, n0, llr_shift):
        """N0 and LLR_SHIFT as written before the first phase, or before a later one."""
        self.setting = (n0_register(n0), llr_shift)
        if self.phase == 0:
            self.params[PAR_N0], self.params[PAR_LLR_SHIFT] = self.setting
        self.params[PAR_EXTRA + 2 * self.phase], self.params[PAR_EXTRA + 2 * self.phase + 1] = self.setting
        self.reference.write("N0", n0_register(n0))
        self.reference.write("LLR_SHIFT", llr_shift)
        self.reference.write("CTRL", 1)

    def matrix(self, index, channel, **framing):
        self.reference.h_beats(self.matrix_beats(index, channel.exponent, channel.rows, **framing))

    def matrix_during_build(self, index, channel):
        """A matrix that completes after the last block's build has read its index and before its write-back."""
        self.reference.h_beats(self.matrix_beats(index, channel.exponent, channel.rows), race=True)

    def block(self, index, mode, modulation, channel, n0, **framing):
        data = Block(self.rng, channel, modulation, n0)
        group = self.block_beats(index, mode, modulation, data.vectors, **framing)
        self.reference.y_beats(group)
        if self.first_bits is None:
            self.first_bits = data.bits
        if any(tlast for _, _, tlast in group):
            self.bits.append(self.first_bits)
            self.first_bits = None

    def core_reset(self, quiet=False):
        """A quiet reset falls between phases, and the bench makes it before the phase that comes next."""
        if quiet:
            self.params[PAR_RESET + self.phase] = 1
        self.reference.core_reset()

    def close_phase(self):
        """All of the phase's packets are out: record the sticky flags and clear them, as the bench does."""
        self.end_phase(self.reference.read("ERR"))
        self.reference.write("ERR", 0x1F)

    def matrix_beats(self, index, exponent, rows, beats=4, last=None):
        """Beats of one matrix; a malformed one has another length, or tlast elsewhere (-1 for none)."""
        last = beats - 1 if last is None else last
        group = []
        for r in range(beats):
            tuser = ((exponent & 0xFF) << 8) | index if r == 0 else int(self.rng.integers(0, 1 << 16))
            group.append((beat_bits(rows[r % 4]), tuser, r == last))
        self.h_beats += group
        return group

    def block_beats(self, index, mode, modulation, vectors, beats=32, last=None):
        last = beats - 1 if last is None else last
        group = []
        for v in range(beats):
            if v == 0:
                tuser = (int(self.rng.integers(0, 16)) << 12) | (modulation << 10) | (mode << 8) | index
            else:
                tuser = int(self.rng.integers(0, 1 << 16))
            group.append((beat_bits(vectors[v % 32]), tuser, v == last))
        self.y_beats += group
        return group

    def end_phase(self, err=0):
        groups = sum(1 for beat in self.h_beats if beat[2]), sum(1 for beat in self.y_beats if beat[2])
        self.params[PAR_PHASE + 2 * self.phase] = groups[0]
        self.params[PAR_PHASE + 2 * self.phase + 1] = groups[1]
        self.params[PAR_ERR + self.phase] = err
        self.phase += 1
        if self.phase < 8:
            self.params[PAR_EXTRA + 2 * self.phase], self.params[PAR_EXTRA + 2 * self.phase + 1] = self.setting

    def load_cmem(self, image):
        """A configuration memory image of the run's own, which the bench loads in place of the standard one."""
        self.image = image
        self.params[PAR_CMEM] = 1
        self.reference.load_cmem(image)

    def write(self):
        comment = f"// generated by tests/gen_cases.py from model/tile.py, run {self.name}, seed {self.seed}\n"
        if self.params[PAR_CMEM]:
            with open(CASES / f"{self.name}_cmem.hex", "w") as out:
                out.write(comment)
                for word in self.image:
                    out.write(f"{word:016x}\n")
        with open(CASES / f"{self.name}_h.hex", "w") as out:
            out.write(comment)
            for tdata, tuser, tlast in self.h_beats:
                out.write(f"{(1 << 127) | (int(tlast) << 112) | (tuser << 96) | tdata:032x}\n")
        with open(CASES / f"{self.name}_y.hex", "w") as out:
            out.write(comment)
            for tdata, tuser, tlast in self.y_beats:
                out.write(f"{(1 << 127) | (int(tlast) << 112) | (tuser << 96) | tdata:032x}\n")
        with open(CASES / f"{self.name}_llr.hex", "w") as out:
            out.write(comment)
            for packet in self.packets:
                for number, word in enumerate(packet):
                    out.write(f"{(1 << 71) | (int(number == len(packet) - 1) << 64) | word:018x}\n")
        with open(CASES / f"{self.name}_par.hex", "w") as out:
            out.write(comment)
            for word in self.params:
                out.write(f"{word & 0xFFFFFFFF:08x}\n")


def noise_for(gain, modulation, offset_db=0.0):
    return 4 * gain ** 2 / 10 ** ((SNR_DB[modulation] + offset_db) / 10)


def distinct_indices(case, count):
    return [int(i) for i in case.rng.permutation(256)[:count]]


def workload(case):
    gain = 0.1
    n0 = noise_for(gain, QAM256)
    case.configure(n0, 3)
    indices = distinct_indices(case, 16)
    channels = {index: Channel(case.rng, gain) for index in indices}
    for index in indices:
        case.matrix(index, channels[index])
    for index in case.rng.permutation(indices):
        case.block(int(index), MMSE, QAM256, channels[int(index)], n0)
    case.close_phase()
    case.params[PAR_PIVOT_CYCLES] = case.reference.read("PIVOT_CYCLES")


def one_mode(case, mode):
    """Every modulation in one mode, with a new N0 and LLR_SHIFT for each phase and some matrices renewed."""
    gain = 0.1
    indices = distinct_indices(case, 4)
    channels = {index: Channel(case.rng, gain) for index in indices}
    for phase, (offset_db, shift) in enumerate([(0.0, 3), (-4.0, 5), (5.0, 1)]):
        n0 = noise_for(gain, QAM64, offset_db)
        case.configure(n0, shift)
        renewed = indices if phase == 0 else indices[:2]
        for index in renewed:
            channels[index] = Channel(case.rng, gain)
            case.matrix(index, channels[index])
        for number in range(8):
            index = indices[number % 4]
            modulation = (number + phase) % 4
            case.block(index, mode, modulation, channels[index], noise_for(gain, modulation))
        case.close_phase()


def mrc(case):
    one_mode(case, MRC)


def sic(case):
    one_mode(case, SIC)

    # twin streams under an N0 far below the channel noise, which leaves the filter row of the first twin
    # nearly cancelled and only a few bits long
    gain = 0.1
    case.configure(16 / 2 ** 24, 3)
    twins = {index: twin_channel(case.rng, gain) for index in distinct_indices(case, 2)}
    for index, channel in twins.items():
        case.matrix(index, channel)
    for index, modulation in zip([*twins, *twins], (QAM64, QAM16, QAM256, QPSK)):
        case.block(index, SIC, modulation, twins[index], noise_for(gain, modulation))
    case.close_phase()


def modulations(case):
    """Linear MMSE at every modulation and LLR_SHIFT; a new N0 reaches an index only with its next matrix."""
    gain = 0.1
    indices = distinct_indices(case, 6)
    channels = {index: Channel(case.rng, gain) for index in indices}
    for phase, (offset_db, shift) in enumerate([(0.0, 3), (-3.0, 0), (6.0, 7), (2.0, 5), (-6.0, 1), (0.0, 6)]):
        case.configure(noise_for(gain, QAM64, offset_db), shift)
        renewed = indices if phase == 0 else indices[phase % 6:phase % 6 + 1]
        for index in renewed:
            channels[index] = Channel(case.rng, gain)
            case.matrix(index, channels[index])
        for number in range(6):
            index = indices[number]
            modulation = (number + phase) % 4
            case.block(index, MMSE, modulation, channels[index], noise_for(gain, modulation))
        case.close_phase()

    # high SINR, where the gains' exponent fields reach their top values, built and then stored
    n0 = noise_for(gain, QAM256, 12.0)
    case.configure(n0, 2)
    for index in indices[:2]:
        channels[index] = Channel(case.rng, gain)
        case.matrix(index, channels[index])
    for index in (indices[0], indices[1], indices[0], indices[1]):
        case.block(index, MMSE, QAM256, channels[index], n0)
    case.close_phase()


def mixed_traffic(case, channels, blocks):
    """Blocks spread over modes, each mode on indices of its own so that every block meets a usable state."""
    by_mode = {MRC: [], MMSE: [], SIC: []}
    for number, index in enumerate(channels):
        by_mode[number % 3].append(index)
    for number in range(blocks):
        mode = [MMSE, MRC, MMSE, SIC][number % 4]
        index = by_mode[mode][number % len(by_mode[mode])]
        modulation = int(case.rng.integers(0, 4))
        case.block(index, mode, modulation, channels[index], noise_for(0.1, modulation))


def backpressure(case):
    gain = 0.1
    case.configure(noise_for(gain, QAM64), 3)
    indices = distinct_indices(case, 10)
    channels = {index: Channel(case.rng, gain) for index in indices[:6]}
    for index, channel in channels.items():
        case.matrix(index, channel)
    mixed_traffic(case, channels, 18)
    case.close_phase()
    mixed_traffic(case, channels, 10)
    case.close_phase()

    # blocks stalled at the output, then lost to a core reset
    stalled = {index: Channel(case.rng, gain) for index in indices[6:8]}
    for index, channel in stalled.items():
        case.matrix(index, channel)
    for number in range(6):
        index = indices[6 + number % 2]
        case.block(index, MMSE, QAM256, stalled[index], noise_for(gain, QAM256))
    case.end_phase()
    case.params[PAR_DELAY] = 64

    # the reset left every index empty
    case.core_reset()
    case.configure(noise_for(gain, QAM16), 3)
    last = {index: Channel(case.rng, gain) for index in indices[8:10]}
    for index, channel in last.items():
        case.matrix(index, channel)
    case.block(indices[8], MMSE, QAM16, last[indices[8]], noise_for(gain, QAM16))
    case.block(indices[6], MMSE, QAM16, stalled[indices[6]], noise_for(gain, QAM16))
    case.block(indices[9], SIC, QAM256, last[indices[9]], noise_for(gain, QAM256))
    case.close_phase()


def core_reset(case):
    gain = 0.1
    case.configure(noise_for(gain, QAM64), 3)
    indices = distinct_indices(case, 16)
    channels = {index: Channel(case.rng, gain) for index in indices[:6]}
    for index, channel in channels.items():
        case.matrix(index, channel)
    case.params[PAR_SPECIAL] = len(channels)
    late = {index: Channel(case.rng, gain) for index in indices[6:8]}
    for index, channel in late.items():
        case.matrix(index, channel)
    mixed_traffic(case, channels, 20)
    case.end_phase()
    case.params[PAR_DELAY] = 64

    # after the reset every index is empty, so a block on an old index gets zero LLRs
    case.core_reset()
    case.configure(noise_for(gain, QAM256), 4)
    fresh = {index: Channel(case.rng, gain) for index in indices[8:11]}
    for index, channel in fresh.items():
        case.matrix(index, channel)
    case.block(indices[8], MMSE, QAM256, fresh[indices[8]], noise_for(gain, QAM256))
    case.block(indices[0], MMSE, QAM64, channels[indices[0]], noise_for(gain, QAM64))
    case.block(indices[9], MRC, QAM16, fresh[indices[9]], noise_for(gain, QAM16))
    case.block(indices[10], SIC, QAM64, fresh[indices[10]], noise_for(gain, QAM64))
    case.block(indices[1], MRC, QPSK, channels[indices[1]], noise_for(gain, QPSK))
    case.close_phase()

    # a reset with refused accesses, then blocks lost to a reset that meets a waiting configuration write
    case.core_reset()
    case.configure(noise_for(gain, QAM256), 3)
    lost = {index: Channel(case.rng, gain) for index in indices[11:13]}
    for index, channel in lost.items():
        case.matrix(index, channel)
    for index in indices[11:13]:
        case.block(index, MMSE, QAM256, lost[index], noise_for(gain, QAM256))
    case.end_phase()
    case.params[PAR_SPECIAL + 1] = 10

    case.core_reset()
    case.configure(noise_for(gain, QAM16), 2)
    last = {index: Channel(case.rng, gain) for index in indices[13:15]}
    for index, channel in last.items():
        case.matrix(index, channel)
    for index, mode in ((indices[13], MRC), (indices[11], MMSE), (indices[14], SIC), (indices[13], MMSE)):
        channel = last.get(index) or lost[index]
        case.block(index, mode, QAM16, channel, noise_for(gain, QAM16))
    case.close_phase()


def apb_reset(case):
    gain = 0.1
    case.configure(noise_for(gain, QAM64), 3)
    channels = {index: Channel(case.rng, gain) for index in distinct_indices(case, 6)}
    for index, channel in channels.items():
        case.matrix(index, channel)
    mixed_traffic(case, channels, 14)
    case.close_phase()
    case.params[PAR_DELAY] = 10


def malformed(case):
    gain = 0.1
    n0 = noise_for(gain, QAM16)
    case.configure(n0, 3)
    a, b, c, d, e = distinct_indices(case, 5)
    channels = {index: Channel(case.rng, gain) for index in (a, b, c, d, e)}

    # matrices: short ones, one without tlast, and one swallowed by the one before it
    case.matrix(a, channels[a])
    case.matrix(a, Channel(case.rng, gain), beats=2)
    case.matrix(b, channels[b], beats=1)
    case.matrix(b, channels[b], beats=6)
    case.matrix(c, channels[c])
    case.matrix(d, channels[d], last=-1)
    case.matrix(e, channels[e])
    for index in (a, b, c, d, e):
        case.block(index, MRC, QAM16, channels[index], n0)
    case.close_phase()

    # blocks: short, long, reserved mode, each between good ones
    case.block(c, MRC, QAM64, channels[c], n0)
    case.block(c, MRC, QAM16, channels[c], n0, beats=20)
    case.block(a, MRC, QPSK, channels[a], n0)
    case.block(c, MRC, QAM256, channels[c], n0, beats=40)
    case.block(a, MRC, QAM64, channels[a], n0)
    case.block(c, 3, QAM16, channels[c], n0)
    case.block(a, MRC, QAM16, channels[a], n0, beats=1)
    case.block(c, SIC, QAM16, channels[c], n0)
    case.close_phase()

    # a block without tlast swallows the next one, and the block after that is good again
    case.block(a, SIC, QAM64, channels[a], n0, last=-1)
    case.block(c, MRC, QAM256, channels[c], n0)
    case.block(a, 3, QAM256, channels[a], n0, beats=5)
    case.block(c, SIC, QPSK, channels[c], n0)
    case.block(a, MRC, QAM256, channels[a], n0)
    case.close_phase()

    # matrices whose pivots reach zero without noise
    case.configure(0.0, 3)
    rank_one, zero_column = degenerate_channel(case.rng), degenerate_channel(case.rng, zero_column=2)
    case.matrix(b, rank_one)
    case.matrix(d, zero_column)
    case.block(b, MMSE, QAM16, rank_one, n0)
    case.block(d, MRC, QAM64, zero_column, n0)
    case.block(c, MMSE, QAM16, channels[c], n0)
    case.close_phase()


def hupdate(case):
    gain = 0.1
    n0 = noise_for(gain, QAM256)
    case.configure(n0, 3)
    i, k = distinct_indices(case, 2)
    old, other, new = Channel(case.rng, gain), Channel(case.rng, gain), Channel(case.rng, gain)
    case.matrix(i, old)
    case.matrix(k, other)
    case.params[PAR_SPECIAL] = 2
    case.block(i, MMSE, QAM256, old, n0)
    case.params[PAR_SPECIAL + 1] = 1
    case.params[PAR_DELAY] = RACE_DELAY
    case.matrix_during_build(i, new)
    case.block(i, MMSE, QAM256, new, n0)
    case.block(i, MMSE, QAM64, new, n0)
    case.block(k, MMSE, QAM256, other, n0)
    case.close_phase()

    # a matrix before the build, then one after the write-back
    for _ in range(2):
        renewed = Channel(case.rng, gain)
        case.matrix(i, renewed)
        case.block(i, MMSE, QAM256, renewed, n0)
        case.block(i, MMSE, QAM16, renewed, n0)
        case.close_phase()


def states(case):
    gain = 0.1
    n0 = noise_for(gain, QAM64)
    case.configure(n0, 3)
    i, k = distinct_indices(case, 2)
    channel = Channel(case.rng, gain)
    case.matrix(i, channel)
    case.matrix(k, Channel(case.rng, gain))
    for mode in (MMSE, MRC, SIC, MMSE):
        case.block(i, mode, QAM64, channel, n0)
    case.close_phase()

    channel = Channel(case.rng, gain)
    case.matrix(i, channel)
    for mode in (MRC, SIC, MMSE, MMSE, MRC, SIC):
        case.block(i, mode, QAM16, channel, n0)
    case.close_phase()

    # a core reset between phases leaves every index empty
    case.core_reset(quiet=True)
    case.configure(n0, 3)
    for mode in (MMSE, MRC, SIC):
        case.block(i, mode, QAM64, channel, n0)
    case.close_phase()

    channel = Channel(case.rng, gain)
    case.matrix(i, channel)
    for mode in (MRC, MMSE, SIC):
        case.block(i, mode, QAM256, channel, noise_for(gain, QAM256))
    case.close_phase()


def exponents(case):
    """Exponents that differ across indices, with other matrices between a matrix and its block."""
    n0 = noise_for(0.1, QAM256)
    case.configure(n0, 3)
    indices = distinct_indices(case, 20)
    gains = [0.012, 0.3, 0.05, 0.02, 0.15, 0.008, 0.08, 0.2, 0.03, 0.11]
    channels = {}
    for index, gain in zip(indices[:10], gains):
        channels[index] = Channel(case.rng, gain)
        case.matrix(index, channels[index])
    same = Channel(case.rng, 0.1)
    shifted = same.with_exponent(same.exponent + 1)
    channels[indices[10]], channels[indices[11]] = same, shifted
    case.matrix(indices[10], same)
    case.matrix(indices[11], shifted)
    first = indices[0]
    case.block(first, MMSE, QAM256, channels[first], n0)
    for number, index in enumerate(indices[1:12]):
        mode = [MMSE, MRC, SIC][number % 3]
        case.block(index, mode, [QAM256, QAM64][number % 2], channels[index], n0)
    case.close_phase()

    # eight more matrices, then the first index again from its stored filter and exponent
    for index, gain in zip(indices[12:20], [0.25, 0.01, 0.06, 0.18, 0.04, 0.009, 0.12, 0.07]):
        channels[index] = Channel(case.rng, gain)
        case.matrix(index, channels[index])
    case.block(first, MMSE, QAM256, channels[first], n0)
    for index in indices[12:20]:
        case.block(index, MMSE, QAM64, channels[index], n0)
    case.block(first, MMSE, QAM16, channels[first], n0)
    case.close_phase()


def registers(case):
    """Register writes that meet a block: N0 and LLR_SHIFT during a build, and RUN cleared during a block."""
    gain = 0.1
    case.configure(noise_for(gain, QAM64), 3)
    indices = distinct_indices(case, 6)
    channels = {index: Channel(case.rng, gain) for index in indices}
    for index in indices[:3]:
        case.matrix(index, channels[index])
    case.block(indices[0], MMSE, QAM256, channels[indices[0]], noise_for(gain, QAM256))
    case.params[PAR_SPECIAL] = 20
    case.params[PAR_SPECIAL + 2] = n0_register(noise_for(gain, QAM64, 8.0))
    case.params[PAR_SPECIAL + 3] = 6
    case.reference.write("LLR_SHIFT", case.params[PAR_SPECIAL + 3])
    case.reference.write("N0", case.params[PAR_SPECIAL + 2])
    for index in (indices[0], indices[1], indices[2], indices[0]):
        case.block(index, MMSE, QAM64, channels[index], noise_for(gain, QAM64))
    case.close_phase()

    # blocks wait in the vector store while RUN is clear
    for index in indices[3:]:
        case.matrix(index, channels[index])
    case.block(indices[3], SIC, QAM64, channels[indices[3]], noise_for(gain, QAM64))
    case.reference.write("CTRL", 0)
    for number in range(9):
        index = indices[3 + number % 3]
        case.block(index, [MRC, MMSE, SIC][number % 3], QAM16, channels[index], noise_for(gain, QAM16))
    case.reference.write("CTRL", 1)
    case.close_phase()


def order(case):
    """Blocks queued on an index keep its old matrix when a new one arrives behind them, and matrices for other
    indices pass them."""
    gain = 0.1
    n0 = noise_for(gain, QAM16)
    case.configure(n0, 3)
    i, k, m, p = distinct_indices(case, 4)
    first, second = Channel(case.rng, gain), Channel(case.rng, gain)
    case.matrix(i, first)
    case.matrix(k, Channel(case.rng, gain))
    case.params[PAR_SPECIAL] = 2
    for number in range(ORDER_QUEUED):
        case.block(i, [MRC, SIC][number % 2], [QPSK, QAM16][number // 2 % 2], first, n0)
    case.params[PAR_SPECIAL + 1] = ORDER_QUEUED
    others = {index: Channel(case.rng, gain) for index in (k, m, p)}
    for index, channel in others.items():
        case.matrix(index, channel)
    case.params[PAR_SPECIAL + 2] = 5
    case.matrix(i, second)
    case.block(i, MMSE, QAM16, second, n0)
    for index, channel in others.items():
        case.block(index, MRC, QAM16, channel, n0)
    case.close_phase()


def wb_twice(case):
    gain = 0.1
    n0 = noise_for(gain, QAM256)
    case.configure(n0, 3)
    i, k = distinct_indices(case, 2)
    old, other, first, second = (Channel(case.rng, gain) for _ in range(4))
    case.matrix(i, old)
    case.matrix(k, other)
    case.params[PAR_SPECIAL] = 2
    case.block(i, MMSE, QAM256, old, n0)
    case.params[PAR_SPECIAL + 1] = 1
    case.params[PAR_DELAY] = RACE_DELAY

    # two matrices in one build: the write-back is dropped although the generation bit is back where it was
    case.matrix_during_build(i, first)
    case.matrix_during_build(i, second)
    case.params[PAR_SPECIAL + 2] = 2
    case.block(i, MMSE, QAM256, second, n0)
    case.block(i, MMSE, QAM64, second, n0)
    case.block(k, MMSE, QAM256, other, n0)
    case.close_phase()


def short_core_reset(case):
    """Core reset pulses against register writes come first and leave nothing behind, then one phase of traffic."""
    case.core_reset()
    gain = 0.1
    n0 = noise_for(gain, QAM64)
    case.configure(n0, 3)
    i, k = distinct_indices(case, 2)
    channels = {index: Channel(case.rng, gain) for index in (i, k)}
    for index, channel in channels.items():
        case.matrix(index, channel)
    case.block(i, MMSE, QAM64, channels[i], n0)
    case.block(k, MRC, QAM16, channels[k], n0)
    case.block(i, MMSE, QPSK, channels[i], n0)
    case.close_phase()


def apb_reset_cancel(case):
    gain = 0.1
    case.configure(noise_for(gain, QAM256), 3)
    i, k = distinct_indices(case, 2)
    channels = {index: Channel(case.rng, gain) for index in (i, k)}
    for index, channel in channels.items():
        case.matrix(index, channel)
    case.params[PAR_SPECIAL] = 2
    case.block(i, MMSE, QAM256, channels[i], noise_for(gain, QAM256))
    case.params[PAR_SPECIAL + 1] = 1
    case.params[PAR_DELAY] = 10

    # N0 written after the APB reset reaches the blocks that start after it
    case.params[PAR_SPECIAL + 2] = n0_register(noise_for(gain, QAM64, 3.0))
    case.reference.write("N0", case.params[PAR_SPECIAL + 2])
    case.block(k, MMSE, QAM64, channels[k], noise_for(gain, QAM64))
    case.block(i, MMSE, QAM16, channels[i], noise_for(gain, QAM16))
    case.block(k, MMSE, QAM256, channels[k], noise_for(gain, QAM256))
    case.close_phase()


def program_image():
    """The standard image with programs of other shapes that run the same data words. The MRC program starts
    with an unused code and a LOOP and runs on past word 127 into the standard one at word 0. The linear MMSE
    program is split by jumps, each followed by an END that must not run. The ordered MMSE-SIC program loops
    back through a JUMP that is followed by a LOOP of another count, which must not run either.

    The second set keeps the standard data words and puts words that must not run after EQUALIZE. The MRC
    program has a single END after EQUALIZE and then another EQUALIZE. The linear MMSE program follows its
    EQUALIZE with a JUMP to that END, which passes over an EQUALIZE of its own, and the ordered MMSE-SIC program
    has another EQUALIZE after its END."""
    word = gen_cmem.word
    image = gen_cmem.assemble()
    mrc, mmse, sic = PROGRAM_ENTRIES
    image[mrc] = 12
    image[mrc + 1] = word("loop", count=3)

    equalize_at = mmse + 12
    split = [word("stored", target=equalize_at), gen_cmem.gram(noise=1, diagonal_only=0),
             gen_cmem.pivot(0), gen_cmem.pivot(1), word("jump", target=mmse + 6), word("end"),
             gen_cmem.pivot(2), gen_cmem.pivot(3), gen_cmem.filter_(stage=False, bias=1, unit_scale=False),
             word("writeback"), word("jump", target=equalize_at), word("end"),
             word("equalize", passes=1), word("end"), word("end")]
    image[mmse:mmse + len(split)] = split

    loop_at, back_at = sic + 6, sic + 16
    body = [gen_cmem.gram(noise=1, diagonal_only=0)] + gen_cmem.inversion() + [word("loop", count=4)]
    body += [word("select"), gen_cmem.filter_(stage=True, bias=1, unit_scale=False), gen_cmem.pivot(stage=True),
             word("next", target=back_at), word("bcoef"), word("equalize", passes=4), word("end"), word("end")]
    image[sic:sic + len(body)] = body
    image[back_at:back_at + 2] = [word("jump", target=loop_at), word("loop", count=2)]

    mrc, mmse, sic = EQUALIZE_ENTRIES
    mrc_end = mrc + 7
    body = gen_cmem.mrc(mrc)
    image[mrc:mrc + len(body)] = body
    image[mrc_end + 1:mrc_end + 3] = [word("equalize", passes=1), word("end")]

    body = gen_cmem.mmse(mmse)
    body[-1] = word("jump", target=mrc_end)
    body += [word("equalize", passes=1), word("end")]
    image[mmse:mmse + len(body)] = body

    # an unused code between BCOEF and EQUALIZE, so that the word after EQUALIZE has been read when it ends
    body = gen_cmem.sic(sic)
    body[-2:] = [13, word("equalize", passes=4), word("end"), word("equalize", passes=4), word("end")]
    image[sic:sic + len(body)] = body
    return image


def programs(case):
    """Blocks of every mode through programs of other shapes, then through programs with words after EQUALIZE
    that must not run, then through the standard programs again after PROG is written back to its reset
    value."""
    gain = 0.1
    case.load_cmem(program_image())
    indices = distinct_indices(case, 6)
    channels = {index: Channel(case.rng, gain) for index in indices}
    entries = [PROGRAM_ENTRIES, EQUALIZE_ENTRIES,
               (gen_cmem.ENTRIES["MRC"], gen_cmem.ENTRIES["MMSE"], gen_cmem.ENTRIES["SIC"])]
    renewed = [indices, indices[1:4], indices[:3]]
    for phase, (offset_db, shift) in enumerate([(0.0, 3), (-2.0, 2), (3.0, 4)]):
        case.configure(noise_for(gain, QAM64, offset_db), shift)
        prog = sum(entry << (8 * mode) for mode, entry in enumerate(entries[phase]))
        case.params[PAR_SPECIAL + phase] = prog
        case.reference.write("PROG", prog)
        for index in renewed[phase]:
            channels[index] = Channel(case.rng, gain)
            case.matrix(index, channels[index])
        for number in range(9):
            index = indices[number % 6]
            mode = [MRC, MMSE, SIC][number % 3]
            modulation = (number + phase) % 4
            case.block(index, mode, modulation, channels[index], noise_for(gain, modulation))
        case.close_phase()


def run_gate(case):
    """Traffic before software has set RUN, after power-up and after a core reset alone."""
    gain = 0.1
    i, j, k, m = distinct_indices(case, 4)
    first = Channel(case.rng, gain)
    case.matrix(i, first)
    case.block(i, MMSE, QAM64, first, noise_for(gain, QAM64))
    case.configure(noise_for(gain, QAM64), 3)
    case.close_phase()

    channels = {index: Channel(case.rng, gain) for index in (j, k)}
    for index, channel in channels.items():
        case.matrix(index, channel)
    for number in range(16):
        index, mode = [(j, MMSE), (k, MRC), (j, MMSE), (k, SIC)][number % 4]
        case.block(index, mode, QAM64, channels[index], noise_for(gain, QAM64))
    case.end_phase()
    case.params[PAR_DELAY] = 64

    case.core_reset()
    fresh = Channel(case.rng, gain)
    case.matrix(m, fresh)
    case.block(m, SIC, QAM16, fresh, noise_for(gain, QAM16))
    case.block(m, MMSE, QAM256, fresh, noise_for(gain, QAM256))
    case.configure(noise_for(gain, QAM256, 5.0), 5)
    case.close_phase()


def cut_stream(case):
    """A core reset cuts a matrix and a block whose sources go on with the rest of them."""
    gain = 0.1
    n0 = noise_for(gain, QAM64)
    case.configure(n0, 3)
    a, b, c = distinct_indices(case, 3)
    channels = {index: Channel(case.rng, gain) for index in (a, b, c)}
    case.matrix(a, channels[a])
    case.block(a, MMSE, QAM64, channels[a], n0)
    case.block(a, MMSE, QPSK, channels[a], n0)
    case.close_phase()

    matrix = case.matrix_beats(b, channels[b].exponent, channels[b].rows)
    data = Block(case.rng, channels[a], QAM16, n0)
    block = case.block_beats(a, MMSE, QAM16, data.vectors)

    # the remainder's first beat reads as a header of another modulation, which sets its packet's length
    tdata, tuser, tlast = block[CUT_BEATS[1]]
    block[CUT_BEATS[1]] = (tdata, (tuser & 0xF000) | (QAM256 << 10) | (MRC << 8) | a, tlast)
    case.y_beats[len(case.y_beats) - 32 + CUT_BEATS[1]] = block[CUT_BEATS[1]]
    case.params[PAR_SPECIAL], case.params[PAR_SPECIAL + 1] = CUT_BEATS

    case.reference.h_beats(matrix[:CUT_BEATS[0]])
    case.reference.y_beats(block[:CUT_BEATS[1]])
    case.core_reset()
    case.reference.h_beats(matrix[CUT_BEATS[0]:])
    case.reference.y_beats(block[CUT_BEATS[1]:])
    case.bits.append(data.bits)
    case.matrix(c, channels[c])
    case.block(c, MMSE, QAM64, channels[c], n0)
    case.configure(n0, 3)
    case.close_phase()


def array_steps(h, e, n0, mode):
    """Diagonal of the matrix under inversion after every pivot step, in the order the sequencer takes them."""
    sweep = array.Sweep(array.gram(h, noise_operand(n0, e), mode))
    diagonals = []
    for k in range(4):
        sweep.step(k)
        diagonals.append([sweep.a[d][d] for d in range(4)])
    if mode == SIC:
        remaining = [0, 1, 2, 3]
        for _ in range(3):
            chosen = min(remaining, key=lambda k: (array.diagonal_key(sweep.a[k][k]), k))
            sweep.step(chosen)
            diagonals.append([sweep.a[d][d] for d in range(4)])
            remaining.remove(chosen)
    return diagonals


def array_blocks():
    """Blocks for the array-level bench, with the symbols, parameters and pivot diagonals the model gives."""
    rng = np.random.default_rng(SEED + 100)
    gain = 0.1
    stored = None
    blocks = [(5, MMSE, QAM256, 0.0), (5, MMSE, QAM64, 0.0), (6, MRC, QAM16, 0.0), (7, SIC, QAM64, 0.0),
              (8, MMSE, QAM256, 9.0), (9, SIC, QAM256, 9.0)]
    words = []
    for index, mode, modulation, offset_db in blocks:
        n0 = n0_register(noise_for(gain, modulation, offset_db))
        reuse = stored is not None and stored[0] == index and mode == MMSE
        if not reuse:
            channel = Channel(rng, gain)
        vectors = Block(rng, channel, modulation, noise_for(gain, modulation)).vectors
        result = array.detect_block(channel.rows, channel.exponent, vectors, mode, n0,
                                    stored=stored[1] if reuse else None)
        if result["filter"] is not None:
            stored = (index, result["filter"])
        steps = [] if reuse else array_steps(channel.rows, channel.exponent, n0, mode)
        passes = result["passes"]
        words.append(index | mode << 8 | modulation << 10 | int(not reuse) << 13 | len(passes) << 16 | len(steps) << 20)
        words.append(n0)
        words.append(channel.exponent & 0xFF)
        h_word = sum(entry_bits(channel.rows[r][c]) << (24 * (4 * r + c)) for r in range(4) for c in range(4))
        words += [(h_word >> (32 * n)) & 0xFFFFFFFF for n in range(12)]
        for vector in vectors:
            beat = beat_bits(vector)
            words += [(beat >> (32 * n)) & 0xFFFFFFFF for n in range(3)]
        gains = sum(g << (14 * s) for s, g in enumerate(result["gains"]))
        words += [gains & 0xFFFFFFFF, gains >> 32]
        words.append(sum(o << (2 * m) for m, o in enumerate(result["order"])))
        for slot in [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]:
            i, q = result["bcoef"].get(slot, (0, 0))
            words.append((i & 0xFFFF) | (q & 0xFFFF) << 16)
        for diagonal in steps:
            words += [(m[0] & 0x3FFFF) | (x & 0x7F) << 18 for m, x in diagonal]
        for number, symbols in enumerate(passes):
            for vector in symbols:
                words += [(i & 0xFFFF) | (q & 0xFFFF) << 16 for i, q in vector]
    words.append(0xFFFFFFFF)
    with open(CASES / "array_blocks.hex", "w") as out:
        out.write(f"// generated by tests/gen_cases.py from model/array.py, seed {SEED + 100}\n")
        for word in words:
            out.write(f"{word:08x}\n")
    print(f"array_blocks: {len(blocks)} blocks, {len(words)} words")


RUNS = [workload, mrc, sic, modulations, backpressure, core_reset, apb_reset, malformed, hupdate, states, exponents,
        registers, order, wb_twice, short_core_reset, apb_reset_cancel, run_gate, cut_stream, programs]


def main():
    parser = argparse.ArgumentParser(description="write the testbench's cases from the tile model")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    arguments = parser.parse_args()
    if not arguments.runs or "array" in arguments.runs:
        array_blocks()
    for number, run in enumerate(RUNS):
        if arguments.runs and run.__name__ not in arguments.runs:
            continue
        case = Case(run.__name__, SEED + number, tile.Tile())
        run(case)
        case.params[PAR_PHASES] = case.phase
        blocks = sum(1 for beat in case.y_beats if beat[2])
        if len(case.packets) != blocks:
            raise SystemExit(f"{case.name}: the model gave {len(case.packets)} packets for {blocks} blocks")
        case.write()
        zero = sum(info["zero"] for info in case.reference.packet_info)
        print(f"{case.name}: {len(case.h_beats)} matrix beats, {blocks} blocks ({zero} with zero LLRs), "
              f"{sum(len(packet) for packet in case.packets)} LLR beats, {case.phase} phases, "
              f"sign errors {sign_errors(case)}")


def sign_errors(case):
    """Hard decisions of the model's LLRs against the transmitted bits, a check on the stimulus and not on the tile."""
    wrong = total = 0
    for packet, info, bits in zip(case.packets, case.reference.packet_info, case.bits):
        if info["zero"] or info["mode"] not in (MRC, MMSE, SIC):
            continue
        q = BITS[info["mod"]]
        values = [((word >> (8 * n)) & 0xFF) for word in packet for n in range(8)]
        for s in range(4):
            for v in range(32):
                for b in range(q):
                    llr_value = values[(s * 32 + v) * q + b]
                    decided = 1 if llr_value >= 128 else 0
                    wrong += decided != bits[v, s, b]
                    total += 1
    return f"{wrong}/{total}"


if __name__ == "__main__":
    main()
