# ============================================================================
# tile_pdn.tcl
# Power grid of the tile, rails to M6 pins
# ============================================================================

set input $::env(RESULTS_DIR)/floorplan.odb
source flow/read_design.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Straps every 20 rows. The top joins the M6 pins from its own M7 straps.
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_db $::env(RESULTS_DIR)/pdn.odb
