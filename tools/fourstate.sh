#!/usr/bin/env bash
# ======================================================================
# fourstate.sh
# Four-state poppy run of the reset bench
# ======================================================================

set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}

# A second argument names another folder with rtl/ and sim/models/, such
# as a changed copy of the RTL under build/.
root=$(realpath "${2:-$project}")
work=$project/build/checks/fourstate
if [ "$root" != "$project" ]; then
  work=$work/$(basename "$root")
fi
SIM_EXE=${SIM_EXE:-/usr/local/bin/poppy}

mkdir -p "$work"
cd "$project"

# ----------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------

files=$work/files.f
python3 - "$project/designs/ssm_engine.json" "$root" > "$files" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(f"{sys.argv[2]}/{name}")
EOF
ls "$root"/sim/models/*.sv >> "$files"
echo "$project/tests/fourstate_tb.sv" >> "$files"

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

# poppy exits 1 on $error, and the bench's last line is the verdict.
# A run that ends without one counts as a failure too.
log=$work/seed_$seed.log
status=0
"$SIM_EXE" sim -f "$files" --top fourstate_tb --timescale 1ns/1ps \
  --seed "$seed" --build-threads 4 --threads 1 > "$log" 2>&1 || status=$?

grep -E "^UNKNOWN|BENCH (PASS|FAIL)|rror" "$log" || true
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
  echo "fourstate: failed (exit $status), log in $log"
  exit 1
fi
echo "fourstate: passed, log in $log"
