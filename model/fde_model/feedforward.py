from .arith import rhe_shift, sat

PRODUCT_WIDTH = 14
COEFFICIENT_SHIFT = 11


def product(frequency_bin, coefficient):
    bin_real, bin_imag = frequency_bin
    coefficient_real, coefficient_imag = coefficient
    real = bin_real * coefficient_real - bin_imag * coefficient_imag
    imag = bin_real * coefficient_imag + bin_imag * coefficient_real
    return (
        sat(rhe_shift(real, COEFFICIENT_SHIFT), PRODUCT_WIDTH),
        sat(rhe_shift(imag, COEFFICIENT_SHIFT), PRODUCT_WIDTH),
    )


def product_block(bins, coefficients):
    if len(bins) != len(coefficients):
        raise ValueError("bins and coefficients differ in length")
    return [product(value, coefficient) for value, coefficient in zip(bins, coefficients)]
