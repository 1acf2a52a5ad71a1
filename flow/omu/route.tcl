source flow/omu/setup.tcl
source tools/nets.tcl
source tools/repair.tcl

read_platform 0 {SS FF}
read_tile_views 0 {SS FF}
read_db $build/cts.odb
set_platform_rules
set ::clock_tree_built 1
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# CLOCK TRUNK
# Left to itself the router put some trunk arms on M4 and others on M6, whose
# resistance differs by 70%, and the taps of the routed top spread by 17.5 ps
# (top run 4, first route). Every trunk net now keeps to M6 and M7, and the
# nets of one level keep to one length. An empty track on each side of every
# trunk wire keeps its capacitance from depending on how busy its band is:
# with the default spacing the arms along the south band took 32 to 37 ps,
# the north arm in its channel 16 ps (top run 4, second route).
create_ndr -name trunk -spacing {M6 0.096 M7 0.096}
foreach net [get_nets {clk_root_*_out clk_trunk_*_out clk_north_*_out}] {
    assign_ndr -ndr trunk -net [get_full_name $net]
}
set levels [list [get_nets clk_root_*_out] [get_nets {clk_trunk_1_*_out clk_north_1_out}] \
    [get_nets {clk_trunk_2_*_out clk_north_2_*_out}]]
foreach nets $levels {
    keep_net_layers $nets M6-M7
    match_net_lengths $nets 1.0
}

# GLOBAL ROUTE AND REPAIR
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
repair_setup [level_setting setup_margin 0] [level_setting failing_paths_only 0]
hold_repair 10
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
