# ======================================================================
# clock_arrivals.tcl
# Clock arrivals at the top's registers, SRAMs and tiles
# ======================================================================

foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
set ::env(MODE) func
read_sdc $::env(LEVEL_SDC)
source $::env(LAYER_RC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers of the top
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
if {!$count} {
  puts "Error: no register clock pin has an arrival"
  exit 1
}
puts [format "top flops: %d, clock arrival min %.1f p5 %.1f median %.1f p95 %.1f max %.1f" $count \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] [lindex $arrivals [expr {$count / 2}]] \
  [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end]]

# SRAMs and tiles
foreach pin [get_pins -hierarchical */clk] {
  puts [format "%-40s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
