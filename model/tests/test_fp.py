# ======================================================================
# test_fp.py
# Tests of the FP32 and BF16 primitives
# ======================================================================

from fractions import Fraction

import numpy as np
import pytest

from model import fp

PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
MAX = 0x7F7FFFFF
INF = 0x7F800000
MINUS_INF = 0xFF800000
MIN_NORMAL = 0x00800000
SUBNORMAL = 0x00400000
MINUS_SUBNORMAL = 0x80000001
HALF_ULP_OF_ONE = 0x33800000


def exact(bits):
    """Exact rational value of a finite FP32 pattern, subnormals as zero."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction((bits & 0x7FFFFF) | (1 << 23)) * Fraction(2) ** (exponent - 150)


def round_reference(value, precision):
    """Exact value rounded RNE to `precision` bits, flushed after rounding."""
    if value == 0:
        return Fraction(0)
    sign = -1 if value < 0 else 1
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    unit = Fraction(2) ** (exponent - precision + 1)
    scaled = magnitude / unit
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * unit
    if rounded < Fraction(2) ** -126:
        return Fraction(0)
    if rounded >= Fraction(2) ** 128:
        return None
    return sign * rounded


# ----------------------------------------------------------------------
# Zeros and signed zeros
# ----------------------------------------------------------------------

def test_zero_sums():
    assert fp.fp32_add(PLUS_ZERO, PLUS_ZERO) == PLUS_ZERO
    assert fp.fp32_add(MINUS_ZERO, MINUS_ZERO) == MINUS_ZERO
    assert fp.fp32_add(PLUS_ZERO, MINUS_ZERO) == PLUS_ZERO
    assert fp.fp32_add(MINUS_ZERO, PLUS_ZERO) == PLUS_ZERO
    assert fp.fp32_add(ONE, MINUS_ONE) == PLUS_ZERO
    assert fp.fp32_add(MINUS_ONE, ONE) == PLUS_ZERO
    assert fp.fp32_sub(ONE, ONE) == PLUS_ZERO
    assert fp.fp32_add(MINUS_ZERO, MINUS_ONE) == MINUS_ONE


def test_zero_products():
    assert fp.fp32_mul(MINUS_ZERO, ONE) == MINUS_ZERO
    assert fp.fp32_mul(MINUS_ZERO, MINUS_ONE) == PLUS_ZERO
    assert fp.mul_bf16(PLUS_ZERO, MINUS_ONE) == 0x8000
    assert fp.bf16(MINUS_ZERO) == 0x8000


# ----------------------------------------------------------------------
# Subnormals and flush
# ----------------------------------------------------------------------

def test_subnormal_inputs_read_as_zero():
    assert fp.fp32_add(SUBNORMAL, PLUS_ZERO) == PLUS_ZERO
    assert fp.fp32_add(MINUS_SUBNORMAL, MINUS_ZERO) == MINUS_ZERO
    assert fp.fp32_add(MINUS_SUBNORMAL, SUBNORMAL) == PLUS_ZERO
    assert fp.fp32_add(SUBNORMAL, ONE) == ONE
    assert fp.fp32_add(MIN_NORMAL, SUBNORMAL) == MIN_NORMAL
    assert fp.fp32_mul(SUBNORMAL, 0x7E800000) == PLUS_ZERO
    assert fp.fp32_mul(MINUS_SUBNORMAL, TWO) == MINUS_ZERO
    assert fp.mul_bf16(SUBNORMAL, MAX) == 0x0000
    assert fp.bf16(SUBNORMAL) == 0x0000
    assert fp.bf16(MINUS_SUBNORMAL) == 0x8000


def test_results_below_normal_flush():
    assert fp.fp32_mul(0x0D800000, 0x30000000) == PLUS_ZERO
    assert fp.fp32_mul(0x8D800000, 0x30000000) == MINUS_ZERO
    assert fp.fp32_add(0x00800001, 0x80800000) == PLUS_ZERO
    assert fp.fp32_add(0x80800001, 0x00800000) == MINUS_ZERO
    assert fp.fp32_mul(MIN_NORMAL, 0x3F000000) == PLUS_ZERO


def test_flush_is_decided_after_rounding():
    # (1 - 2^-23)(1 + 2^-23) 2^-126 = (1 - 2^-46) 2^-126 rounds up to 2^-126
    assert fp.fp32_mul(0x3F7FFFFE, 0x00800001) == MIN_NORMAL
    assert fp.mul_bf16(0x3F7FFFFE, 0x00800001) == 0x0080
    # (1 - 2^-24) 2^-126 is exact in 24 bits and stays below
    assert fp.fp32_mul(0x3F7FFFFF, MIN_NORMAL) == PLUS_ZERO


# ----------------------------------------------------------------------
# Round to nearest even
# ----------------------------------------------------------------------

def test_add_ties():
    assert fp.fp32_add(ONE, HALF_ULP_OF_ONE) == ONE
    assert fp.fp32_add(0x3F800001, HALF_ULP_OF_ONE) == 0x3F800002
    assert fp.fp32_add(ONE, 0x33C00000) == 0x3F800001
    assert fp.fp32_add(ONE, 0x33800001) == 0x3F800001
    assert fp.fp32_add(MINUS_ONE, 0xB3800000) == MINUS_ONE
    # 2 - 2^-25 is a tie between 2 - 2^-24 and 2
    assert fp.fp32_add(TWO, 0xB3000000) == TWO


def test_bf16_ties():
    assert fp.bf16(0x3F808000) == 0x3F80
    assert fp.bf16(0x3F818000) == 0x3F82
    assert fp.bf16(0x3F808001) == 0x3F81
    assert fp.bf16(0xBF818000) == 0xBF82
    assert fp.bf16(0x3FFF8000) == 0x4000


def test_product_ties():
    # (1 + 2^-4)^2 = 1 + 2^-3 + 2^-8, a tie at BF16 precision, even below
    assert fp.mul_bf16(0x3F880000, 0x3F880000) == 0x3F90
    # (1 + 2^-4)(1 + 2^-3 + 2^-4) = 1 + 2^-2 + 2^-7 + 2^-8, odd below
    assert fp.mul_bf16(0x3F880000, 0x3F980000) == 0x3FA2
    assert fp.mul_bf16(ONE, 0x3F808000) == 0x3F80
    # (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24, a tie at FP32 precision
    assert fp.fp32_mul(0x3F800800, 0x3F800800) == 0x3F801000


# ----------------------------------------------------------------------
# Overflow, infinities and NaN
# ----------------------------------------------------------------------

def test_overflow_to_infinity():
    assert fp.fp32_add(MAX, MAX) == INF
    assert fp.fp32_add(MAX | 1 << 31, MAX | 1 << 31) == MINUS_INF
    assert fp.fp32_mul(MAX, TWO) == INF
    assert fp.fp32_mul(MAX, 0xC0000000) == MINUS_INF
    assert fp.bf16(MAX) == 0x7F80
    assert fp.bf16(0xFF7FFFFF) == 0xFF80
    assert fp.mul_bf16(0x7F7F0000, 0x3F810000) == 0x7F80
    # rounds up into infinity
    assert fp.fp32_add(MAX, 0x73000000) == INF
    assert fp.fp32_add(MAX, 0x72800000) == MAX


def test_infinities():
    assert fp.fp32_add(INF, ONE) == INF
    assert fp.fp32_add(MINUS_INF, MINUS_INF) == MINUS_INF
    assert fp.fp32_mul(MINUS_INF, MINUS_ONE) == INF
    assert fp.bf16(MINUS_INF) == 0xFF80


def test_nan():
    assert fp.fp32_add(INF, MINUS_INF) == fp.FP32_NAN
    assert fp.fp32_sub(INF, INF) == fp.FP32_NAN
    assert fp.fp32_mul(PLUS_ZERO, INF) == fp.FP32_NAN
    assert fp.fp32_mul(MINUS_INF, SUBNORMAL) == fp.FP32_NAN
    assert fp.mul_bf16(INF, PLUS_ZERO) == fp.BF16_NAN
    assert fp.fp32_add(0xFF800001, ONE) == fp.FP32_NAN
    assert fp.fp32_mul(0x7FA00000, INF) == fp.FP32_NAN
    assert fp.bf16(0xFFFFFFFF) == fp.BF16_NAN
    assert fp.bf16(0x7F800001) == fp.BF16_NAN
    assert fp.mul_bf16(0x7FC00000, PLUS_ZERO) == fp.BF16_NAN


# ----------------------------------------------------------------------
# Random operands against exact rationals
# ----------------------------------------------------------------------

def random_normals(rng, count, low=1, high=254):
    sign = rng.integers(0, 2, count).astype(np.uint64)
    exponent = rng.integers(low, high + 1, count).astype(np.uint64)
    fraction = rng.integers(0, 1 << 23, count).astype(np.uint64)
    return (sign << np.uint64(31)) | (exponent << np.uint64(23)) | fraction


def reference_bits(value, precision):
    rounded = round_reference(value, precision)
    width = 32 if precision == 24 else 16
    if rounded is None:
        return None
    if rounded == 0:
        return None
    bits = int(np.array(float(rounded), dtype=np.float32).view(np.uint32))
    return bits if precision == 24 else bits >> 16


@pytest.mark.parametrize("name", ["fp32_add", "fp32_mul", "mul_bf16"])
def test_random_against_exact(name):
    rng = np.random.default_rng(11)
    a = random_normals(rng, 1500, 60, 190)
    b = random_normals(rng, 1500, 60, 190)
    b[:500] = (a[:500] ^ np.uint64(1 << 31)) + np.uint64(3)
    b[500:1000] = (a[500:1000] & np.uint64(0xFF800000)) - np.uint64(24 << 23)
    function = getattr(fp, name)
    precision = 8 if name == "mul_bf16" else 24
    for first, second in zip(a.tolist(), b.tolist()):
        if name == "fp32_add":
            value = exact(first) + exact(second)
        else:
            value = exact(first) * exact(second)
        expected = reference_bits(value, precision)
        if expected is None:
            continue
        assert function(first, second) == expected, (hex(first), hex(second))


def test_bf16_random_against_exact():
    rng = np.random.default_rng(12)
    for bits in random_normals(rng, 2000, 2, 253).tolist():
        assert fp.bf16(bits) == reference_bits(exact(bits), 8), hex(bits)


def special_mix(rng, count):
    value = random_normals(rng, count)
    kind = rng.integers(0, 8, count)
    value = np.where(kind == 0, value & np.uint64(0x807FFFFF), value)
    value = np.where(kind == 1, value | np.uint64(0x7F800000), value)
    value = np.where(kind == 2, value & np.uint64(0xFF800000), value)
    return value


@pytest.mark.parametrize("name", ["fp32_add", "fp32_sub", "fp32_mul", "mul_bf16"])
def test_array_and_scalar_versions_agree(name):
    rng = np.random.default_rng(13)
    a = special_mix(rng, 4000)
    b = special_mix(rng, 4000)
    b[:1000] = a[:1000] ^ np.uint64(1 << 31)
    b[1000:2000] = (a[1000:2000] ^ np.uint64(1 << 31)) + rng.integers(0, 8, 1000).astype(np.uint64)
    function = getattr(fp, name)
    vector = function(a, b)
    scalar = [function(first, second) for first, second in zip(a.tolist(), b.tolist())]
    assert vector.tolist() == scalar


def test_bf16_array_and_scalar_versions_agree():
    rng = np.random.default_rng(14)
    a = special_mix(rng, 4000)
    assert fp.bf16(a).tolist() == [fp.bf16(value) for value in a.tolist()]


def test_widening_is_exact():
    assert fp.bf16_to_fp32(0x3F80) == ONE
    assert fp.bf16_to_fp32(0xFF80) == MINUS_INF
    for value in (0x0001, 0x8001, 0x4049, 0x7F7F):
        assert fp.bf16(fp.bf16_to_fp32(value)) == (value if value & 0x7F80 else value & 0x8000)
