# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Rails on M1 and M2 under every row. M5 straps every 40 sites and M6 straps
# every 16 rows, one pair each, so no cell is more than 1.1 um from an M5 strap
# and the top's M7 straps cross an M6 pin every 4.3 um of tile height.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set row_height [expr {double([$site getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {40 * $site_width}] -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {16 * $row_height}] -offset 0.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
