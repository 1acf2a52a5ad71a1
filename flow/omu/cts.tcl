source flow/omu/setup.tcl

read_platform 0 {SS FF}
read_tile_views 0 {SS FF}
read_db $build/place.odb
set_platform_rules
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree is estimated on M5, which it is routed on, not on the platform's
# mean clock wire, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# GEOMETRY
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]
set halo [expr {2 * $row_height}]
set centres {}
foreach tile $tiles {
    set box [[$block findInst $tile] getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set tile_bottom [expr {double([$box yMin]) / $units}]
    set tile_top [expr {double([$box yMax]) / $units}]
}
set column_pitch [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $tiles] - 1)}]
set middle [expr {([lindex $centres 0] + [lindex $centres end]) / 2}]
set trunk_y [expr {$tile_bottom - $halo - 3 * $row_height}]
set north_y [expr {$tile_top + $halo + 3 * $row_height}]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A trunk buffer centred on x, y, fixed against later steps.
proc add_trunk_buffer {name master x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $units - [$cell getWidth] / 2.0)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A clock net from the driver's Y to each load's A.
proc add_trunk_net {name driver loads} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        [$load findITerm A] connect $net
    }
    return $net
}

# SINKS BY TAP
# Each tile's clk pin and the band registers of its column go to that
# column's tap. Registers of the north band within 75 um of the centre (fill
# arbiter, fill return register and final merge) go to the north tap.
set clock_net [[$block findBTerm clk] getNet]
set sinks(north) {}
for {set column 0} {$column < [llength $tiles]} {incr column} {
    set sinks($column) {}
}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set index [lsearch -exact $tiles [$inst getName]]
    if {$index >= 0} {
        lappend sinks($index) $iterm
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $tile_top && abs($x - $middle) <= 75.0} {
        lappend sinks(north) $iterm
        continue
    }
    set column [expr {round(($x - [lindex $centres 0]) / $column_pitch)}]
    set column [expr {min(max($column, 0), [llength $tiles] - 1)}]
    lappend sinks($column) $iterm
}

# TRUNK
# A root at the south centre, then two, four and eight buffers along the south
# band, so every way to a column tap is 3.5 column pitches of wire through the
# same cells. The north branch goes up the middle channel to the north tap.
set trunk_cell BUFx16f_ASAP7_75t_L
set root [add_trunk_buffer clk_root $trunk_cell $middle $trunk_y]
set first {}
foreach side {-1 1} {
    lappend first [add_trunk_buffer clk_trunk_1_[expr {$side < 0 ? "w" : "e"}] $trunk_cell \
        [expr {$middle + $side * 2 * $column_pitch}] $trunk_y]
}
set north_start [add_trunk_buffer clk_north_1 $trunk_cell $middle [expr {$trunk_y - 2 * $row_height}]]
set root_net [add_trunk_net clk_trunk_0 $root [concat $first $north_start]]
[$root findITerm A] connect $clock_net

set second {}
foreach driver $first offset {-2 2} {
    set loads {}
    foreach side {-1 1} {
        set inst [add_trunk_buffer clk_trunk_2_[llength $second] $trunk_cell \
            [expr {$middle + ($offset + $side) * $column_pitch}] $trunk_y]
        lappend loads $inst
        lappend second [list $inst [expr {$offset + $side}]]
    }
    add_trunk_net [$driver getName]_out $driver $loads
}

set tap_nets {}
foreach entry $second {
    lassign $entry driver offset
    set loads {}
    foreach side {-1 1} {
        set column [expr {int(round($offset + $side * 0.5 + 3.5))}]
        set tap [add_trunk_buffer clk_tap_$column BUFx12f_ASAP7_75t_L [lindex $centres $column] $trunk_y]
        lappend loads $tap
        set taps($column) $tap
    }
    add_trunk_net [$driver getName]_out $driver $loads
}

set north_middle [add_trunk_buffer clk_north_2 $trunk_cell $middle $north_y]
add_trunk_net clk_north_1_out $north_start [list $north_middle]
set taps(north) [add_trunk_buffer clk_tap_north BUFx12f_ASAP7_75t_L [expr {$middle + 3.0}] $north_y]
add_trunk_net clk_north_2_out $north_middle [list $taps(north)]

# Sinks move from the port's net to their tap.
foreach key [array names taps] {
    set net [odb::dbNet_create $block clk_tap_${key}_out]
    $net setSigType CLOCK
    [$taps($key) findITerm Y] connect $net
    foreach iterm $sinks($key) {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets $net
    puts "clock: tap $key drives [llength $sinks($key)] sinks"
}
detailed_placement

# LEAF TREES
# The trunk cells and nets are fixed, so the tree builder starts below the
# taps. It balances each tap's band registers, clock gates included, against
# the tile's clk pin plus the insertion delay that the tile's Liberty gives.
set_dont_touch [get_cells {clk_root clk_trunk_* clk_north_* clk_tap_*}]
set_dont_touch [get_nets {clk clk_trunk_* clk_north_*}]
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 20

# NORTH BRANCH BALANCE
# The north branch has less wire than the column branches. Once the taps
# carry their trees, its two buffers take the sizes that bring the north tap
# closest to the mean column tap.
proc tap_arrivals {} {
    global taps tiles
    estimate_parasitics -placement
    set columns {}
    for {set column 0} {$column < [llength $tiles]} {incr column} {
        lappend columns [get_property [get_pins clk_tap_$column/Y] arrival_max_rise]
    }
    return [list $columns [get_property [get_pins clk_tap_north/Y] arrival_max_rise]]
}

unset_dont_touch [get_cells {clk_north_1 clk_north_2}]
set best {}
foreach start {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    foreach middle_cell {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
        $north_start swapMaster [[ord::get_db] findMaster $start]
        $north_middle swapMaster [[ord::get_db] findMaster $middle_cell]
        lassign [tap_arrivals] columns north
        set mean [expr {[tcl::mathop::+ {*}$columns] / [llength $columns]}]
        set error [expr {abs($north - $mean)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $start $middle_cell]
        }
    }
}
lassign $best error start middle_cell
$north_start swapMaster [[ord::get_db] findMaster $start]
$north_middle swapMaster [[ord::get_db] findMaster $middle_cell]
detailed_placement
set_dont_touch [get_cells {clk_north_1 clk_north_2}]

# TAP REPORT
lassign [tap_arrivals] columns north
set all [concat $columns [list $north]]
set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set channel [open $build/clock_taps.txt w]
puts $channel "north branch $start $middle_cell"
for {set column 0} {$column < [llength $tiles]} {incr column} {
    puts $channel [format "tap %s %.1f ps" $column [lindex $columns $column]]
}
puts $channel [format "tap north %.1f ps" $north]
puts $channel [format "spread %.1f ps" $spread]
close $channel
puts [format "clock: taps spread %.1f ps, north branch %s and %s" $spread $start $middle_cell]

# REPAIR
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_mode_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

report_stage cts $build
write_db $build/cts.odb
write_def $build/cts.def
