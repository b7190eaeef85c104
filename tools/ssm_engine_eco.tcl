# ======================================================================
# ssm_engine_eco.tcl
# laypnr repair rounds of the top's timing ECO
# ======================================================================

# repair_routed_timing repairs setup, hold and limits on extracted wires,
# routes each round's changes and extracts again, and takes back a round
# that made things worse. The hold margin matches the flow's. Sign-off's
# extraction read one path of run r8 31.7 ps slower than the ECO's own
# (+1.8 ps against -29.9 ps), so setup is repaired with 30 ps in hand.
repair_routed_timing -rounds 3 -setup_margin 30 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_end_iter 64]
