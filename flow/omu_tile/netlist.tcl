source flow/omu_tile/setup.tcl

read_platform 0
read_db $build/place.odb

# Tap cells have no function and no timing model, so they are left out.
set taps {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match TAPCELL* [$master getName]]} {
            lappend taps [$master getName]
        }
    }
}
write_verilog -remove_cells $taps $build/place.v
