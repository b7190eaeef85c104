# ======================================================================
# ssm_unit.sdc
# Clock of one top-level unit synthesized alone
# ======================================================================

# Ports are left unconstrained, so a unit's count holds only its own
# paths between registers.

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

if {[llength [get_ports -quiet test_mode]]} {
  set_case_analysis 0 [get_ports test_mode]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
