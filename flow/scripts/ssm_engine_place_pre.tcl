# ======================================================================
# ssm_engine_place_pre.tcl
# Port regions, then tile bus nets held
# ======================================================================

source [file join [file dirname [info script]] ssm_engine_port_regions.tcl]
source [file join [file dirname [info script]] ssm_engine_tile_nets.tcl]
