source flow/omu_tile/setup.tcl

read_platform
read_verilog $build/synth/synth.v
link_design omu_tile
set_platform_rules
read_mode_constraints $func_sdc

# CELL AREA
# Flops are counted at the size of their scan twins, which replace them below.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavor]} {
        set master [[ord::get_db] findMaster SDF${edge}x${drive}_$flavor]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# OUTLINE
# The core holds the cells at 58% and is twice as tall as it is wide. Its
# edges fall on whole sites and rows, and a margin of four rows each side
# keeps the pins clear of the rows.
set utilization 0.58
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set margin [expr {4 * $row_height}]
set core_area [expr {$cell_area / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / 2.0) / $site_width))}]
set rows [expr {int(ceil(2.0 * $sites * $site_width / $row_height))}]
lassign [level_setting tile_outline [list $sites $rows]] sites rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts "floorplan: cells [format %.1f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

# TAPS
# One tap every 25 um of row, so no cell is over 12.5 um from one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# Hits, credits, reset, clock and test enter from the lane registers south of
# the tile. Fill, results, shader calls and configuration leave to the north
# band. The clock pin sits at the middle of the south edge, under its column tap.
set south_ports [get_ports {rst_n tile_id* in_valid* in_data* in_credit* test_mode scan_en scan_in* scan_out*}]
set north_ports [get_ports {cfg_* busy evt_* fill_* res_* call_*}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]
set_io_pin_constraint -pin_names [lmap port $south_ports {get_name $port}] -region bottom:*
set_io_pin_constraint -pin_names [lmap port $north_ports {get_name $port}] -region top:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance [expr {2 * $margin}]

# POWER GRID
source flow/omu_tile/pdn.tcl

# SCAN FLOPS
swap_scan_flops scan_en

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
