# TAP TRIM, ONE CORNER
# Reads the closing route's DEF in OpenROAD, extracts it as sign-off does and
# measures, at one corner, the twelve tap arrivals and how each trunk cell's
# other flavour moves them. flow/omu/trim_choose.py then takes the swaps that
# hold the taps closest at SS, TT and FF together. The flavours share one
# layout, so no wire moves and nothing is routed again.
source flow/omu/setup.tcl

set corner $::env(CORNER)
read_platform 1 $corner
read_tile_views 1 $corner
read_def $build/close.def
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir $build/trim
write_spef $build/trim/$corner.spef
read_spef $build/trim/$corner.spef

set taps [lsort [lmap cell [get_cells clk_tap_*] {get_full_name $cell}]]
if {[llength $taps] != 12} {
    error "trim: [llength $taps] taps, not 12"
}
proc arrivals {} {
    global taps
    return [lmap tap $taps {format %.3f [get_property [get_pins $tap/Y] arrival_max_rise]}]
}

# The other flavour of a trunk cell, or nothing where the kit has none.
proc flavour_of {master} {
    set name [$master getName]
    if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} other] == 0} {
        regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} other
    }
    return [[ord::get_db] findMaster $other]
}

# EFFECTS
set block [ord::get_db_block]
set channel [open $build/trim/$corner.txt w]
puts $channel "taps $taps"
puts $channel "base - [arrivals]"
foreach name [lsort [lmap cell [get_cells {clk_trunk_* clk_north_* clk_tap_*}] {get_full_name $cell}]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set other [flavour_of $master]
    if {$other eq "NULL"} {
        error "trim: [$master getName] has no other flavour"
    }
    $inst swapMaster $other
    puts $channel "$name [$other getName] [arrivals]"
    $inst swapMaster $master
}
close $channel
