#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from fde_model.arith import bit_reverse, pack_complex, sat, to_unsigned  # noqa: E402
from fde_model.feedback import filter_block, llr_words  # noqa: E402

PAIRS_READ = 224
PAIRS_WRITTEN = 256
SYMBOL_AMPLITUDE = 4096

# schedule operations, shared with the testbenches
OP_END = 0
OP_LOAD = 1
OP_BLOCK = 2
OP_RESET = 3
OP_READY = 4
OP_DRAIN = 5
OP_GAP = 6
OP_VALID = 7
OP_MEASURE = 8
OP_PUSH_AHEAD = 9
OP_JUNK = 10

# block kinds in the sample-buffer bench
KIND_NORMAL = 0
KIND_NO_TAG = 1
KIND_ABANDONED = 2

# decoder ready patterns
READY_HIGH = 0
READY_RANDOM_15 = 1
READY_RANDOM_50 = 2
READY_FREEZES = 3
READY_WAITS_FOR_VALID = 4


@dataclass
class TapSet:
    taps: list
    share: list
    llr_scale: int
    modulation: int


def default_set():
    return TapSet([(0, 0)] * 8, [(0, 0)] * 8, 256, 0)


def random_complex(rng, magnitude):
    return (rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude))


def random_set(rng, modulation, style):
    if style == "full":
        taps = [random_complex(rng, 32768) for _ in range(8)]
        taps = [(max(-32768, min(32767, real)), max(-32768, min(32767, imag))) for real, imag in taps]
        share = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)]
        scale = rng.choice([0, 1, 65535, 32768, rng.randint(0, 65535)])
    elif style == "extreme":
        taps = [(-32768, -32768)] * 8
        share = [(-32768, -32768)] * 8
        scale = rng.choice([1, 3, 32768])
    else:
        taps = [random_complex(rng, 1500 >> (index // 2)) for index in range(8)]
        share = [random_complex(rng, 3000) for _ in range(8)]
        scale = rng.choice([1024, 2048, 4096, 16384, 32768, rng.randint(256, 8192)])
    return TapSet(taps, share, scale, modulation)


def rotate(value, index):
    real, imag = value
    phase = index % 4
    if phase == 0:
        return real, imag
    if phase == 1:
        return -imag, real
    if phase == 2:
        return -real, -imag
    return imag, -real


def clamp16(value):
    return sat(int(round(value)), 16)


def random_samples(rng, tap_set, style):
    if style == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
    if style == "extreme":
        return [(-32768, -32768) if rng.random() < 0.8 else (32767, 32767) for _ in range(512)]

    # derotated symbols with intersymbol interference from the taps and noise
    qpsk = tap_set.modulation == 1
    units = [(1, 0), (0, 1), (-1, 0), (0, -1)] if qpsk else [(1, 0), (-1, 0)]
    symbols = [rng.choice(units) for _ in range(512)]
    noise = rng.choice([50, 400, 1500])
    samples = []
    for index in range(512):
        unit_real, unit_imag = symbols[index]
        if qpsk:
            level = SYMBOL_AMPLITUDE / math.sqrt(2)
            real = level * (unit_real - unit_imag)
            imag = level * (unit_real + unit_imag)
        else:
            real = SYMBOL_AMPLITUDE * unit_real
            imag = 0.0
        for lag in range(1, 9):
            past_real, past_imag = symbols[index - lag]
            tap_real, tap_imag = tap_set.taps[lag - 1]
            real += tap_real * past_real - tap_imag * past_imag
            imag += tap_real * past_imag + tap_imag * past_real
        real += rng.gauss(0, noise)
        imag += rng.gauss(0, noise)
        rotated_real, rotated_imag = rotate((real, imag), index)
        samples.append((clamp16(rotated_real), clamp16(rotated_imag)))
    return samples


def tapset_word(target, tap_set):
    taps = pack_complex(tap_set.taps, 16)
    share = pack_complex(tap_set.share, 16)
    word = target
    word |= taps << 1
    word |= share << 257
    word |= to_unsigned(tap_set.llr_scale, 16) << 513
    word |= (tap_set.modulation & 1) << 529
    return word


def pair_word(samples, first, second):
    return pack_complex([samples[first], samples[second]], 16)


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.tapsets = []
        self.schedule = []
        self.pairs = []
        self.expected = []
        self.block_count = 0
        self.sets = [default_set(), default_set()]

    def load(self, target, tap_set):
        self.sets[target] = tap_set
        self.schedule.append((OP_LOAD, len(self.tapsets), 0))
        self.tapsets.append(tapset_word(target, tap_set))

    def reset(self, cycles):
        self.sets = [default_set(), default_set()]
        self.schedule.append((OP_RESET, cycles, 0))

    def block(self, tag, style, kind=KIND_NORMAL, length=PAIRS_WRITTEN, engine_order=False):
        samples = random_samples(self.rng, self.sets[tag], style)
        words = llr_words(filter_block(samples, self.sets[tag]))
        index = self.block_count
        self.block_count += 1
        if engine_order:
            for pair in range(PAIRS_WRITTEN):
                first = bit_reverse(2 * pair, 9)
                self.pairs.append(pair_word(samples, first, first + 256))
        else:
            for pair in range(PAIRS_READ):
                self.pairs.append(pair_word(samples, 2 * pair, 2 * pair + 1))
        self.expected.extend(words)
        self.schedule.append((OP_BLOCK, index, tag | (kind << 1) | (length << 4)))

    def op(self, code, first=0, second=0):
        self.schedule.append((code, first, second))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "tapsets.hex"), "w") as handle:
            for word in self.tapsets or [0]:
                handle.write(f"{word:0133x}\n")
        with open(os.path.join(folder, "pairs.hex"), "w") as handle:
            for word in self.pairs or [0]:
                handle.write(f"{word:016x}\n")
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            for word in self.expected or [0]:
                handle.write(f"{word:08x}\n")
        with open(os.path.join(folder, "schedule.txt"), "w") as handle:
            for code, first, second in self.schedule + [(OP_END, 0, 0)]:
                handle.write(f"{code} {first} {second}\n")


def feedback_scenario(rng):
    writer = Writer(rng)

    # default set, then both modulations with realistic and full-range sets
    writer.op(OP_READY, READY_HIGH)
    writer.block(0, "isi")
    writer.block(1, "full")
    writer.op(OP_DRAIN)
    writer.load(0, random_set(rng, 0, "isi"))
    writer.load(1, random_set(rng, 1, "isi"))
    for ready in (READY_HIGH, READY_RANDOM_15, READY_FREEZES, READY_WAITS_FOR_VALID, READY_RANDOM_50):
        writer.op(OP_READY, ready)
        for tag in (0, 1, 0, 1):
            writer.block(tag, "isi")
        writer.op(OP_GAP, rng.randint(0, 5))

    # back-to-back blocks with a tap-set load of the idle set in between
    writer.op(OP_READY, READY_RANDOM_15)
    writer.block(0, "isi")
    writer.load(1, random_set(rng, 0, "full"))
    writer.block(1, "full")
    writer.load(0, random_set(rng, 1, "full"))
    writer.block(0, "full")
    writer.block(1, "full")
    writer.load(1, random_set(rng, 1, "extreme"))
    writer.block(1, "extreme")
    writer.block(0, "full")
    writer.load(0, random_set(rng, 0, "extreme"))
    writer.block(0, "extreme")
    writer.block(1, "extreme")
    writer.op(OP_DRAIN)

    # reset in mid-traffic with the decoder not ready
    writer.op(OP_READY, READY_FREEZES)
    writer.block(0, "extreme")
    writer.block(1, "extreme")
    writer.op(OP_GAP, 300)
    writer.reset(20)
    writer.op(OP_READY, READY_RANDOM_15)
    writer.block(1, "isi")
    writer.load(0, random_set(rng, 1, "isi"))
    writer.block(0, "isi")
    writer.block(0, "isi")
    for _ in range(4):
        writer.block(rng.randint(0, 1), "isi")
    writer.op(OP_DRAIN)
    return writer


def buffer_scenario(rng):
    writer = Writer(rng)
    order = {"engine_order": True}

    # pairs before the first block start are dropped
    writer.op(OP_READY, READY_HIGH)
    writer.op(OP_VALID, 0)
    writer.op(OP_JUNK, 40)
    writer.block(0, "isi", **order)
    writer.op(OP_DRAIN)
    writer.load(0, random_set(rng, 1, "isi"))
    writer.load(1, random_set(rng, 0, "isi"))

    # engine gaps and every decoder pattern
    for valid_mode, ready in ((1, READY_RANDOM_15), (0, READY_FREEZES), (2, READY_WAITS_FOR_VALID), (1, READY_RANDOM_50)):
        writer.op(OP_VALID, valid_mode)
        writer.op(OP_READY, ready)
        for tag in (0, 1, 1, 0):
            writer.block(tag, "isi", **order)

    # a block with no tag queued, an abandoned block and a full tag queue
    writer.op(OP_VALID, 1)
    writer.op(OP_READY, READY_RANDOM_15)
    writer.block(1, "isi", kind=KIND_NO_TAG, **order)
    writer.block(0, "isi", **order)
    writer.block(1, "isi", kind=KIND_ABANDONED, length=rng.randint(1, 200), **order)
    writer.block(1, "isi", **order)
    writer.op(OP_PUSH_AHEAD, 4)
    for tag in (0, 1, 0, 1):
        writer.block(tag, "full", **order)
    writer.op(OP_DRAIN)
    writer.load(1, random_set(rng, 1, "full"))
    writer.block(0, "full", **order)
    writer.block(1, "full", **order)

    # line rate with back-to-back blocks and the decoder ready 85% of cycles
    writer.op(OP_VALID, 0)
    writer.op(OP_READY, READY_RANDOM_15)
    writer.op(OP_MEASURE, 1)
    for index in range(12):
        writer.block(index % 2, "isi", **order)
    writer.op(OP_DRAIN)
    writer.op(OP_MEASURE, 0)

    # reset in mid-traffic with the decoder not ready, then a transfer at once
    writer.op(OP_VALID, 1)
    writer.op(OP_READY, READY_FREEZES)
    writer.block(0, "isi", **order)
    writer.block(1, "isi", kind=KIND_ABANDONED, length=150, **order)
    writer.reset(20)
    writer.op(OP_VALID, 0)
    writer.op(OP_READY, READY_RANDOM_15)
    writer.op(OP_JUNK, 3)
    writer.block(1, "isi", **order)
    writer.load(0, random_set(rng, 1, "isi"))
    writer.block(0, "isi", **order)
    writer.op(OP_DRAIN)
    return writer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario", choices=["feedback", "buffer"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    writer = feedback_scenario(rng) if arguments.scenario == "feedback" else buffer_scenario(rng)

    writer.write(arguments.folder)


if __name__ == "__main__":
    main()
