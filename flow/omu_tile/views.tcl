source flow/omu_tile/setup.tcl

set corner $::env(VIEW_CORNER)
read_platform 0 $corner
read_db $build/route.odb
set_platform_rules

# CONSTRAINTS FOR THE VIEWS
# The views are timed without port drivers, because a driving cell would be
# counted into every arc of the model and the top drives the pins itself. They
# hold scan_en low as the functional mode does, but free test_mode, so that
# the scan outputs keep their arcs for the top's shift mode.
file mkdir $build/views
set source [open $func_sdc]
set copy [open $build/views/omu_tile.views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $build/views/omu_tile.views.sdc
unset_case_analysis [get_ports test_mode]

# PARASITICS
# The views are taken from the routed tile, so the top balances its tree to
# the tile's real insertion delay.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# ABSTRACT AND TIMING VIEWS
set name omu_tile_[string tolower $corner]
write_timing_model -library_name $name $build/views/$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/omu_tile.lef
}
