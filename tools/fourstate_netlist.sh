#!/usr/bin/env bash
# ======================================================================
# fourstate_netlist.sh
# Four-state poppy run of a bench on netlists
# ======================================================================

set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: $0 WORK BENCH FILE..."
  exit 1
fi
work=$1
bench=$2
shift 2
SIM_EXE=${SIM_EXE:-/usr/local/bin/poppy}
cells_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$@" "$cells_dir"; do
  if [ ! -e "$file" ]; then
    echo "fourstate_netlist: missing $file"
    exit 1
  fi
done
mkdir -p "$work"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit has models of the RVT cells only. The LVT and SLVT cells get
# copies of them under their own names, made here and never kept in
# the project. Cells that sim/models/ holds are taken from there.
cells=$work/cells.v
python3 - "$cells_dir" "$project/sim/models" "$cells" <<'EOF'
import pathlib, re, sys
kit, models, output = (pathlib.Path(name) for name in sys.argv[1:])
own = {path.stem for path in models.glob("*.sv")}
text = "".join(path.read_text() for path in sorted(kit.glob("asap7sc7p5t_*.v")))
cell = re.compile(r"^module (\w+_ASAP7_75t_R)\b.*?^endmodule\n", flags=re.M | re.S)
if not cell.search(text):
    sys.exit(f"fourstate_netlist: no cell models in {kit}")
parts = [cell.sub(lambda match: "" if match.group(1) in own else match.group(0), text)]
for match in cell.finditer(text):
    for variant in ("L", "SL"):
        parts.append(match.group(0).replace("_ASAP7_75t_R", f"_ASAP7_75t_{variant}"))
output.write_text("".join(parts))
EOF

files=$work/files.f
{
  realpath "$cells"
  ls "$project"/sim/models/ICG*.sv
  for file in "$@"; do
    realpath "$file"
  done
} > "$files"

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

# Specify blocks are left out, so every cell switches in zero time.
log=$work/run.log
status=0
"$SIM_EXE" sim -f "$files" --top "$bench" -nospecify --timescale 1ns/1ps \
  --seed 1 --build-threads 4 --threads 4 > "$log" 2>&1 || status=$?

grep -E "^UNKNOWN|^chain|BENCH (PASS|FAIL)|rror" "$log" | head -60 || true
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
  echo "fourstate_netlist: failed (exit $status), log in $log"
  exit 1
fi
echo "fourstate_netlist: passed, log in $log"
