source flow/omu/setup.tcl

read_platform 0 {SS FF}
read_tile_views 0 {SS FF}
read_db $build/route.odb
set_platform_rules
set ::clock_tree_built 1
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

proc tap_arrivals {} {
    set arrivals {}
    foreach tap {0 1 2 3 4 5 6 7 north} {
        dict set arrivals $tap [get_property [get_pins clk_tap_$tap/Y] arrival_max_rise]
    }
    return $arrivals
}

proc report_taps {label} {
    set arrivals [tap_arrivals]
    set values [dict values $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts "eco: $label taps [lmap value $values {format %.1f $value}], spread [format %.1f $spread] ps"
    return $spread
}

# TAP BALANCE
# The routed trunk branches differ by up to a few tens of picoseconds from
# what the tree stage estimated. The trunk's cells take the sizes that bring
# their taps closest to the mean of the column taps on the extracted wires.
# The changed cells are then placed and their nets routed again.
report_taps before
follow_edits
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
           BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk [get_cells {clk_root clk_trunk_* clk_north_* clk_tap_*}]
unset_dont_touch $trunk
set block [ord::get_db_block]

proc columns_mean {} {
    set arrivals [tap_arrivals]
    set total 0.0
    foreach tap {0 1 2 3 4 5 6 7} {
        set total [expr {$total + [dict get $arrivals $tap]}]
    }
    return [expr {$total / 8}]
}

# Tries each size on each cell in turn and keeps the one that brings the mean
# of the given taps closest to the target.
proc balance {cells taps target} {
    global sizes block
    foreach name $cells {
        set inst [$block findInst $name]
        set best {}
        foreach size $sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            set total 0.0
            foreach tap $taps {
                set total [expr {$total + [get_property [get_pins clk_tap_$tap/Y] arrival_max_rise]}]
            }
            set error [expr {abs($total / [llength $taps] - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $size]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    }
}

# Halves first, then pairs, then single taps.
for {set round 0} {$round < 2} {incr round} {
    set target [columns_mean]
    balance clk_trunk_1_w {0 1 2 3} $target
    balance clk_trunk_1_e {4 5 6 7} $target
    foreach pair {0 1 2 3} {
        balance clk_trunk_2_$pair [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] $target
    }
    foreach tap {0 1 2 3 4 5 6 7} {
        balance clk_tap_$tap $tap $target
    }
    balance {clk_north_1 clk_north_2 clk_tap_north} north $target
}
report_taps sized
follow_edits -detailed -extract_args [list -ext_model_file $rules]
report_taps routed
set_dont_touch $trunk

# HOLD ON EXTRACTED WIRES
# Later north taps move some hold ends past their margin. Hold buffers are
# placed and routed the same way. The routing stage repaired hold with 10 ps
# to spare; here a margin of 2 ps mends the ends that the tap balance pushed
# below zero (16 at -1.7 ps at worst on the frozen RTL). A margin of 5 ps took
# 928 buffers, whose detailed route had not closed after 35 minutes, with 5 to
# 15 violations left at each restart.
follow_edits
repair_timing -hold -hold_margin 2
follow_edits -detailed -extract_args [list -ext_model_file $rules]
report_taps repaired

# SLEW
# No slew repair runs here. repair_design on the extracted wires of the routed
# top found 68 slew violations but inserted 4,649 buffers and resized 2,250
# cells, and the detailed route then stopped with 4,507 violations and setup
# at -10.2 ps. Slew is judged by sign-off.

# FILL
set fillers {}
foreach flavor {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement

report_stage eco $build
write_db $build/eco.odb
write_def $build/eco.def
