#!/usr/bin/env bash
# ======================================================================
# port_trace.sh
# Port logs of the engine bench's runs in poppy
# ======================================================================
#
#   tools/port_trace.sh OUT_DIR [-netlist] FILE...
#
# FILE... is the design: the RTL files in the order of the design file,
# or netlists after -netlist, which adds the kit's cell models and runs
# without specify blocks. The bench and its models come from the design
# file. Each run of the engine's
# design file writes OUT_DIR/NAME.txt, which two designs can be diffed
# by. A run passes only on BENCH PASS; poppy's exit status is printed,
# because the RTL's assertions can fail in four states where the data
# still pass.

set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:?output folder}")
shift
SIM_EXE=${SIM_EXE:-/usr/local/bin/poppy}
mkdir -p "$out"

options=(--top port_trace --timescale 1ns/1ps --threads 4 --build-threads 4)
files=$out/files.f
: > "$files"
if [ "${1:-}" = -netlist ]; then
  shift
  cells=$project/build/checks/fourstate_netlist/ssm_engine/cells.v
  if [ ! -f "$cells" ]; then
    echo "port_trace: $cells is made by make fourstate-ssm_engine"
    exit 1
  fi
  echo "$cells" >> "$files"
  options+=(-nospecify)
fi
for file in "$@"; do
  realpath "$file" >> "$files"
done

python3 - "$project/designs/ssm_engine.json" "$project" >> "$files" <<'PY'
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
for name in bench["files"]:
    print(f"{sys.argv[2]}/{name}")
PY
echo "$project/tests/port_trace.sv" >> "$files"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

cd "$project"
status=0
while IFS= read -r run; do
  name=$(echo "$run" | sed 's/^+test=\([a-z_]*\).*/\1/')
  log=$out/$name.log
  exit_code=0
  # shellcheck disable=SC2086
  "$SIM_EXE" sim -f "$files" "${options[@]}" $run +trace="$out/$name.txt" > "$log" 2>&1 || exit_code=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  echo "$name: ${verdict:-no verdict} (exit $exit_code)"
  if [[ "$verdict" != "BENCH PASS"* ]]; then
    status=1
  fi
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/ssm_engine.json)
exit $status
