# ======================================================================
# ssm_engine_eco.tcl
# laypnr repair rounds of the top's timing ECO
# ======================================================================

# 
proc repair_rounds {} {
  repair_routed_timing -rounds 3 -setup_margin 30 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -droute_end_iter 64]
}

# follow_edits places the cells and routes the nets that changed since
# its first call
proc open_edits {} {
  puts "Edit session: [follow_edits]"
}

proc route_edits {} {
  puts "Edits routed: [follow_edits -detailed -route_args [list -droute_end_iter 64] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]"
}
