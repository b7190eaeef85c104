# ======================================================================
# ssm_engine_port_regions.tcl
# Port registers fenced beside their pins
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc port_microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc port_is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Cells that stay out of every port group: macros, clock gates and the
# reset synchronizer, which every interface shares
proc port_skipped {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match ICG* [$master getName]] ||
                [string match u_reset_sync* [$inst getName]] || [$inst getGroup] ne "NULL"}]
}

# Registers and gates from an output pin back to the registers that
# launch it, through at most depth gates
proc port_fanin {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[port_skipped $inst]} {
      continue
    }
    lappend found $inst
    if {[port_is_register $inst] || $depth == 0} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[port_fanin [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Registers and gates from an input pin on to the registers that
# capture it, through at most depth gates. A net of many loads is a
# control net, such as a valid that enables a whole buffer, and is not
# followed: its loads belong to the data pins' strips.
proc port_fanout {net depth} {
  set found {}
  if {[llength [$net getITerms]] > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[port_skipped $inst]} {
      continue
    }
    lappend found $inst
    if {[port_is_register $inst] || $depth == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[port_fanout [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Interfaces and their pins
# ----------------------------------------------------------------------

# Each interface's pins lie on one edge, which is read from the pins
set interfaces {
  port_w     {m_axi_w*}
  port_aw    {m_axi_aw*}
  port_b     {m_axi_b*}
  port_ar    {m_axi_ar*}
  port_r     {m_axi_r*}
  port_cmd   {s_axis_cmd_*}
  port_cpl   {m_axis_cpl_*}
}

set port_depth     2
set port_density   0.4
set port_min_depth [expr {round(4 * $dbu)}]
set run_pins       64

# Pins of each interface along its edge, in order
set strips {}
foreach {name patterns} $interfaces {
  set edges [dict create]
  set pins  {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      set box [$bterm getBBox]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        utl::error FLW 931 "Port [$bterm getName] lies on neither the west nor the south edge."
      }
      dict set edges $edge 1
      lappend pins [list $along $bterm]
    }
  }
  if {[dict size $edges] != 1} {
    utl::error FLW 932 "Pins of $name lie on [dict size $edges] edges."
  }
  set pins [lsort -integer -index 0 $pins]

  # A wide interface is cut into runs of pins, each with a strip of its
  # own, so that a register lies level with its own pin. Neighbouring
  # runs meet halfway between their end pins.
  set count [llength $pins]
  set runs  [expr {($count + $run_pins - 1) / $run_pins}]
  for {set run 0} {$run < $runs} {incr run} {
    set first [expr {$run * $count / $runs}]
    set last  [expr {($run + 1) * $count / $runs - 1}]
    set low   [lindex $pins $first 0]
    set high  [lindex $pins $last 0]
    set low   [expr {$run == 0 ? $low - $row_height / 2 : ([lindex $pins $first-1 0] + $low) / 2}]
    set high  [expr {$run == $runs - 1 ? $high + $row_height / 2 : ($high + [lindex $pins $last+1 0]) / 2}]
    set members {}
    foreach pin [lrange $pins $first $last] {
      set bterm [lindex $pin 1]
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend members {*}[port_fanin [$bterm getNet] $port_depth]
      } else {
        lappend members {*}[port_fanout [$bterm getNet] $port_depth]
      }
    }
    lappend strips [list [expr {$runs > 1 ? "${name}_$run" : $name}] [dict keys $edges] $low $high $members]
  }
}

set claimed [dict create]
set spans   [dict create]
foreach strip $strips {
  lassign $strip name edge low high members
  set own {}
  foreach inst $members {
    if {![dict exists $claimed [$inst getName]]} {
      dict set claimed [$inst getName] $name
      lappend own $inst
    }
  }
  set area 0.0
  foreach inst $own {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  dict set spans $name [list $edge $low $high $own $area]
}

# ----------------------------------------------------------------------
# Strips along the edges
# ----------------------------------------------------------------------

# A strip spans its pins along the edge, at least as long as the least
# depth, and reaches as deep into the core as its cells need at the strip
# density. The streams' strips on the south edge start east of the west
# strip that reaches the corner, so that no two strips meet there.
set corner_depth 0
foreach pass {west south} {
  dict for {name span} $spans {
    lassign $span edge low high own area
    if {$edge ne $pass || ![llength $own]} {
      continue
    }
    set middle [expr {($low + $high) / 2}]
    set low    [expr {min($low, $middle - $port_min_depth / 2)}]
    set high   [expr {max($high, $middle + $port_min_depth / 2)}]
    set length [expr {$high - $low}]
    set depth  [expr {max($port_min_depth, round($area / $port_density / $length))}]
    if {$edge eq "west"} {
      set depth  [expr {(($depth + $site_width - 1) / $site_width) * $site_width}]
      set low    [expr {max($low, [$core yMin])}]
      set high   [expr {min($high, [$core yMax])}]
      set box    [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]
      if {$low <= [$core yMin] + $port_min_depth} {
        set corner_depth [expr {max($corner_depth, $depth)}]
      }
    } else {
      set depth  [expr {(($depth + $row_height - 1) / $row_height) * $row_height}]
      set low    [expr {max($low, [$core xMin] + $corner_depth)}]
      set box    [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set registers 0
    foreach inst $own {
      $group addInst $inst
      incr registers [port_is_register $inst]
    }
    puts [format "Port region %s: %d registers and %d gates on the %s edge, %s x %s um at (%s, %s)" \
      $name $registers [expr {[llength $own] - $registers}] $edge \
      [port_microns [expr {[lindex $box 2] - [lindex $box 0]}]] [port_microns [expr {[lindex $box 3] - [lindex $box 1]}]] \
      [port_microns [lindex $box 0]] [port_microns [lindex $box 1]]]
  }
}
