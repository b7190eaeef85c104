# ======================================================================
# flat_timing.tcl
# Flat timing of the engine with every tile inside
# ======================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set work         [expr {[info exists ::env(FLAT_WORK)] ? $::env(FLAT_WORK) : "build/checks/flat"}]
set corner       [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
file mkdir $work

set macro_libs {}
set macro_lefs {}
foreach sram {fakeram7_256x256 fakeram_256x64 fakeram7_128x64} {
  lappend macro_libs $platform_dir/lib/NLDM/$sram.lib
  lappend macro_lefs $platform_dir/lef/$sram.lef
}

# ----------------------------------------------------------------------
# Wire estimate of one placed level
# ----------------------------------------------------------------------

if {[info exists ::env(FLAT_ESTIMATE)]} {
  lassign $::env(FLAT_ESTIMATE) def spef
  foreach vt {LVT RVT SLVT} {
    foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
      read_liberty $library
    }
  }
  foreach library $macro_libs {
    read_liberty $library
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set tile_lef [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "build/flow/ssm_tile/final/ssm_tile.lef"}]
  foreach lef $macro_lefs {
    read_lef $lef
  }
  if {[file exists $tile_lef]} {
    read_lef $tile_lef
  }
  read_def $def
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  exit
}

# ----------------------------------------------------------------------
# Parasitics of each level
# ----------------------------------------------------------------------

# A level placed but not yet routed gives its DEF. Its wires are
# estimated in a session of its own, as one session holds one layout.
set estimated 0
foreach level {TOP TILE} {
  if {[info exists ::env(${level}_SPEF)]} {
    set spef($level) $::env(${level}_SPEF)
  } elseif {[info exists ::env(${level}_DEF)]} {
    set spef($level) $work/[string tolower $level]_estimated.spef
    set ::env(FLAT_ESTIMATE) [list $::env(${level}_DEF) $spef($level)]
    puts "Estimating placed wires of $::env(${level}_DEF)"
    exec [info nameofexecutable] -no_init -no_splash -exit [info script] \
      >& $work/[string tolower $level]_estimate.log
    unset ::env(FLAT_ESTIMATE)
    set estimated 1
  } else {
    puts "Note: no SPEF or DEF for [string tolower $level], its nets have no parasitics"
  }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
}
foreach library [concat $libraries $macro_libs] {
  read_liberty $library
}

# OpenROAD builds its database from the cell views, and keeps the tile
# instances as hierarchy for read_spef -path. Plain sta needs neither.
if {[llength [info commands read_lef]]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  set link_options -hier
} else {
  set link_options {}
}

# read_spef -path finds no instance whose name holds brackets, so the
# tiles are renamed from g_tile[k].u_tile to g_tile_k__u_tile in copies of
# the top's netlist and SPEF. The loop table gives the original names.
proc rename_tiles {source target pattern} {
  set input [open $source]
  set text  [read $input]
  close $input
  regsub -all $pattern $text {g_tile_\1__u_tile} text
  set output [open $target w]
  puts -nonewline $output $text
  close $output
}

set top_netlist $work/ssm_engine_flat.v
rename_tiles $::env(TOP_NETLIST) $top_netlist {\\g_tile\[([0-9]+)\]\.u_tile(?= )}
if {[info exists spef(TOP)]} {
  rename_tiles $spef(TOP) $work/ssm_engine_flat.spef {g_tile\\?\[([0-9]+)\\?\]\.u_tile(?=[:\s])}
  set spef(TOP) $work/ssm_engine_flat.spef
}

# The tile's netlist goes first, so the top's tile instances link to it
# and not to a timing view.
read_verilog $::env(TILE_NETLIST)
read_verilog $top_netlist
link_design {*}$link_options ssm_engine

set tiles {}
foreach cell [get_cells -quiet {g_tile_*__u_tile}] {
  lappend tiles [get_full_name $cell]
}
puts "Tile instances: [llength $tiles]"

# Routed levels carry their clock trees, placed ones are timed ideal. On
# routed levels the parasitics come first, because the port budgets count
# from the mean arrival of the propagated tree when the SDC is read.
set routed [expr {!$estimated && [info exists spef(TOP)] && [info exists spef(TILE)]}]
if {[info exists spef(TOP)]} {
  read_spef $spef(TOP)
}
if {[info exists spef(TILE)]} {
  foreach tile $tiles {
    read_spef -path $tile $spef(TILE)
  }
}

# The port budgets count from one reference register, the one whose
# clock arrival lies nearest the mean of all registers; flat, it may lie
# in a tile. PORT_REFERENCE names another register's clock pin, such as
# the reference of the top's own sign-off, for a session that shows how
# the budgets move with that choice. The sign-off's SDC procedure at_mean_arrival is then
# given that pin, through the one source command of the SDC that loads it.
if {[info exists ::env(PORT_REFERENCE)]} {
  rename source ::flat_source
  proc source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[string match */signoff/sdc.tcl [lindex $args end]]} {
      proc ::at_mean_arrival {clock} {
        set pin [get_pins -quiet $::env(PORT_REFERENCE)]
        if {![llength $pin]} {
          error "PORT_REFERENCE $::env(PORT_REFERENCE) is no pin of the design"
        }
        return [list -clock $clock -reference_pin $pin]
      }
      set ::flat_reference_given 1
    }
    return $result
  }
}

set ::env(MODE) func
set ::clock_tree_built $routed
read_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/ssm_engine.sdc"}]
if {$routed} {
  set_propagated_clock [all_clocks]
}
report_parasitic_annotation

set reference_failed 0
if {[info exists ::env(PORT_REFERENCE)] && ![info exists ::flat_reference_given]} {
  puts "Error: the SDC loaded no at_mean_arrival whose reference could be replaced"
  set reference_failed 1
}
if {[info exists ::outside] && [set at [lsearch $::outside -reference_pin]] >= 0} {
  set reference [lindex $::outside $at+1]
  with_output_to_variable text [list report_arrival -digits 1 $reference]
  if {[regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    puts [format "Port reference: %s, clock arrival %s to %s ps" [get_full_name $reference] $early $late]
  } else {
    puts "Error: no rising clock arrival read at the port reference [get_full_name $reference]"
    set reference_failed 1
  }
} elseif {$routed} {
  puts "Error: no port reference register was found after the SDC"
  set reference_failed 1
}

# Mean clock arrival, midway between early and late, at the top's own
# registers and at the tiles', to compare with the port reference
if {$routed} {
  foreach group {top tiles} { set arrival_sum($group) 0.0; set arrival_count($group) 0 }
  foreach pin [all_registers -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set group [expr {[string match g_tile_* [get_full_name $pin]] ? "tiles" : "top"}]
    set arrival_sum($group) [expr {$arrival_sum($group) + ($early + $late) / 2.0}]
    incr arrival_count($group)
  }
  if {$arrival_count(top) && $arrival_count(tiles)} {
    puts [format "Mean clock arrival: %.1f ps at the top's %d registers, %.1f ps at the tiles' %d" \
      [expr {$arrival_sum(top) / $arrival_count(top)}] $arrival_count(top) [expr {$arrival_sum(tiles) / $arrival_count(tiles)}] $arrival_count(tiles)]
  } else {
    puts "Error: no clock arrival read at the top's or the tiles' registers"
    set reference_failed 1
  }
}

# ----------------------------------------------------------------------
# Ports without reconvergence credit
# ----------------------------------------------------------------------

# A register outside the engine shares none of its clock tree, so with
# FLAT_CRPR off the port paths are timed without the credit and judged
# alone. The figures with the credit come first, for comparison, and
# hold is printed for the integration notes.
if {[info exists ::env(FLAT_CRPR)] && $::env(FLAT_CRPR) eq "off"} {
  set port_label "Ports at $corner with reconvergence credit"
  source [file join [file dirname [info script]] port_report.tcl]

  sta::set_crpr_enabled 0
  set port_label "Ports at $corner without reconvergence credit"
  source [file join [file dirname [info script]] port_report.tcl]
  report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -digits 1
  report_checks -path_delay max -from [all_inputs] -format full_clock_expanded -digits 1
  report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 1
  report_checks -path_delay min -from [all_inputs] -format full_clock_expanded -digits 1
  source [file join [file dirname [info script]] handshake_report.tcl]
  set failed [expr {$reference_failed || [llength $port_setup_missed] > 0 || $handshake_failed}]
  puts "Port budgets at $corner without reconvergence credit: [expr {$failed ? {FAIL} : {PASS}}]"
  exit $failed
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set failed $reference_failed
if {[llength $tiles] != 8} {
  puts "Tiles: [llength $tiles] of 8 found"
  set failed 1
}

if {$corner eq "SS"} {
  report_tns
  report_wns
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -digits 1
  set setup [worst_slack -max]
  puts [format "Setup at %s: worst slack %.1f ps" $corner $setup]
  set missed [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set missed_ports 0
  foreach path $missed {
    if {[llength [get_ports -quiet [get_full_name [get_property $path endpoint]]]]} {
      incr missed_ports
    }
  }
  puts [format "Setup at %s: %d endpoints below zero, %d of them ports" $corner [llength $missed] $missed_ports]

  # Port budgets count from the mean clock arrival of every register,
  # here the tiles' too, so paths between registers are given apart
  set inner [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 1]
  if {[llength $inner]} {
    puts [format "Setup at %s between registers: worst slack %.1f ps" $corner [get_property [lindex $inner 0] slack]]
  }
  if {$setup < 0} {
    set failed 1
  }
}

report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set hold [worst_slack -min]
puts [format "Hold at %s: worst slack %.1f ps" $corner $hold]
if {$hold < 0} {
  set failed 1
}

if {$corner eq "SS"} {
  set loop_design_ready 1
  set loop_count        [expr {[info exists ::env(LOOP_COUNT)] ? $::env(LOOP_COUNT) : 128}]
  source [file join [file dirname [info script]] loop_report.tcl]
  if {$loop_failed} {
    set failed 1
  }
}

puts "Flat timing at $corner: [expr {$failed ? {FAIL} : {PASS}}]"
if {$failed} {
  exit 1
}
