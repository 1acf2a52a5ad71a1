source flow/omu/setup.tcl

# The abstract is taken from the signed-off DEF, the final layout.
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build/views"}]

read_platform 1
read_tile_views 1
read_def $build/final.def
set_platform_rules

# HAND-OFF VIEWS
file mkdir $out
write_abstract_lef -bloat_occupied_layers $out/omu.lef
