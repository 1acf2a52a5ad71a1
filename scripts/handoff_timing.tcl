source flow/lib/platform.tcl

set level $::env(LEVEL)
set constraints [expr {[info exists ::env(SDC_LEVEL)] ? $::env(SDC_LEVEL) : $level}]
set mode $::env(MODE)
set out $::env(OUT)
set corners {SS TT FF}

# SIGNED-OFF LAYOUT AT EVERY CORNER
read_platform 1 $corners
if {$level eq "omu"} {
    read_lef $::env(TILE_VIEWS)/omu_tile.lef
    foreach corner $corners {
        read_liberty -corner $corner $::env(TILE_VIEWS)/omu_tile_[string tolower $corner].lib
    }
}
read_def $::env(DEF)
set_platform_rules
foreach corner $corners {
    read_spef -corner $corner $::env(PARASITICS)/$corner.spef
}

# SELF-CONTAINED MODE CONSTRAINTS
# The port budgets resolve to the register whose clock arrival lies nearest
# the mean at all three corners together, and are written against that pin.
set ::clock_tree_built 1
read_sdc constraints/$constraints.$mode.sdc
file mkdir $out
write_sdc -digits 6 $out/$level.$mode.sdc

# INSERTION DELAY AND NETLISTS
# Taken once, in the functional session. Taps, fill and decap have no
# function, so the logical netlist leaves them out, and the one with supplies
# keeps every cell, as LVS needs.
if {$mode eq "func"} {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        foreach corner $corners {
            puts [format "insertion %s %s %s mean %.1f ps" $level $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }

    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$level.v
    write_verilog -include_pwr_gnd $out/$level.pg.v
}
