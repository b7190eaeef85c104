# ======================================================================
# port_report.tcl
# Worst setup and hold slack of each port interface
# ======================================================================

# The design is loaded and timed before this file is sourced. The caller
# sets port_label for the printed lines, and reads port_setup_missed
# (ports below zero in setup) afterwards. Hold is reported, not judged.

set port_interfaces {
  m_axi_aw    {m_axi_aw*}
  m_axi_w     {m_axi_w*}
  m_axi_b     {m_axi_b*}
  m_axi_ar    {m_axi_ar*}
  m_axi_r     {m_axi_r*}
  s_axis_cmd  {s_axis_cmd_*}
  m_axis_cpl  {m_axis_cpl_*}
  scan        {scan_in* scan_out* scan_en test_mode}
}

# Worst slack of the paths from or to a set of ports, and the ports
# themselves whose paths fall below zero
proc port_slack {ports delay} {
  set inputs  [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set worst ""
  set missed [dict create]
  foreach {side group} [list -from $inputs -to $outputs] {
    if {![llength $group]} {
      continue
    }
    foreach path [find_timing_paths -path_delay $delay $side $group -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set end [expr {$side eq "-from" ? "startpoint" : "endpoint"}]
    foreach path [find_timing_paths -path_delay $delay $side $group -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      dict set missed [get_full_name [get_property $path $end]] 1
    }
  }
  return [list $worst [dict keys $missed]]
}

set port_setup_missed {}
set port_hold_missed  {}
puts [format "%s: %-11s %10s %10s" $port_label interface setup_ps hold_ps]
foreach {interface patterns} $port_interfaces {
  set ports [get_ports -quiet $patterns]
  lassign [port_slack $ports max] setup setup_missed
  lassign [port_slack $ports min] hold hold_missed
  lappend port_setup_missed {*}$setup_missed
  lappend port_hold_missed {*}$hold_missed
  puts [format "%s: %-11s %10s %10s" $port_label $interface \
    [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
}
# Hold of the inputs and of the outputs apart, for the partners' margins
foreach direction {input output} {
  set ports [get_ports -quiet -filter "direction == $direction" [concat {*}[dict values $port_interfaces]]]
  set side  [expr {$direction eq "input" ? "-from" : "-to"}]
  set end   [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
  set worst ""
  foreach path [find_timing_paths -path_delay min $side $ports -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst ne ""} {
    puts [format "%s: worst hold at the %ss %.1f ps, %s" $port_label $direction \
      [get_property $worst slack] [get_full_name [get_property $worst $end]]]
  }
}

set port_setup_missed [lsort -unique $port_setup_missed]
puts [format "%s: %d ports below zero in setup, %d in hold" $port_label \
  [llength $port_setup_missed] [llength [lsort -unique $port_hold_missed]]]
