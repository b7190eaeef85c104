# ======================================================================
# ssm_engine_post_cts.tcl
# Port budgets on the built tree, then the top's timing repair
# ======================================================================

# Port delays count from the mean arrival of the tree, which exists now
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# The repair settings hold the margin of the running sum's exponential
source $::env(REPAIR_SETTINGS)
estimate_parasitics -placement
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
