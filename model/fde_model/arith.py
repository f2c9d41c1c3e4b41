def rhe_shift(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rhe_div(numerator, denominator):
    if denominator <= 0:
        raise ValueError("denominator must be positive")
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sat_unsigned(value, width):
    return max(0, min((1 << width) - 1, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def pack_complex(pairs, width):
    word = 0
    for index, (real, imag) in enumerate(pairs):
        word |= to_unsigned(real, width) << (2 * width * index)
        word |= to_unsigned(imag, width) << (2 * width * index + width)
    return word


def unpack_complex(word, width, count):
    pairs = []
    for index in range(count):
        real = to_signed(word >> (2 * width * index), width)
        imag = to_signed(word >> (2 * width * index + width), width)
        pairs.append((real, imag))
    return pairs


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result
