#!/usr/bin/env bash
# ======================================================================
# flat_timing.sh
# laypnr sessions of the flat engine timing
# ======================================================================

# laypnr times the flat engine in under a minute a corner, where openroad
# had not read the tiles' parasitics after fifteen. Each corner runs in a
# session of its own.
# TOP_SPEF_SS, TOP_SPEF_FF, TILE_SPEF_SS and TILE_SPEF_FF name a routed
# level's parasitics, and TOP_DEF or TILE_DEF a placed one's.

set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
work=${FLAT_WORK:-$project/build/checks/flat}
PNR_EXE=${PNR_EXE:-/usr/local/bin/laypnr}

mkdir -p "$work"
cd "$project"

status=0
for corner in SS FF; do
  top_spef=TOP_SPEF_$corner
  tile_spef=TILE_SPEF_$corner
  log=$work/flat_$corner.log

  env FLAT_CORNER=$corner FLAT_WORK="$work" \
    ${!top_spef:+TOP_SPEF=${!top_spef}} ${!tile_spef:+TILE_SPEF=${!tile_spef}} \
    timeout 600 "$PNR_EXE" -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
  result=$?

  grep -h "^Port reference\|^Mean clock\|^Setup at\|^Hold at\|^Worst loop\|^Loops:\|^Loop report\|^Tiles:\|^Flat timing\|^Error\|ERROR" "$log"
  if [ "$result" -ne 0 ]; then
    echo "flat timing at $corner: exit $result, log in $log"
    status=1
  fi
done

# The SS session again, with the port budgets counted from the register
# that the top's own sign-off takes as reference (TOP_PORT_REFERENCE).
# Its slack is shown and not judged; a session that ends without its
# verdict line fails.
if [ -n "${TOP_PORT_REFERENCE:-}" ]; then
  mkdir -p "$work/reference"
  log=$work/reference/flat_SS.log
  env FLAT_CORNER=SS FLAT_WORK="$work/reference" PORT_REFERENCE="$TOP_PORT_REFERENCE" \
    ${TOP_SPEF_SS:+TOP_SPEF=$TOP_SPEF_SS} ${TILE_SPEF_SS:+TILE_SPEF=$TILE_SPEF_SS} \
    timeout 600 "$PNR_EXE" -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
  result=$?
  if [ "$result" -le 1 ] && grep -q "^Flat timing at SS: \(PASS\|FAIL\)" "$log"; then
    grep -h "^Port reference\|^Setup at" "$log" | sed "s/^/With the top's port reference: /"
  else
    echo "flat timing with the top's port reference: exit $result, log in $log"
    status=1
  fi
fi

# Port paths at SS and FF without clock reconvergence credit, judged on
# the ports' setup budgets alone
mkdir -p "$work/no_crpr"
for corner in SS FF; do
  top_spef=TOP_SPEF_$corner
  tile_spef=TILE_SPEF_$corner
  log=$work/no_crpr/flat_$corner.log

  env FLAT_CORNER=$corner FLAT_WORK="$work/no_crpr" FLAT_CRPR=off \
    ${!top_spef:+TOP_SPEF=${!top_spef}} ${!tile_spef:+TILE_SPEF=${!tile_spef}} \
    timeout 600 "$PNR_EXE" -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
  result=$?

  grep -h "^Ports at\|^Port budgets\|^Handshake outputs\|^Error\|ERROR" "$log"
  if [ "$result" -ne 0 ]; then
    echo "port budgets without reconvergence credit at $corner: exit $result, log in $log"
    status=1
  fi
done
exit $status
