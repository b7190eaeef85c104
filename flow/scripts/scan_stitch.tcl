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

# Puts a buffer at a port's pin, inside the core, for the legalizer
proc buffer_at {bterm name} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set master [$buffer getMaster]
  lassign [centre [$bterm getBBox]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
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

  # The chain ports were tied or open when buffer_ports ran, so their
  # buffers are put in here.
  set input  [$block findBTerm "scan_in\[$chain\]"]
  set buffer [buffer_at $input scan_in_buffer_$chain]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $previous

  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied   [$output getNet]
  $output disconnect
  drop_unread $tied
  set buffer [buffer_at $output scan_out_buffer_$chain]
  set net    [odb::dbNet_create $block scan_out_buffered_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $output connect $net

  puts "Scan chain $chain: [llength $order] flip-flops"
}

# Supplies of the new buffers
global_connect
