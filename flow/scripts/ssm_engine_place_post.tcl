# ======================================================================
# ssm_engine_place_post.tcl
# Held nets freed, then scan chains stitched
# ======================================================================

set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ssm_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr freed
    }
  }
}
set reset [[[ord::get_db_block] findBTerm rst_n] getNet]
if {[$reset isDoNotTouch]} {
  $reset setDoNotTouch 0
  incr freed
}
puts "Held nets freed for repair: $freed"

source [file join [file dirname [info script]] ssm_engine_scan_stitch.tcl]
