source flow/omu/setup.tcl

read_platform 0
read_tile_views 0
read_db $build/floorplan.odb
set_platform_rules
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.7

# SCAN CHAINS
# Chains 0 to 31 run inside the tiles: scan_in[4t+c] already reaches chain c of
# u_tile t, and its scan output is joined to scan_out[4t+c] here. Chains 32 to
# 36 take the top's clk flops, split by x into five strips, and chain 37 the
# pclk flops.
set index 0
foreach tile $tiles {
    for {set chain 0} {$chain < 4} {incr chain} {
        join_block_scan_output $tile scan_out\[$chain\] scan_out\[$index\]
        incr index
    }
}
set chains {}
set index 32
foreach flops [order_scan_chains [scan_flops clk] 5] {
    stitch_scan_chain scan_in\[$index\] scan_out\[$index\] $flops
    lappend chains [list scan_in\[$index\] scan_out\[$index\] $flops]
    incr index
}
set flops [lindex [order_scan_chains [scan_flops pclk] 1] 0]
stitch_scan_chain scan_in\[37\] scan_out\[37\] $flops
lappend chains [list scan_in\[37\] scan_out\[37\] $flops]
write_scan_chains $build/scan_chains.txt $chains

# The chain output gates are new cells: join their supply pins.
global_connect

# REPAIR AND LEGALIZATION
# Every port that switches gets its own buffer at the edge.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [level_setting setup_margin 0]
detailed_placement
check_placement
estimate_parasitics -placement

report_stage place $build
write_db $build/place.odb
write_def $build/place.def
