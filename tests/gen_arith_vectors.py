#!/usr/bin/env python3
# ======================================================================
# gen_arith_vectors.py
# Test vectors of the arithmetic units
# ======================================================================
"""Write the vector files of the arithmetic unit testbench.

Each file holds a comment line, a count word and one word per vector,
the operands and the expected result concatenated in port order. The
expected results come from the reference model.

    python3 tests/gen_arith_vectors.py [--output DIR] [--random N] [--seed S]
"""

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import fp  # noqa: E402

CORNERS_FP32 = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x007FFFFF, 0x00800000,
    0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFC00000,
    0x7FFFFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x3F7FFFFF,
    0x33800000, 0x34000000, 0xB3800000, 0x40400000, 0x1F800000, 0x5F800000,
]


# ----------------------------------------------------------------------
# Operand classes
# ----------------------------------------------------------------------

def random_fp32(rng, count, low=1, high=254):
    sign = rng.integers(0, 2, count, dtype=np.uint64)
    exponent = rng.integers(low, high + 1, count, dtype=np.uint64)
    fraction = rng.integers(0, 1 << 23, count, dtype=np.uint64)
    return (sign << np.uint64(31)) | (exponent << np.uint64(23)) | fraction


def mixed_fp32(rng, count):
    """Mostly normals, with zeros, subnormals, infinities and NaNs."""
    value = random_fp32(rng, count)
    kind = rng.integers(0, 20, count)
    subnormal = rng.integers(0, 1 << 23, count, dtype=np.uint64) | (value & np.uint64(1 << 31))
    value = np.where(kind == 0, subnormal, value)
    value = np.where(kind == 1, value & np.uint64(1 << 31), value)
    value = np.where(kind == 2, (value & np.uint64(1 << 31)) | np.uint64(0x7F800000), value)
    nan = np.uint64(0x7F800000) | rng.integers(1, 1 << 23, count, dtype=np.uint64) | (value & np.uint64(1 << 31))
    value = np.where(kind == 3, nan, value)
    return value


def short_fp32(rng, count, bits, low=1, high=254):
    """Normals whose significand has only `bits` leading bits, for ties."""
    value = random_fp32(rng, count, low, high)
    mask = np.uint64(((1 << 23) - 1) ^ ((1 << (23 - bits)) - 1))
    return value & (np.uint64(0xFF800000) | mask)


def near(rng, value, spread):
    """Normals within `spread` binades of each value."""
    exponent = ((value >> np.uint64(23)) & np.uint64(0xFF)).astype(np.int64)
    exponent = np.clip(exponent + rng.integers(-spread, spread + 1, value.shape), 1, 254).astype(np.uint64)
    sign = rng.integers(0, 2, value.shape, dtype=np.uint64)
    fraction = rng.integers(0, 1 << 23, value.shape, dtype=np.uint64)
    return (sign << np.uint64(31)) | (exponent << np.uint64(23)) | fraction


def exponent_sum(rng, count, total):
    """Pairs of normals whose biased exponents add up to about total."""
    first = rng.integers(max(1, total - 254), min(254, total - 1) + 1, count)
    second = np.clip(total - first + rng.integers(-2, 3, count), 1, 254)
    a = random_fp32(rng, count) & np.uint64(0x807FFFFF)
    b = random_fp32(rng, count) & np.uint64(0x807FFFFF)
    a |= first.astype(np.uint64) << np.uint64(23)
    b |= second.astype(np.uint64) << np.uint64(23)
    return a, b


# ----------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------

def corner_pairs():
    corners = np.array(CORNERS_FP32, dtype=np.uint64)
    first, second = np.meshgrid(corners, corners, indexing="ij")
    return first.ravel(), second.ravel()


def add_vectors(rng, count):
    pairs = [corner_pairs()]
    quarter = count // 4
    a = mixed_fp32(rng, quarter)
    pairs.append((a, mixed_fp32(rng, quarter)))
    a = random_fp32(rng, quarter)
    pairs.append((a, near(rng, a, 30)))

    # ties and cancellation
    a = random_fp32(rng, quarter, 30, 220)
    shift = rng.integers(20, 27, quarter).astype(np.uint64)
    b = ((a & np.uint64(0x7F800000)) - (shift << np.uint64(23))) | (rng.integers(0, 2, quarter, dtype=np.uint64) << np.uint64(31))
    b |= rng.integers(0, 4, quarter, dtype=np.uint64) << np.uint64(21)
    pairs.append((a, b))
    a = random_fp32(rng, quarter, 1, 40)
    b = (a ^ np.uint64(1 << 31)) + rng.integers(0, 64, quarter, dtype=np.uint64) - np.uint64(32)
    pairs.append((a, b))
    a = random_fp32(rng, quarter // 2, 250, 254)
    pairs.append((a, near(rng, a, 2) & np.uint64(0x7FFFFFFF) | (a & np.uint64(1 << 31))))
    a = np.concatenate([pair[0] for pair in pairs])
    b = np.concatenate([pair[1] for pair in pairs])
    return [a, b, fp.fp32_add(a, b)]


def multiply_pairs(rng, count, bits):
    pairs = [corner_pairs()]
    quarter = count // 4
    pairs.append((mixed_fp32(rng, quarter), mixed_fp32(rng, quarter)))
    pairs.append((short_fp32(rng, quarter, bits), short_fp32(rng, quarter, bits)))
    for total in (127, 126, 128, 381, 382):
        pairs.append(exponent_sum(rng, quarter // 5, total))
    pairs.append((random_fp32(rng, quarter), random_fp32(rng, quarter)))
    a = np.concatenate([pair[0] for pair in pairs])
    b = np.concatenate([pair[1] for pair in pairs])
    return a, b


def mul_vectors(rng, count):
    a, b = multiply_pairs(rng, count, 12)
    return [a, b, fp.fp32_mul(a, b)]


def mul_bf16_vectors(rng, count):
    a, b = multiply_pairs(rng, count, 4)
    return [a, b, fp.mul_bf16(a, b)]


def scale_vectors(rng, count):
    a, b = multiply_pairs(rng, count, 5)
    scale = fp.bf16(a)
    keep = rng.integers(0, 4, scale.shape) == 0
    scale = np.where(keep, a >> np.uint64(16), scale)
    return [scale, b, fp.mul_bf16(fp.bf16_to_fp32(scale), b)]


def exp_vectors(rng, count):
    values = [np.array(CORNERS_FP32, dtype=np.uint64)]
    share = count // 6
    values.append(mixed_fp32(rng, share))
    for low, high in ((-1e-6, 0.0), (-1.0, 0.0), (-20.0, 0.0), (-87.6, -86.9)):
        values.append(np.asarray(rng.uniform(low, high, share), dtype=np.float32).view(np.uint32).astype(np.uint64))
    boundary = fp.float_to_fp32(-126.0 / math.log2(math.e))
    values.append(np.arange(boundary - 64, boundary + 64, dtype=np.uint64))
    integers = -np.arange(0, 130, dtype=np.float64) / math.log2(math.e)
    values.append(np.asarray(integers, dtype=np.float32).view(np.uint32).astype(np.uint64))
    value = np.concatenate(values)
    return [value, fp.exp_decay(value)]


UNITS = {
    "fp32_add": (add_vectors, (32, 32, 32)),
    "fp32_mul": (mul_vectors, (32, 32, 32)),
    "scale_bf16": (scale_vectors, (16, 32, 16)),
    "mul_bf16": (mul_bf16_vectors, (32, 32, 16)),
    "exp": (exp_vectors, (32, 32)),
}


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def write_file(path, fields, widths):
    digits = [width // 4 for width in widths]
    total = sum(digits)
    count = len(fields[0])
    lines = ["// Generated by tests/gen_arith_vectors.py", f"{count:0{total}x}"]
    columns = [np.asarray(field, dtype=np.uint64).tolist() for field in fields]
    for row in zip(*columns):
        lines.append("".join(f"{value:0{digit}x}" for value, digit in zip(row, digits)))
    path.write_text("\n".join(lines) + "\n")
    return count


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the arithmetic unit vectors.")
    parser.add_argument("--output", type=pathlib.Path, default=ROOT / "tests" / "cases" / "arith")
    parser.add_argument("--random", type=int, default=4000, help="random vectors per unit")
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args(argv)

    args.output.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    for name, (build, widths) in UNITS.items():
        fields = build(rng, args.random)
        count = write_file(args.output / f"{name}.hex", fields, widths)
        print(f"{name:<11s} {count:6d} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
