# ======================================================================
# ssm_engine_port_reset_eco.tcl
# laypnr steps of the top's port reset ECO
# ======================================================================

# follow_edits opens its session before the edits, and afterwards places
# what changed, routes the changed nets and extracts
proc open_edits {} {
  puts "Edit session: [follow_edits]"
}

proc route_edits {} {
  puts "Edits routed: [follow_edits -detailed -route_args [list -droute_end_iter 64] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]"
}

# The timing ECO's repair rounds, with its hold margin
proc repair_edits {} {
  repair_routed_timing -rounds 3 -setup_margin 30 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -droute_end_iter 64]
}
