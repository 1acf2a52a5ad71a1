source scripts/write_netlist.tcl

# PARASITICS
# Routed wires are extracted with the kit's rules. A layout without them, as
# before routing, gets estimates from the placement, with the clock on M5.
# Nets of an ideal clock get no estimate, so the clocks are propagated first.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF)
} else {
    source flow/lib/platform.tcl
    read_platform 0
    if {$::env(LEVEL) eq "omu"} {
        read_liberty $tile_views/omu_tile_ss.lib
    }
    set_platform_rules
    set ::clock_tree_built 1
    set constraints [expr {[info exists ::env(SDC_LEVEL)] ? $::env(SDC_LEVEL) : $::env(LEVEL)}]
    read_sdc constraints/$constraints.func.sdc
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(SPEF)
}
puts "[expr {$routed ? "extracted" : "estimated"}] parasitics in $::env(SPEF)"
