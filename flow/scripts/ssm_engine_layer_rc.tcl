# ======================================================================
# ssm_engine_layer_rc.tcl
# Layer parasitics with clock wires on M5, and the M8 and M9 straps
# ======================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are priced on M5, where the tree runs, and not at the
# platform's figure for clock wires, nearly three times M5's resistance
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of the final report; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
