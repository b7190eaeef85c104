# ======================================================================
# fp.py
# Bit-exact FP32, BF16 and window arithmetic
# ======================================================================
"""Bit-exact arithmetic of the engine.

Every value is an integer bit pattern: FP32 as a 32-bit unsigned integer,
BF16 as a 16-bit unsigned integer, a window sum as the 48-bit two's
complement pattern. Each function takes Python integers or numpy arrays of
any shape (broadcast together) and returns a Python integer for scalar
arguments and a numpy array of uint64 otherwise.

Inputs below the normal range are read as zero, and results are rounded
to nearest even with an unbounded exponent, then flushed to zero when the
rounded magnitude lies below 2^-126 and turned to infinity when it lies
above the largest finite value.
"""

import functools

import numpy as np

FP32_NAN = 0x7FC00000
FP32_ONE = 0x3F800000
FP32_INF = 0x7F800000
BF16_NAN = 0x7FC0
BF16_INF = 0x7F80
LOG2E = 0x3FB8AA3B

ACC_BITS = 48
ACC_MASK = (1 << ACC_BITS) - 1
ACC_LIMIT = 1 << (ACC_BITS - 1)

_ONE = np.uint64(1)


# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

def _u64(value):
    return np.asarray(value, dtype=np.uint64)


def _elementwise(scalar_function):
    """Dispatch scalar arguments to the integer version of a primitive.

    The two versions are written independently (exact big integers for
    scalars, guard and sticky bits for arrays) and the tests compare them.
    """
    def decorate(array_function):
        @functools.wraps(array_function)
        def wrapper(*args):
            if all(np.ndim(arg) == 0 for arg in args):
                return scalar_function(*(int(arg) for arg in args))
            return array_function(*(_u64(arg) for arg in args))
        wrapper.array = lambda *args: array_function(*(_u64(arg) for arg in args))
        wrapper.scalar = scalar_function
        return wrapper
    return decorate


def bit_length(value):
    """Bit length of every element of a uint64 array."""
    value = _u64(value)
    length = np.zeros(value.shape, dtype=np.int64)
    for step in (32, 16, 8, 4, 2, 1):
        above = (value >> np.uint64(step)) != 0
        length += np.where(above, step, 0)
        value = np.where(above, value >> np.uint64(step), value)
    return length + (value != 0)


def _decode32(bits):
    sign = (bits >> np.uint64(31)) & _ONE
    exponent = ((bits >> np.uint64(23)) & np.uint64(0xFF)).astype(np.int64)
    fraction = bits & np.uint64(0x7FFFFF)
    is_nan = (exponent == 255) & (fraction != 0)
    is_inf = (exponent == 255) & (fraction == 0)
    is_zero = exponent == 0
    significand = np.where(is_zero, np.uint64(0), fraction | np.uint64(1 << 23))
    return sign, exponent, significand, is_nan, is_inf, is_zero


def round_pack(sign, magnitude, lsb_exponent, precision):
    """Round sign * magnitude * 2^lsb_exponent to FP32 (24) or BF16 (8).

    The magnitude must be nonzero and below 2^63. The sticky bits of a
    shifted-out remainder must already be folded into bit 0.
    """
    sign = _u64(sign)
    magnitude = _u64(magnitude)
    lsb_exponent = np.asarray(lsb_exponent, dtype=np.int64)

    length = bit_length(magnitude)
    shift = length - precision
    right = np.maximum(shift, 0).astype(np.uint64)
    kept = magnitude >> right
    remainder = magnitude & ((_ONE << right) - _ONE)
    half = (_ONE << right) >> _ONE
    round_up = (right > 0) & ((remainder > half) | ((remainder == half) & ((kept & _ONE) == 1)))
    kept = kept + round_up.astype(np.uint64)
    kept = kept << np.maximum(-shift, 0).astype(np.uint64)
    carry = (kept >> np.uint64(precision)) != 0
    kept = np.where(carry, kept >> _ONE, kept)

    biased = lsb_exponent + shift + carry + (precision - 1) + 127
    fraction = kept & np.uint64((1 << (precision - 1)) - 1)
    width = 32 if precision == 24 else 16
    fraction_bits = precision - 1
    sign_field = sign << np.uint64(width - 1)
    packed = sign_field | (np.clip(biased, 0, 255).astype(np.uint64) << np.uint64(fraction_bits)) | fraction
    infinity = sign_field | np.uint64(0xFF << fraction_bits)
    packed = np.where(biased >= 255, infinity, packed)
    packed = np.where(biased <= 0, sign_field, packed)
    return packed


@functools.lru_cache(maxsize=None)
def _exp_tables_int():
    from model import exp_table
    return exp_table.tables()


@functools.lru_cache(maxsize=None)
def _exp_tables():
    return tuple(np.array(table, dtype=np.int64) for table in _exp_tables_int())


# ----------------------------------------------------------------------
# Scalar integer versions
# ----------------------------------------------------------------------

def _scalar_round(sign, magnitude, lsb_exponent, precision):
    shift = magnitude.bit_length() - precision
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = lsb_exponent + shift + precision - 1 + 127
    width = 32 if precision == 24 else 16
    if biased >= 255:
        return (sign << (width - 1)) | (0xFF << (precision - 1))
    if biased <= 0:
        return sign << (width - 1)
    return (sign << (width - 1)) | (biased << (precision - 1)) | (kept - (1 << (precision - 1)))


def _scalar_decode(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return sign, ("nan" if fraction else "inf"), 0, 0
    if exponent == 0:
        return sign, "zero", 0, 0
    return sign, "normal", fraction | (1 << 23), exponent - 150


def _scalar_multiply(a, b, precision):
    sign_a, kind_a, sig_a, exp_a = _scalar_decode(a)
    sign_b, kind_b, sig_b, exp_b = _scalar_decode(b)
    sign = sign_a ^ sign_b
    kinds = {kind_a, kind_b}
    width = 32 if precision == 24 else 16
    if "nan" in kinds or kinds == {"inf", "zero"}:
        return FP32_NAN if precision == 24 else BF16_NAN
    if "inf" in kinds:
        return (sign << (width - 1)) | (FP32_INF if precision == 24 else BF16_INF)
    if "zero" in kinds:
        return sign << (width - 1)
    return _scalar_round(sign, sig_a * sig_b, exp_a + exp_b, precision)


def _scalar_fp32_mul(a, b):
    return _scalar_multiply(a, b, 24)


def _scalar_mul_bf16(a, b):
    return _scalar_multiply(a, b, 8)


def _scalar_fp32_add(a, b):
    sign_a, kind_a, sig_a, exp_a = _scalar_decode(a)
    sign_b, kind_b, sig_b, exp_b = _scalar_decode(b)
    if "nan" in (kind_a, kind_b):
        return FP32_NAN
    if kind_a == "inf" and kind_b == "inf":
        return FP32_NAN if sign_a != sign_b else a
    if kind_a == "inf":
        return a
    if kind_b == "inf":
        return b

    # exact sum as a big integer
    low = min(exp_a, exp_b)
    value_a = (-sig_a if sign_a else sig_a) << (exp_a - low)
    value_b = (-sig_b if sign_b else sig_b) << (exp_b - low)
    total = value_a + value_b
    if total == 0:
        return (sign_a & sign_b) << 31
    return _scalar_round(int(total < 0), abs(total), low, 24)


def _scalar_fp32_sub(a, b):
    return _scalar_fp32_add(a, b ^ (1 << 31))


def _scalar_bf16(a):
    sign, kind, significand, exponent = _scalar_decode(a)
    if kind == "nan":
        return BF16_NAN
    if kind == "inf":
        return (sign << 15) | BF16_INF
    if kind == "zero":
        return sign << 15
    return _scalar_round(sign, significand, exponent, 8)


def _scalar_bf16_to_fp32(a):
    return (a & 0xFFFF) << 16


def _scalar_exp_decay(value):
    sign, kind, significand, exponent = _scalar_decode(value)
    if kind == "nan":
        return FP32_NAN
    if sign == 0 or kind == "zero":
        return FP32_ONE
    if kind == "inf":
        return 0
    z = _scalar_fp32_mul(value, LOG2E)
    if (z & 0x7FFFFFFF) > 0x42FC0000:
        return 0
    z_sign, z_kind, z_significand, z_exponent = _scalar_decode(z)
    shift = z_exponent + 24
    whole = z_significand << shift if shift >= 0 else z_significand >> -shift
    k = whole >> 24
    fraction = whole & ((1 << 24) - 1)
    c0, c1, c2 = _exp_tables_int()
    index = fraction >> 18
    offset = fraction & ((1 << 18) - 1)
    square = (offset * offset) >> 18
    quadratic = c0[index] - ((c1[index] * offset) >> 18) + ((c2[index] * square) >> 18)
    if quadratic >= (1 << 24):
        return (127 - k) << 23
    if 126 - k <= 0:
        return 0
    return ((126 - k) << 23) | (quadratic - (1 << 23))


# ----------------------------------------------------------------------
# Array versions
# ----------------------------------------------------------------------

def _multiply(a, b, precision):
    sign_a, exp_a, sig_a, nan_a, inf_a, zero_a = _decode32(a)
    sign_b, exp_b, sig_b, nan_b, inf_b, zero_b = _decode32(b)
    sign = sign_a ^ sign_b
    is_nan = nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b)
    is_inf = (inf_a | inf_b) & ~is_nan
    is_zero = (zero_a | zero_b) & ~is_nan & ~is_inf

    product = sig_a * sig_b
    product = np.where(product == 0, _ONE, product)
    result = round_pack(sign, product, exp_a + exp_b - 300, precision)

    width = 32 if precision == 24 else 16
    sign_field = sign << np.uint64(width - 1)
    infinity = FP32_INF if precision == 24 else BF16_INF
    nan = FP32_NAN if precision == 24 else BF16_NAN
    result = np.where(is_zero, sign_field, result)
    result = np.where(is_inf, sign_field | np.uint64(infinity), result)
    result = np.where(is_nan, np.uint64(nan), result)
    return result


@_elementwise(_scalar_fp32_mul)
def fp32_mul(a, b):
    """a x b rounded once to FP32."""
    return _multiply(a, b, 24)


@_elementwise(_scalar_mul_bf16)
def mul_bf16(a, b):
    """Exact a x b of two FP32 values rounded once to BF16."""
    return _multiply(a, b, 8)


@_elementwise(_scalar_fp32_add)
def fp32_add(a, b):
    """a + b rounded once to FP32."""
    sign_a, exp_a, sig_a, nan_a, inf_a, zero_a = _decode32(a)
    sign_b, exp_b, sig_b, nan_b, inf_b, zero_b = _decode32(b)
    is_nan = nan_a | nan_b | (inf_a & inf_b & (sign_a != sign_b))
    is_inf = (inf_a | inf_b) & ~is_nan
    inf_sign = np.where(inf_a, sign_a, sign_b)

    # order by magnitude
    key_a = (exp_a.astype(np.uint64) << np.uint64(24)) | sig_a
    key_b = (exp_b.astype(np.uint64) << np.uint64(24)) | sig_b
    swap = key_b > key_a
    big_sign = np.where(swap, sign_b, sign_a)
    big_exp = np.where(swap, exp_b, exp_a)
    big_sig = np.where(swap, sig_b, sig_a)
    small_exp = np.where(swap, exp_a, exp_b)
    small_sig = np.where(swap, sig_a, sig_b)

    # align with 30 guard bits and a jammed sticky bit
    distance = np.minimum(big_exp - small_exp, 60).astype(np.uint64)
    big_aligned = big_sig << np.uint64(30)
    small_full = small_sig << np.uint64(30)
    small_aligned = small_full >> distance
    sticky = (small_full & ((_ONE << distance) - _ONE)) != 0
    small_aligned = small_aligned | sticky.astype(np.uint64)

    subtract = sign_a != sign_b
    total = np.where(subtract, big_aligned - small_aligned, big_aligned + small_aligned)
    exact_zero = total == 0
    result = round_pack(big_sign, np.where(exact_zero, _ONE, total), big_exp - 180, 24)

    zero_sign = sign_a & sign_b
    result = np.where(exact_zero, zero_sign << np.uint64(31), result)
    result = np.where(is_inf, (inf_sign << np.uint64(31)) | np.uint64(FP32_INF), result)
    result = np.where(is_nan, np.uint64(FP32_NAN), result)
    return result


@_elementwise(_scalar_fp32_sub)
def fp32_sub(a, b):
    """a - b, by flipping the sign of b."""
    return fp32_add.array(a, b ^ np.uint64(1 << 31))


@_elementwise(_scalar_bf16)
def bf16(a):
    """FP32 a rounded to BF16."""
    sign, exponent, significand, is_nan, is_inf, is_zero = _decode32(a)
    sign_field = sign << np.uint64(15)
    result = round_pack(sign, np.where(is_zero, _ONE, significand), exponent - 150, 8)
    result = np.where(is_zero, sign_field, result)
    result = np.where(is_inf, sign_field | np.uint64(BF16_INF), result)
    result = np.where(is_nan, np.uint64(BF16_NAN), result)
    return result


@_elementwise(_scalar_bf16_to_fp32)
def bf16_to_fp32(a):
    """Exact widening of a BF16 pattern to FP32."""
    return (a & np.uint64(0xFFFF)) << np.uint64(16)


# ----------------------------------------------------------------------
# Decay exponential
# ----------------------------------------------------------------------

def exp_fraction(fraction):
    """Integer quadratic Q for a 24-bit fraction F, about 2^24 * 2^-(F/2^24)."""
    c0, c1, c2 = _exp_tables()
    fraction = np.asarray(fraction, dtype=np.int64)
    index = fraction >> 18
    offset = fraction & ((1 << 18) - 1)
    square = (offset * offset) >> 18
    return c0[index] - ((c1[index] * offset) >> 18) + ((c2[index] * square) >> 18)


@_elementwise(_scalar_exp_decay)
def exp_decay(value):
    """The decay exponential E(v)."""
    sign, exponent, significand, is_nan, is_inf, is_zero = _decode32(value)
    one = (sign == 0) | is_zero
    z = fp32_mul.array(value, np.uint64(LOG2E))
    z_magnitude = z & np.uint64(0x7FFFFFFF)
    underflow = z_magnitude > np.uint64(0x42FC0000)

    # W = floor(-z * 2^24)
    z_exponent = ((z_magnitude >> np.uint64(23)) & np.uint64(0xFF)).astype(np.int64)
    z_significand = np.where(z_exponent == 0, np.uint64(0), (z_magnitude & np.uint64(0x7FFFFF)) | np.uint64(1 << 23))
    left = np.clip(z_exponent - 126, 0, 7).astype(np.uint64)
    right = np.clip(126 - z_exponent, 0, 63).astype(np.uint64)
    whole = ((z_significand << left) >> right).astype(np.int64)
    whole = np.where(underflow, 0, whole)
    k = whole >> 24
    quadratic = exp_fraction(whole & ((1 << 24) - 1))

    power = ((127 - k) << 23).astype(np.uint64)
    biased = 126 - k
    scaled = (np.maximum(biased, 0) << 23) | np.clip(quadratic - (1 << 23), 0, (1 << 23) - 1)
    scaled = np.where(biased <= 0, 0, scaled).astype(np.uint64)
    result = np.where(quadratic >= (1 << 24), power, scaled)

    result = np.where(underflow | is_inf, np.uint64(0), result)
    result = np.where(one, np.uint64(FP32_ONE), result)
    result = np.where(is_nan, np.uint64(FP32_NAN), result)
    return result


E = exp_decay


# ----------------------------------------------------------------------
# Lane window accumulation
# ----------------------------------------------------------------------

def window_terms(a, b, window):
    """Aligned signed products of BF16 pairs and their overflow flags."""
    a = _u64(a)
    b = _u64(b)
    window = np.asarray(window, dtype=np.int64)
    exp_a = ((a >> np.uint64(7)) & np.uint64(0xFF)).astype(np.int64)
    exp_b = ((b >> np.uint64(7)) & np.uint64(0xFF)).astype(np.int64)
    sig_a = ((a & np.uint64(0x7F)) | np.uint64(0x80)).astype(np.int64)
    sig_b = ((b & np.uint64(0x7F)) | np.uint64(0x80)).astype(np.int64)
    special = (exp_a == 255) | (exp_b == 255)
    zero = ((exp_a == 0) | (exp_b == 0)) & ~special

    product = sig_a * sig_b
    shift = exp_a + exp_b - 268 - window
    too_big = (bit_length(product.astype(np.uint64)) - 1 + shift) > (ACC_BITS - 2)
    overflow = special | (too_big & ~zero)

    left = np.clip(shift, 0, 40)
    right = np.clip(-shift, 0, 40)
    magnitude = (product << left) >> right
    magnitude = np.where(zero | overflow, 0, magnitude)
    negative = ((a ^ b) >> np.uint64(15)) & _ONE
    term = np.where(negative == 1, -magnitude, magnitude)
    return term, overflow


def window_sum(a, b, window, axis=-1):
    """Sum of BF16 products along an axis, in index order.

    Returns the 48-bit two's complement sum as an unsigned pattern and the
    sticky overflow flag. The sum bits are not specified when the flag is
    set, and the model then counts an overflowing product as zero.
    """
    scalar_list = isinstance(a, (list, tuple)) and np.ndim(a) == 1
    term, overflow = window_terms(a, b, window)
    partial = np.cumsum(term, axis=axis)
    wrapped = np.any((partial < -ACC_LIMIT) | (partial >= ACC_LIMIT), axis=axis)
    overflow = np.any(overflow, axis=axis) | wrapped
    total = np.take(partial, -1, axis=axis) & ACC_MASK
    if scalar_list:
        return int(total), bool(overflow)
    return total.astype(np.uint64), overflow


def acc_to_fp32(total, overflow, window):
    """FP32 of a finished window sum (48-bit pattern, flag, window w)."""
    window = np.asarray(window, dtype=np.int64)
    if np.ndim(total) == 0 and np.ndim(overflow) == 0 and np.ndim(window) == 0:
        return int(_convert_sum(_u64(total), _u64(bool(overflow)), window))
    return _convert_sum(_u64(total), _u64(np.asarray(overflow, dtype=bool)), window)


def _convert_sum(total, overflow, window):
    total = total & np.uint64(ACC_MASK)
    negative = total >= np.uint64(ACC_LIMIT)
    magnitude = np.where(negative, np.uint64(1 << ACC_BITS) - total, total)
    result = round_pack(negative.astype(np.uint64), np.where(total == 0, _ONE, magnitude), window, 24)
    result = np.where(total == 0, np.uint64(0), result)
    result = np.where(overflow != 0, np.uint64(FP32_NAN), result)
    return result


def window_fp32(a, b, window, axis=-1):
    """FP32 of a window sum and its overflow flag."""
    total, overflow = window_sum(a, b, window, axis)
    return acc_to_fp32(total, overflow, window), overflow


# ----------------------------------------------------------------------
# Conversions for tests and tools
# ----------------------------------------------------------------------

def float_to_fp32(value):
    """Bit pattern of a Python float rounded to FP32 by numpy."""
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def fp32_to_float(bits):
    """Python float of an FP32 bit pattern."""
    return float(np.array(bits, dtype=np.uint32).view(np.float32))


def bf16_to_float(bits):
    """Python float of a BF16 bit pattern."""
    return fp32_to_float(int(bits) << 16)
