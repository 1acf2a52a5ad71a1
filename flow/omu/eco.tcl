source flow/omu/setup.tcl
source tools/edits.tcl
source flow/omu/ports.tcl

read_platform 0 {SS FF}
read_tile_views 0 {SS FF}
read_db $build/route.odb
set_platform_rules
set ::clock_tree_built 1
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

# TAPS
# The trunk matches by construction and is not sized here, since a size that
# balances the taps at one corner unbalances them at another.
proc report_taps {label} {
    set arrivals [lmap pin [get_pins clk_tap_*/Y] {get_property $pin arrival_max_rise}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts "eco: $label taps [lmap value $arrivals {format %.1f $value}], spread [format %.1f $spread] ps"
}
report_taps routed

# HOLD CELLS ON SETUP PATHS
# Hold repair before the route puts its delay cells where the hold paths of
# several inputs meet, and some of them stand on a path that the route then
# leaves short of setup, where setup repair cannot reach them. On revision
# 1.1's top, three HB3 cells in front of u_fill_return.valid_q[7] gave that
# end 47 ps of hold at FF and left its setup at -6.9 ps at sign-off. Where a level asks for it, each hold cell on
# the worst path to an end under the setup margin steps down one size at a
# time (the last step to BUFx2) while the hold slack through it stays above
# HOLD_KEEP ps and the end's setup slack grows. This runs ahead of the
# setup repair below, which then takes the rest.
set hold_keep [level_setting hold_trim_keep {}]
if {$hold_keep ne ""} {
    set steps {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    unset_dont_use [get_lib_cells [lrange $steps 0 end-1]]
    set trimmed 0
    edits_begin
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max [level_setting routed_setup_margin 0]] {
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property [get_property $cell liberty_cell] name]
            set at [lsearch -exact $steps $master]
            if {$at < 0 || $at == [llength $steps] - 1} continue
            while {$at < [llength $steps] - 1} {
                set setup [get_property $end slack_max]
                replace_cell $cell [lindex $steps [expr {$at + 1}]]
                if {[get_property $pin slack_min] < $hold_keep || [get_property $end slack_max] <= $setup} {
                    replace_cell $cell [lindex $steps $at]
                    break
                }
                incr at
                incr trimmed
            }
        }
    }
    edits_finish $rules
    set_dont_use [get_lib_cells [lrange $steps 0 end-1]]
    puts "eco: $trimmed size steps down on hold cells, setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps"
}

# DETOURS
# The route of a few changed nets can go a long way round where the north
# band is full. On revision 1.1's eco1 top 6, two nets of the setup repair
# and two of the slew step ran down the centre channel on M7 and back, up to
# 270 um beyond their pins, and sign-off read 3.574 ns of slew at
# slew_eco27388/A; the slew step's last round had made them and did not look
# again. With their wires removed and routed again on that ECO database,
# that pin read 25 ps and the other loads under 213 ps (eco1 detour test).
# Where a level asks for it (reroute_detours), every signal net whose wire
# is longer than 1.5 times its pins' half perimeter plus 60 um is routed
# again, after the setup repair, before each round of the slew step and
# after the last one.
set detour_check [level_setting reroute_detours 0]
proc detoured_nets {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set length [expr {double([$wire getLength]) / $units}]
        if {$length < 60} continue
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {[llength $xs] == 0} continue
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
        if {$length > 1.5 * $span + 60} {
            lappend found $net
        }
    }
    return $found
}

proc reroute_detours {rules label} {
    set nets [detoured_nets]
    puts "eco: $label, [llength $nets] detoured nets"
    if {[llength $nets] == 0} return
    edits_begin
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    edits_finish $rules
    puts "eco: $label, [llength [detoured_nets]] detoured nets after their route again"
}

# SETUP ON EXTRACTED WIRES
# A level whose route ends near zero slack is repaired here on the extracted
# wires, with a margin for the hold buffers that follow. The repaired cells
# and their nets are placed and routed again, the other wires stay. The port
# buffers that earlier repairs took out come back first, as the close stage
# would add them after this repair.
set routed_setup_margin [level_setting routed_setup_margin {}]
if {$routed_setup_margin ne ""} {
    restore_port_buffers eco
    for {set pass 1} {$pass <= [level_setting routed_setup_passes 1]} {incr pass} {
        puts "eco: pass $pass, routed setup WNS [format %.1f [worst_slack -max]] ps"
        edits_begin
        repair_timing -setup -setup_margin $routed_setup_margin
        edits_finish $rules
        puts "eco: pass $pass, repaired setup WNS [format %.1f [worst_slack -max]] ps"
    }
    if {$detour_check} {
        reroute_detours $rules "setup repair"
        puts "eco: setup WNS [format %.1f [worst_slack -max]] ps"
    }
}

# HOLD ON EXTRACTED WIRES
# The routing stage repaired hold with 10 ps to spare on estimated wires;
# here a margin of 2 ps mends the ends that extraction moves below zero. A
# margin of 5 ps took 928 buffers, whose detailed route had not closed after
# 35 minutes, with 5 to 15 violations left at each restart (top run 2).
edits_begin
hold_repair 2
edits_finish $rules
report_taps repaired

# SLEW ON LONG NETS
# repair_design on the extracted wires of the routed top found 68 slew
# violations but inserted 4,649 buffers and resized 2,250 cells, and the
# detailed route then stopped with 4,507 violations and setup at -10.2 ps
# (top run 2), as it also buffers against crosstalk. Here only the long
# nets are mended. On top run 4's first sign-off, four loads in the north
# band missed the 320 ps slew limit at SS (worst 388.9 ps at load_slew8885/A,
# at the end of a 156 um wire from a BUFx2); the extraction here reads them
# some 6% slower, 414.6 ps. A larger driver alone took that one to 341.5 ps,
# since most of it is the wire's own. So each net over 40 um whose slowest
# load reads over SLEW_FLOOR gets a buffer halfway along, between its driver
# and its slow loads, which it then drives, in up to SLEW_ROUNDS rounds
# (two unless the level sets more).
set slew_floor [level_setting slew_floor 290.0]
proc slow_loads {floor} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire getLength] < 40 * $units} continue
        set slow {}
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
            if {$slew > $floor} {
                lappend slow [get_full_name $pin]
            }
        }
        if {[llength $slow] > 0} {
            dict set found [$net getName] $slow
        }
    }
    return $found
}

proc pin_location {name} {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# A level may give SLEW_SEGMENT, in um: a slow net then gets one buffer for
# each such length between its driver and its slow loads, evenly spaced and
# chained, in place of the single one halfway. On the grade's top run 17, a
# scan output still reached its port buffer over 291 um after four rounds of
# halving, and sign-off read 337 ps of slew there.
set slew_segment [level_setting slew_segment {}]
proc driver_instance {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "eco: the net at $pin has [llength $driver] drivers"
    }
    return [get_full_name [get_cells -of_objects $driver]]
}

for {set round 1} {$round <= [level_setting slew_rounds 2]} {incr round} {
    if {$detour_check} {
        reroute_detours $rules "slew round $round"
    }
    set slow [slow_loads $slew_floor]
    puts "eco: round $round, [dict size $slow] nets with loads over $slew_floor ps of slew"
    if {[dict size $slow] == 0} break
    edits_begin
    dict for {net pins} $slow {
        set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "eco: net $net has [llength $driver] drivers"
        }
        lassign [pin_location [get_full_name $driver]] dx dy
        set lx 0.0
        set ly 0.0
        foreach pin $pins {
            lassign [pin_location $pin] x y
            set lx [expr {$lx + $x / [llength $pins]}]
            set ly [expr {$ly + $y / [llength $pins]}]
        }
        set count 1
        if {$slew_segment ne ""} {
            set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
            set count [expr {max(1, int(ceil($distance / $slew_segment)) - 1)}]
        }
        # The buffer nearest the loads first, then each one before it.
        set loads $pins
        for {set k $count} {$k >= 1} {incr k -1} {
            if {$count == 1} {
                set location [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
            } else {
                set share [expr {double($k) / ($count + 1)}]
                set location [list [expr {$dx + ($lx - $dx) * $share}] [expr {$dy + ($ly - $dy) * $share}]]
            }
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $loads] \
                -location $location -buffer_name slew_eco -net_name slew_eco
            set loads [list [driver_instance [lindex $loads 0]]/A]
        }
    }
    edits_finish $rules
}
if {$detour_check} {
    reroute_detours $rules "slew step"
    puts "eco: after the slew step, [dict size [slow_loads $slew_floor]] nets with loads over $slew_floor ps of slew"
}

# HOLD AT THE PORT SLICES
# The hit ports' minimum input delay counts from the register nearest the
# mean clock arrival, whose early arrival lies some 75 ps before the late one
# of the port-slice flops in the east band, so the shortest port paths there
# need that much wire and cells. On the layout of top trial 4d the repair above
# took back its only move, finding no room in the rows, and left 19 ends of
# column 7's port slice under its margin, the worst at -11.9 ps at SS. Each end
# still under HOLD_FLOOR gets one buffer in front of its load pins, placed at
# the first load, in up to two rounds; on that layout one round mended all
# (worst +1.9 ps with a floor of 2 ps).
set hold_floor 5.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 2} {incr round} {
    set loads {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $hold_floor] {
        set pin [get_property $path endpoint]
        set net [get_nets -of_objects $pin]
        if {[llength $net] != 1} {
            error "eco: no single net at [get_full_name $pin]"
        }
        dict lappend loads [get_full_name $net] [get_full_name $pin]
    }
    puts "eco: round $round, [dict size $loads] nets with ends under $hold_floor ps of hold"
    if {[dict size $loads] == 0} break
    edits_begin
    dict for {net pins} $loads {
        set inst [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getInst]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pins] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name hold_eco -net_name hold_eco
    }
    edits_finish $rules
}
puts "eco: worst hold [format %.1f [worst_slack -min]] ps"

# FILL
set fillers {}
foreach flavor {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fillers
global_connect
check_placement

report_stage eco $build
write_db $build/eco.odb
write_def $build/eco.def
