source flow/lib/platform.tcl
source flow/lib/scan.tcl

set build $::env(BUILD)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "omu"}]
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/omu_tile/views"}]
source flow/levels.tcl
set func_sdc constraints/[level_setting constraints $level].func.sdc
set tiles [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile $index}]

proc read_tile_views {lef {corners SS}} {
    global tile_views
    if {$lef} {
        read_lef $tile_views/omu_tile.lef
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$option $tile_views/omu_tile_[string tolower $corner].lib
    }
}
