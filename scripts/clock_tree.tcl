source scripts/flat_design.tcl

set max_tap_spread 10.0
set failures 0
set summary {}

proc note {line} {
    global summary
    lappend summary $line
    puts $line
}

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        note "PASS $message"
    } else {
        note "FAIL $message"
        incr failures
    }
}

proc arrival {pin} {
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        error "no clock arrival at $pin"
    }
    return $time
}

proc spread {times} {
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc mean {times} {
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# REGISTER LATENCIES
# Late rising arrival at each flop's clock pin. Clock gates are left out, as
# they sit above their flops on the tree.
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set level [expr {[regexp {^(u_tile[0-7])/} $name -> tile] ? $tile : "top"}]
        lappend latency([get_name $clock],$level) [arrival $pin]
    }
}

# TOP LEVEL
foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
    if {[info exists latency($clock,top)]} {
        set times $latency($clock,top)
        note [format "top %s: %d flops, insertion mean %.1f max %.1f ps, skew %.1f ps" \
            $clock [llength $times] [mean $times] [tcl::mathfunc::max {*}$times] [spread $times]]
    }
}

# TAPS AND TILE PINS
# The column taps and the north taps are held within 10 ps of each other,
# and the tiles' clock pins with them, since each column tap drives its tile.
set taps {}
foreach name {0 1 2 3 4 5 6 7 north_0 north_1 north_2 north_3} {
    lappend taps [arrival clk_tap_$name/Y]
}
check {[spread $taps] <= $max_tap_spread} [format "clock taps %s ps, spread %.1f ps, limit %.1f" \
    [join [lmap time $taps {format %.1f $time}] " "] [spread $taps] $max_tap_spread]

set pins {}
foreach tile $tiles {
    lappend pins [arrival $tile/clk]
}
check {[spread $pins] <= $max_tap_spread} [format "tile clk pins %s ps, spread %.1f ps, limit %.1f" \
    [join [lmap time $pins {format %.1f $time}] " "] [spread $pins] $max_tap_spread]

# TILE LEVEL
# Insertion inside a tile counts from its clk pin.
set band [mean $latency(clk,top)]
foreach tile $tiles pin $pins {
    if {![info exists latency(clk,$tile)]} {
        error "no flops on clk in $tile"
    }
    set times [lmap time $latency(clk,$tile) {expr {$time - $pin}}]
    note [format "%s: %d flops, insertion from its clk pin mean %.1f max %.1f ps, skew %.1f ps, top flops' mean %+.1f ps from its own" \
        $tile [llength $times] [mean $times] [tcl::mathfunc::max {*}$times] [spread $times] [expr {$band - $pin - [mean $times]}]]
}

note "clock tree $mode $corner: $failures failed"
set channel [open $::env(REPORT) w]
puts $channel [join $summary \n]
close $channel
exit [expr {$failures ? 1 : 0}]
