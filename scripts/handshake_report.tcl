# ======================================================================
# handshake_report.tcl
# Paths of the seven handshake outputs
# ======================================================================

# The design is loaded and timed, without reconvergence credit, before
# this file is sourced. The caller sets corner. With HANDSHAKE_JUDGE set,
# handshake_failed is 1 when an output misses its targets: setup slack of
# at least HANDSHAKE_MIN_SETUP ps at SS, hold met at FF, and a path from
# the last stage of its strip's synchronizer that passes no cell on the
# net of the engine's reset synchronizer.

set handshake_outputs {
  cmd s_axis_cmd_tready
  cpl m_axis_cpl_tvalid
  ar  m_axi_arvalid
  r   m_axi_rready
  aw  m_axi_awvalid
  w   m_axi_wvalid
  b   m_axi_bready
}
set handshake_judge     [info exists ::env(HANDSHAKE_JUDGE)]
set handshake_min_setup [expr {[info exists ::env(HANDSHAKE_MIN_SETUP)] ? $::env(HANDSHAKE_MIN_SETUP) : 80}]
set handshake_failed    0

# Nets of the engine's rst_sync_n and its complement, through the
# buffers and inverters of its tree
set engine_reset [get_pins -quiet {u_reset_sync.rst_sync_n$_DFF_PN0_/QN}]
if {![llength $engine_reset]} {
  puts "Handshake outputs: the engine's reset synchronizer is missing"
  set handshake_failed 1
  return
}
set reset_nets [dict create]
set pending    [list [get_nets -of_objects $engine_reset]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $reset_nets [get_full_name $net]]} {
    continue
  }
  dict set reset_nets [get_full_name $net] 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match {BUF*} [get_property $cell ref_name]] || [string match {HB*} [get_property $cell ref_name]] ||
        [string match {INV*} [get_property $cell ref_name]]} {
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend pending $next
        }
      }
    }
  }
}

# A cell on a path is on the reset net when one of its inputs is
proc on_reset_net {cell_name} {
  global reset_nets
  foreach input [get_pins -quiet -of_objects [get_cells $cell_name] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {[llength $net] && [dict exists $reset_nets [get_full_name $net]]} {
      return 1
    }
  }
  return 0
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return $cells
}

puts [format "Handshake outputs at %s: %-18s %9s %9s  %s" $corner output setup_ps hold_ps "worst setup path from"]
foreach {strip port} $handshake_outputs {
  set setup_path [lindex [find_timing_paths -path_delay max -to [get_ports $port]] 0]
  set hold_path  [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0]
  set setup [get_property $setup_path slack]
  set hold  [get_property $hold_path slack]
  puts [format "Handshake outputs at %s: %-18s %9.1f %9.1f  %s" $corner $port $setup $hold \
    [get_full_name [get_property $setup_path startpoint]]]

  if {$handshake_judge && $corner eq "SS" && $setup < $handshake_min_setup} {
    puts "Handshake outputs at $corner: $port has [format %.1f $setup] ps of setup slack, under $handshake_min_setup"
    set handshake_failed 1
  }
  if {$handshake_judge && $corner eq "FF" && $hold < 0} {
    puts "Handshake outputs at $corner: $port misses hold by [format %.1f [expr {-$hold}]] ps"
    set handshake_failed 1
  }

  # The gating path from the strip's own synchronizer, or in its absence
  # from the engine's
  set last [get_cells -quiet "u_port_reset_${strip}.rst_sync_n*"]
  if {[llength $last]} {
    set from [get_pins -of_objects $last -filter "direction == input && is_clock == 1"]
  } else {
    set from [get_pins {u_reset_sync.rst_sync_n$_DFF_PN0_/CLK}]
  }
  set gate_path [lindex [find_timing_paths -path_delay max -from $from -to [get_ports $port]] 0]
  if {$gate_path eq ""} {
    puts "Handshake outputs at $corner: no path from [get_full_name $from] to $port"
    set handshake_failed [expr {$handshake_failed || $handshake_judge}]
    continue
  }
  set on_reset_net [lmap cell [lrange [path_cells $gate_path] 1 end] {
    expr {[on_reset_net $cell] ? $cell : [continue]}
  }]
  puts [format "Handshake outputs at %s: %-18s gate path from %s, %.1f ps, %d cells, %d of them on rst_sync_n's net" \
    $corner $port [get_full_name [get_cells -of_objects $from]] [get_property $gate_path slack] \
    [llength [path_cells $gate_path]] [llength $on_reset_net]]
  if {$handshake_judge && ([llength $on_reset_net] || ![llength $last])} {
    puts "Handshake outputs at $corner: $port is gated through rst_sync_n's net ([join $on_reset_net {, }])"
    set handshake_failed 1
  }
  report_checks -path_delay max -from $from -to [get_ports $port] -format full_clock_expanded -digits 1
}
