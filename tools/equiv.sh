#!/usr/bin/env bash
# ======================================================================
# equiv.sh
# eqcheck of a layout netlist against the RTL
# ======================================================================

set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in/lib"

# ----------------------------------------------------------------------
# Slow-corner libraries, as synthesis read them
# ----------------------------------------------------------------------

lib_dir=$PLATFORM_DIR/lib/NLDM
lib_args=()
for vt in LVT RVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 \
              OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    zcat "$lib_dir/asap7sc7p5t_$name.lib.gz" > "$work/in/lib/$name.lib"
    lib_args+=(--lib "$work/in/lib/$name.lib")
  done
  cp "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/in/lib/SEQ_${vt}.lib"
  lib_args+=(--lib "$work/in/lib/SEQ_${vt}.lib")
done
for lib in ${EQUIV_MACRO_LIBS:-}; do
  cp "$lib" "$work/in/lib/"
  lib_args+=(--lib "$work/in/lib/$(basename "$lib")")
done

# ----------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------

# Hardened blocks stay black boxes, compared at their pins
box_args=()
for module in ${EQUIV_BLACKBOXES:-}; do
  box_args+=(--blackbox "$module")
done

# Scan outputs exist only as ties in the RTL, so both sides lose them
"$SYNTH_EXE" ref --top "$EQUIV_TOP" "${lib_args[@]}" ${box_args[@]+"${box_args[@]}"} \
  --remove-port "$EQUIV_OUTPUTS_OFF" \
  --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $EQUIV_SOURCES > "$work/ref.log" 2>&1

python3 - "$EQUIV_NETLIST" "$work/in/net.v" "$EQUIV_OUTPUTS_OFF" <<'EOF'
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
head, body = text.split(");", 1)
head = re.sub(r"\s*\b%s\b,?" % port, "", head)
head = re.sub(r",(\s*)$", r"\1", head)
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+%s;" % port, r"wire\1 %s;" % port, body, count=1)
open(target, "w").write(head + ");" + body)
EOF

cp -r "$EQUIV_STAGES" "$work/in/stages"
[ -f "$work/in/ref.v.boxes" ] || : > "$work/in/ref.v.boxes"

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

# EQUIV_HOLD may be empty for a unit with no test input. EQUIV_GOLDEN_X
# set to dont_care lets an unknown of the reference, such as a read past
# the end of an array, take any value.
cd "$work"
libs=$(ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)
constants=${EQUIV_HOLD:+"$EQUIV_HOLD: 0"}
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$libs]
mode: replace
golden_x: ${EQUIV_GOLDEN_X:-free}
coarse_cells: true
clock: ['clk']
constants: {$constants}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

"$EQUIV_EXE" --config job.yaml
