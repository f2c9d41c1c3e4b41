"""Generates the solver unit-test vectors from the bit-exact model.

Each case is one memory image of 64-bit words: settings, the 256 estimate
words, the 256 expected bank words, the expected taps, share and LLR scale.
"""
import argparse
import cmath
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from fde_model import solver  # noqa: E402
from fde_model.arith import sat  # noqa: E402

MASK = (1 << 64) - 1


def multipath(generator, paths, peak):
    delays = sorted(generator.sample(range(48), paths))
    gains = [complex(generator.gauss(0, 1), generator.gauss(0, 1)) * 2.718281828 ** (-delay / 12.0) for delay in delays]
    spectrum = []
    for k in range(solver.BINS):
        spectrum.append(sum(gain * cmath.exp(-2j * cmath.pi * k * delay / solver.BINS) for gain, delay in zip(gains, delays)))
    largest = max(abs(value) for value in spectrum)
    return [(sat(round(value.real * peak / largest * 32768), 16), sat(round(value.imag * peak / largest * 32768), 16))
            for value in spectrum]


def cases():
    generator = random.Random(11)
    result = {}
    channel = multipath(generator, 5, 0.9)
    result["multipath_bpsk"] = (channel, 3_000_000, 0, 1)
    channel = multipath(generator, 6, 0.95)
    result["multipath_qpsk"] = (channel, 1_200_000, 1, 1)
    channel = multipath(generator, 4, 0.8)
    result["feedback_disabled"] = (channel, 2_000_000, 1, 0)
    null = [(8192, 8192)] * solver.BINS
    null[100] = (1, 1)
    result["deep_null"] = (null, 0, 0, 1)
    result["zero_channel"] = ([(0, 0)] * solver.BINS, 0, 1, 1)
    channel = multipath(generator, 5, 1.0)
    result["largest_variance"] = (channel, 0xFFFFFFFF, 1, 1)
    channel = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(solver.BINS)]
    result["random_bins"] = (channel, generator.randint(0, 1 << 22), 1, 1)
    return result


def image(channel, noise_variance, modulation, feedback_enable):
    result = solver.solve(channel, noise_variance, modulation, feedback_enable)
    taps, share = solver.tap_bus(result)
    words = [(modulation << 33) | (feedback_enable << 32) | noise_variance]
    words += solver.channel_words(channel)
    words += solver.bank_words(result)
    words += [(taps >> (64 * index)) & MASK for index in range(4)]
    words += [(share >> (64 * index)) & MASK for index in range(4)]
    words.append((result.modulation << 16) | result.llr_scale)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    names = []
    for name, case in cases().items():
        (folder / f"{name}.hex").write_text("".join(f"{word:016x}\n" for word in image(*case)))
        names.append(name)
    (folder / "cases.txt").write_text("".join(f"{name}\n" for name in names))


if __name__ == "__main__":
    main()
