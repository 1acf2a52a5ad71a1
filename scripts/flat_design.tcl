source flow/lib/platform.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set tiles [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile $index}]
set level [expr {[info exists ::env(SDC_LEVEL)] ? $::env(SDC_LEVEL) : "omu"}]
set sdc constraints/$level.$mode.sdc
foreach file [list $::env(TILE_NETLIST) $::env(TOP_NETLIST) $::env(TILE_SPEF) $::env(TOP_SPEF) $sdc] {
    if {![file readable $file]} {
        error "missing $file"
    }
}

# DESIGN
# The top links the tile's netlist into every copy, so paths run through the
# tiles' own cells and wires rather than their timing views. A SPEF read into
# one copy needs the hierarchy kept.
read_platform 1 $corner
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier omu

foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
read_spef $::env(TOP_SPEF)

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A tile that failed to link or a mode without clocks would time nothing and
# pass, so both stop the check.
foreach tile $tiles {
    if {[llength [get_cells -quiet $tile/*]] == 0} {
        error "$tile has no cells after linking"
    }
}
set registers [llength [all_registers]]
if {[llength [all_clocks]] == 0 || $registers < 1000} {
    error "$registers registers, [llength [all_clocks]] clocks: nothing to time"
}

# A SPEF of another netlist is read with warnings only, so the drivers left
# without parasitics are bounded. Unused outputs make up the few that remain
# where netlist and SPEF match.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
}
set nets [llength [get_nets -hierarchical *]]
if {$unannotated > 0.01 * $nets} {
    error "$unannotated of $nets nets have no parasitics"
}
