# DESIGN
# The top across the hierarchy, as the flat check reads it, or the tile alone.
if {$::env(GAP_LEVEL) eq "tile"} {
    source flow/lib/platform.tcl
    set mode $::env(MODE)
    set corner $::env(CORNER)
    set sdc constraints/$::env(SDC_LEVEL).$mode.sdc
    read_platform 1 $corner
    read_verilog $::env(TILE_NETLIST)
    link_design omu_tile
    read_spef $::env(TILE_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    source scripts/flat_design.tcl
}

# FAILING ENDPOINTS
# One line per endpoint under zero slack: slack in ps, check, start and end.
set channel [open $::env(REPORT) w]
set count 0
foreach check {max min} {
    foreach path [find_timing_paths -path_delay $check -group_path_count 500000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $channel [format "%.1f %s %s %s" $slack $check $start $end]
        incr count
    }
}
close $channel
puts "gap: $count failing endpoints, setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout}
