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

# Repair rounds on extracted wires, each routed and extracted again
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ECO_SETTINGS)

check_placement
write_db $::env(LAYOUT_OUT)
