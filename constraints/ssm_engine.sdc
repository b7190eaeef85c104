# ======================================================================
# ssm_engine.sdc
# Timing constraints of the engine top level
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

# The SRAM views are typical only, so their delays carry 10% either way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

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
# Reset
# ----------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the two-stage
# synchronizer, so its wire is bounded instead of timed against the clock.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# AXI manager, command and completion ports
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

proc port_budget {outside ports budget} {
  set inputs  [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $budget $inputs
    set_input_delay  {*}$outside -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0       $outputs
  }
}

if {$mode eq "shift"} {
  port_budget $outside {m_axi_* s_axis_cmd_* m_axis_cpl_*} 4000
} else {
  port_budget $outside {m_axi_*}      450
  port_budget $outside {s_axis_cmd_*} 400
  port_budget $outside {m_axis_cpl_*} 500
}

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
  port_budget $outside {scan_en test_mode scan_in* scan_out*} 4000
} else {
  port_budget $outside {scan_en test_mode scan_in* scan_out*} 500
}

# In func mode scan_en at 0 deselects every scan input, and the
# equivalence check proves the function with scan_en at 0 and the scan
# ports removed, so no setup check from scan_in holds. Hold stays timed.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
}
