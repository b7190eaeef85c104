# ======================================================================
# ssm_tile_die.tcl
# Square tile die from the synthesized cell area
# ======================================================================

set utilization 0.58
set margin_rows 4

# Row and site of the core
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]

# Synthesized cell area
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

# Core side on whole rows, which are whole sites too
set core_side [expr {sqrt($cell_area / $utilization)}]
set core_side [expr {int(ceil($core_side / $row_height)) * $row_height}]
set margin    [expr {$margin_rows * $row_height}]
set die_side  [expr {$core_side + 2 * $margin}]

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set ::env(DIE_AREA)  "0 0 [microns $die_side] [microns $die_side]"
set ::env(CORE_AREA) "[microns $margin] [microns $margin] [microns [expr {$margin + $core_side}]] [microns [expr {$margin + $core_side}]]"

puts "Tile cell area [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2"
puts "Tile core [microns $core_side] um square, die [microns $die_side] um square"
