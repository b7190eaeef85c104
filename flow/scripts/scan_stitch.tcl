# ======================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ======================================================================

set block [ord::get_db_block]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes cells that only drove a net that nothing reads any more
proc drop_unread {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_unread $input
    }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------
# Flip-flops and ports
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre [$inst getBBox]]]
  }
}
set flops [lsort -integer -index 1 $flops]

# Chain ports from west to east
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend ports [list $chain [lindex [centre [$bterm getBBox]] 0]]
  }
}
set ports  [lsort -integer -index 1 $ports]
set chains [llength $ports]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Chain k takes the k-th sixth of the flip-flops from the west, in four
# columns run north and south in turn, so that it starts and ends at the
# south edge beside its pins.
set count [llength $flops]
for {set index 0} {$index < $chains} {incr index} {
  set chain  [lindex $ports $index 0]
  set stripe [lrange $flops [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
  set west   [lindex $stripe 0 1]
  set span   [expr {[lindex $stripe end 1] - $west + 1}]

  set columns {{} {} {} {}}
  foreach flop $stripe {
    set column [expr {min(3, ([lindex $flop 1] - $west) * 4 / $span)}]
    lset columns $column [concat [lindex $columns $column] [list $flop]]
  }
  set order {}
  foreach column $columns direction {-increasing -decreasing -increasing -decreasing} {
    lappend order {*}[lsort -integer $direction -index 2 $column]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied   [$output getNet]
  $output disconnect
  $output connect $previous
  drop_unread $tied

  puts "Scan chain $chain: [llength $order] flip-flops"
}
