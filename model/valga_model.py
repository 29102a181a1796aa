#!/usr/bin/env python3
"""Bit-exact reference model of the Valga-ACQ search.

We decode the snapshot, wipe off the code of each hypothesis, mix and pair the
samples to 8,192 complex values and run the same fixed-point FFT as the
hardware on four segments of 2,048. The window sums, slot values and peak
detection then give the fourteen result records exactly as the block sends them.
"""

import argparse
import sys

import numpy as np

SLOTS = 14
OFFSETS = 8
POINTS = 2048
SEGMENTS = 4
WORDS = 1024
SAMPLES = 16384
HYPOTHESES = 1022
CODE_LENGTH = 511
PHASE_UNIT = 16384
PHASE_WRAP = CODE_LENGTH * PHASE_UNIT
POWER_MAX = (1 << 22) - 1
SUM_BITS = 24
SECOND_EXCLUSION = 2

RESET_FIRST = 0
RESET_COUNT = 1021
RESET_STARTS = (1095, 1236, 1377, 1517, 1658, 1798, 1939,
                32, 172, 313, 454, 594, 735, 875)

SAMPLE_VALUES = np.array([1, 3, -1, -3], dtype=np.int64)

# part widths after each step, in signed bits
INPUT_WIDTH = 3
STAGE_WIDTHS = (4, 5, 7, 8, 9, 10, 11, 12, 13, 14, 15)
TWIDDLE_WIDTHS = (6, 8, 10, 12, 14)
PAIR_BLOCKS = (2048, 512, 128, 32, 8)


# Ranging code

def code_bits():
    stages = [1] * 9
    bits = np.zeros(CODE_LENGTH, dtype=np.int64)
    for chip in range(CODE_LENGTH):
        bits[chip] = stages[6]
        feedback = stages[4] ^ stages[8]
        stages = [feedback] + stages[:8]
    return bits


CODE_BITS = code_bits()
CODE_SIGNS = 1 - 2 * CODE_BITS


# Samples

def decode_words(words):
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(16, dtype=np.uint64) * np.uint64(2)
    codes = (words[:, None] >> shifts[None, :]) & np.uint64(3)
    return SAMPLE_VALUES[codes.astype(np.int64).reshape(-1)]


def encode_samples(samples):
    samples = np.asarray(samples, dtype=np.int64)
    if samples.size % 16 or not np.all(np.isin(samples, SAMPLE_VALUES)):
        raise ValueError("samples must be +-1 or +-3, sixteen to a word")
    codes = np.where(samples < 0, 2, 0) + np.where(np.abs(samples) == 3, 1, 0)
    codes = codes.reshape(-1, 16).astype(np.uint64)
    shifts = np.arange(16, dtype=np.uint64) * np.uint64(2)
    return np.bitwise_or.reduce(codes << shifts[None, :], axis=1).astype(np.uint32)


# Code wipeoff and mix

def chip_indices(hypotheses, sample_count=SAMPLES):
    hypotheses = np.atleast_1d(np.asarray(hypotheses, dtype=np.int64))
    samples = np.arange(sample_count, dtype=np.int64)
    phase = (8192 * hypotheses[:, None] + 511 * samples[None, :]) % PHASE_WRAP
    return phase // PHASE_UNIT


def wipeoff(samples, hypotheses):
    """Return (I, Q) of z(m) with shape (hypotheses, 8,192), or (8,192,) for one hypothesis."""
    single = np.ndim(hypotheses) == 0
    samples = np.asarray(samples, dtype=np.int64)
    wiped = samples[None, :] * CODE_SIGNS[chip_indices(hypotheses, samples.size)]

    alternate = 1 - 2 * (np.arange(samples.size // 2) & 1)
    real = wiped[:, 0::2] * alternate
    imaginary = -wiped[:, 1::2] * alternate
    if single:
        return real[0], imaginary[0]
    return real, imaginary


# Fixed-point FFT

def bit_reverse(value, bits=11):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV = np.array([bit_reverse(t) for t in range(POINTS)], dtype=np.int64)


def twiddle_parts(block):
    quarter = block // 4
    b0 = np.arange(2)[:, None, None]
    b1 = np.arange(2)[None, :, None]
    index = np.arange(quarter)[None, None, :]
    exponent = index * (2 * b1 + b0)
    angle = 2 * np.pi * exponent / block
    cosine = 1024 * np.cos(angle)
    sine = -1024 * np.sin(angle)
    for part in (cosine, sine):
        fraction = np.abs(part - np.floor(part))
        if np.any(np.abs(fraction - 0.5) < 1e-9):
            raise ArithmeticError(f"rounding tie in the twiddle table of block {block}")
    return np.floor(cosine + 0.5).astype(np.int64), np.floor(sine + 0.5).astype(np.int64)


TWIDDLES = {block: twiddle_parts(block) for block in PAIR_BLOCKS}


def check_width(real, imaginary, width, step):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for part in (real, imaginary):
        if part.size and (part.min() < low or part.max() > high):
            raise OverflowError(f"{step}: part outside {width} bits "
                                f"({int(part.min())} to {int(part.max())})")


def fft_segment(real, imaginary):
    """Transform 2,048-point segments along the last axis and return them in position order."""
    real = np.array(real, dtype=np.int64)
    imaginary = np.array(imaginary, dtype=np.int64)
    if real.shape != imaginary.shape or real.shape[-1] != POINTS:
        raise ValueError("segments must have 2,048 points")
    batch = real.shape[:-1]
    check_width(real, imaginary, INPUT_WIDTH, "input")

    stage = 0
    for pair, block in enumerate(PAIR_BLOCKS):
        quarter = block // 4
        shape = batch + (POINTS // block, 2, 2, quarter)
        real = real.reshape(shape)
        imaginary = imaginary.reshape(shape)

        # first stage, span 2M
        top_real = real[..., 0, :, :]
        top_imaginary = imaginary[..., 0, :, :]
        bottom_real = real[..., 1, :, :]
        bottom_imaginary = imaginary[..., 1, :, :]
        real = np.stack((top_real + bottom_real, top_real - bottom_real), axis=-3)
        imaginary = np.stack((top_imaginary + bottom_imaginary,
                              top_imaginary - bottom_imaginary), axis=-3)
        check_width(real, imaginary, STAGE_WIDTHS[stage], f"stage {stage + 1}")
        stage += 1

        # -j on the fourth quarter
        rotated_real = imaginary[..., 1, 1, :].copy()
        rotated_imaginary = -real[..., 1, 1, :]
        real[..., 1, 1, :] = rotated_real
        imaginary[..., 1, 1, :] = rotated_imaginary

        # second stage, span M
        upper_real = real[..., :, 0, :]
        upper_imaginary = imaginary[..., :, 0, :]
        lower_real = real[..., :, 1, :]
        lower_imaginary = imaginary[..., :, 1, :]
        real = np.stack((upper_real + lower_real, upper_real - lower_real), axis=-2)
        imaginary = np.stack((upper_imaginary + lower_imaginary,
                              upper_imaginary - lower_imaginary), axis=-2)
        check_width(real, imaginary, STAGE_WIDTHS[stage], f"stage {stage + 1}")
        stage += 1

        # twiddle with rounding
        cosine, sine = TWIDDLES[block]
        real, imaginary = ((real * cosine - imaginary * sine + 512) >> 10,
                           (real * sine + imaginary * cosine + 512) >> 10)
        check_width(real, imaginary, TWIDDLE_WIDTHS[pair], f"twiddle {pair + 1}")

        real = real.reshape(batch + (POINTS,))
        imaginary = imaginary.reshape(batch + (POINTS,))

    # last radix-2 stage
    real = real.reshape(batch + (POINTS // 2, 2))
    imaginary = imaginary.reshape(batch + (POINTS // 2, 2))
    real = np.stack((real[..., 0] + real[..., 1], real[..., 0] - real[..., 1]), axis=-1)
    imaginary = np.stack((imaginary[..., 0] + imaginary[..., 1],
                          imaginary[..., 0] - imaginary[..., 1]), axis=-1)
    check_width(real, imaginary, STAGE_WIDTHS[stage], f"stage {stage + 1}")
    return real.reshape(batch + (POINTS,)), imaginary.reshape(batch + (POINTS,))


# Powers and sums

def segment_powers(samples, hypotheses):
    """Saturated powers in bin order, shape (hypotheses, segments, 2,048)."""
    real, imaginary = wipeoff(samples, np.atleast_1d(hypotheses))
    shape = real.shape[:1] + (SEGMENTS, POINTS)
    out_real, out_imaginary = fft_segment(real.reshape(shape), imaginary.reshape(shape))
    power = np.minimum(out_real * out_real + out_imaginary * out_imaginary, POWER_MAX)
    return power[..., BITREV]


def bin_sums(samples, hypotheses, batch=64):
    hypotheses = np.atleast_1d(np.asarray(hypotheses, dtype=np.int64))
    sums = np.empty((hypotheses.size, POINTS), dtype=np.int64)
    for begin in range(0, hypotheses.size, batch):
        chunk = hypotheses[begin:begin + batch]
        sums[begin:begin + chunk.size] = segment_powers(samples, chunk).sum(axis=1)
    if sums.max(initial=0) >= 1 << SUM_BITS:
        raise OverflowError("bin sum outside 24 bits")
    return sums


# Window ownership

def window_bins(starts):
    starts = np.asarray(starts, dtype=np.int64)
    return (starts[:, None] + np.arange(OFFSETS)[None, :]) % POINTS


def bin_owners(starts):
    """Accumulator word (slot x 8 + offset) of every bin, -1 where no window holds it."""
    owners = np.full(POINTS, -1, dtype=np.int64)
    bins = window_bins(starts)
    for slot in range(len(starts) - 1, -1, -1):
        owners[bins[slot]] = slot * OFFSETS + np.arange(OFFSETS)
    return owners


def read_words(starts):
    """Accumulator word that slot s reads at offset o, shape (14, 8)."""
    return bin_owners(starts)[window_bins(starts)]


def slot_values(sums, starts):
    """V(s, h) and its offset from bin sums, both shape (hypotheses, 14)."""
    owners = bin_owners(starts)
    words = np.zeros((sums.shape[0], SLOTS * OFFSETS), dtype=np.int64)
    held = owners >= 0
    words[:, owners[held]] = sums[:, held]
    window = words[:, read_words(starts)]
    return window.max(axis=2), window.argmax(axis=2)


# Registers

def write_first(value):
    field = value & 0x3FF
    return field - HYPOTHESES if field >= HYPOTHESES else field


def write_count(value):
    return min(value & 0x3FF, HYPOTHESES - 1)


def write_start(value):
    return value & 0x7FF


def search_hypotheses(first, count):
    return (first + np.arange(count + 1, dtype=np.int64)) % HYPOTHESES


# Peak detection

def code_distance(first, second):
    difference = np.abs(np.asarray(first) - np.asarray(second))
    return np.minimum(difference, HYPOTHESES - difference)


def peak_detect(values, offsets, hypotheses):
    """Best, second, phase and offset of every slot over a search, in search order."""
    results = []
    for slot in range(values.shape[1]):
        column = values[:, slot]
        winner = int(np.argmax(column))
        phase = int(hypotheses[winner])
        away = code_distance(hypotheses, phase) > SECOND_EXCLUSION
        second = int(column[away].max()) if np.any(away) else 0
        results.append((int(column[winner]), second, phase, int(offsets[winner, slot])))
    return results


# Records

def pack_record(best, second, phase, offset):
    fields = ((best, 24), (second, 24), (phase, 10), (offset, 3))
    for value, width in fields:
        if not 0 <= value < 1 << width:
            raise OverflowError(f"record field {value} outside {width} bits")
    if phase >= HYPOTHESES:
        raise OverflowError(f"phase {phase} outside the code")
    return best | second << 24 | phase << 48 | offset << 58


def unpack_record(record):
    return (record & 0xFFFFFF, record >> 24 & 0xFFFFFF,
            record >> 48 & 0x3FF, record >> 58 & 0x7, record >> 61)


# Search

class Search:
    """One search of a snapshot with the register values as the host wrote them."""

    def __init__(self, words, first=RESET_FIRST, count=RESET_COUNT, starts=RESET_STARTS):
        self.samples = decode_words(words)
        self.first = write_first(first)
        self.count = write_count(count)
        self.starts = np.array([write_start(start) for start in starts], dtype=np.int64)
        if self.starts.size != SLOTS:
            raise ValueError("fourteen start values are needed")
        self.hypotheses = search_hypotheses(self.first, self.count)
        self.sums = bin_sums(self.samples, self.hypotheses)
        self.values, self.offsets = slot_values(self.sums, self.starts)
        self.peaks = peak_detect(self.values, self.offsets, self.hypotheses)
        self.records = [pack_record(*peak) for peak in self.peaks]


# Hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def read_snapshot(path):
    words = read_hex(path)
    if len(words) != WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {WORDS}")
    return np.array(words, dtype=np.uint32)


def read_config(path):
    values = read_hex(path)
    if len(values) != 2 + SLOTS:
        raise ValueError(f"{path}: {len(values)} values, expected FIRST, COUNT and 14 starts")
    return values[0], values[1], values[2:]


# Command line

def format_record(slot, record):
    best, second, phase, offset, zero = unpack_record(record)
    return (f"slot {slot:2d}  {record:016x}  best {best:8d}  second {second:8d}  "
            f"phase {phase:4d}  offset {offset}")


def command_search(arguments):
    first, count, starts = read_config(arguments.config)
    search = Search(read_snapshot(arguments.snapshot), first, count, starts)
    for slot, record in enumerate(search.records):
        print(format_record(slot, record))
    if arguments.values:
        print("hypothesis  " + " ".join(f"{slot:>8d}" for slot in range(SLOTS)))
        for hypothesis, row in zip(search.hypotheses, search.values):
            print(f"{hypothesis:10d}  " + " ".join(f"{value:8d}" for value in row))
    if arguments.expected:
        expected = read_hex(arguments.expected)
        if expected != search.records:
            print("records differ from", arguments.expected)
            return 1
        print("records match", arguments.expected)
    if arguments.output:
        write_hex(arguments.output, search.records, 16,
                  "generated by model/valga_model.py search")
    return 0


def command_decode(arguments):
    for slot, record in enumerate(read_hex(arguments.records)):
        print(format_record(slot, record))
    return 0


def command_code(arguments):
    print("".join(str(bit) for bit in CODE_BITS[:arguments.chips]))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Valga-ACQ reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    search = commands.add_parser("search", help="run a search and print the fourteen records")
    search.add_argument("snapshot", help="1,024 snapshot words, one hex word a line")
    search.add_argument("config", help="FIRST, COUNT and START0 to START13 as written, hex")
    search.add_argument("--values", action="store_true", help="also print V(s, h)")
    search.add_argument("--output", help="write the records as hex")
    search.add_argument("--expected", help="compare with a records file, exit 1 on a difference")
    search.set_defaults(handler=command_search)

    decode = commands.add_parser("decode", help="print the fields of a records file")
    decode.add_argument("records")
    decode.set_defaults(handler=command_decode)

    code = commands.add_parser("code", help="print the first code chips as bits")
    code.add_argument("--chips", type=int, default=CODE_LENGTH)
    code.set_defaults(handler=command_code)

    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
