#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from fde_model.arith import pack_complex  # noqa: E402
from fde_model.feedforward import product_block  # noqa: E402

PAIRS = 256
BINS = 2 * PAIRS
UNIT = [(2048, 0)] * BINS

# coefficient set and bank tag of every block, in the order sent
SCHEDULE = [
    ("unit", 0), ("unit", 0),
    ("random", 1), ("random", 1), ("random", 1),
    ("extreme", 0), ("extreme", 0), ("extreme", 0),
    ("ties", 1), ("ties", 1), ("ties", 1), ("ties", 1), ("ties", 1),
    ("unit", 0), ("unit", 0),
]


def random_bins(generator, kind):
    if kind == "extreme":
        choices = [-2048, 2047, -2047, 0]
        return [(generator.choice(choices), generator.choice(choices)) for _ in range(BINS)]
    return [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(BINS)]


def coefficient_set(generator, kind):
    if kind == "random":
        return [(generator.randint(-8192, 8191), generator.randint(-8192, 8191)) for _ in range(BINS)]
    if kind == "extreme":
        choices = [-8192, 8191, -8191, 0, 1]
        return [(generator.choice(choices), generator.choice(choices)) for _ in range(BINS)]
    multiples = [512 * step for step in range(-16, 16)]
    return [(generator.choice(multiples), generator.choice(multiples)) for _ in range(BINS)]


def words(values, width, per_word=2):
    return [pack_complex(values[per_word * index:per_word * index + per_word], width)
            for index in range(len(values) // per_word)]


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    output = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    generator = random.Random(seed)
    output.mkdir(parents=True, exist_ok=True)

    sets = {"unit": UNIT}
    for kind in ("random", "extreme", "ties"):
        sets[kind] = coefficient_set(generator, kind)

    bins = []
    products = []
    tags = []
    for kind, tag in SCHEDULE:
        block = random_bins(generator, "extreme" if kind == "extreme" else "random")
        bins += words(block, 12)
        products += words(product_block(block, sets[kind]), 14)
        tags.append(tag)

    write_hex(output / "bins.hex", bins, 12)
    write_hex(output / "products.hex", products, 14)
    write_hex(output / "tags.hex", tags, 1)
    for kind in ("random", "extreme", "ties"):
        write_hex(output / f"set_{kind}.hex", words(sets[kind], 14), 14)


if __name__ == "__main__":
    main()
