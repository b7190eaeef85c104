# ======================================================================
# ssm_engine_pdn.tcl
# Engine power grid, M1 rails to the M9 bump straps
# ======================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The M9 straps are the engine's supply pins, under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the lower straps as in the tile
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# M7 reaches down to the tiles' M6 pins and leaves most M7 tracks over
# the tiles to the top row's buses.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.700

# Mesh under the bumps. Each rail has an M9 strap every 40 um, under its
# bumps, which stand 40 um apart along it.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 8.400 -pitch 20.00 -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 18.400 -pitch 40.00 -offset 10.000

# pdngen's own via arrays between M6 and M7 and between M8 and M9 break
# the cut spacing rules, so those cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# SRAM rails on M4 under the core grid's M5 straps
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles take power on their M6 straps, from the core grid's M7 above
define_pdn_grid -name tile -macro -cells ssm_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
