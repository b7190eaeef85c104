# ======================================================================
# ssm_engine_notch_free.tcl
# Notch keep-outs taken off the routed top
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Notch as the floorplan draws it, the die's north-east quadrant
set quadrant [expr {([$die xMax] - [$die xMin]) / 2}]
set notch    [list $quadrant $quadrant [$die xMax] [$die yMax]]

proc notch_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]]
}

# 1 if the box lies in the notch, 0 if it stays clear of its inside,
# -1 if it crosses the notch's edge
proc notch_place {box} {
  lassign $::notch west south east north
  if {[$box xMax] <= $west || [$box yMax] <= $south} {
    return 0
  }
  if {[$box xMin] >= $west && [$box yMin] >= $south && [$box xMax] <= $east && [$box yMax] <= $north} {
    return 1
  }
  return -1
}

# ----------------------------------------------------------------------
# Find
# ----------------------------------------------------------------------

set notch_obstructions {}
set notch_blockages    {}
set crossing           {}

foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} {
    continue
  }
  set box [$obstruction getBBox]
  switch -- [notch_place $box] {
    1  { lappend notch_obstructions $obstruction }
    -1 { lappend crossing "obstruction on [[$box getTechLayer] getName] at [notch_microns $box]" }
  }
}

foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  switch -- [notch_place $box] {
    1  { lappend notch_blockages $blockage }
    -1 { lappend crossing "blockage at [notch_microns $box]" }
  }
}

# A keep-out that crosses the notch's edge also guards the engine's own
# side, so it is reported and left for the floorplan to settle.
if {[llength $crossing]} {
  utl::error FLW 941 "Keep-outs cross the notch's edge: [join $crossing {, }]."
}
if {![llength $notch_obstructions] && ![llength $notch_blockages]} {
  utl::error FLW 942 "No obstruction or placement blockage found in the notch [join [lmap value $notch {format %.3f [expr {double($value) / $dbu}]}]]."
}

# ----------------------------------------------------------------------
# Remove
# ----------------------------------------------------------------------

foreach blockage $notch_blockages {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts "Notch: removed $kind placement blockage at [notch_microns [$blockage getBBox]] um"
  odb::dbBlockage_destroy $blockage
}

foreach obstruction $notch_obstructions {
  set box [$obstruction getBBox]
  puts "Notch: removed obstruction on [[$box getTechLayer] getName] at [notch_microns $box] um"
  odb::dbObstruction_destroy $obstruction
}

puts "Notch: [llength $notch_blockages] placement blockages and [llength $notch_obstructions] obstructions removed"
