source flow/omu/setup.tcl
source flow/omu/ports.tcl

read_platform
read_tile_views 1
read_verilog $build/synth/synth.v
link_design omu
set_platform_rules
read_mode_constraints $func_sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set tile_master [[ord::get_db] findMaster omu_tile]
set tile_width [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]

# EAST-WEST WIRES
# The tiles block M1 to M6 and M7 runs north-south, so every east-west wire of
# the top runs in the band above or below the tile row. A band needs one um of
# height for each usable track per um of the horizontal layers M2, M4 and M6.
# Cell pins, rails, straps and the band's own logic take most of them: 40% are
# left for through wires.
set tracks_per_um 0.0
foreach layer {M2 M4 M6} {
    set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitchY]) / $units}]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}
set free_tracks_per_um [expr {0.4 * $tracks_per_um}]

proc tile_pin_count {pattern} {
    set count 0
    foreach mterm [[[ord::get_db] findMaster omu_tile] getMTerms] {
        if {[string match $pattern [$mterm getName]]} {
            incr count
        }
    }
    return $count
}

# South: each port slice broadcasts its record, valid, destination and order
# bits (eight a port) to every tile's lane selector, and each tile column has
# its scan, credit and reset wires back to the west end.
set ports [llength [get_ports hit_valid*]]
set broadcast [expr {[llength [get_ports hit_data*]] + 8 * $ports}]
set column [expr {[tile_pin_count scan_*] + [tile_pin_count in_credit*] + [tile_pin_count rst_n]}]
set south_wires [expr {$broadcast + [llength $tiles] * $column}]

# North: the fill return bus, two result and two call records of the merge
# chain with their handshakes, half the tiles' fill requests, the configuration
# and the call acknowledgements cross the middle of the band.
set fill_return [llength [get_ports {fill_rsp_valid fill_rsp_last fill_rsp_tag* fill_rsp_data*}]]
set merge [expr {2 * [tile_pin_count res_*] + [tile_pin_count call_valid*] + [tile_pin_count call_ready*] + [tile_pin_count call_data*]}]
set requests [expr {[llength $tiles] / 2 * [tile_pin_count fill_req_*]}]
set configuration [expr {[tile_pin_count cfg_*] + [llength $tiles] / 2 * ([tile_pin_count busy] + [tile_pin_count evt_*])}]
set acknowledgements [tile_pin_count call_done_*]
set north_wires [expr {$fill_return + $merge + $requests + $configuration + $acknowledgements}]

set south_band [expr {ceil($south_wires / $free_tracks_per_um / $row_height) * $row_height}]
set north_band [expr {ceil($north_wires / $free_tracks_per_um / $row_height) * $row_height}]

# OUTLINE
# A 4:1 strip: tile, two bands and a margin of eight rows top and bottom for
# the pins. The tiles sit in one row with channels of at most 10 um, and the
# ends take what the strip leaves.
set margin [expr {8 * $row_height}]
set die_height [expr {$tile_height + $south_band + $north_band + 2 * $margin}]
set die_width [expr {round(4 * $die_height / $site_width) * $site_width}]

# Tiles go on a grid that is a whole number of sites and of the M3 and M5
# track pitches, so every tile pin lies on a track of the top.
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set grid [$site getWidth]
foreach layer {M3 M5} {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitchX]
    set grid [expr {$grid * $pitch / [gcd $grid $pitch]}]
}
set grid [expr {double($grid) / $units}]
set tile_pitch [expr {floor(($tile_width + 10.0) / $grid) * $grid}]
set channel [expr {$tile_pitch - $tile_width}]
set row_width [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 1) * $channel}]
set end_width [expr {floor(($die_width - $row_width) / 2 / $grid) * $grid}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "floorplan: %d south and %d north wires, %.1f free tracks per um" $south_wires $north_wires $free_tracks_per_um]
puts [format "floorplan: die %.3f x %.3f um, bands %.2f south and %.2f north, channels %.3f, ends %.3f" \
    $die_width $die_height $south_band $north_band $channel $end_width]

# TILES
set tile_y [expr {$margin + $south_band}]
set index 0
foreach tile $tiles {
    set x [expr {$end_width + $index * $tile_pitch}]
    place_macro -macro_name $tile -location [list $x $tile_y] -orientation R0 -exact
    incr index
}

# KEEP-OUTS
# Channels carry wires only: their rows would be too short for taps. A halo of
# two rows around each tile keeps its pins clear.
set halo [expr {2 * $row_height}]
set row_top [expr {$tile_y + $tile_height}]
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
    set west [expr {$end_width + $index * $tile_pitch + $tile_width}]
    create_blockage -region [list $west [expr {$tile_y - $halo}] [expr {$west + $channel}] [expr {$row_top + $halo}]]
}
foreach tile $tiles {
    set box [[$block findInst $tile] getBBox]
    set llx [expr {double([$box xMin]) / $units - $halo}]
    set urx [expr {double([$box xMax]) / $units + $halo}]
    create_blockage -region [list $llx [expr {$tile_y - $halo}] $urx [expr {$row_top + $halo}]]
}
# A level may keep the placer's cells out of further boxes (cell_keepouts,
# x1 y1 x2 y2 in um each), where the tracks in front of a row of tile pins
# are short. The blockages are soft, since taps stand in the rows there.
foreach box [level_setting cell_keepouts {}] {
    create_blockage -region $box -soft
}

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L -row_min_width 14 \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Each hit lane enters below its own tile. clk and rst_n enter at the south
# centre, where the clock tree starts. Fill, result and call ports share the
# central 150 um of the north edge. APB, pclk and test sit on the west edge.
set middle [expr {$die_width / 2}]
for {set lane 0} {$lane < $ports} {incr lane} {
    set box [[$block findInst [lindex $tiles $lane]] getBBox]
    set names [list hit_valid\[$lane\] hit_ready\[$lane\]]
    for {set bit [expr {96 * $lane}]} {$bit < 96 * ($lane + 1)} {incr bit} {
        lappend names hit_data\[$bit\]
    }
    set_io_pin_constraint -pin_names $names \
        -region bottom:[expr {double([$box xMin]) / $units}]-[expr {double([$box xMax]) / $units}]
}
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
set north_ports [get_ports {fill_* res_* call_*}]
set_io_pin_constraint -pin_names [lmap port $north_ports {get_name $port}] \
    -region top:[expr {$middle - 75}]-[expr {$middle + 75}]
set west_ports [get_ports {pclk presetn apb_* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names [lmap port $west_ports {get_name $port}] -region left:*
set pins_from [level_setting pins_from {}]
if {$pins_from eq ""} {
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $margin
} else {
    copy_pins $pins_from
}

# POWER GRID
source flow/omu/pdn.tcl

# SCAN FLOPS
swap_scan_flops scan_en

write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
