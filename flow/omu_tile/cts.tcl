source flow/omu_tile/setup.tcl

read_platform 0 {SS FF}
read_db $build/place.odb
set_platform_rules
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK TREE
# The tree is estimated on M5, which it is routed on, not on the platform's
# mean clock wire, which is more than twice as resistive.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -max_skew 20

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
