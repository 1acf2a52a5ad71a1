source flow/lib/platform.tcl
source flow/lib/scan.tcl

set build $::env(BUILD)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "omu_tile"}]
set func_sdc constraints/$level.func.sdc
source flow/levels.tcl
