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

# Output hold is repaired 30 ps beyond the budgets too. Without
# reconvergence credit, against the flat engine's reference at FF, the
# outputs of run release-1.2 missed hold by up to 4.9 ps, and still by
# 1.9 ps with a margin of 15 ps (layout release-1.2b).
set output_hold_margin 30
set_output_delay {*}$outside -min [expr {-$output_hold_margin}] \
  [get_ports -filter "direction == output" {m_axi_* s_axis_cmd_* m_axis_cpl_*}]

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(ECO_SETTINGS)

# Reset pin buffer
# The flow gives rst_n no buffer of its own, and its repair left four of
# the port strips' synchronizer flops on the pin's net (run release-1.2),
# which the sign-off's port buffer check fails. A buffer beside the pin
# takes every load of that net.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reset_pin [$block findBTerm rst_n]
set reset_net [$reset_pin getNet]
if {[llength [$reset_net getITerms]] > 1} {
  open_edits
  set pin_box [[lindex [$reset_pin getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[$pin_box yMax] / double($dbu) + 2.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net rst_n -location [list $x $y] \
    -buffer_name rst_n_port -net_name rst_n_port
  route_edits
}
puts "Reset pin loads: [llength [$reset_net getITerms]]"
if {[llength [$reset_net getITerms]] != 1} {
  utl::error FLW 971 "rst_n drives [llength [$reset_net getITerms]] cell pins, not one buffer."
}

# Repair rounds on extracted wires, each routed and extracted again
repair_rounds

# Notch keep-outs go after the last route
source $::env(NOTCH_FREE)

check_placement
write_db $::env(LAYOUT_OUT)
