from .arith import pack_complex, rhe_shift, sat

DATA_SYMBOLS = 448
TAP_COUNT = 8
LLR_WIDTH = 8
SCALE_SHIFT = 16


def derotate(sample, index):
    real, imag = sample
    phase = index % 4
    if phase == 0:
        return real, imag
    if phase == 1:
        return imag, -real
    if phase == 2:
        return -real, -imag
    return -imag, real


def feedback_term(tap, decision):
    real, imag = tap
    sign_real, sign_imag = decision
    if not sign_real and not sign_imag:
        return real, imag
    if sign_real and not sign_imag:
        return -imag, real
    if sign_real and sign_imag:
        return -real, -imag
    return imag, -real


def is_qpsk(coefficient_set):
    return int(coefficient_set.modulation) == 1


def soft_values(samples, coefficient_set):
    qpsk = is_qpsk(coefficient_set)
    taps = list(coefficient_set.taps)
    share = list(coefficient_set.share)
    decisions = []
    values = []
    for index in range(DATA_SYMBOLS):
        real, imag = derotate(samples[index], index)

        # unique-word share of the first symbols
        if index < TAP_COUNT:
            real -= share[index][0]
            imag -= share[index][1]

        for lag in range(1, min(TAP_COUNT, index) + 1):
            term_real, term_imag = feedback_term(taps[lag - 1], decisions[index - lag])
            real -= term_real
            imag -= term_imag

        sign_real = int(real < 0)
        sign_imag = int(imag < 0) if qpsk else sign_real
        decisions.append((sign_real, sign_imag))
        values.append((real, imag))
    return values, decisions


def llr(value, scale):
    return sat(rhe_shift(value * scale, SCALE_SHIFT), LLR_WIDTH)


def filter_block(samples, coefficient_set):
    qpsk = is_qpsk(coefficient_set)
    scale = int(coefficient_set.llr_scale)
    values, _ = soft_values(samples, coefficient_set)
    llrs = []
    for real, imag in values:
        first = llr(real, scale)
        second = llr(imag, scale) if qpsk else 0
        llrs.append((first, second))
    return llrs


def llr_words(llrs):
    words = []
    for pair in range(len(llrs) // 2):
        words.append(pack_complex(llrs[2 * pair:2 * pair + 2], LLR_WIDTH))
    return words
