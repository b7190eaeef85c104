# ======================================================================
# ssm_tile_layer_rc.tcl
# Layer parasitics with clock wires on M5
# ======================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

set_wire_rc -clock -layer M5
