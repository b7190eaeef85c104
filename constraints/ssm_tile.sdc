# ======================================================================
# ssm_tile.sdc
# Timing constraints of the hardened tile
# ======================================================================

# Modes: func and shift for sign-off, merged for layout
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "merged"}]

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
  set clock_name shift_clk
  set period     10000
} else {
  set clock_name core_clk
  set period     1000
}
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------

# Functional mode holds the scan muxes on data and the clock gates on
# their enables.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode holds the scan muxes on the chains and every clock gate open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Feed, load and result ports
# ----------------------------------------------------------------------

# Every port is registered at both ends. A feed input leaves the top's
# trunk register one cycle before the tile's input register takes it, and
# a result output goes to one register at the top. Of the 970 ps left
# after uncertainty, each crossing gives 600 ps to the top, for its clock
# to output and the wire across the tile cluster, and 370 ps to the tile,
# between its pin and its own register. Hold on inputs counts only the
# 20 ps of the top register's fastest clock to output (fast corner). In
# shift mode the 10,000 ps period is split in halves.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

if {$mode eq "shift"} {
  set port_max 5000
} else {
  set port_max 600
}

set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  {*}$outside -max $port_max $inputs
set_input_delay  {*}$outside -min 20        $inputs
set_output_delay {*}$outside -max $port_max [all_outputs]
set_output_delay {*}$outside -min 0         [all_outputs]
