source flow/omu/setup.tcl
source tools/edits.tcl

read_platform 0 {SS FF}
read_tile_views 0 {SS FF}
read_db $build/route.odb
set_platform_rules
set ::clock_tree_built 1
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

# TAPS
# The trunk matches by construction and is not sized here, since a size that
# balances the taps at one corner unbalances them at another.
proc report_taps {label} {
    set arrivals [lmap pin [get_pins clk_tap_*/Y] {get_property $pin arrival_max_rise}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts "eco: $label taps [lmap value $arrivals {format %.1f $value}], spread [format %.1f $spread] ps"
}
report_taps routed

# HOLD ON EXTRACTED WIRES
# The routing stage repaired hold with 10 ps to spare on estimated wires;
# here a margin of 2 ps mends the ends that extraction moves below zero. A
# margin of 5 ps took 928 buffers, whose detailed route had not closed after
# 35 minutes, with 5 to 15 violations left at each restart (top run 2).
edits_begin
repair_timing -hold -hold_margin 2
edits_finish $rules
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
