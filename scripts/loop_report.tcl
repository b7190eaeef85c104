# ======================================================================
# loop_report.tcl
# Setup slack of every lane's accumulate loop
# ======================================================================

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Flat timing loads and times the design itself, then sets
# loop_design_ready and loop_count and sources this file.
if {![info exists loop_design_ready]} {
  set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  set level        $::env(LEVEL)

  if {[info exists ::env(SLOW_LIBS)]} {
    set libraries $::env(SLOW_LIBS)
  } else {
    set libraries {}
    foreach vt {LVT RVT SLVT} {
      lappend libraries {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
    }
  }
  foreach library $libraries {
    read_liberty $library
  }

  if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
  } elseif {[info exists ::env(LAYOUT_DEF)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {[info exists ::env(LAYOUT_LEFS)]} {
      foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
      }
    }
    read_def $::env(LAYOUT_DEF)
  } else {
    read_verilog $::env(LAYOUT_NETLIST)
    link_design $level
  }

  # The loop is a functional path, so the scan muxes are held on data.
  set ::env(MODE) func
  read_sdc [expr {[info exists ::env(LEVEL_SDC)] ? $::env(LEVEL_SDC) : "constraints/$level.sdc"}]

  source $platform_dir/setRC.tcl
  if {[info exists ::env(LAYOUT_SPEF)]} {
    read_spef $::env(LAYOUT_SPEF)
  } elseif {![info exists ::env(LAYOUT_NETLIST)]} {
    estimate_parasitics -placement
  }

  if {[info exists ::env(LOOP_COUNT)]} {
    set loop_count $::env(LOOP_COUNT)
  } else {
    set loop_count [dict get {ssm_tile 16 ssm_engine 128} $level]
  }
}

# ----------------------------------------------------------------------
# Loops
# ----------------------------------------------------------------------

# Escaped brackets in a pattern match nothing in names read from DEF, so
# the search takes any character there. A netlist reader may keep the
# escapes in the full name, and flat timing renames the tiles to
# g_tile_k__u_tile, so the numbers are read past both.
set loop_registers [dict create]
foreach cell [get_cells -hierarchical -quiet {*g_lane?*?.u_lane.accumulator?*}] {
  set name [get_full_name $cell]
  if {![regexp {(?:g_tile(?:\\?\[|_)(\d+)(?:\\?\]|__)\.?u_tile/)?g_lane\\?\[(\d+)\\?\]\.u_lane\.accumulator\\?\[} $name -> tile lane]} {
    continue
  }
  set key [list [expr {$tile eq "" ? -1 : $tile}] $lane]
  dict lappend loop_registers $key $cell
}

set loop_rows   {}
set loop_failed 0
set loop_worst  {}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $loop_registers]]] {
  lassign $key tile lane
  set label [expr {$tile < 0 ? "g_lane\[$lane\]" : "g_tile\[$tile\].u_tile/g_lane\[$lane\]"}]
  set cells [dict get $loop_registers $key]
  set clocks [get_pins -of_objects $cells -filter "direction == input && name == CLK"]
  set data   [get_pins -of_objects $cells -filter "direction == input && name == D"]
  set paths  [find_timing_paths -path_delay max -from $clocks -to $data -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-32s  %8s  (%d registers, no constrained path)" $label "-" [llength $cells]]
    set loop_failed 1
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  lappend loop_rows [list $label $slack [llength $cells]]
  if {$loop_worst eq "" || $slack < [lindex $loop_worst 1]} {
    set loop_worst [list $label $slack]
  }
}

# ----------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------

puts [format "%-32s  %8s  %9s" lane slack_ps registers]
foreach row $loop_rows {
  lassign $row label slack count
  puts [format "%-32s  %8.1f  %9d" $label $slack $count]
  if {$slack < 0} {
    set loop_failed 1
  }
}

if {[llength $loop_rows] < $loop_count} {
  puts "Loops: [llength $loop_rows] of $loop_count found"
  set loop_failed 1
}
if {[llength $loop_worst]} {
  puts [format "Worst loop: %s, slack %.1f ps" {*}$loop_worst]
}
puts "Loop report: [expr {$loop_failed ? {FAIL} : {PASS}}]"

if {$loop_failed && ![info exists loop_design_ready]} {
  exit 1
}
