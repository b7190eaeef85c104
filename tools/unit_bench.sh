#!/usr/bin/env bash
# ======================================================================
# unit_bench.sh
# One unit testbench of tests/unit in poppy
# ======================================================================
#
#   tools/unit_bench.sh NAME [PLUSARG ...]
#
# NAME is a bench of tests/unit without its _tb.sv. The bench reads the
# whole RTL and the memory models. BENCH_STATES=two runs the design in
# two states from random start values (seed BENCH_SEED, default 1), as
# the sign-off command's simulator does; the default is four states.
# The run passes only on exit 0 with BENCH PASS as the bench's verdict.

set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
name=${1:?bench name, such as arith}
shift
work=$project/build/checks/unit/$name
SIM_EXE=${SIM_EXE:-/usr/local/bin/poppy}
mkdir -p "$work"

files=$work/files.f
{
  echo "$project/rtl/ssm_pkg.sv"
  ls "$project"/rtl/*.sv | grep -v '/ssm_pkg\.sv$'
  ls "$project"/sim/models/*.sv
  echo "$project/tests/unit/${name}_tb.sv"
} > "$files"

options=(--top "${name}_tb" --timescale 1ns/1ps --threads 1 --build-threads 4)
if [ "${BENCH_STATES:-four}" = two ]; then
  options+=(--two-state="random:${BENCH_SEED:-1}")
fi

log=$work/run.log
status=0
"$SIM_EXE" sim -f "$files" "${options[@]}" "$@" > "$log" 2>&1 || status=$?

verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
echo "$name: ${verdict:-no verdict} (exit $status), log in $log"
if [ "$status" -ne 0 ] || [[ "$verdict" != "BENCH PASS"* ]]; then
  grep -m 5 -E "ERROR|rror:" "$log" || true
  exit 1
fi
