source flow/omu_tile/setup.tcl
source flow/lib/gate.tcl

read_platform 0
read_db $build/place.odb

foreach sdc [list $func_sdc constraints/$level.shift.sdc] {
    read_sdc_strict $sdc
    check_constrained
}
check_placement
check_blocks
check_supplies {VDD VSS}
puts "gate: $level placement passed"
