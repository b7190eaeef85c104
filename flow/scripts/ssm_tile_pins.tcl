# ======================================================================
# ssm_tile_pins.tcl
# Tile pins on the south edge, clock in the middle
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer M5]

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
}

# ----------------------------------------------------------------------
# Order along the edge, west to east
# ----------------------------------------------------------------------

# Lane j reads feed_data[16j+15:16j], so the bus runs in lane order over
# the whole edge. Controls, the load lane and the results sit at the
# middle beside the clock, where the decay unit and the converter draw
# from every lane.
set feed_data [port_names feed_data*]
set half      [expr {[llength $feed_data] / 2}]

set west [concat \
  [lrange $feed_data 0 [expr {$half - 1}]] \
  [port_names feed_bval*] \
  [port_names feed_valid] [port_names feed_op*] \
  [port_names feed_first] [port_names feed_last] \
  [port_names feed_window*] [port_names feed_row*] [port_names feed_index*] \
  [port_names rst_n] [port_names scan_en] [port_names test_mode]]

set east [concat \
  [port_names feed_scale*] \
  [port_names feed_load_valid] [port_names feed_load_kind*] \
  [port_names feed_load_index*] [port_names feed_load_data*] \
  [port_names result_valid] [port_names result_ovf] [port_names result_data*] \
  [lrange $feed_data $half end]]

# Each scan chain takes a sixth of the tile, so its pins go in the
# middle of that sixth.
set order      [concat $west $east]
set scan_in    [port_names scan_in*]
set scan_out   [port_names scan_out*]
set chains     [llength $scan_in]
set chain_step [expr {double([llength $order]) / $chains}]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int(($chain + 0.5) * $chain_step)}]
  set order [linsert $order $at [lindex $scan_in $chain] [lindex $scan_out $chain]]
}

# Every port but the clock is in the order exactly once
set expected [lsort [lmap port [all_inputs] {get_name $port}]]
lappend expected {*}[lmap port [all_outputs] {get_name $port}]
set expected [lsort [lsearch -all -inline -not -exact $expected clk]]
if {$expected ne [lsort $order]} {
  utl::error FLW 901 "Pin order of the tile does not match its ports."
}

# ----------------------------------------------------------------------
# M5 tracks over the core
# ----------------------------------------------------------------------

set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x > [$core xMin] && $x < [$core xMax]} {
    lappend tracks $x
  }
}

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_track 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {abs([lindex $tracks $index] - $middle) < abs([lindex $tracks $clock_track] - $middle)} {
    set clock_track $index
  }
}
set clock_x [lindex $tracks $clock_track]
set tracks  [lreplace $tracks $clock_track $clock_track]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set width  [expr {double([$layer getWidth]) / $dbu}]
set length 0.5

place_pin -pin_name clk -layer M5 -force_to_die_boundary \
  -location [list [expr {double($clock_x) / $dbu}] [expr {$length / 2}]] \
  -pin_size [list $width $length]

set step [expr {double([llength $tracks]) / [llength $order]}]
set slot 0
foreach name $order {
  set x [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {$length / 2}]] \
    -pin_size [list $width $length]
  incr slot
}

puts "Tile pins: [llength $order] signals and clk on M5, south edge"
