# TAP TRIM
# The ECO balances the clock taps on the router's own extraction, which reads
# the north branch up to 8 ps later than the extraction that sign-off and the
# tap check use (top run 1). This last stage reads the closing route's DEF in
# OpenROAD, extracts it as sign-off does, and trims the taps by swapping trunk
# buffers between their LVT and SLVT flavours. The flavours share one layout,
# so no wire moves and nothing is routed again. Decisions are made at SS,
# where the plan's 10 ps limit is checked.
source flow/omu/setup.tcl

read_platform 1 SS
read_tile_views 1 SS
read_def $build/close.def
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $build/trim.spef
read_spef $build/trim.spef

set taps {0 1 2 3 4 5 6 7 north}
proc arrivals {} {
    global taps
    return [lmap tap $taps {get_property [get_pins clk_tap_$tap/Y] arrival_max_rise}]
}
proc spread {} {
    set values [arrivals]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc spread_of {values} {
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc popcount {value} {
    set bits 0
    while {$value} {
        incr bits [expr {$value & 1}]
        set value [expr {$value >> 1}]
    }
    return $bits
}
proc report_taps {label} {
    set line [format "trim: %s taps %s, spread %.1f ps" $label \
        [join [lmap value [arrivals] {format %.1f $value}] " "] [spread]]
    puts $line
    return $line
}

# The other flavour of a trunk cell, or nothing where the kit has none.
proc flavour_of {master} {
    set name [$master getName]
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other] == 0} {
        regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} other
    }
    return [[ord::get_db] findMaster $other]
}

set block [ord::get_db_block]
set trunk {}
foreach name {clk_trunk_1_w clk_trunk_1_e clk_trunk_2_0 clk_trunk_2_1 clk_trunk_2_2 clk_trunk_2_3
              clk_tap_0 clk_tap_1 clk_tap_2 clk_tap_3 clk_tap_4 clk_tap_5 clk_tap_6 clk_tap_7
              clk_north_1 clk_north_2 clk_tap_north} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "trim: no trunk cell $name"
    }
    lappend trunk $inst
}

# Each flavour step moves the taps behind a cell by 5 to 11 ps, too coarse
# for swaps tried one at a time. The effect of each swap on all nine taps is
# measured alone, every one of the 2^17 sets of swaps is scored by the sum of
# those effects, and the set with the least spread, then the fewest swaps,
# is applied and measured again.
set lines [list [report_taps before]]
set base [arrivals]
set effects {}
foreach inst $trunk {
    set master [$inst getMaster]
    set other [flavour_of $master]
    if {$other eq "NULL"} {
        error "trim: [$master getName] has no other flavour"
    }
    $inst swapMaster $other
    lappend effects [lmap after [arrivals] before $base {expr {$after - $before}}]
    $inst swapMaster $master
}

# Gray-code walk: each step swaps one cell, so the taps change by its effect.
set count [llength $trunk]
set current $base
set best [list [spread_of $base] 0 0]
set code 0
for {set step 1} {$step < (1 << $count)} {incr step} {
    set bit 0
    while {!(($step >> $bit) & 1)} {
        incr bit
    }
    set code [expr {$code ^ (1 << $bit)}]
    set sign [expr {($code >> $bit) & 1 ? 1.0 : -1.0}]
    set current [lmap value $current effect [lindex $effects $bit] {expr {$value + $sign * $effect}}]
    set value [spread_of $current]
    set swaps [popcount $code]
    if {$value < [lindex $best 0] - 0.01 || (abs($value - [lindex $best 0]) <= 0.01 && $swaps < [lindex $best 1])} {
        set best [list $value $swaps $code]
    }
}
lassign $best predicted swaps code
for {set bit 0} {$bit < $count} {incr bit} {
    if {($code >> $bit) & 1} {
        set inst [lindex $trunk $bit]
        set other [flavour_of [$inst getMaster]]
        $inst swapMaster $other
        puts "trim: [$inst getName] to [$other getName]"
    }
}
lappend lines [format "trim: %d swaps, predicted spread %.1f ps" $swaps $predicted]
lappend lines [report_taps trimmed]
foreach inst $trunk {
    lappend lines "trim: [$inst getName] [[$inst getMaster] getName]"
}

set channel [open $build/trim_taps.txt w]
puts $channel [join $lines \n]
close $channel

# Extraction drops the router's patches from the wires in memory, so the
# trimmed DEF is written by flow/omu/trim_write.tcl from the ECO's DEF.
set channel [open $build/trim_cells.txt w]
foreach inst $trunk {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
