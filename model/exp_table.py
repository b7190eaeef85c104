# ======================================================================
# exp_table.py
# Coefficient tables of the decay exponential
# ======================================================================
"""Coefficient tables C0, C1 and C2 of the decay exponential.

Segment i of the fraction F covers [i, i + 1) / 64, and the integer
quadratic of the engine specification, section 2.4, approximates
2^24 * 2^-(F / 2^24) in it. Each segment starts from a quadratic through
the three Chebyshev nodes, then the integer coefficients with the
smallest worst-case error on a grid are kept, and C0 is centred on the
error band. C0[0] is exactly 2^24, so E(v) gives exact powers of two for
integer v * log2(e).

Run as a script to write the hardware table and print the error figures:

    python3 -m model.exp_table [--check]

With --check the committed table is compared instead of written.
"""

import argparse
import functools
import math
import pathlib
import sys

import numpy as np

SEGMENTS = 64
OFFSET_BITS = 18
C0_BITS = 25
C1_BITS = 18
C2_BITS = 10
ONE = 1 << 24

RTL_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ssm_exp_table.sv"


# ----------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------

def _target(segment, offset):
    fraction = (segment * (1 << OFFSET_BITS) + np.asarray(offset, dtype=np.float64)) / ONE
    return ONE * np.exp2(-fraction)


def _evaluate(c0, c1, c2, offset):
    offset = np.asarray(offset, dtype=np.int64)
    square = (offset * offset) >> OFFSET_BITS
    return c0 - ((c1 * offset) >> OFFSET_BITS) + ((c2 * square) >> OFFSET_BITS)


def _fit_segment(segment):
    span = 1 << OFFSET_BITS
    nodes = 0.5 - 0.5 * np.cos((2 * np.arange(3) + 1) * math.pi / 6)
    values = _target(segment, nodes * span)
    a2, a1, a0 = np.polyfit(nodes, values, 2)
    base0, base1, base2 = round(a0), round(-a1), round(a2)

    grid = np.concatenate([np.arange(0, span, 61), [span - 1]])
    target = _target(segment, grid)
    best = None
    for c1 in range(base1 - 3, base1 + 4):
        for c2 in range(base2 - 2, base2 + 3):
            error = _evaluate(0, c1, c2, grid) - (target - base0)
            if segment == 0:
                c0 = ONE
            else:
                c0 = base0 + int(round(-(error.max() + error.min()) / 2))
            worst = np.abs(error + (c0 - base0)).max()
            if best is None or worst < best[0]:
                best = (worst, c0, c1, c2)
    return best[1:]


@functools.lru_cache(maxsize=None)
def tables():
    """The three tables as tuples of 64 non-negative integers."""
    fitted = [_fit_segment(segment) for segment in range(SEGMENTS)]
    c0 = tuple(int(row[0]) for row in fitted)
    c1 = tuple(int(row[1]) for row in fitted)
    c2 = tuple(int(row[2]) for row in fitted)
    for table, bits in ((c0, C0_BITS), (c1, C1_BITS), (c2, C2_BITS)):
        assert all(0 <= value < (1 << bits) for value in table)
    return c0, c1, c2


# ----------------------------------------------------------------------
# Error figures
# ----------------------------------------------------------------------

def quadratic_error():
    """Worst error of Q over every fraction F, in units and relative.

    Also returns the smallest and largest Q, which must stay in
    [2^23, 2^24] for the result to be normalized.
    """
    c0, c1, c2 = (np.array(table, dtype=np.int64) for table in tables())
    offset = np.arange(1 << OFFSET_BITS, dtype=np.int64)
    worst_units = 0.0
    worst_relative = 0.0
    low = ONE
    high = 0
    for segment in range(SEGMENTS):
        value = _evaluate(c0[segment], c1[segment], c2[segment], offset)
        target = _target(segment, offset)
        error = np.abs(value - target)
        worst_units = max(worst_units, float(error.max()))
        worst_relative = max(worst_relative, float((error / target).max()))
        low = min(low, int(value.min()))
        high = max(high, int(value.max()))
    return worst_units, worst_relative, low, high


def exp_error(samples=1 << 21, seed=1):
    """Worst relative error of E(v) against exp(v) where exp(v) is normal."""
    from model import fp
    rng = np.random.default_rng(seed)
    limit = math.log(2.0 ** -126)
    uniform = rng.uniform(limit, 0.0, samples)
    logarithmic = -np.exp(rng.uniform(math.log(1e-30), math.log(-limit), samples))
    values = np.concatenate([uniform, logarithmic]).astype(np.float32)
    bits = values.view(np.uint32).astype(np.uint64)
    result = fp.exp_decay(bits).astype(np.uint32).view(np.float32).astype(np.float64)
    reference = np.exp(values.astype(np.float64))
    keep = reference >= 2.0 ** -126 * (1 + 1e-6)
    relative = np.abs(result[keep] - reference[keep]) / reference[keep]
    where = int(np.argmax(relative))
    return float(relative[where]), float(values[keep][where])


# ----------------------------------------------------------------------
# Hardware table
# ----------------------------------------------------------------------

def rtl_text():
    """Text of the combinational table module."""
    c0, c1, c2 = tables()
    lines = [
        "// " + "=" * 70,
        "// ssm_exp_table.sv",
        "// Generated by model/exp_table.py, never edit by hand",
        "// " + "=" * 70,
        "",
        "module ssm_exp_table (",
        "  input  logic [5:0]  index,",
        f"  output logic [{C0_BITS - 1}:0] c0,",
        f"  output logic [{C1_BITS - 1}:0] c1,",
        f"  output logic [{C2_BITS - 1}:0]  c2",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for segment in range(SEGMENTS):
        label = f"6'd{segment}".ljust(5)
        first = f"{C0_BITS}'d{c0[segment]},".ljust(13)
        second = f"{C1_BITS}'d{c1[segment]},".ljust(11)
        third = f"{C2_BITS}'d{c2[segment]}"
        lines.append(f"      {label} : {{c0, c1, c2}} = {{{first} {second} {third}}};")
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare the committed table")
    parser.add_argument("--output", type=pathlib.Path, default=RTL_PATH)
    args = parser.parse_args(argv)

    text = rtl_text()
    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            print(f"{args.output}: differs from the generated table")
            return 1
        print(f"{args.output}: matches")
    else:
        args.output.write_text(text)
        print(f"wrote {args.output}")

    units, relative, low, high = quadratic_error()
    print(f"Q error      {units:.3f} units of 2^-24, relative {relative:.3e}")
    print(f"Q range      {low} .. {high}")
    worst, where = exp_error()
    print(f"E(v) error   {worst:.3e} relative at v = {where!r}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
