source flow/omu/setup.tcl

if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set corner $::env(VIEW_CORNER)
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build/views"}]
set work [expr {[info exists ::env(VIEW_WORK)] ? $::env(VIEW_WORK) : $out}]
set name omu_[string tolower $corner]

# SIGNED-OFF LAYOUT
# One corner a session, so the fast model keeps its own clock-to-output.
read_platform 1 $corner
read_tile_views 1 $corner
read_def $build/final.def
set_platform_rules
read_spef $::env(PARASITICS)/$corner.spef

# CONSTRAINTS FOR THE MODEL
# No port drivers, because a driving cell would be counted into every arc.
# scan_en is held low as in the functional mode, while test_mode and the scan
# outputs are freed so that the chip can time its shift mode on the model.
file mkdir $out $work
set source [open $func_sdc]
set copy [open $work/$name.model.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $work/$name.model.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins u_tile*/scan_out*]

# TIMING MODEL
foreach clock {clk pclk} {
    puts [format "insertion %s %s mean %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
write_timing_model -library_name $name $out/$name.lib
