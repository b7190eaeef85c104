# ======================================================================
# write_views.tcl
# Timing view and abstract of a routed level
# ======================================================================

# One corner a session, so that no view takes another corner's delays
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_RC)
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

# The view holds the tree's own latency and none from outside
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
