# ======================================================================
# ssm_engine_tile_nets.tcl
# Tile bus nets held out of global placement's buffering
# ======================================================================

# The timing-driven global placer buffers a net along a straight line, so
# on a bus to a top-row tile its buffers landed beside the channel plugs
# and the wire turned back through the band. The feed, result and scan
# nets of the tiles are held through global placement and buffered by the
# repair step after it, which leads wires round the plugs. Nets with more
# than four loads stay free. The net from the rst_n pin to the reset
# synchronizer is held too, since its buffers wandered the same way.
set held 0
set reset [[[ord::get_db_block] findBTerm rst_n] getNet]
if {![$reset isDoNotTouch]} {
  $reset setDoNotTouch 1
  incr held
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ssm_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(feed|result|scan)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[llength [$net getITerms]] <= 5 && [llength [$net getBTerms]] <= 1 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held
    }
  }
}

puts "Tile bus nets held through global placement: $held"
