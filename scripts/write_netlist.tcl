set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/omu_tile/views"}]
if {$::env(LEVEL) eq "omu"} {
    read_lef $tile_views/omu_tile.lef
}
read_def $::env(DEF)

# Taps, fill and decap have no function and no model.
set physical {}
foreach master [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
    }
}
foreach master [[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(OUT)
