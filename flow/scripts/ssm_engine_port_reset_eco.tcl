# ======================================================================
# ssm_engine_port_reset_eco.tcl
# Port reset synchronizers added to the routed engine
# ======================================================================

# Both corners, as in the timing ECO, so that hold repair at the fast
# one keeps setup at the slow one
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(LAYOUT_DB)
source $::env(LAYER_RC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------

# Places of every cell but fill, to prove at the end that none moved
proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {FILLER*} $master] || [string match {DECAP*} $master]}]
}

set start_places [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# The port reference is chosen when the constraints are read, so the
# routed wires are extracted first.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The timing ECO's input hold margin: the flat engine counts the input
# budgets from a tile register, whose clock comes earlier at FF
set input_hold_margin 25
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] \
  [get_ports -filter "direction == input" {m_axi_* s_axis_cmd_* m_axis_cpl_*}]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

source $::env(ECO_TOOLS)
open_edits

# ----------------------------------------------------------------------
# Reset net of the engine's synchronizer
# ----------------------------------------------------------------------

# Nets that carry rst_sync_n or its complement, through the buffers and
# inverters of its tree: net name to polarity, 1 for the complement
set engine_sync [$block findInst {u_reset_sync.rst_sync_n$_DFF_PN0_}]
if {$engine_sync eq "NULL"} {
  utl::error FLW 961 "The engine's reset synchronizer is missing."
}
set reset_nets [dict create]
set pending    [list [list [[$engine_sync findITerm QN] getNet] 1]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net polarity
  if {[dict exists $reset_nets [$net getName]]} {
    continue
  }
  dict set reset_nets [$net getName] $polarity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[string match {BUF*} [$master getName]] || [string match {HB*} [$master getName]]} {
      lappend pending [list [$output getNet] $polarity]
    } elseif {[string match {INV*} [$master getName]]} {
      lappend pending [list [$output getNet] [expr {1 - $polarity}]]
    }
  }
}
puts "Port reset ECO: rst_sync_n runs on [dict size $reset_nets] nets"

# ----------------------------------------------------------------------
# Handshake pins of each strip
# ----------------------------------------------------------------------

# The gate that drives an output from the reset net, reached through the
# output's buffers, and its pin on that net
proc reset_gate_pin {net} {
  global reset_nets
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $reset_nets [[$input getNet] getName]]} {
        return $input
      }
    }
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {HB*} $master]} {
      return [reset_gate_pin [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# The load of a net on the way to an output port: "bterm" where the net
# holds the port, or the input of the buffer that leads there
proc port_load {net bterm} {
  foreach other [$net getBTerms] {
    if {$other eq $bterm} {
      return bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match {BUF*} $master] || [string match {HB*} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL" && [port_load $next $bterm] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# The net of an input after the port's first cell, which takes the
# handshake gating
proc input_load_net {bterm} {
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    utl::error FLW 962 "Input [$bterm getName] has [llength $loads] loads, not one buffer."
  }
  return [[[lindex $loads 0] getInst] findITerm Y]
}

# Strip, handshake output, and the input whose loads count the handshake
set strips {
  cmd s_axis_cmd_tready s_axis_cmd_tvalid
  cpl m_axis_cpl_tvalid m_axis_cpl_tready
  ar  m_axi_arvalid     m_axi_arready
  r   m_axi_rready      m_axi_rvalid
  aw  m_axi_awvalid     m_axi_awready
  w   m_axi_wvalid      m_axi_wready
  b   m_axi_bready      m_axi_bvalid
}

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Rows of a box, each with the spans that cells other than fill hold,
# and the fill cells in the box
proc row_spans {box} {
  global strip_fills
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] < [lindex $box 1] || [$bounds yMax] > [lindex $box 3]} {
      continue
    }
    lappend rows $row
  }
  set taken [dict create]
  set strip_fills {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set bounds [$inst getBBox]
    if {[$bounds xMax] <= [lindex $box 0] || [$bounds xMin] >= [lindex $box 2] ||
        [$bounds yMax] <= [lindex $box 1] || [$bounds yMin] >= [lindex $box 3]} {
      continue
    }
    if {[is_fill $inst]} {
      lappend strip_fills $inst
    } else {
      dict lappend taken [$bounds yMin] [list [$bounds xMin] [$bounds xMax]]
    }
  }
  set result {}
  foreach row $rows {
    set y [[$row getBBox] yMin]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    lappend result [list $row $spans]
  }
  return $result
}

# The free site nearest to a point in a box where a cell of the given
# width fits, with the row it lies in
proc nearest_site {box width x y} {
  global site_spans
  set best {}
  set best_distance {}
  foreach entry $site_spans {
    lassign $entry row spans
    set bounds [$row getBBox]
    set site   [[$row getSite] getWidth]
    set low    [expr {max([$bounds xMin], [lindex $box 0])}]
    set high   [expr {min([$bounds xMax], [lindex $box 2])}]
    set first  [expr {[$bounds xMin] + (($low - [$bounds xMin] + $site - 1) / $site) * $site}]
    for {set left $first} {$left + $width <= $high} {incr left $site} {
      set clear 1
      foreach span $spans {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $x) + abs([$bounds yMin] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $row $left]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Places a new cell on its site, takes the fill there away, and marks
# the span as held
proc place_new {inst box x y} {
  global site_spans strip_fills
  set block  [ord::get_db_block]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set found  [nearest_site $box $width $x $y]
  if {$found eq ""} {
    utl::error FLW 963 "No free site in the strip for [$inst getName]."
  }
  lassign $found row left
  set bottom [[$row getBBox] yMin]
  set kept {}
  foreach fill $strip_fills {
    set bounds [$fill getBBox]
    if {[$bounds yMin] == $bottom && [$bounds xMin] < $left + $width && [$bounds xMax] > $left} {
      odb::dbInst_destroy $fill
    } else {
      lappend kept $fill
    }
  }
  set strip_fills $kept
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  set updated {}
  foreach entry $site_spans {
    lassign $entry entry_row spans
    if {$entry_row eq $row} {
      lappend spans [list $left [expr {$left + $width}]]
    }
    lappend updated [list $entry_row $spans]
  }
  set site_spans $updated
}

# The region of the strip that holds a pin
proc strip_box {bterm} {
  set box [$bterm getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match port_* [$region getName]]} {
      continue
    }
    foreach bounds [$region getBoundaries] {
      if {($x <= [$bounds xMin] && $y >= [$bounds yMin] && $y <= [$bounds yMax]) ||
          ($y <= [$bounds yMin] && $x >= [$bounds xMin] && $x <= [$bounds xMax])} {
        return [list $region [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]
      }
    }
  }
  utl::error FLW 964 "No port strip holds [$bterm getName]."
}

# ----------------------------------------------------------------------
# Clock leaves and the raw reset
# ----------------------------------------------------------------------

# Leaves of the free-running tree, by the place of their buffer, with
# the port strips whose registers they clock
set leaves {}
foreach net [$block getNets] {
  if {![string match {clknet_leaf_*_clk} [$net getName]]} {
    continue
  }
  set driver {}
  set strips_clocked {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL" && [lsearch -exact $strips_clocked [$group getName]] < 0} {
      lappend strips_clocked [$group getName]
    }
  }
  lappend leaves [list $net {*}[[$driver getInst] getLocation] $strips_clocked]
}

# The nearest leaf that clocks registers of the same strip. The tree
# balances those registers as port registers, whereas a leaf nearer the
# edge can serve a branch that arrives far earlier (70 ps at SS at the W
# strip), beyond the port skew limit.
proc nearest_leaf {x y strip_region} {
  global leaves
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y strips_clocked
    if {[lsearch -exact $strips_clocked $strip_region] < 0} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 967 "No clock leaf clocks registers of $strip_region."
  }
  return [lindex $best 0]
}

# The raw reset after its input buffer, as the engine's synchronizer
# takes it
set raw_reset [[[$block findInst {u_reset_sync.first_stage$_DFF_PN0_}] findITerm RESETN] getNet]

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

set flop_master     [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_R]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set tie_master      [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set and_master      [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set stage_names     {first_stage g_middle.middle_stage rst_sync_n}
set new_cells       {}

foreach {strip output input} $strips {
  set output_bterm [$block findBTerm $output]
  set input_bterm  [$block findBTerm $input]
  lassign [strip_box $output_bterm] region box
  set site_spans [row_spans $box]
  set strip_cells {}

  # Gate of the output on the reset net, and the polarity it takes
  set gate_pin [reset_gate_pin [$output_bterm getNet]]
  if {$gate_pin eq ""} {
    utl::error FLW 965 "$output is not gated by rst_sync_n."
  }
  set gate_polarity [dict get $reset_nets [[$gate_pin getNet] getName]]
  lassign [[$gate_pin getInst] getLocation] anchor_x anchor_y
  set clock_net [nearest_leaf $anchor_x $anchor_y [$region getName]]

  # Tie for the first stage and every set pin
  set tie_net [odb::dbNet_create $block "port_reset_${strip}_high"]
  set tie     [odb::dbInst_create $block $tie_master "port_reset_${strip}_tie"]
  [$tie findITerm H] connect $tie_net
  lappend strip_cells $tie

  # Three stages, each with an inverter to the next, as synthesis maps
  # the wrapper
  set data_net $tie_net
  set stage_index 0
  foreach stage $stage_names {
    set flop [odb::dbInst_create $block $flop_master "u_port_reset_${strip}.${stage}\$_DFF_PN0_"]
    [$flop findITerm D]      connect $data_net
    [$flop findITerm SETN]   connect $tie_net
    [$flop findITerm RESETN] connect $raw_reset
    [$flop findITerm CLK]    connect $clock_net
    set complement [odb::dbNet_create $block "port_reset_${strip}_stage${stage_index}_n"]
    [$flop findITerm QN] connect $complement
    lappend strip_cells $flop
    if {$stage_index < 2} {
      set inverter [odb::dbInst_create $block $inverter_master "port_reset_${strip}_stage${stage_index}_inverter"]
      set data_net [odb::dbNet_create $block "port_reset_${strip}_stage${stage_index}"]
      [$inverter findITerm A] connect $complement
      [$inverter findITerm Y] connect $data_net
      lappend strip_cells $inverter
    }
    incr stage_index
  }
  set port_reset_n $complement

  # The port reset itself, for the input gating and a buffer-driven output
  set inverter [odb::dbInst_create $block $inverter_master "port_reset_${strip}_out_inverter"]
  set port_reset [odb::dbNet_create $block "port_reset_${strip}"]
  [$inverter findITerm A] connect $port_reset_n
  [$inverter findITerm Y] connect $port_reset
  lappend strip_cells $inverter

  # Synthesis shares an output's gate with internal logic where that
  # logic needs the same AND with rst_sync_n (AR's valid register holds
  # through it). Such a gate is copied for the output alone, so that the
  # internal logic keeps rst_sync_n.
  set gate_inst   [$gate_pin getInst]
  set gate_output [$gate_inst findITerm Y]
  set gate_net    [$gate_output getNet]
  set toward_port [port_load $gate_net $output_bterm]
  set other_loads [llength [lmap iterm [$gate_net getITerms] {
    expr {[$iterm isInputSignal] && $iterm ne $toward_port ? $iterm : [continue]}
  }]]
  if {$other_loads} {
    set copy [odb::dbInst_create $block [$gate_inst getMaster] "port_reset_${strip}_output_gate"]
    foreach iterm [$gate_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "port_reset_${strip}_${output}_gate"]
    [$copy findITerm Y] connect $copy_net
    if {$toward_port eq "bterm"} {
      $output_bterm connect $copy_net
    } else {
      $toward_port disconnect
      $toward_port connect $copy_net
    }
    set gate_pin [$copy findITerm [[$gate_pin getMTerm] getName]]
    lappend strip_cells $copy
    puts "Port reset ECO: strip $strip copies [$gate_inst getName] for $output, whose net has $other_loads other loads"
  }

  # Output gating moves from the reset net to the strip's own
  $gate_pin disconnect
  $gate_pin connect [expr {$gate_polarity ? $port_reset_n : $port_reset}]

  # The input counts a handshake only while the output shows it
  set buffer_output [input_load_net $input_bterm]
  set input_net     [$buffer_output getNet]
  set gated_net     [odb::dbNet_create $block "port_reset_${strip}_${input}"]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  set gate [odb::dbInst_create $block $and_master "port_reset_${strip}_gate"]
  [$gate findITerm A] connect $input_net
  [$gate findITerm B] connect $port_reset
  [$gate findITerm Y] connect $gated_net
  lappend strip_cells $gate

  # Cells on free sites of the strip, nearest to the output's gate
  set group [$block findGroup [$region getName]]
  foreach inst $strip_cells {
    place_new $inst $box $anchor_x $anchor_y
    $group addInst $inst
  }
  lappend new_cells {*}$strip_cells
  puts [format "Port reset ECO: strip %s (%s) at (%.2f, %.2f) um, clock %s, output gate %s/%s on %s" \
    $strip [$region getName] [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}] \
    [$clock_net getName] [[$gate_pin getInst] getName] [[$gate_pin getMTerm] getName] \
    [expr {$gate_polarity ? "the last stage's QN" : "its inverse"}]]
}

# ----------------------------------------------------------------------
# Route, repair, fill
# ----------------------------------------------------------------------

route_edits

# Start cells are locked while the repair legalizes its own, so that only
# new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
repair_edits
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Release 1.0's notch obstructions and blockage go after the last route
source $::env(NOTCH_FREE)

filler_placement $::env(FILL_CELLS)
check_placement

# ----------------------------------------------------------------------
# No start cell moved
# ----------------------------------------------------------------------

set moved 0
set removed 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts "Port reset ECO: removed $name"
  } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
    puts "Port reset ECO: moved $name"
  }
}
puts "Port reset ECO: [llength $new_cells] cells added, $moved start cells moved, $removed removed"
if {$moved || $removed} {
  utl::error FLW 966 "The ECO moved or removed cells of the start layout."
}

write_db $::env(LAYOUT_OUT)
