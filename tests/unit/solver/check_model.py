import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from fde_model import solver  # noqa: E402


def multipath(generator, paths, peak):
    delays = np.sort(generator.choice(48, paths, replace=False))
    gains = (generator.normal(size=paths) + 1j * generator.normal(size=paths)) * np.exp(-delays / 12.0)
    response = np.zeros(solver.BINS, complex)
    response[delays] = gains
    spectrum = np.fft.fft(response)
    spectrum *= peak / np.max(np.abs(spectrum))
    return [(int(round(value.real * 32768)), int(round(value.imag * 32768))) for value in spectrum]


def reference(channel, noise_variance, modulation, feedback_enable):
    spectrum = np.array([complex(real, imag) for real, imag in channel]) / 32768
    variance = max(noise_variance, solver.NOISE_FLOOR) / 2.0 ** 30
    inverse = 1.0 / (np.abs(spectrum) ** 2 + variance)
    bins = np.arange(solver.BINS)
    lags = np.array([np.sum(inverse * np.exp(-2j * np.pi * bins * lag / solver.BINS)) for lag in range(solver.TAPS + 1)])
    taps = np.zeros(solver.TAPS, complex)
    if feedback_enable:
        def lag(distance):
            return lags[distance] if distance >= 0 else np.conj(lags[-distance])
        matrix = np.array([[lag(l - m) for l in range(1, 9)] for m in range(1, 9)])
        taps = np.linalg.solve(matrix, -np.conj(lags[1:]))
    error = np.real(lags[0] + np.sum(taps * lags[1:]))
    response = np.array([np.sum(taps * np.exp(-2j * np.pi * k * np.arange(1, 9) / solver.BINS)) for k in bins])
    coefficients = np.conj(spectrum) * inverse * (1 + response) * 2048
    point = (1 + 1j) / np.sqrt(2) if modulation else 1
    rotation = (-1j) ** np.arange(1, 9)
    sent = taps * rotation * point * 4096
    mse = variance * error / solver.BINS
    scale = 256 * (np.sqrt(0.5) if modulation else 1.0) / mse
    return taps, sent, coefficients, scale, mse


def compare(name, channel, noise_variance, modulation, feedback_enable):
    trace = solver.solve_trace(channel, noise_variance, modulation, feedback_enable)
    result = trace["set"]
    taps, sent, coefficients, scale, mse = reference(channel, noise_variance, modulation, feedback_enable)
    model_taps = np.array([complex(*value) for value in trace["final_taps"]]) / 2 ** 14
    model_sent = np.array([complex(*value) for value in result.taps])
    model_coefficients = np.array([complex(*value) for value in result.coefficients])
    unsaturated = np.abs(coefficients) < 7000
    tap_error = np.max(np.abs(model_taps - taps)) * 4096
    sent_error = np.max(np.abs(model_sent - sent))
    coefficient_error = np.max(np.abs(model_coefficients - coefficients)[unsaturated])
    coefficient_mean = np.mean(np.abs(model_coefficients - coefficients)[unsaturated])
    scale_error = abs(result.llr_scale - min(scale, 65535)) / max(scale, 1)
    if scale > 65535:
        scale_error = 0 if result.llr_scale == 65535 else 1
    print(f"{name}: order {trace['levinson']['order']} mse {mse:.4g} "
          f"tap error {tap_error:.2f} lsb, sent tap error {sent_error:.2f} lsb, "
          f"coefficient error {coefficient_error:.2f} lsb (mean {coefficient_mean:.2f}), llr scale {result.llr_scale} vs {scale:.1f}")
    return tap_error, sent_error, coefficient_error, coefficient_mean, scale_error


def check_stop_rules():
    failures = 0
    unit = 1 << 40
    indefinite = [(unit, 0), (3 * unit // 2, 0)] + [(0, 0)] * 7
    result = solver.levinson(indefinite, 8)
    if result["order"] != 0 or result["orders"][-1].get("stop") != "reflection" or any(real or imag for real, imag in result["taps"]):
        failures += 1
    singular = [(unit, 0), (unit - (1 << 20), 0), (unit - (1 << 22), 0)] + [(0, 0)] * 6
    result = solver.levinson(singular, 8)
    if result["order"] != 0 or result["orders"][-1].get("stop") != "error":
        failures += 1
    second = [(unit, 0), (unit // 2, 0), (-9 * unit // 10, 0)] + [(0, 0)] * 6
    result = solver.levinson(second, 8)
    expected = [(-(1 << 18), 0)] + [(0, 0)] * 7
    if result["order"] != 1 or result["orders"][-1].get("stop") != "reflection" or result["taps"] != expected:
        failures += 1
    print(f"stop rules: {3 - failures} of 3 as expected")
    return failures


def main():
    generator = np.random.default_rng(7)
    failures = 0
    for case in range(8):
        channel = multipath(generator, 4 + case % 3, 0.9)
        power = np.mean([real * real + imag * imag for real, imag in channel])
        noise_variance = int(power * 10 ** (-(4 + 4 * case) / 10))
        errors = compare(f"multipath {case} snr {4 + 4 * case} dB", channel, noise_variance, case & 1, 1)
        if errors[0] > 1 or errors[1] > 1.5 or errors[2] > 8 or errors[3] > 1 or errors[4] > 0.002:
            failures += 1
    channel = multipath(generator, 5, 0.9)
    errors = compare("feedback disabled", channel, 1 << 24, 0, 0)
    if errors[0] > 0 or errors[2] > 2 or errors[3] > 1 or errors[4] > 0.002:
        failures += 1
    failures += check_stop_rules()
    print("MODEL CHECK", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
