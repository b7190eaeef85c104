# ======================================================================
# view_timing.tcl
# Port slacks of the engine by views or flat
# ======================================================================

# VIEW_SESSION picks the design that is timed at VIEW_CORNER:
#   flat    the engine's and the tiles' netlists with both SPEFs
#   tiles   the engine's netlist with the tiles by their timing view
#   engine  the engine by its own timing view, alone in a wrapper
# The table VIEW_TABLE gets the setup and hold slack of every engine
# port, and in the first two sessions of every tile pin.

set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(VIEW_CORNER)
set session      $::env(VIEW_SESSION)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set sram_names {fakeram7_256x256 fakeram_256x64 fakeram7_128x64}
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]
}
foreach sram $sram_names {
  lappend libraries $platform_dir/lib/NLDM/$sram.lib
}
if {$session eq "tiles"} {
  lappend libraries $::env(TILE_VIEW)
}
if {$session eq "engine"} {
  lappend libraries $::env(ENGINE_VIEW)
}
foreach library $libraries {
  read_liberty $library
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_names {
  read_lef $platform_dir/lef/$sram.lef
}
if {$session eq "tiles"} {
  read_lef $::env(TILE_LEF)
}
if {$session eq "engine"} {
  read_lef $::env(ENGINE_LEF)
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The wrapper copies the engine's port list from its netlist and holds
# one instance of the view, so that the SDC finds the same ports.
proc write_wrapper {netlist wrapper} {
  set input [open $netlist]
  set header {}
  set declarations {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output)\s} $line]} {
      lappend declarations [string trim $line]
    } elseif {[llength $declarations]} {
      break
    } elseif {[regexp {^module\s} $line] || [llength $header]} {
      lappend header $line
    }
  }
  close $input
  set names {}
  foreach declaration $declarations {
    lappend names [string trimright [lindex $declaration end] {;}]
  }
  set output [open $wrapper w]
  puts $output "module ssm_engine_view ([join $names {, }]);"
  foreach declaration $declarations {
    puts $output "  $declaration"
  }
  puts $output "  ssm_engine u_engine ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $output "endmodule"
  close $output
}

switch $session {
  flat {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -hier ssm_engine
    read_spef $::env(TOP_SPEF)
    foreach tile [get_cells {g_tile_*__u_tile}] {
      read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
  }
  tiles {
    read_verilog $::env(TOP_NETLIST)
    link_design ssm_engine
    read_spef $::env(TOP_SPEF)
  }
  engine {
    set wrapper [file join [file dirname $::env(VIEW_TABLE)] ssm_engine_view.v]
    write_wrapper $::env(TOP_NETLIST) $wrapper
    read_verilog $wrapper
    link_design ssm_engine_view
  }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every session counts the port budgets from the clock edge at the clk
# pin, as a view has no register that the SDC could take for the mean
# arrival. The engine's own procedure is replaced once the SDC has
# loaded it.
rename source ::view_source
proc source {args} {
  set result [uplevel 1 [list ::view_source {*}$args]]
  if {[string match */signoff/sdc.tcl [lindex $args end]]} {
    proc ::at_mean_arrival {clock} {
      return [list -clock $clock]
    }
  }
  return $result
}

set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {$session ne "engine"} {
  report_parasitic_annotation
}

# ----------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e29} {
    return -
  }
  return [format %.2f $value]
}

# The worst slack over a set of leaf pins, or nothing if none is timed
proc worst {pins side} {
  set found {}
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e29} continue
    if {$found eq "" || $value < $found} {
      set found $value
    }
  }
  return $found
}

set table [open $::env(VIEW_TABLE) w]
puts $table "# session $session corner $corner"

foreach port [get_ports *] {
  set name [get_full_name $port]
  puts $table [format "port %s - %s %s %s" $name [get_property $port direction] \
    [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
}

# Flat, a tile pin is hierarchical and has no slack of its own. It takes
# the worst slack of the leaf loads on its net inside the tile for an
# input, and outside for an output, inside the next tile where a chain
# goes on. A tile's net bears its pin's name.
if {$session ne "engine"} {
  foreach tile [get_cells -quiet {g_tile*u_tile}] {
    set tile_name [get_full_name $tile]
    if {![regexp {g_tile\\?(?:\[|_)(\d+)} $tile_name -> index]} continue
    if {$session eq "tiles"} {
      set pins [get_pins -of_objects $tile]
    } else {
      set pins [get_pins -quiet "$tile_name/*"]
    }
    foreach pin $pins {
      set direction [get_property $pin direction]
      set pin_name [lindex [split [get_full_name $pin] /] end]
      if {$session eq "tiles"} {
        set setup [worst [list $pin] max]
        set hold  [worst [list $pin] min]
      } else {
        if {$direction eq "input"} {
          set net [get_nets -quiet "$tile_name/$pin_name"]
        } else {
          set net [get_nets -quiet -of_objects $pin]
        }
        set leaves {}
        foreach leaf [get_pins -quiet -of_objects $net] {
          if {[get_property $leaf direction] ne "input"} continue
          if {[get_property $leaf is_hierarchical]} {
            foreach inner [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $leaf]]] {
              if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq "input"} {
                lappend leaves $inner
              }
            }
          } else {
            lappend leaves $leaf
          }
        }
        set setup [worst $leaves max]
        set hold  [worst $leaves min]
      }
      puts $table [format "tile %s %s %s %s %s" $pin_name $index $direction [slack_text $setup] [slack_text $hold]]
    }
  }
}
close $table
puts "Slack table: $::env(VIEW_TABLE)"
