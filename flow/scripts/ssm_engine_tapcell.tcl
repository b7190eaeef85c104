# ======================================================================
# ssm_engine_tapcell.tcl
# Rows cut around macros, then taps and end caps
# ======================================================================

# A row shorter than 14 um beside a macro gets no tap, so such rows go,
# in the channels between tile columns among others.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
