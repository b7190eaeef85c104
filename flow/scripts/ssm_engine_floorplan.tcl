# ======================================================================
# ssm_engine_floorplan.tcl
# Notch, tile clusters, SRAM columns and trunk fences
# ======================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}

# Rows lose the part that lies between low and high in x
proc cut_rows {low bottom high top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $high || [$box xMax] <= $low} {
      continue
    }
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set site    [$row getSite]
    set end     [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($low - $x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x     [expr {$x + (($high - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Sizes in database units from here on
set channel  [expr {round($::env(TILE_CHANNEL) * $dbu)}]
set band     [expr {round($::env(BUS_BAND) * $dbu)}]
set quadrant [expr {([$die xMax] - [$die xMin]) / 2}]

# Macro x on whole sites and M5 tracks, tile y on rows, SRAM y on rows
# and M4 tracks
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set m4_pitch   [[$tech findLayer M4] getPitch]
set m5_pitch   [[$tech findLayer M5] getPitch]
set x_grid    [expr {[$site getWidth] * $m5_pitch / [gcd [$site getWidth] $m5_pitch]}]
set tile_grid $row_height
set sram_grid [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]

# ----------------------------------------------------------------------
# North-east notch
# ----------------------------------------------------------------------

# The die stays a rectangle and the notch is blocked in full: rows, taps,
# the grid generator and the pin placer all work on a rectangular core.
# The notch gets a hard placement blockage and an obstruction on every
# metal. Its rows, and the row whose rail runs along its south edge, are
# cut back to the quadrant line, as pdngen drops a rail that touches an
# obstruction and would leave that row's taps unsupplied.
create_blockage -region [list [microns $quadrant] [microns $quadrant] [microns [$die xMax]] [microns [$die yMax]]]

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $quadrant $quadrant [$die xMax] [$die yMax]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $quadrant || [$box xMax] <= $quadrant} {
    continue
  }
  set origin  [$row getOrigin]
  set spacing [$row getSpacing]
  set sites   [expr {($quadrant - [lindex $origin 0]) / $spacing}]
  set name    [$row getName]
  set orient  [$row getOrient]
  set master  [$row getSite]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $master {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# ----------------------------------------------------------------------
# Tile clusters
# ----------------------------------------------------------------------

# Each cluster is pushed to the outer core edges. Its bus band lies
# below it, and the top row takes its bus over the bottom row on M7 into
# the channel between the rows.
set tiles     [lsort -dictionary [lmap inst [macros_of ssm_tile] {$inst getName}]]
set tile_edge [[[$block findInst [lindex $tiles 0]] getMaster] getWidth]

# North-west cluster: tiles 0 to 3
set nw_x      [list [$core xMin] [snap_down [expr {[$core xMin] + $tile_edge + $channel}] $x_grid]]
set nw_top    [snap_down [expr {[$core yMax] - $tile_edge}] $tile_grid]
set nw_bottom [snap_up [expr {$nw_top - $channel - $tile_edge}] $tile_grid]
set nw_y      [list $nw_bottom $nw_top]

# South-east cluster: tiles 4 to 7
set se_east   [snap_down [expr {[$core xMax] - $tile_edge}] $x_grid]
set se_x      [list [snap_up [expr {$se_east - $channel - $tile_edge}] $x_grid] $se_east]
set se_bottom [snap_up [expr {[$core yMin] + $band}] $tile_grid]
set se_y      [list $se_bottom [snap_down [expr {$se_bottom + $tile_edge + $channel}] $tile_grid]]

if {$nw_bottom - $quadrant < $band || $se_bottom - [$core yMin] < $band} {
  utl::error FLW 911 "Bus band under a tile cluster is narrower than [microns $band] um."
}
if {[lindex $se_y 1] + $tile_edge > $quadrant || [lindex $se_x 0] < $quadrant} {
  utl::error FLW 912 "South-east tile cluster leaves its quadrant."
}

# Tile k: cluster k / 4, row (k mod 4) / 2 from the south, column k mod 2
foreach name $tiles {
  regexp {g_tile\\?\[(\d+)} $name -> index
  set cluster [expr {$index / 4}]
  set row     [expr {($index % 4) / 2}]
  set column  [expr {$index % 2}]
  if {$cluster == 0} {
    set x [lindex $nw_x $column]
    set y [lindex $nw_y $row]
  } else {
    set x [lindex $se_x $column]
    set y [lindex $se_y $row]
  }
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation R0
}

# No east-west bus may run through the channel between a cluster's rows.
# A 1 um plug on every horizontal signal layer closes both of its ends,
# and reaches up past the top row, so that no route slips round it
# either. The channel is left to the top row's pins alone.
set plug      [expr {round(1 * $dbu)}]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {columns_x rows_y outer} [list $nw_x $nw_y [$die yMax] $se_x $se_y $quadrant] {
  set west   [lindex $columns_x 0]
  set east   [expr {[lindex $columns_x 1] + $tile_edge}]
  set bottom [expr {[lindex $rows_y 0] + $tile_edge}]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && [$layer getRoutingLevel] <= $top_level} {
      odb::dbObstruction_create $block $layer $west $bottom [expr {$west + $plug}] $outer
      odb::dbObstruction_create $block $layer [expr {$east - $plug}] $bottom $east $outer
    }
  }

  # A cell placed under a plug could leave the channel only downwards, so
  # repair buffers there turned back into the band. The channel's rows
  # are cut a plug's width clear of each plug.
  set top [lindex $rows_y 1]
  foreach {low high} [list [expr {$west - $plug}] [expr {$west + 2 * $plug}] [expr {$east - 2 * $plug}] [expr {$east + $plug}]] {
    cut_rows $low $bottom $high $top
  }
}

# The strip between each cluster and the notch line lies on the far side
# of a plug, so a repair buffer there reached the top row only by way of
# the band. These strips keep no rows.
cut_rows [expr {[lindex $nw_x 1] + $tile_edge}] $nw_bottom $quadrant [$core yMax]
cut_rows $quadrant $se_bottom [lindex $se_x 0] $quadrant

# ----------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------

# West to east in the south-west quadrant: the AXI band, the state pair
# of slots 0 to 3 facing the scan unit from the west, the pair of slots 4
# to 7 facing it from the east, the x buffers back to back with them
# facing the feeder, and the B, C and decay buffers facing the feeder
# from the east. MY puts the pins on the east edge.
set axi_band   [expr {round(60 * $dbu)}]
set scan_spine [expr {round(44 * $dbu)}]

proc sram_by_role {role} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$role\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 913 "No SRAM macro found for $role."
}

set wide_width  [[[sram_by_role state0] getMaster] getWidth]
set small_width [[[sram_by_role bbuf0] getMaster] getWidth]

set state_west_x [snap_up [expr {[$core xMin] + $axi_band}] $x_grid]
set state_east_x [snap_up [expr {$state_west_x + $wide_width + $scan_spine}] $x_grid]
set xbuf_x       [expr {$state_east_x + $wide_width}]
set small_x      [snap_down [expr {$quadrant - $small_width}] $x_grid]
set small_y      [snap_up $se_bottom $sram_grid]

# Column: orientation, west edge, south edge, macros from the south
set columns [list \
  [list MY $state_west_x [$core yMin] {state0 state1}] \
  [list R0 $state_east_x [$core yMin] {state2 state3}] \
  [list MY $xbuf_x       [$core yMin] {xbuf0 xbuf1}] \
  [list R0 $small_x      $small_y     {bbuf0 cbuf0 decay cbuf1 bbuf1}]]

# Stacked SRAMs keep a seam of two grid steps. Abutted, the router put
# M4 wires on the seam at their pin edges, against both macros'
# obstructions, and left spacing markers and a short at every seam.
set seam [expr {2 * $sram_grid}]

set srams {}
foreach column $columns {
  lassign $column orient x y roles
  foreach role $roles {
    set inst [sram_by_role $role]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient
    lappend srams $inst
    set y [expr {$y + [[$inst getMaster] getHeight] + $seam}]
  }
}

puts [format "Engine floorplan: feeder spine %s um, scan spine %s um" \
  [microns [expr {$small_x - $xbuf_x - $wide_width}]] [microns [expr {$state_east_x - $state_west_x - $wide_width}]]]

# ----------------------------------------------------------------------
# Soft blockages
# ----------------------------------------------------------------------

# Hold room at each SRAM's pin edge: the global placer keeps logic out,
# and the hold buffers of the clock-tree step are legalized into it.
set hold_buffers 5
set hold_density 0.5
set buffer_area  [expr {double([[[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]] getWidth]) * $row_height}]

foreach inst $srams {
  set master [$inst getMaster]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box   [$inst getBBox]
  set width [expr {$inputs * $hold_buffers * $buffer_area / ($hold_density * [$box getDY])}]
  set width [snap_up [expr {round($width)}] $x_grid]
  if {[$inst getOrient] eq "MY"} {
    set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
  } else {
    set region [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
  }
  create_blockage -soft -region [lmap value $region {microns $value}]
}

# Channels narrower than this between two macros, and the crossings of
# two such channels, are kept free of logic, so that the pins and buses
# at their mouths stay reachable.
set narrow [expr {round(20 * $dbu)}]
set macros [concat [lmap name $tiles {$block findInst $name}] $srams]
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    set overlap_x [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a xMax], [$b xMax])}]]
    set overlap_y [list [expr {max([$a yMin], [$b yMin])}] [expr {min([$a yMax], [$b yMax])}]]
    if {$gap_x > 0 && $gap_x < $narrow && [lindex $overlap_y 0] < [lindex $overlap_y 1]} {
      create_blockage -soft -region [lmap value [list [$a xMax] [lindex $overlap_y 0] [$b xMin] [lindex $overlap_y 1]] {microns $value}]
    }
    if {$gap_y > 0 && $gap_y < $narrow && [lindex $overlap_x 0] < [lindex $overlap_x 1]} {
      create_blockage -soft -region [lmap value [list [lindex $overlap_x 0] [$a yMax] [lindex $overlap_x 1] [$b yMin]] {microns $value}]
    }
    if {$gap_x > 0 && $gap_x < $narrow && $gap_y > 0 && $gap_y < $narrow} {
      create_blockage -soft -region [lmap value [list [$a xMax] [$a yMax] [$b xMin] [$b yMin]] {microns $value}]
    }
  }
}

# ----------------------------------------------------------------------
# Trunk fences
# ----------------------------------------------------------------------

# The feeder drives each cluster from one trunk register, and each tile
# result passes one register at the top. Both sit in the cluster's band,
# below the channel between its columns, with the inverters that turn
# the flip-flops' QN around. The result valid is left out: tile 0's valid
# also feeds the collector's own control registers, which belong beside
# the rows that they enable.
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Register that drives a pin, through inverters and buffers
proc trunk_driver {iterm} {
  set path {}
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path $driver
    if {[is_register $driver]} {
      return $path
    }
    set iterm [single_input $driver]
    if {$iterm eq ""} {
      break
    }
  }
  return {}
}

# Registers that a pin drives, through inverters and buffers and through
# at most one gate of more inputs. That gate is the hold mux of a result
# register with an enable, since the library has no enable flip-flop.
proc result_loads {iterm {gates 1}} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    set left $gates
    if {[single_input $inst] eq ""} {
      if {$gates == 0} {
        continue
      }
      incr left -1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set more [result_loads $output $left]
        if {[llength $more]} {
          lappend found $inst {*}$more
        }
      }
    }
  }
  return $found
}

set fence_density 0.5
set clusters [list [list $nw_x $nw_bottom $quadrant] [list $se_x $se_bottom [$core yMin]]]

for {set cluster 0} {$cluster < 2} {incr cluster} {
  lassign [lindex $clusters $cluster] columns_x band_top band_bottom
  set members [dict create]
  foreach name [lrange $tiles [expr {4 * $cluster}] [expr {4 * $cluster + 3}]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match feed_* $pin] && [$iterm isInputSignal]} {
        foreach inst [trunk_driver $iterm] {
          dict set members [$inst getName] $inst
        }
      } elseif {[regexp {^result_(data|ovf)} $pin] && [$iterm isOutputSignal]} {
        foreach inst [result_loads $iterm] {
          dict set members [$inst getName] $inst
        }
      }
    }
  }
  if {![dict size $members]} {
    utl::warn FLW 914 "No trunk registers found for tile cluster $cluster."
    continue
  }

  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set height [expr {$band_top - $band_bottom - 2 * $row_height}]
  set height [snap_down $height $row_height]
  set width  [snap_up [expr {round($area / $fence_density / $height)}] $x_grid]
  set centre [expr {([lindex $columns_x 0] + $tile_edge + [lindex $columns_x 1]) / 2}]
  set x0     [snap_down [expr {$centre - $width / 2}] $x_grid]
  set y0     [expr {$band_bottom + $row_height}]

  set region [odb::dbRegion_create $block trunk_$cluster]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  set group [odb::dbGroup_create $region trunk_$cluster]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts [format "Trunk fence %d: %d cells in %s x %s um at (%s, %s)" $cluster [dict size $members] \
    [microns $width] [microns $height] [microns $x0] [microns $y0]]

  # The band beside the fence is kept for wires. Filled with the
  # collector's rows and the feeder's registers, which the placer drew
  # towards the tiles, it overflowed global routing at the fence's edges.
  # A partial blockage would put the taps under it, so the blockage is
  # soft, and only repair and hold buffers are legalized into the band.
  set band_west [lindex $columns_x 0]
  set band_east [expr {[lindex $columns_x 1] + $tile_edge}]
  foreach {low high} [list $band_west $x0 [expr {$x0 + $width}] $band_east] {
    create_blockage -soft -region [lmap value [list $low $band_bottom $high $band_top] {microns $value}]
  }
}
