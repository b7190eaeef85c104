# ======================================================================
# ssm_engine_scan_stitch.tcl
# Top scan chains: tile chains, then the top's flip-flops by location
# ======================================================================

# Top chain 3t+p enters tile t at its chain 2p and leaves it at chain
# 2p+1 (the RTL joins the two). From there it runs through a stripe of
# the top's own flip-flops and ends at scan_out[3t+p]. The stripes are
# cut from west to east and given to the chains in the order of their
# scan_out pins, so each chain ends beside its pin.

set block [ord::get_db_block]

proc top_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes cells that only drove a net that nothing reads any more
proc top_drop_unread {net} {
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
      top_drop_unread $input
    }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------
# Tiles' chain outputs
# ----------------------------------------------------------------------

set heads [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ssm_tile"} {
    continue
  }
  if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
    error "Scan: tile instance [$inst getName] has no index"
  }
  for {set pair 0} {$pair < 3} {incr pair} {
    set iterm [$inst findITerm "scan_out\[[expr {2 * $pair + 1}]\]"]
    if {$iterm eq "NULL"} {
      error "Scan: [$inst getName] has no scan_out pin of chain [expr {2 * $pair + 1}]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_tile_out_${tile}_${pair}]
      $iterm connect $net
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      error "Scan: [$inst getName] chain [expr {2 * $pair + 1}] already drives [$net getName]"
    }
    dict set heads [expr {3 * $tile + $pair}] $iterm
  }
}
if {[dict size $heads] != 24} {
  error "Scan: [dict size $heads] tile chain outputs found, 24 expected"
}

# ----------------------------------------------------------------------
# Top flip-flops and chain ports
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[top_centre [$inst getBBox]]]
  }
}
set flops [lsort -integer -index 1 $flops]

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend ports [list $chain [lindex [top_centre [$bterm getBBox]] 0]]
  }
}
set ports  [lsort -integer -index 1 $ports]
set chains [llength $ports]
if {$chains != 24} {
  error "Scan: $chains scan_out ports found, 24 expected"
}

# Each chain ends at the top flip-flop nearest its scan_out pin, taken
# out of the stripes, so that the port path is short. The pins choose
# from west to east.
set tails [dict create]
set free  $flops
foreach bterm [lmap port $ports {$block findBTerm "scan_out\[[lindex $port 0]\]"}] {
  lassign [top_centre [$bterm getBBox]] x y
  set best ""
  set index 0
  foreach flop $free {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  regexp {\[(\d+)\]} [$bterm getName] -> chain
  dict set tails $chain [list [lindex $free [lindex $best 1]] [lindex $best 0]]
  set free [lreplace $free [lindex $best 1] [lindex $best 1]]
}
set flops $free

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# A stripe runs in four columns, north and south in turn, from the south
# edge, and ends at the south edge beside its pin.
set count [llength $flops]
set longest 0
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

  lassign [dict get $tails $chain] tail distance
  lappend order $tail

  set previous [[dict get $heads $chain] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; the tie goes, and the port takes the chain
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied   [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    top_drop_unread $tied
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  set core   [$block getCoreArea]
  lassign [top_centre [$output getBBox]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$buffer getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_out_buffered_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $output connect $net

  set longest [expr {max($longest, [llength $order])}]
  puts [format "Scan chain %d: tile %d chains %d and %d, then %d top flip-flops, the last %.1f um from its pin" \
    $chain [expr {$chain / 3}] [expr {2 * ($chain % 3)}] [expr {2 * ($chain % 3) + 1}] [llength $order] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}
puts "Scan: $count top flip-flops in $chains chains, at most $longest in one"

# Supplies of the new buffers
global_connect
