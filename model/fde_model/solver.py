import math
import sys
from dataclasses import dataclass, field

from .arith import pack_complex, rhe_div, rhe_shift, sat, sat_unsigned
from .uw import unique_word

BINS = 512
TAPS = 8
NOISE_FLOOR = 1 << 18
ERROR_FLOOR = 1 << 26
RECIPROCAL_BIAS = 18
QPSK_POINT = 23170
UNIT_POINT = 32768
SINE_TABLE = [round(32768 * math.sin(2 * math.pi * index / BINS)) for index in range(128)]


@dataclass
class CoefficientSet:
    coefficients: list
    taps: list
    share: list
    llr_scale: int
    modulation: int


def default_set():
    return CoefficientSet(
        coefficients=[(2048, 0)] * BINS,
        taps=[(0, 0)] * TAPS,
        share=[(0, 0)] * TAPS,
        llr_scale=256,
        modulation=0,
    )


def twiddle(index):
    index &= BINS - 1
    quadrant = index >> 7
    offset = index & 127
    near = SINE_TABLE[offset]
    far = 32768 if offset == 0 else SINE_TABLE[128 - offset]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


def reciprocal(value):
    if value == 0:
        return 8191, 0
    exponent = value.bit_length() - 1
    mantissa = rhe_shift(value, exponent - 15)
    if mantissa == 1 << 16:
        mantissa = 1 << 15
        exponent += 1
    quotient = rhe_div(1 << 28, mantissa)
    if quotient == 1 << 13:
        quotient = 1 << 12
        exponent -= 1
    return quotient, exponent + 1


def rotate(value, turns):
    real, imag = value
    turns &= 3
    if turns == 0:
        return real, imag
    if turns == 1:
        return imag, -real
    if turns == 2:
        return -real, -imag
    return -imag, real


def times_twiddle(value, index):
    real, imag = value
    cosine, sine = twiddle(index)
    return real * cosine + imag * sine, imag * cosine - real * sine


def reciprocal_word(power):
    quotient, exponent = reciprocal(power)
    field_exponent = exponent - RECIPROCAL_BIAS
    assert 0 <= field_exponent <= 15
    return (field_exponent << 12) | (quotient - 4096)


def split_reciprocal(word):
    return 4096 + (word & 4095), (word >> 12) & 15


def lags(reciprocals):
    smallest = min(split_reciprocal(word)[1] for word in reciprocals)
    aligned = []
    for word in reciprocals:
        quotient, exponent = split_reciprocal(word)
        aligned.append(rhe_shift(quotient << 7, exponent - smallest))
    result = [(sum(aligned) << 15, 0)]
    for lag in range(1, TAPS + 1):
        real = 0
        imag = 0
        for bin_index, value in enumerate(aligned):
            product = times_twiddle((value, 0), bin_index * lag)
            real += product[0]
            imag += product[1]
        result.append((real, imag))
    return smallest, aligned, result


def levinson(lag_values, max_order):
    zero_lag = lag_values[0][0]
    shift = zero_lag.bit_length() - 23
    rho = [(rhe_shift(zero_lag, shift), 0)]
    for real, imag in lag_values[1:]:
        rho.append((sat(rhe_shift(real, shift), 24), sat(rhe_shift(imag, shift), 24)))

    error = rho[0][0] << 19
    taps = [(0, 0)] * (TAPS + 1)
    orders = []
    order = 0
    for p in range(1, max_order + 1):
        acc_real = rho[p][0] << 19
        acc_imag = -rho[p][1] << 19
        for i in range(1, p):
            tap_real, tap_imag = taps[i]
            lag_real, lag_imag = rho[p - i]
            acc_real += tap_real * lag_real + tap_imag * lag_imag
            acc_imag += tap_imag * lag_real - tap_real * lag_imag

        quotient, exponent = reciprocal(error)
        normal = exponent - 1
        error_short = rhe_shift(error, normal - 21)
        acc_short = (sat(rhe_shift(acc_real, normal - 22), 24), sat(rhe_shift(acc_imag, normal - 22), 24))
        estimate = error_short * quotient
        correction = rhe_shift((1 << 35) - estimate, 12)
        inverse = rhe_shift(quotient * correction, 13)
        reflection = (
            sat(rhe_shift(-acc_short[0] * inverse, 22), 24),
            sat(rhe_shift(-acc_short[1] * inverse, 22), 24),
        )
        magnitude = reflection[0] ** 2 + reflection[1] ** 2
        record = {
            "order": p,
            "acc": (acc_real, acc_imag),
            "reciprocal": (quotient, exponent),
            "error_short": error_short,
            "acc_short": acc_short,
            "correction": correction,
            "inverse": inverse,
            "reflection": reflection,
            "magnitude": magnitude,
        }
        orders.append(record)
        if magnitude >= 1 << 44:
            record["stop"] = "reflection"
            break
        factor = rhe_shift((1 << 44) - magnitude, 22)
        next_error = rhe_shift(error_short * factor, 43 - normal)
        record["factor"] = factor
        record["error"] = next_error
        if next_error <= ERROR_FLOOR:
            record["stop"] = "error"
            break

        updated = list(taps)
        for i in range(1, p):
            tap_real, tap_imag = taps[i]
            mirror_real, mirror_imag = taps[p - i]
            real = (tap_real << 22) + reflection[0] * mirror_real + reflection[1] * mirror_imag
            imag = (tap_imag << 22) + reflection[1] * mirror_real - reflection[0] * mirror_imag
            updated[i] = (sat(rhe_shift(real, 22), 24), sat(rhe_shift(imag, 22), 24))
        updated[p] = (sat(rhe_shift(reflection[0], 3), 24), sat(rhe_shift(reflection[1], 3), 24))
        taps = updated
        error = next_error
        order = p

    return {"shift": shift, "rho": rho, "orders": orders, "order": order, "error": error, "taps": taps[1:]}


def tap_values(taps, modulation):
    final = [(sat(rhe_shift(real, 5), 18), sat(rhe_shift(imag, 5), 18)) for real, imag in taps]
    binary = []
    sent = []
    for lag, value in enumerate(final, start=1):
        real, imag = rotate(value, lag)
        binary.append((sat(rhe_shift(real, 2), 16), sat(rhe_shift(imag, 2), 16)))
        if modulation:
            sent.append((
                sat(rhe_shift((real - imag) * QPSK_POINT, 17), 16),
                sat(rhe_shift((real + imag) * QPSK_POINT, 17), 16),
            ))
        else:
            sent.append(binary[-1])
    return final, binary, sent


def share_values(binary):
    word = unique_word()
    share = []
    for symbol in range(TAPS):
        real = 0
        imag = 0
        for lag in range(symbol + 1, TAPS + 1):
            sign = word[64 + symbol - lag]
            real += sign * binary[lag - 1][0]
            imag += sign * binary[lag - 1][1]
        share.append((sat(real, 16), sat(imag, 16)))
    return share


def llr_scale(error, variance, shift, smallest, modulation):
    error_quotient, error_exponent = reciprocal(error)
    variance_quotient, variance_exponent = reciprocal(variance)
    product = rhe_shift(error_quotient * variance_quotient, 3)
    point = QPSK_POINT if modulation else UNIT_POINT
    amount = (error_exponent - 1) + (variance_exponent - 1) + shift - smallest - 50
    return sat_unsigned(rhe_shift(product * point, amount), 16)


def feedback_response(final, bin_index):
    real = 0
    imag = 0
    for lag, value in enumerate(final, start=1):
        product = times_twiddle(value, bin_index * lag)
        real += product[0]
        imag += product[1]
    return real, imag


def coefficient(channel_bin, word, response):
    quotient, exponent = split_reciprocal(word)
    real_response, imag_response = response
    factor_real = sat(rhe_shift((1 << 29) + real_response, 15), 18)
    factor_imag = sat(rhe_shift(imag_response, 15), 18)
    gain_shift = (exponent + 12) >> 1
    gain_real = sat(rhe_shift(channel_bin[0] * quotient, gain_shift), 18)
    gain_imag = sat(rhe_shift(-channel_bin[1] * quotient, gain_shift), 18)
    amount = 18 + exponent - gain_shift
    real = gain_real * factor_real - gain_imag * factor_imag
    imag = gain_real * factor_imag + gain_imag * factor_real
    return sat(rhe_shift(real, amount), 14), sat(rhe_shift(imag, amount), 14)


def solve_trace(channel, noise_variance, modulation, feedback_enable):
    assert len(channel) == BINS
    variance = max(noise_variance & 0xFFFFFFFF, NOISE_FLOOR)
    reciprocals = [reciprocal_word(real * real + imag * imag + variance) for real, imag in channel]
    smallest, aligned, lag_values = lags(reciprocals)
    recursion = levinson(lag_values, TAPS if feedback_enable else 0)
    final, binary, sent = tap_values(recursion["taps"], modulation)
    share = share_values(binary)
    scale = llr_scale(recursion["error"], variance, recursion["shift"], smallest, modulation)
    responses = [feedback_response(final, bin_index) for bin_index in range(BINS)]
    coefficients = [coefficient(channel[k], reciprocals[k], responses[k]) for k in range(BINS)]
    result = CoefficientSet(coefficients, sent, share, scale, 1 if modulation else 0)
    return {
        "variance": variance,
        "reciprocals": reciprocals,
        "smallest": smallest,
        "aligned": aligned,
        "lags": lag_values,
        "levinson": recursion,
        "order": recursion["order"],
        "final_taps": final,
        "binary_taps": binary,
        "responses": responses,
        "set": result,
    }


def solve(channel, noise_variance, modulation, feedback_enable):
    return solve_trace(channel, noise_variance, modulation, feedback_enable)["set"]


def bank_words(coefficient_set):
    values = coefficient_set.coefficients
    return [pack_complex(values[2 * word:2 * word + 2], 14) for word in range(BINS // 2)]


def channel_words(channel):
    return [pack_complex(channel[2 * word:2 * word + 2], 16) for word in range(BINS // 2)]


def tap_bus(coefficient_set):
    return pack_complex(coefficient_set.taps, 16), pack_complex(coefficient_set.share, 16)


def sine_table_module():
    lines = [
        "// generated by python3 -m fde_model.solver, do not edit",
        "module fde_sine_table (",
        "  input  logic [6:0]  index,",
        "  output logic [14:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index, value in enumerate(SINE_TABLE):
        lines.append(f"      7'd{index}: value = 15'd{value};")
    lines += ["      default: value = 15'd0;", "    endcase", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.stdout.write(sine_table_module())
