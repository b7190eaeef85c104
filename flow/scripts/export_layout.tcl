# ======================================================================
# export_layout.tcl
# DEF and netlist of a flow stage for the checks
# ======================================================================

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_OUT).def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_OUT).v
