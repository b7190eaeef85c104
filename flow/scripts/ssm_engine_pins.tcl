# ======================================================================
# ssm_engine_pins.tcl
# Engine pins on the south-west quadrant's outer edges
# ======================================================================

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set quadrant [expr {([$die xMax] - [$die xMin]) / 2}]
set length   0.5

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
}

# Tracks of a layer in one direction between two bounds
proc tracks {layer_name axis low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set found {}
  foreach track [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track > $low && $track < $high} {
      lappend found $track
    }
  }
  return $found
}

proc layer_width {layer_name} {
  return [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Order along each edge
# ----------------------------------------------------------------------

# West edge, south to north, one group for each AXI channel. Write data
# faces the output writer at the south end and read data the loader at
# the north end.
set west_groups [list \
  [concat [port_names m_axi_wvalid] [port_names m_axi_wready] [port_names m_axi_wlast] \
          [port_names m_axi_wstrb*] [port_names m_axi_wdata*]] \
  [port_names m_axi_aw*] \
  [port_names m_axi_b*] \
  [port_names m_axi_ar*] \
  [concat [port_names m_axi_rid*] [port_names m_axi_rresp*] [port_names m_axi_rlast] \
          [port_names m_axi_rvalid] [port_names m_axi_rready] [port_names m_axi_rdata*]]]

# South edge, west to east: the streams under the AXI band, then the
# scan chains in order with the clock and the test controls halfway.
set streams [concat [port_names s_axis_cmd_*] [port_names m_axis_cpl_*]]
set chains  [llength [port_names scan_in*]]
set south {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $chains / 2} {
    lappend south rst_n clk scan_en test_mode
  }
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Every port is in the order exactly once
set expected [lsort [concat [lmap port [all_inputs] {get_name $port}] [lmap port [all_outputs] {get_name $port}]]]
set placed   [lsort [concat {*}$west_groups $streams $south]]
if {$expected ne $placed} {
  utl::error FLW 921 "Pin order of the engine does not match its ports."
}

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------

# Neighbouring pins alternate between M4 and M6, so that each layer
# takes a pin on every other slot. Groups are 2 um apart.
set group_gap [expr {round(2 * $dbu)}]
set low       [$core yMin]
set high      $quadrant
set count     [llength [concat {*}$west_groups]]
set step      [expr {double($high - $low - ([llength $west_groups] - 1) * $group_gap) / $count}]
set layers    {M4 M6}
set layer_tracks [dict create M4 [tracks M4 y $low $high] M6 [tracks M6 y $low $high]]

set position [expr {$low + $step / 2}]
set slot     0
foreach group $west_groups {
  foreach name $group {
    set layer [lindex $layers [expr {$slot % 2}]]
    set y     [nearest [dict get $layer_tracks $layer] $position]
    set width [layer_width $layer]
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [expr {$length / 2}] [expr {double($y) / $dbu}]] \
      -pin_size [list $length $width]
    set position [expr {$position + $step}]
    incr slot
  }
  set position [expr {$position + $group_gap}]
}

# ----------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------

# Free stretches of the south-west quadrant's south edge, between the
# SRAM columns that stand on the core edge, 1 um clear of each
set clearance [expr {round(1 * $dbu)}]
set covered {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] <= [$core yMin] && [$box xMin] < $quadrant} {
    lappend covered [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
  }
}
set covered [lsort -integer -index 0 $covered]
set free    {}
set start   [$core xMin]
foreach span $covered {
  if {[lindex $span 0] > $start} {
    lappend free [list $start [lindex $span 0]]
  }
  set start [expr {max($start, [lindex $span 1])}]
}
if {$start < $quadrant} {
  lappend free [list $start $quadrant]
}

set m5_width [layer_width M5]

# Streams: the westmost stretch, under the AXI band
lassign [lindex $free 0] low high
set m5_tracks [tracks M5 x $low $high]
set step [expr {double([llength $m5_tracks]) / [llength $streams]}]
set slot 0
foreach name $streams {
  set x [lindex $m5_tracks [expr {int(($slot + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {$length / 2}]] \
    -pin_size [list $m5_width $length]
  incr slot
}

# Scan, clock and reset: spread over the other stretches
set m5_tracks {}
foreach span [lrange $free 1 end] {
  lappend m5_tracks {*}[tracks M5 x {*}$span]
}
set step [expr {double([llength $m5_tracks]) / [llength $south]}]
set slot 0
foreach name $south {
  set x [lindex $m5_tracks [expr {int(($slot + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -force_to_die_boundary \
    -location [list [expr {double($x) / $dbu}] [expr {$length / 2}]] \
    -pin_size [list $m5_width $length]
  incr slot
}

puts "Engine pins: $count AXI pins on the west edge, [expr {[llength $streams] + [llength $south]}] on the south edge"
