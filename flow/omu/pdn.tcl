# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND AND END GRID
# Rails and M5 and M6 straps as in the tile wherever there are rows. M7 straps
# run over the whole strip and land on every M6 strap they cross, the tiles'
# M6 pins included. Wide M8 and M9 straps, one VDD and one VSS every 10 um,
# put two straps of each net under every 20 um bump pad.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set row_height [expr {double([$site getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {40 * $site_width}] -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {16 * $row_height}] -offset 0.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.016 -pitch 5.12 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts closer than the default array break the via spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts closer than the default array break the layout check of the wires.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE PINS
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells omu_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
pdngen

# BUMPS
# VDD and VSS bumps alternate on a 50 um grid centred on the die, as many as
# fit with their 20 um pads inside it. Each bump feeds its own net's M9 straps
# under its pad; nothing else feeds the grid.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set columns [expr {int(($die_width - 20.0) / 50.0) + 1}]
set rows [expr {int(($die_height - 20.0) / 50.0) + 1}]
set first_x [expr {($die_width - 50.0 * ($columns - 1)) / 2}]
set first_y [expr {($die_height - 50.0 * ($rows - 1)) / 2}]

proc strap_centres {net_name layer_name} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            }
        }
    }
    return [lsort -real -unique $centres]
}

set straps(VDD) [strap_centres VDD M9]
set straps(VSS) [strap_centres VSS M9]
set points(VDD) {}
set points(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + 50.0 * $column}]
        set y [expr {$first_y + 50.0 * $row}]
        foreach centre $straps($net) {
            if {abs($centre - $x) <= 10.0} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $centre $y]
            }
        }
    }
}
set channel [open $build/power_sources.toml w]
puts $channel "sources.VDD = \[[join $points(VDD) {, }]\]"
puts $channel "sources.VSS = \[[join $points(VSS) {, }]\]"
close $channel
puts "bumps: $columns x $rows, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points"
