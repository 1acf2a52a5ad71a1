set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/omu_tile/views"}]
set constraints [expr {[info exists ::env(SDC_LEVEL)] ? $::env(SDC_LEVEL) : "omu"}]
read_lef $tile_views/omu_tile.lef
set corner $::env(CORNER)
foreach group {SEQ_LVT_@_nldm_220123.lib AO_LVT_@_nldm_211120.lib.gz INVBUF_LVT_@_nldm_220122.lib.gz
               OA_LVT_@_nldm_211120.lib.gz SIMPLE_LVT_@_nldm_211120.lib.gz
               AO_SLVT_@_nldm_211120.lib.gz INVBUF_SLVT_@_nldm_220122.lib.gz
               OA_SLVT_@_nldm_211120.lib.gz SIMPLE_SLVT_@_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $corner] $group]
}
read_liberty $tile_views/omu_tile_[string tolower $corner].lib
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc constraints/$constraints.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/checks/taps"}]
file mkdir $work
write_spef $work/$corner.spef
read_spef $work/$corner.spef

# TAP SPREAD
# Arrival of the clock at the output of each column tap and north tap on the
# routed wires, at one corner a session. The plan allows 10 ps between the
# earliest and the latest.
set arrivals {}
foreach tap [lsort [lmap cell [get_cells clk_tap_*] {get_full_name $cell}]] {
    set arrival [get_property [get_pins $tap/Y] arrival_max_rise]
    puts [format "%-14s %6.1f ps" $tap $arrival]
    lappend arrivals $arrival
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
if {[llength $arrivals] != 12 || $spread > 10.0} {
    puts [format "FAIL %s: %d taps, spread %.1f ps" $corner [llength $arrivals] $spread]
    exit 1
}
puts [format "PASS %s: 12 taps, spread %.1f ps" $corner $spread]
