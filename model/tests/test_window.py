# ======================================================================
# test_window.py
# Tests of the lane window accumulation
# ======================================================================

from fractions import Fraction

import numpy as np

from model import fp

ONE = 0x3F80
ONE_HALF = 0x3FC0
MINUS_ONE_HALF = 0xBFC0
ZERO = 0x0000


def power(exponent, sign=0):
    """BF16 pattern of +-2^exponent."""
    return (sign << 15) | ((exponent + 127) << 7)


def signed(total):
    return total - (1 << 48) if total >= 1 << 47 else total


# ----------------------------------------------------------------------
# Alignment
# ----------------------------------------------------------------------

def test_truncation_toward_zero():
    total, overflow = fp.window_sum([ONE_HALF], [ONE], 0)
    assert (total, overflow) == (1, False)
    total, overflow = fp.window_sum([MINUS_ONE_HALF], [ONE], 0)
    assert (signed(total), overflow) == (-1, False)
    assert fp.acc_to_fp32(total, overflow, 0) == 0xBF800000
    total, overflow = fp.window_sum([ONE_HALF], [ONE], 1)
    assert (total, overflow) == (0, False)
    total, overflow = fp.window_sum([ONE_HALF, MINUS_ONE_HALF], [ONE, ONE], 0)
    assert (total, overflow) == (0, False)


def test_window_scales_sum():
    total, overflow = fp.window_sum([ONE_HALF], [ONE], -1)
    assert (total, overflow) == (3, False)
    assert fp.acc_to_fp32(total, overflow, -1) == 0x3FC00000
    total, overflow = fp.window_sum([power(-40)], [power(-40)], -100)
    assert total == 1 << 20


def test_zero_operand_gives_zero_product():
    total, overflow = fp.window_sum([ZERO, 0x8000, 0x0001], [0x7F7F, 0x7F7F, 0x7F7F], -500)
    assert (total, overflow) == (0, False)
    assert fp.acc_to_fp32(total, overflow, -500) == 0


# ----------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------

def test_product_overflow_boundary():
    total, overflow = fp.window_sum([power(46)], [ONE], 0)
    assert (total, overflow) == (1 << 46, False)
    total, overflow = fp.window_sum([power(47)], [ONE], 0)
    assert overflow
    # (2 - 2^-7) * 2^46 keeps its top bit at 46, 1.5 * 2^47 does not
    assert fp.window_sum([power(46) | 0x7F], [ONE], 0) == ((1 << 47) - (1 << 39), False)
    assert fp.window_sum([power(47) | 0x40], [ONE], 0)[1] is True
    assert fp.window_sum([power(23)], [power(23)], -1)[1] is True
    assert fp.window_sum([power(23)], [power(23)], 0)[1] is False


def test_wrap_overflow_depends_on_order():
    half = power(46)
    minus_half = power(46, 1)
    total, overflow = fp.window_sum([half, half, minus_half], [ONE, ONE, ONE], 0)
    assert overflow
    total, overflow = fp.window_sum([minus_half, half, half], [ONE, ONE, ONE], 0)
    assert (total, overflow) == (1 << 46, False)


def test_negative_limit_is_in_range():
    minus_half = power(46, 1)
    total, overflow = fp.window_sum([minus_half, minus_half], [ONE, ONE], 0)
    assert (signed(total), overflow) == (-(1 << 47), False)
    assert fp.acc_to_fp32(total, overflow, 0) == 0xD7000000
    total, overflow = fp.window_sum([minus_half, minus_half, power(0, 1)], [ONE, ONE, ONE], 0)
    assert overflow


def test_overflow_is_sticky():
    half = power(46)
    minus_half = power(46, 1)
    total, overflow = fp.window_sum([half, half, minus_half, minus_half], [ONE] * 4, 0)
    assert signed(total) == 0
    assert overflow
    assert fp.acc_to_fp32(total, overflow, 0) == fp.FP32_NAN


def test_special_operands_overflow():
    assert fp.window_sum([0x7FC0], [ONE], 0)[1]
    assert fp.window_sum([0x7F80], [ZERO], 0)[1]
    assert fp.window_sum([ONE, ONE], [ONE, 0xFF80], 0)[1]


# ----------------------------------------------------------------------
# Conversion
# ----------------------------------------------------------------------

def test_conversion_rounding():
    assert fp.acc_to_fp32(0, False, 5) == 0
    assert fp.acc_to_fp32((1 << 24) + 1, False, 0) == 0x4B800000
    assert fp.acc_to_fp32((1 << 24) + 3, False, 0) == 0x4B800002
    assert fp.acc_to_fp32((1 << 48) - (1 << 24) - 1, False, 0) == 0xCB800000
    assert fp.acc_to_fp32(1, False, -200) == 0
    assert fp.acc_to_fp32((1 << 48) - 1, False, -200) == 0x80000000
    assert fp.acc_to_fp32(1 << 46, False, 100) == 0x7F800000
    assert fp.acc_to_fp32(1, False, -126) == 0x00800000


def test_random_sums_against_exact():
    rng = np.random.default_rng(21)
    count, terms = 300, 40
    a = (rng.integers(0, 2, (count, terms)) << 15) | (rng.integers(107, 132, (count, terms)) << 7) | rng.integers(0, 128, (count, terms))
    b = (rng.integers(0, 2, (count, terms)) << 15) | (rng.integers(107, 132, (count, terms)) << 7) | rng.integers(0, 128, (count, terms))
    window = -30
    total, overflow = fp.window_sum(a, b, window)
    converted = fp.acc_to_fp32(total, overflow, window)
    assert not overflow.any()
    for row in range(count):
        expected = 0
        for first, second in zip(a[row].tolist(), b[row].tolist()):
            value = Fraction(fp.bf16_to_float(first)) * Fraction(fp.bf16_to_float(second)) / Fraction(2) ** window
            magnitude = abs(value.numerator) // value.denominator
            expected += magnitude if value >= 0 else -magnitude
        assert signed(int(total[row])) == expected
        assert converted[row] == fp.float_to_fp32(expected * 2.0 ** window) or abs(expected) >= 1 << 24
