# ======================================================================
# test_exp.py
# Tests of the decay exponential and its tables
# ======================================================================

import math

import numpy as np

from model import exp_table, fp

# Stated bounds: the integer quadratic, and E(v) where exp(v) is normal
QUADRATIC_UNITS = 1.6
EXP_RELATIVE = 4.5e-6


def test_special_values():
    assert fp.exp_decay(0x7FC00000) == fp.FP32_NAN
    assert fp.exp_decay(0xFFC00001) == fp.FP32_NAN
    assert fp.exp_decay(0x00000000) == fp.FP32_ONE
    assert fp.exp_decay(0x80000000) == fp.FP32_ONE
    assert fp.exp_decay(0x80000001) == fp.FP32_ONE
    assert fp.exp_decay(0x3F800000) == fp.FP32_ONE
    assert fp.exp_decay(0x7F800000) == fp.FP32_ONE
    assert fp.exp_decay(0xFF800000) == 0
    assert fp.exp_decay(0xFF7FFFFF) == 0
    assert fp.exp_decay(0xC3000000) == 0


def test_underflow_boundary():
    # z = -126 exactly is kept, anything below it gives +0
    below = fp.float_to_fp32(-87.34)
    assert fp.exp_decay(below) == 0
    value = fp.float_to_fp32(-87.33)
    assert fp.exp_decay(value) >= 0x00800000


def test_tiny_arguments_give_one():
    assert fp.exp_decay(0xB3000000) == fp.FP32_ONE
    assert fp.exp_decay(0x80800000) == fp.FP32_ONE


def test_quadratic_range_and_error():
    units, relative, low, high = exp_table.quadratic_error()
    assert low >= 1 << 23
    assert high <= 1 << 24
    assert units <= QUADRATIC_UNITS
    assert fp.exp_fraction(0) == 1 << 24


def test_against_math_exp():
    worst, where = exp_table.exp_error(samples=1 << 17)
    assert worst <= EXP_RELATIVE, where


def test_small_arguments_are_tight():
    for value in (-1e-6, -1e-3, -0.1, -0.5, -1.0, -2.0):
        result = fp.fp32_to_float(fp.exp_decay(fp.float_to_fp32(value)))
        reference = math.exp(fp.fp32_to_float(fp.float_to_fp32(value)))
        assert abs(result - reference) / reference < 4e-7


def test_array_and_scalar_versions_agree():
    rng = np.random.default_rng(31)
    values = np.asarray(-np.exp(rng.uniform(-20, 4.6, 3000)), dtype=np.float32).view(np.uint32).astype(np.uint64)
    values[:50] = rng.integers(0, 1 << 32, 50).astype(np.uint64)
    assert fp.exp_decay(values).tolist() == [fp.exp_decay(value) for value in values.tolist()]


def test_table_widths():
    c0, c1, c2 = exp_table.tables()
    assert len(c0) == len(c1) == len(c2) == 64
    assert max(c0) < 1 << exp_table.C0_BITS
    assert max(c1) < 1 << exp_table.C1_BITS
    assert max(c2) < 1 << exp_table.C2_BITS
    assert c0[0] == 1 << 24


def test_hardware_table_matches_generator():
    assert exp_table.RTL_PATH.read_text() == exp_table.rtl_text()
