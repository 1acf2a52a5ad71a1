source flow/omu/setup.tcl

read_platform 0 {SS FF}
read_tile_views 0 {SS FF}
read_db $build/place.odb
set_platform_rules
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree is estimated on M5, which it is routed on, not on the platform's
# mean clock wire, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# GEOMETRY
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]
set halo [expr {2 * $row_height}]
set pins {}
foreach tile $tiles {
    set inst [$block findInst $tile]
    set box [[$inst findITerm clk] getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set box [$inst getBBox]
    set tile_bottom [expr {double([$box yMin]) / $units}]
    set tile_top [expr {double([$box yMax]) / $units}]
}
set column_pitch [expr {([lindex $pins end] - [lindex $pins 0]) / ([llength $tiles] - 1)}]
set middle [expr {([lindex $pins 0] + [lindex $pins end]) / 2}]
set trunk_y [expr {$tile_bottom - $halo - 3 * $row_height}]
set north_y [expr {$tile_top + $halo + 14 * $row_height}]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A clock cell centred on x, y.
proc add_clock_cell {name master x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $units - [$cell getWidth] / 2.0)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A clock net from the driver's Y to each load's A.
proc add_clock_net {name driver loads} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        [$load findITerm A] connect $net
    }
    return $net
}

# TRUNK
# Every tap sits behind the same four trunk cells and the same wire: an arm
# of two column pitches from its root, one pitch to the second level and half
# a pitch to the tap, each later driver loaded by two equal arms. The column
# taps lie in the south band under their tiles' clk pins. The north branch takes
# its first arm up the middle channel, whose height plus a short jog west
# makes the same two pitches, and fans out to four taps in the north band, so
# it matches a column branch by construction and at every corner.
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set first_arm [expr {2 * $column_pitch}]
set root_offset 2.0
set north_root_y [expr {$trunk_y - 2 * $row_height}]
set north_x [expr {$middle - ($first_arm - $root_offset - ($north_y - $north_root_y))}]
if {$north_x > $middle} {
    error "clock: the north arm is longer than two column pitches"
}

# The port feeds three roots side by side, one an arm, so that no arm
# shares wire with another.
set first {}
set roots {}
foreach side {w e} offset {-1 1} {
    set root [add_clock_cell clk_root_$side $trunk_cell [expr {$middle + $offset * $root_offset}] $trunk_y]
    set x [expr {$middle + $offset * $first_arm}]
    set driver [add_clock_cell clk_trunk_1_$side $trunk_cell $x $trunk_y]
    add_clock_net clk_root_${side}_out $root [list $driver]
    lappend roots $root
    lappend first [list $driver $x $trunk_y]
}
set root [add_clock_cell clk_root_n $trunk_cell $middle $north_root_y]
set north_first [add_clock_cell clk_north_1 $trunk_cell $north_x $north_y]
add_clock_net clk_root_n_out $root [list $north_first]
lappend roots $root
lappend first [list $north_first $north_x $north_y]
foreach root $roots {
    [$root findITerm A] connect [[$block findBTerm clk] getNet]
}

# Second level and taps. Column taps are named by their tile, north taps
# from west to east.
set tap_keys {}
set north_index 0
set second_index 0
foreach entry $first {
    lassign $entry driver x y
    set north [expr {$y > $tile_top}]
    set loads {}
    set seconds {}
    foreach side {-1 1} {
        set second_x [expr {$x + $side * $column_pitch}]
        set name [expr {$north ? "clk_north_2_[expr {$side < 0 ? "w" : "e"}]" : "clk_trunk_2_$second_index"}]
        if {!$north} {
            incr second_index
        }
        set second [add_clock_cell $name $trunk_cell $second_x $y]
        lappend loads $second
        lappend seconds [list $second $second_x]
    }
    add_clock_net [$driver getName]_out $driver $loads
    foreach pair $seconds {
        lassign $pair second second_x
        set taps_here {}
        foreach side {-1 1} {
            set tap_x [expr {$second_x + $side * $column_pitch / 2}]
            if {$north} {
                set key north_$north_index
                incr north_index
            } else {
                set key [expr {int(round(($tap_x - [lindex $pins 0]) / $column_pitch))}]
            }
            set tap [add_clock_cell clk_tap_$key $tap_cell $tap_x $y]
            set tap_at($key) [list $tap $tap_x $y]
            lappend taps_here $tap
            lappend tap_keys $key
        }
        add_clock_net [$second getName]_out $second $taps_here
    }
}

# BAND ROOTS
# Each tap drives its tile's clk pin, and nothing else but one band root
# beside it, the same cell in every column, so that all tile pins see the
# same load and wire. The band registers hang below the band roots, in trees
# that are built and delayed to the tiles' flops below.
set band_cell BUFx4_ASAP7_75t_L
foreach key $tap_keys {
    lassign $tap_at($key) tap x y
    set band_root($key) [add_clock_cell clk_band_$key $band_cell [expr {$x + 3.0}] $y]
    set loads [list $band_root($key)]
    set net [add_clock_net clk_tap_${key}_out $tap $loads]
    if {[string is integer $key]} {
        [[$block findInst [lindex $tiles $key]] findITerm clk] connect $net
    }
}

# SINKS BY BAND ROOT
# North band registers go to the nearest north root, the others to the
# nearest column root.
set clock_net [[$block findBTerm clk] getNet]
foreach key $tap_keys {
    set sinks($key) {}
}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_root_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best {}
    foreach key $tap_keys {
        if {($y > $tile_top) != [string match north_* $key]} {
            continue
        }
        set distance [expr {abs($x - [lindex $tap_at($key) 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $key]
        }
    }
    lappend sinks([lindex $best 1]) $iterm
}
set band_nets {}
foreach key $tap_keys {
    if {[llength $sinks($key)] == 0} {
        continue
    }
    set net [odb::dbNet_create $block clk_band_${key}_out]
    $net setSigType CLOCK
    [$band_root($key) findITerm Y] connect $net
    foreach iterm $sinks($key) {
        $iterm disconnect
        $iterm connect $net
    }
    lappend band_nets $net
    puts "clock: band root $key drives [llength $sinks($key)] sinks"
}
foreach key $tap_keys {
    if {[llength $sinks($key)] == 0} {
        odb::dbInst_destroy $band_root($key)
        unset band_root($key)
        puts "clock: column $key has no band registers"
    }
}
if {[llength [$clock_net getITerms]] != 3} {
    error "clock: [expr {[llength [$clock_net getITerms]] - 3}] sinks left on the port's net"
}
detailed_placement

# BAND TREES
# The trunk, taps and tile pin nets are fixed, so the tree builder starts at
# the band roots. Listing the band nets with -clk_nets would leave the nets
# behind clock gates without a tree, so the fixed nets bound it instead.
set trunk_cells [get_cells {clk_root_* clk_trunk_* clk_north_* clk_tap_* clk_band_*}]
set_dont_touch $trunk_cells
set_dont_touch [get_nets {clk clk_root_* clk_trunk_* clk_north_* clk_tap_*}]
estimate_parasitics -placement
clock_tree_synthesis -max_skew 20 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# BAND DELAY
# A tile's flops see its clk pin plus the insertion delay that the tile's
# Liberty gives (max_clock_tree_path, rising, at the pin's slew). Each band
# root gets a chain of LVT buffers, the same kind of cell as the tile's own
# tree, so that the mean of its registers lands there; the last cell's size
# takes up the rest. Chains in LVT track the tile's tree across corners,
# which the flat timing check judges at SS and FF.
proc tile_insertion {lib slew} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
        error "clock: no max_clock_tree_path in $lib"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $start [expr {$start + 400}]] -> index]} {
        error "clock: no template $template in $lib"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
    set x0 [lindex $index [expr {$point - 1}]]
    set x1 [lindex $index $point]
    set y0 [lindex $values [expr {$point - 1}]]
    set y1 [lindex $values $point]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Flops below a net, through buffers and clock gates.
proc band_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {*DF*} $master]} {
            lappend flops [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[$inst findITerm Y] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
            set out [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]]
            if {[$out getNet] ne "NULL"} {
                lappend flops {*}[band_flops [$out getNet]]
            }
        }
    }
    return $flops
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set chain_cell BUFx4_ASAP7_75t_L
proc build_chain {key count} {
    global band_root band_chain chain_cell block
    foreach inst $band_chain($key) {
        odb::dbInst_destroy $inst
    }
    set band_chain($key) {}
    set root $band_root($key)
    set out [[$root findITerm Y] getNet]
    for {set index 0} {[set old [$block findNet clk_band_${key}_chain_$index]] ne "NULL"} {incr index} {
        odb::dbNet_destroy $old
    }
    if {$count == 0} {
        [$root findITerm Y] connect [$block findNet clk_band_${key}_out]
        return
    }
    [$root findITerm Y] disconnect
    set location [$root getLocation]
    set driver $root
    for {set index 0} {$index < $count} {incr index} {
        set net [odb::dbNet_create $block clk_band_${key}_chain_$index]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] clk_band_${key}_delay_$index]
        $cell setLocation [lindex $location 0] [lindex $location 1]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend band_chain($key) $cell
        set driver $cell
    }
    [$driver findITerm Y] connect [$block findNet clk_band_${key}_out]
}

set tile_lib $tile_views/omu_tile_ss.lib
unset_dont_touch [get_cells clk_band_*]
set keys [array names band_root]
foreach key $keys {
    set band_chain($key) {}
    set flops($key) [band_flops [$block findNet clk_band_${key}_out]]
}
estimate_parasitics -placement
set pin_arrivals [lmap tile $tiles {get_property [get_pins $tile/clk] arrival_max_rise}]
if {[catch {get_property [get_pins [lindex $tiles 3]/clk] slew_max_rise} pin_slew] || ![string is double -strict $pin_slew]} {
    error "clock: no slew at the tile clk pin: $pin_slew"
}
set insertion [tile_insertion $tile_lib $pin_slew]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
puts [format "clock: tile insertion %.1f ps at %.1f ps slew" $insertion $pin_slew]
foreach key $keys {
    set pin [expr {[string is integer $key] ? [lindex $pin_arrivals $key] : $pin_mean}]
    set target($key) [expr {$pin + $insertion}]
}

# Length first, from the delay that one chain cell adds, then once more.
set step 0.0
foreach key $keys {
    set before($key) [mean_arrival $flops($key)]
}
foreach key $keys {
    build_chain $key 1
}
estimate_parasitics -placement
foreach key $keys {
    set step [expr {$step + [mean_arrival $flops($key)] - $before($key)}]
}
set step [expr {$step / [llength $keys]}]
for {set pass 0} {$pass < 2} {incr pass} {
    foreach key $keys {
        set length [llength $band_chain($key)]
        set error [expr {$target($key) - [mean_arrival $flops($key)]}]
        set length [expr {max(0, $length + int(round($error / $step)))}]
        build_chain $key $length
    }
    estimate_parasitics -placement
}

# Last cell's size, tried on all roots at once since the trees are apart.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
foreach key $keys {
    set best_size($key) {}
}
foreach size $sizes {
    foreach key $keys {
        if {[llength $band_chain($key)]} {
            [lindex $band_chain($key) end] swapMaster [[ord::get_db] findMaster $size]
        }
    }
    foreach key $keys {
        set error [expr {abs([mean_arrival $flops($key)] - $target($key))}]
        if {$best_size($key) eq "" || $error < [lindex $best_size($key) 0]} {
            set best_size($key) [list $error $size]
        }
    }
}
foreach key $keys {
    if {[llength $band_chain($key)]} {
        [lindex $band_chain($key) end] swapMaster [[ord::get_db] findMaster [lindex $best_size($key) 1]]
    }
}
detailed_placement
set_dont_touch [get_cells clk_band_*]

# TAP AND BAND REPORT
estimate_parasitics -placement
set channel [open $build/clock_taps.txt w]
set arrivals {}
foreach key $tap_keys {
    set arrival [get_property [get_pins clk_tap_$key/Y] arrival_max_rise]
    lappend arrivals $arrival
    puts $channel [format "tap %s %.1f ps" $key $arrival]
}
puts $channel [format "tap spread %.1f ps" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
foreach key [lsort $keys] {
    set mean [mean_arrival $flops($key)]
    puts $channel [format "band %s: %d flops, %d chain cells, mean %.1f ps, target %.1f ps, error %+.1f ps" \
        $key [llength $flops($key)] [llength $band_chain($key)] $mean $target($key) [expr {$mean - $target($key)}]]
}
close $channel
puts [exec cat $build/clock_taps.txt]

# HOISTED GATES AND REGISTERS
# Port budgets count from the mean clock arrival, midway between early and
# late, and a port's hold check sets a register's late arrival against it.
# The tree builder hangs each clock gate below a leaf of its band tree, so
# the gate's registers sit near the mean, and inputs whose budgets allow no
# hold time need delay cells in front of them. A level may name gates, each
# with an offset from the mean, whose clock pin is hung from the net of its
# band tree, up to the band root's output, and through at most one buffer of
# the sizes below, that brings the midway arrival of their registers at SS
# nearest to the mean plus the offset. Registers named in hoisted_registers
# are hung the same way by their own clock pin. Every cell and net is
# derated by 5% either way, so the midway arrival is the late one times
# 0.95/1.05 + 1, halved. The sign-off's clock check holds registers on port
# paths within 5% of the period of the mean.
proc hoist_clock_pin {inst clk pins key goal index} {
    global block band_root midway
    set top_net [[$band_root($key) findITerm Y] getNet]

    # The nets from the pin's own up to the band root's output.
    set nets [list [$clk getNet]]
    while {[lindex $nets end] ne $top_net} {
        set driver {}
        foreach iterm [[lindex $nets end] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
            break
        }
        lappend nets [[$driver findITerm A] getNet]
    }

    set start [expr {[mean_arrival $pins] * $midway - $goal}]
    set best {}
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clk_hoist_$index]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set hoist_net [odb::dbNet_create $block clk_hoist_$index]
    $hoist_net setSigType CLOCK
    [$buffer findITerm Y] connect $hoist_net
    foreach net $nets {
        foreach size {{} BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
            $clk disconnect
            [$buffer findITerm A] disconnect
            if {$size eq ""} {
                $clk connect $net
            } else {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                [$buffer findITerm A] connect $net
                $clk connect $hoist_net
            }
            estimate_parasitics -placement
            set error [expr {[mean_arrival $pins] * $midway - $goal}]
            if {$best eq "" || abs($error) < abs([lindex $best 0])} {
                set best [list $error $net $size]
            }
        }
    }
    lassign $best error net size
    $clk disconnect
    [$buffer findITerm A] disconnect
    if {$size eq ""} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $hoist_net
        $clk connect $net
    } else {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        [$buffer findITerm A] connect $net
        $clk connect $hoist_net
    }
    estimate_parasitics -placement
    return [format "band %s: %d registers from %s%s, midway at SS %+.1f ps from the goal before, %+.1f ps after" \
        $key [llength $pins] [$net getName] [expr {$size eq "" ? "" : " through $size"}] $start $error]
}

set hoisted_gates [level_setting hoisted_gates {}]
set hoisted_registers [level_setting hoisted_registers {}]
if {[llength $hoisted_gates] || [llength $hoisted_registers]} {
    set ::clock_tree_built 1
    set budget_mean [mean_clock_arrival clk SS]
    set ::clock_tree_built 0
    puts [format "clock: port budgets' mean arrival %.1f ps at SS" $budget_mean]
    set midway [expr {(1.0 + 0.95 / 1.05) / 2.0}]
    set band_of {}
    foreach key $keys {
        foreach pin $flops($key) {
            dict set band_of [lindex [split $pin /] 0] $key
        }
    }
    set channel [open $build/hoisted_gates.txt w]
    set index 0
    foreach {pattern offset} $hoisted_gates {
        set found [get_cells -quiet $pattern]
        if {[llength $found] == 0} {
            error "clock: no clock gate matches $pattern"
        }
        foreach cell $found {
            set inst [$block findInst [get_full_name $cell]]
            set gclk [$inst findITerm GCLK]
            set clk [$inst findITerm CLK]
            if {$gclk eq "NULL" || $clk eq "NULL" || [$gclk getNet] eq "NULL"} {
                error "clock: [$inst getName] is no clock gate with a gated net"
            }
            set pins [band_flops [$gclk getNet]]
            if {[llength $pins] == 0} {
                error "clock: [$inst getName] clocks no register"
            }
            set key [dict get $band_of [lindex [split [lindex $pins 0] /] 0]]
            set line [hoist_clock_pin $inst $clk $pins $key [expr {$budget_mean + $offset}] $index]
            puts $channel "gate [$inst getName] $line, offset $offset ps"
            incr index
        }
    }
    foreach {pattern offset} $hoisted_registers {
        set found [get_cells -quiet $pattern]
        if {[llength $found] == 0} {
            error "clock: no register matches $pattern"
        }
        foreach cell $found {
            set inst [$block findInst [get_full_name $cell]]
            set name [$inst getName]
            set clk [$inst findITerm CLK]
            if {$clk eq "NULL" || ![dict exists $band_of $name]} {
                error "clock: $name is no register of a band tree"
            }
            set line [hoist_clock_pin $inst $clk [list $name/CLK] [dict get $band_of $name] [expr {$budget_mean + $offset}] $index]
            puts $channel "register $name $line, offset $offset ps"
            incr index
        }
    }
    close $channel
    puts [exec cat $build/hoisted_gates.txt]
    if {[llength [get_cells -quiet clk_hoist_*]]} {
        set_dont_touch [get_cells clk_hoist_*]
        detailed_placement
    }
}

# USEFUL SKEW
# A level may clock some registers later than their leaf, through one buffer
# ahead of their clock pins on each leaf net, where their input paths need
# the time and their output paths can spare it.
set skewed {}
foreach pattern [level_setting skewed_registers {}] {
    foreach pin [get_pins $pattern] {
        dict lappend skewed [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
}
dict for {net pins} $skewed {
    insert_buffer -buffer_cell [level_setting skew_buffer BUFx2_ASAP7_75t_L] -load_pins [get_pins $pins] \
        -buffer_name clk_skew -net_name clk_skew
}
if {[dict size $skewed] > 0} {
    set_dont_touch [get_cells clk_skew*]
    detailed_placement
    puts "cts: [dict size $skewed] leaf nets with skewed registers"
}

# The skewed registers are on port paths, so sign-off's clock check holds
# them within 5% of the period of the port budgets' mean too. A level may
# give SKEW_BOUND, in ps past that mean, on the midway arrival at SS with
# the wires estimated here: a skew buffer whose latest register lies beyond
# it becomes a BUFx3, which takes some 10 ps less than a BUFx2 into 11.5 fF
# at SS. On the grade's top run 17, with the fill return's gate hoisted 35 ps
# and the mean 3.5 ps earlier for it, this estimate read 57.5 ps past the
# mean for the eight registers that sign-off read up to 47.5 ps past it
# (its bound 45.45 ps), and at most 37.9 ps for every other one.
set skew_bound [level_setting skew_bound {}]
if {$skew_bound ne "" && [dict size $skewed] > 0} {
    set ::clock_tree_built 1
    set budget_mean [mean_clock_arrival clk SS]
    set ::clock_tree_built 0
    estimate_parasitics -placement
    set midway [expr {(1.0 + 0.95 / 1.05) / 2.0}]
    set faster 0
    foreach cell [get_cells clk_skew*] {
        set pins [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] -filter "direction == input"]
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        set past [expr {$latest * $midway - $budget_mean}]
        if {$past > $skew_bound} {
            [$block findInst [get_full_name $cell]] swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
            incr faster
            puts [format "cts: %s drives registers %.1f ps past the mean, now a BUFx3" [get_full_name $cell] $past]
        }
    }
    if {$faster > 0} {
        estimate_parasitics -placement
        detailed_placement
    }
    puts "cts: $faster skew buffers made faster for a bound of $skew_bound ps"
}

# REPAIR
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_mode_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin [level_setting setup_margin 0]
hold_repair 10
detailed_placement
check_placement

report_stage cts $build
write_db $build/cts.odb
write_def $build/cts.def
