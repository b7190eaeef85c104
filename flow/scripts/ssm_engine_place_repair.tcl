# ======================================================================
# ssm_engine_place_repair.tcl
# Setup repair on the top's detailed placement
# ======================================================================

# The exponential of the shared arithmetic comes out of placement with
# full adders at their first size, 137 ps short at the top. Its RTL is
# that of the signed-off tile, so it is sized here, ahead of the tree,
# rather than staged anew.
source $::env(REPAIR_SETTINGS)
estimate_parasitics -placement
puts "Placed setup slack before repair: [format %.1f [sta::worst_slack -max]] ps"
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
estimate_parasitics -placement
puts "Placed setup slack after repair: [format %.1f [sta::worst_slack -max]] ps"

source [file join [file dirname [info script]] place_checks.tcl]
