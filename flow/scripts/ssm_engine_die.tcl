# ======================================================================
# ssm_engine_die.tcl
# Square engine outline from the tile size
# ======================================================================

set channel     $::env(TILE_CHANNEL)
set band        $::env(BUS_BAND)
set margin_rows 8

# Site, row and tile
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

set tile      [[ord::get_db] findMaster ssm_tile]
set tile_edge [expr {double(max([$tile getWidth], [$tile getHeight])) / $dbu}]

# Eight rows are also whole sites and whole M4 and M5 tracks, so the
# quadrant lines on this grid fall on rows and tracks alike.
set grid   [expr {8 * $row_height}]
set margin [expr {$margin_rows * $row_height}]

# Quadrant: the core margin, the bus band, two tiles and their channel
set quadrant [expr {$margin + $band + 2 * $tile_edge + $channel}]
set quadrant [expr {ceil($quadrant / $grid - 1e-6) * $grid}]
set side     [expr {2 * $quadrant}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $side $side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]

puts [format "Engine tile %.3f um, quadrant %.3f um, die %.3f um square" $tile_edge $quadrant $side]
