# ======================================================================
# ssm_engine_route_pre.tcl
# Port budgets counted again on the repaired tree
# ======================================================================

# The stage reads the constraints that the flow wrote after the tree,
# whose port reference was chosen before that step's repair. Under
# global-route wires it lay about 75 ps after the port registers at FF,
# and the hold repair padded every output path by as much. The budgets
# are therefore read again, so that the reference is chosen anew.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
