# ======================================================================
# ssm_tile_pdn.tcl
# Tile power grid, M1 rails to M6 pins
# ======================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top reaches the tile only through its M6 straps, which are the
# tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Rails on M1, doubled on M2
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps. The rails run at most 2.7 um to an M5 pair, which keeps the
# drop of a row well under the tile's 0.5% share.
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
