source flow/lib/platform.tcl
source flow/lib/scan.tcl

set build $::env(BUILD)
set func_sdc constraints/omu_tile.func.sdc
