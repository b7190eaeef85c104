# ======================================================================
# ssm_engine_eco.tcl
# Timing ECO on the top's routed database
# ======================================================================

# Both corners are loaded, so that the repair of setup at the slow one
# keeps hold at the fast one. The layout's own constraints are used,
# with scan_en and test_mode free, as in the flow.
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(LAYOUT_DB)
source $::env(LAYER_RC)

# The port reference is chosen when the constraints are read, so the
# routed wires are extracted first.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Input hold is repaired 25 ps earlier than the budgets give. The flat
# engine counts the budgets from a tile register, whose clock comes
# earlier at FF than the reference that the constraints pick here.
set input_hold_margin 25
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] \
  [get_ports -filter "direction == input" {m_axi_* s_axis_cmd_* m_axis_cpl_*}]

# Repair rounds on extracted wires, each routed and extracted again
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ECO_SETTINGS)

# Notch keep-outs go after the last route
source $::env(NOTCH_FREE)

check_placement
write_db $::env(LAYOUT_OUT)
