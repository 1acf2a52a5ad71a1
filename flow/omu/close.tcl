source flow/omu/setup.tcl
source tools/edits.tcl
source flow/omu/ports.tcl

read_platform 0 {SS FF}
read_tile_views 0 {SS FF}
read_db $build/eco.odb
set_platform_rules
set ::clock_tree_built 1
read_mode_constraints $func_sdc

# PORT BUFFERS
# Timing repair in placement took out the buffer of hit_valid[0] (top run 2).
restore_port_buffers close

# CLOSING ROUTE
# The ECO's detailed route of the hold buffers can end with a few shorts where
# more nets than tracks meet (five where the fill data bus entered tiles 3 and 4
# beside the former single north tap, top run 2), and further calls of the router
# from those wires do not open them. Here the router first lists what is left;
# then, up to three times, the wires of every net that the list names are
# removed and the router runs again, which lets those nets take other tracks.
set block [ord::get_db_block]
set report $build/close_drc.rpt
file delete $report
detailed_route -check_only -output_drc $report
for {set call 1} {$call <= 3} {incr call} {
    if {![file exists $report]} {
        error "close: the router wrote no report"
    }
    if {[file size $report] == 0} break
    set channel [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    set removed 0
    foreach word $names {
        set net [$block findNet [string range $word 4 end]]
        if {$net eq "NULL"} {
            error "close: no net [string range $word 4 end]"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "close: call $call, wires of $removed nets removed"
    detailed_route -output_drc $report
}
puts "close: [expr {[file size $report] == 0 ? "no violation" : "violations"} ] left"

# FILL
# The port buffers' placement takes all fill and decap out, so they go back
# once the route is closed, in both flavours as in the ECO.
set fillers {}
foreach flavor {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
report_stage close $build
write_db $build/close.odb
write_def $build/close.def
