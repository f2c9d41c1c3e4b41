import argparse
import cmath
import random
import sys
from pathlib import Path

LAGS = 9
RECORD = 14
WORD_WIDTH = 288
LAG_WIDTH = 46
KINDS = {"limit": 0, "reflection": 1, "error": 2}


def lag_set(reflections):
    lags = [1.0 + 0j]
    taps = []
    error = 1.0
    for reflection in reflections:
        order = len(taps) + 1
        total = sum(taps[i - 1] * lags[order - i].conjugate() for i in range(1, order))
        lags.append((-reflection * error - total).conjugate())
        taps = [taps[i - 1] + reflection * taps[order - i - 1].conjugate() for i in range(1, order)] + [reflection]
        error *= 1.0 - abs(reflection) ** 2
    return lags + [0j] * (LAGS - len(lags))


def moderate(generator):
    return cmath.rect(generator.uniform(0.2, 0.5), generator.uniform(-cmath.pi, cmath.pi))


def stopping(generator, kind, error):
    angle = generator.uniform(-cmath.pi, cmath.pi)
    if kind == "reflection":
        return cmath.rect(generator.uniform(1.05, 1.5), angle)
    # leaves about 2^-17 of the zero lag, a quarter of the floor
    return cmath.rect((1.0 - 2.0 ** -17 / error) ** 0.5, angle)


def integer_lags(lags, unit):
    result = [(unit, 0)]
    for value in lags[1:]:
        result.append((round(value.real * unit), round(value.imag * unit)))
    for real, imag in result:
        assert -(1 << (LAG_WIDTH - 1)) <= real < 1 << (LAG_WIDTH - 1)
        assert -(1 << (LAG_WIDTH - 1)) <= imag < 1 << (LAG_WIDTH - 1)
    return result


def stop_kind(recursion):
    if recursion["orders"]:
        return recursion["orders"][-1].get("stop", "limit")
    return "limit"


def construct(solver, generator, reached, kind, max_order):
    for _ in range(50):
        reflections = [moderate(generator) for _ in range(reached)]
        if kind != "limit":
            error = 1.0
            for value in reflections:
                error *= 1.0 - abs(value) ** 2
            reflections.append(stopping(generator, kind, error))
        else:
            reflections += [moderate(generator) for _ in range(8 - reached)]
        unit = 1 << generator.randint(24, 43)
        lags = integer_lags(lag_set(reflections), unit)
        recursion = solver.levinson(lags, max_order)
        if recursion["order"] == reached and stop_kind(recursion) == kind:
            return lags
    raise RuntimeError(f"no lag set reaches order {reached} with a {kind} stop")


def cases(solver):
    generator = random.Random(5)
    result = []
    lags = construct(solver, generator, 0, "limit", 0)
    result.append(("disabled", lags, 0, "limit"))
    unit = 1 << 40
    result.append(("order0_unit_reflection", [(unit, 0), (unit, 0)] + [(0, 0)] * 7, 8, "reflection"))
    for reached in range(8):
        kind = "reflection" if reached % 2 == 0 else "error"
        result.append((f"order{reached}_{kind}", construct(solver, generator, reached, kind, 8), 8, kind))
    result.append(("order0_error", construct(solver, generator, 0, "error", 8), 8, "error"))
    result.append(("order7_reflection", construct(solver, generator, 7, "reflection", 8), 8, "reflection"))
    result.append(("order8", construct(solver, generator, 8, "limit", 8), 8, "limit"))
    return generator, result


def record(solver, arith, generator, lags, max_order, kind):
    recursion = solver.levinson(lags, max_order)
    assert stop_kind(recursion) == kind
    modulation = generator.randint(0, 1)
    variance = generator.randint(solver.NOISE_FLOOR, 1 << 30)
    smallest = generator.randint(0, 15)
    final, binary, sent = solver.tap_values(recursion["taps"], modulation)
    share = solver.share_values(binary)
    scale = solver.llr_scale(recursion["error"], variance, recursion["shift"], smallest, modulation)
    header = (KINDS[kind] << 48) | (modulation << 44) | (smallest << 40) | (max_order << 36) | (recursion["order"] << 32)
    words = [header | variance]
    for real, imag in lags:
        words.append((arith.to_unsigned(real, LAG_WIDTH) << LAG_WIDTH) | arith.to_unsigned(imag, LAG_WIDTH))
    words.append(arith.pack_complex(final, 18))
    words.append(arith.pack_complex(sent, 16))
    words.append(arith.pack_complex(share, 16))
    words.append(scale)
    assert len(words) == RECORD
    return recursion["order"], words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    sys.path.insert(0, str(Path(arguments.source) / "model"))
    from fde_model import arith, solver

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    generator, entries = cases(solver)
    names = []
    words = []
    for name, lags, max_order, kind in entries:
        order, case_words = record(solver, arith, generator, lags, max_order, kind)
        names.append(name)
        words += case_words
        print(f"{name}: max_order {max_order}, model order {order}, {kind} stop")
    digits = WORD_WIDTH // 4
    (folder / "levinson_cases.hex").write_text("".join(f"{word:0{digits}x}\n" for word in [len(names)] + words))
    (folder / "levinson_cases.txt").write_text("".join(f"{name}\n" for name in names))


if __name__ == "__main__":
    main()
