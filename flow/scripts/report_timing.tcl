# ======================================================================
# report_timing.tcl
# Timing of a placed or routed stage at one corner
# ======================================================================

set libs [expr {[info exists ::env(CORNER_LIBS)] ? $::env(CORNER_LIBS) : $::env(SLOW_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Behind a built tree the clocks propagate and ports count from it
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Parasitics: read, extracted, from the global routes or from placement
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} elseif {$parasitics eq "extract"} {
  # Timing sees extracted wires only once they are read back as SPEF
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -$parasitics
}

# Summary
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew

# Port paths of the top by interface, with the clock reconvergence
# credit and without it
if {[llength [get_ports -quiet m_axi_*]]} {
  set port_report [file join [file dirname [info script]] ../../scripts/port_report.tcl]
  set port_label "Ports with reconvergence credit"
  source $port_report
  sta::set_crpr_enabled 0
  set port_label "Ports without reconvergence credit"
  source $port_report
  sta::set_crpr_enabled 1
}

# Accumulate loop of each lane, from its accumulator back to itself
set lane 0
while {[llength [get_cells -quiet "g_lane\\\[$lane\\\].u_lane.accumulator*"]]} {
  set registers [get_cells "g_lane\\\[$lane\\\].u_lane.accumulator*"]
  set paths [find_timing_paths -path_delay max \
    -from [get_pins -of_objects $registers -filter "direction == input && name == CLK"] \
    -to   [get_pins -of_objects $registers -filter "direction == input && name == D"]]
  puts [format "Accumulate loop of lane %2d: slack %7.1f ps" $lane [get_property [lindex $paths 0] slack]]
  incr lane
}

# Worst path into and out of each exponential, whose margin moved with
# the placement at the top
foreach unit {u_loader.u_running_sum.u_exp u_decay.u_exp} {
  set registers [get_cells -quiet -filter "is_sequential" "$unit.*"]
  if {![llength $registers]} {
    continue
  }
  foreach {direction label} {to into from "out of"} {
    set path [lindex [find_timing_paths -path_delay max -$direction $registers] 0]
    puts [format "Exponential %s, worst path %s it: slack %.1f ps, %s to %s" $unit $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
