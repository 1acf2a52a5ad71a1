source flow/omu/setup.tcl

read_platform 0 {SS FF}
read_tile_views 0 {SS FF}
read_db $build/cts.odb
set_platform_rules
set ::clock_tree_built 1
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# GLOBAL ROUTE AND REPAIR
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt
# Fill and decap in both flavours, as SLVT cells need SLVT implant beside them.
set fillers {}
foreach flavor {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement

report_stage route $build
write_db $build/route.odb
write_def $build/route.def
