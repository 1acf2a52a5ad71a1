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

# PORT BUDGETS
# The constraints count each port budget from the register nearest the mean
# clock arrival. Sign-off and the hand-off's timing model take that mean over
# the top's own registers, since the tiles are blocks there. Read flat, the
# tiles' registers would take part and move the reference: on grade 19 at SS
# the chosen register sat at 399.3 ps against the top's mean of 432.0 ps. The
# session therefore reads a copy of the constraints in which the reference is
# the top register nearest the mean of the top's registers, so that it times
# the budgets that the hand-off states, with the tiles' own cells and wires.
proc top_mean_arrival {clock} {
    foreach other [all_clocks] {
        if {![$other is_virtual]} {
            set_propagated_clock $other
        }
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_tile* $name]} {
            continue
        }
        set gate 0
        foreach out [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            error "no clock arrival at $name"
        }
        lappend arrivals [list $name $pin [expr {($early + $late) / 2.0}]]
    }
    if {[llength $arrivals] == 0} {
        error "top_mean_arrival: [llength $arrivals] top registers on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 2}]] / [llength $arrivals]}]
    set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 2] - $mean)}] {*}$entry}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin time
    puts [format "budget reference %s: %s at %.1f ps, top mean %.1f ps over %d registers" \
        $clock $name $time $mean [llength $arrivals]]
    return [list -clock $clock -reference_pin $pin]
}

set source [open $sdc]
set text [read $source]
close $source
set calls [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
if {$calls == 0} {
    error "$sdc takes no port budget from at_mean_arrival"
}
set copy_name [file rootname $::env(REPORT)].sdc
set copy [open $copy_name w]
puts -nonewline $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $copy_name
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
