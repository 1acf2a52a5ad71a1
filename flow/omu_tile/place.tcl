source flow/omu_tile/setup.tcl

read_platform 0
read_db $build/floorplan.odb
set_platform_rules
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.7

# SCAN CHAINS
# Four chains of equal length, each over a quarter of the tile's width.
set chains {}
set index 0
foreach flops [order_scan_chains [scan_flops] 4] {
    stitch_scan_chain scan_in\[$index\] scan_out\[$index\] $flops
    lappend chains [list scan_in\[$index\] scan_out\[$index\] $flops]
    incr index
}
write_scan_chains $build/scan_chains.txt $chains

# The chain output gates are new cells: join their supply pins.
global_connect

# REPAIR AND LEGALIZATION
# Every port that switches gets its own buffer at the edge.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

report_stage place $build
write_db $build/place.odb
write_def $build/place.def
