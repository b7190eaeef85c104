# ======================================================================
# place_checks.tcl
# Constraint, placement and supply checks after placement
# ======================================================================

set failures {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every query of the SDC must find something
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [format {
    set found [::checked_%s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "%s $args"
    }
    return $found
  } $query $query]
}
set ::unmatched {}
read_sdc $::env(LEVEL_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
foreach miss $::unmatched {
  puts "Constraint matches nothing: $miss"
}
if {[llength $::unmatched]} {
  lappend failures "[llength $::unmatched] constraints match nothing"
}

if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "check_setup"
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend failures "check_placement"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Each cell's supply pins on their nets, then the grid under them
set unsupplied {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $unsupplied 0 9] {
  puts "Supply pin not connected: $pin"
}
if {[llength $unsupplied]} {
  lappend failures "[llength $unsupplied] supply pins not connected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $message
    lappend failures "check_power_grid $net"
  }
}

# ----------------------------------------------------------------------
# Shift enable
# ----------------------------------------------------------------------

# repair_design must have built a tree for scan_en, with no net much
# larger than a clock-tree leaf
set nets    [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set largest 0
set leaves  0
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set largest [expr {max($largest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr leaves
    }
  }
}
puts "scan_en reaches $leaves scan enables, at most $largest pins a net"
if {$largest > 100} {
  lappend failures "scan_en tree has a net of $largest pins"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "Placement check failed: $failure"
  }
  exit 1
}
puts "Placement checks passed"
