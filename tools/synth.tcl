# ======================================================================
# synth.tcl
# gatesyn synthesis of one level at the slow corner
# ======================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set slvt_limit 0.25

file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT first: it sets the units and gives the flip-flops
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros and hardened blocks last, as black boxes
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The platform's bars, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Each SLVT cell counts as this much larger, to keep their share low
set_layout_estimate -figures {leak_price 0.3}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep their names and values for the checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# The writer's 32-beat buffer is built from registers
set_memory_limit 16384

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_SOURCES)
link_design $top

# Clock gates stay, also where the enable is tied on
set clock_gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

set MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn builds each path to its own estimate and keeps no margin. The
# running sum's exponential is built of full adders, which ASAP7 has in
# one size only, so layout cannot size it up. Its stages left the top's
# placement within a few ps of the clock, and the placement alone moved
# them by up to 196 ps (run exp-stage-1); 200 ps covers that.
set exponential [get_cells -quiet u_loader.u_running_sum.u_exp.*]
if {[llength $exponential]} {
  set_path_margin 200 -to $exponential
}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v

# ----------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------

set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_share [expr {double([dict get $counts SL]) / max($total, 1)}]
puts [format "Threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $slvt_share}]]
if {$slvt_share > $slvt_limit} {
  puts "Error: SLVT share is over [expr {100 * $slvt_limit}]% of the cells"
  exit 1
}
