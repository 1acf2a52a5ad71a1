source flow/omu/setup.tcl
source tools/edits.tcl

read_platform 1 {SS FF}
read_tile_views 1 {SS FF}
read_def $::env(START)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_platform_rules
set ::clock_tree_built 1
read_mode_constraints $func_sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: $name/$pin has no net"
    }
    return $net
}

# The net inside the buffer of a port.
proc port_side_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set pin [expr {[$iterm isOutputSignal] ? "A" : "Y"}]
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    error "eco1: port $port has no buffer"
}

# NEAREST COPY
# A signal that the release carries through buffers is taken from the copy
# whose loads lie nearest the answer flops, so that no new wire crosses the
# north band beside an old one. Inverters are not followed.
proc nearest_copy {net} {
    global anchor_x anchor_y
    set best {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $current]
            }
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return [lindex $best 1]
}

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    lappend start_cells $inst [$inst getPlacementStatus]
}

# RELEASE NETS
# The patch reads the release's flops through their inverted outputs.
lassign [[find_inst {u_config.error_q$_DFFE_PP_}] getLocation] anchor_x anchor_y
set config_reset u_reset_tree.centre_q\\\[2\\\]\$_DFF_P_
set ports [dict create \
    reset [nearest_copy [pin_net $config_reset QN]] \
    request_sync_n [nearest_copy [pin_net {u_config.u_request_sync.stage2$_DFF_P_} QN]] \
    acknowledge_n [nearest_copy [pin_net {u_config.acknowledge_q$_DFFE_PP_} QN]] \
    stale_n [nearest_copy [pin_net {u_config.stale_q$_DFFE_PP_} QN]] \
    write_n [nearest_copy [pin_net {u_apb.write_q$_DFF_P_} QN]] \
    release_error [pin_net {u_config.error_q$_DFFE_PP_} D]]
for {set bit 2} {$bit <= 11} {incr bit} {
    dict set ports addr_n\[$bit\] [nearest_copy [pin_net "u_apb.addr_q\\\[$bit\\\]\$_DFF_P_" QN]]
}
foreach lane {0 1} {
    dict set ports call_valid\[$lane\] [port_side_net call_valid\[$lane\]]
    dict set ports call_ready\[$lane\] [nearest_copy [port_side_net call_ready\[$lane\]]]
}
for {set bit 0} {$bit < 32} {incr bit} {
    dict set ports release_rdata\[$bit\] [pin_net "u_config.rdata_q\\\[$bit\\\]\$_DFFE_PP_" D]
}

# CLOCK LEAVES
# The band's leaf buffers, with their places. Each new flop is clocked from
# the nearest of them once it is placed (below), at most four new flops a
# leaf. ECO trial 8 hung all 34 on the one leaf beside error_q, whose
# latency then rose by 20 ps and broke hold on its old flops' scan inputs.
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_band_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
        }
    }
}
set nearest {}
foreach entry $leaves {
    lassign $entry net x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
    }
}
dict set ports clk [lindex $nearest 1]
foreach {port net} $ports {
    puts "eco1: $port from [$net getName]"
}

# The DEF holds no global route, so the edit session times the start on the
# extracted wires.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
edits_begin

# NEW ANSWER NETS
# The rdata_q and error_q flops take the patch's outputs; their old D nets
# become the patch's release inputs.
set answer_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    set net [odb::dbNet_create $block eco1_rdata_$bit]
    dict set ports rdata\[$bit\] $net
    lappend answer_pins "u_config.rdata_q\\\[$bit\\\]\$_DFFE_PP_" $net
}
set net [odb::dbNet_create $block eco1_error]
dict set ports error $net
lappend answer_pins {u_config.error_q$_DFFE_PP_} $net

foreach {name net} $answer_pins {
    set iterm [[find_inst $name] findITerm D]
    $iterm disconnect
    $iterm connect $net
}

# PATCH CELLS
# Each flop of the patch becomes the scan flop of the same drive, with SE on
# the enable net of the answer flops.
set scan_enable [pin_net {u_config.error_q$_DFFE_PP_} SE]
set new_cells {}
set new_flops {}
proc eco_cell {master_name name pins} {
    global block db ports new_cells new_flops scan_enable anchor_x anchor_y
    set scan [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]
    if {$scan} {
        set master_name SDFHx${drive}_$flavor
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $pins {
        lassign $reference kind net_name
        if {$kind eq "port"} {
            if {![dict exists $ports $net_name]} {
                error "eco1: patch port $net_name has no net"
            }
            set net [dict get $ports $net_name]
        } else {
            set net [$block findNet eco1_$net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco1_$net_name]
            }
        }
        [$inst findITerm $pin] connect $net
    }
    if {$scan} {
        [$inst findITerm SE] connect $scan_enable
        lappend new_flops $inst
    }
    $inst setLocation $anchor_x $anchor_y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}
source $::env(EDITS)
global_connect
puts "eco1: [llength $new_cells] cells added, [llength $new_flops] of them flops"

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, found by a few
# rounds in which the release's pins stay put and nets of more than 20 pins
# (clock, scan enable, reset) do not pull.
set targets {}
foreach inst $new_cells {
    set fixed_x 0
    set fixed_y 0
    set fixed_count 0
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 20} continue
        foreach pin $pins {
            set other [$pin getInst]
            if {$other eq $inst} continue
            if {[lsearch -exact $new_cells $other] >= 0} {
                lappend others $other
            } else {
                lassign [$other getLocation] x y
                incr fixed_x $x
                incr fixed_y $y
                incr fixed_count
            }
        }
    }
    dict set targets $inst [list $fixed_x $fixed_y $fixed_count $others]
}
set position {}
foreach inst $new_cells {
    dict set position $inst [list $anchor_x $anchor_y]
}
# The gates that read the call handshake sit on those nets' own pins at the
# north centre, the band's most crowded place, so that the router adds only
# short stubs there. ECO trial 6 pulled them west and left about 450
# violations around the call ports; trial 7, without the call taps, none.
set call_nets [lmap lane {0 1} {list [dict get $ports call_valid\[$lane\]] [dict get $ports call_ready\[$lane\]]}]
set call_nets [concat {*}$call_nets]
set pinned {}
foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $call_nets $net] < 0} continue
        foreach pin [$net getITerms] {
            if {[lsearch -exact $new_cells [$pin getInst]] >= 0} continue
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count > 0} {
        dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        lappend pinned $inst
    }
}
puts "eco1: [llength $pinned] cells pinned at the call handshake"

for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {[lsearch -exact $pinned $inst] >= 0} continue
        lassign [dict get $targets $inst] sum_x sum_y count others
        foreach other $others {
            lassign [dict get $position $other] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# The region around u_config is already crowded (up to 98 cells in 25 um2,
# against 10 to 20 a little to the south and west), and ECO trial 2, which
# packed 160 new cells into 10 um there, left 3,079 router violations. So the targets are
# spread over bins of 5 um that hold at most 40 cells, old and new, each cell
# taking the bin with room nearest its target.
set bin 5000
set capacity 40
set load {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict incr load [list [expr {$x / $bin}] [expr {$y / $bin}]]
}
foreach inst $new_cells {
    if {[lsearch -exact $pinned $inst] >= 0} continue
    lassign [dict get $position $inst] x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set best {}
    for {set ring 0} {$best eq {} && $ring < 40} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} continue
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {[dict exists $load $key] && [dict get $load $key] >= $capacity} continue
                set bin_y [expr {[lindex $key 1] * $bin}]
                if {$bin_y < 150000 || $bin_y > 180000} continue
                set distance [expr {abs($dx) + abs($dy)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $key]
                }
            }
        }
    }
    if {$best eq {}} {
        error "eco1: no bin with room for [$inst getName]"
    }
    set key [lindex $best 1]
    dict incr load $key
    dict set position $inst [list [expr {[lindex $key 0] * $bin + $bin / 2}] [expr {[lindex $key 1] * $bin + $bin / 2}]]
}

# FILL OUT
# Every fill and decap cell leaves before the new cells are legalized and
# routed, as in the top's own route, and comes back afterwards wherever no new
# cell stands.
set lifted {}
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} continue
    lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
foreach {inst status} $start_cells {
    $inst setPlacementStatus LOCKED
}
foreach inst $new_cells {
    $inst setLocation {*}[dict get $position $inst]
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
global_connect
check_placement
puts "eco1: new cells placed"

# CLOCKS OF THE NEW FLOPS
set added {}
foreach inst $new_flops {
    lassign [$inst getLocation] flop_x flop_y
    set best {}
    foreach entry $leaves {
        lassign $entry net x y
        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} continue
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    set net [lindex $best 1]
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
    dict incr added [$net getName]
}
foreach {name count} $added {
    puts "eco1: $count new flops on $name"
}

# SCAN CHAIN
# The new flops join the band chain whose flop lies nearest them, after that
# flop and in nearest-neighbour order, so the chain keeps its ports.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sum_x 0
set sum_y 0
foreach inst $new_flops {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set middle_x [expr {$sum_x / [llength $new_flops]}]
set middle_y [expr {$sum_y / [llength $new_flops]}]

set chains {}
set channel [open $::env(CHAINS_IN)]
while {[gets $channel line] >= 0} {
    lappend chains $line
}
close $channel

set best {}
foreach line $chains {
    lassign $line in_port out_port length
    foreach name [lrange $line 3 end] {
        set inst [find_inst $name]
        if {![string match clknet_leaf_*_clk_band_* [[pin_net $name CLK] getName]]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $in_port $name]
        }
    }
}
lassign $best distance chain_port previous
puts "eco1: new flops join the chain of $chain_port after $previous"

set order {}
set left $new_flops
set from [find_inst $previous]
while {[llength $left] > 0} {
    lassign [center $from] from_x from_y
    set nearest {}
    foreach inst $left {
        lassign [center $inst] x y
        set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
        }
    }
    set from [lindex $nearest 1]
    lappend order $from
    set left [lsearch -all -inline -not -exact $left $from]
}

# The next flop's SI keeps whatever drove it (a hold buffer, say) for the
# first new flop, and takes the last new flop's output.
set line_index 0
foreach line $chains {
    if {[lindex $line 0] eq $chain_port} break
    incr line_index
}
set line [lindex $chains $line_index]
set names [lrange $line 3 end]
set position [lsearch -exact $names $previous]
if {$position == [llength $names] - 1} {
    error "eco1: $previous ends its chain"
}
set next_name [lindex $names [expr {$position + 1}]]
set next_si [[find_inst $next_name] findITerm SI]
set chain_net [$next_si getNet]
$next_si disconnect
foreach inst $order {
    [$inst findITerm SI] connect $chain_net
    set chain_net [[$inst findITerm QN] getNet]
}
$next_si connect $chain_net
set new_names [lmap inst $order {$inst getName}]
set names [concat [lrange $names 0 $position] $new_names [lrange $names [expr {$position + 1}] end]]
lset chains $line_index [concat [lrange $line 0 1] [llength $names] $names]
set channel [open $build/scan_chains.txt w]
foreach line $chains {
    puts $channel $line
}
close $channel
puts "eco1: chain of $chain_port now [llength $names] flops, the new ones between $previous and $next_name"

# ROUTE
# Only the nets that the change touches are routed. Every other net is held
# and its wires are fixed, so the router finds room around them and moves
# none: left free, it made way by rerouting about 2,000 old nets (ECO trials
# 9 and 10, the second with the nets held but their wires free).
set changed {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $changed [$net getName]]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_nets $held_nets]
foreach name $held_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        $net setWireType FIXED
    }
}
set new_net_count [llength [lsearch -all [dict keys $changed] eco1_*]]
puts "eco1: [dict size $changed] nets to route, [expr {[dict size $changed] - $new_net_count}] of them old"
set result [edits_finish $rules]
puts "eco1: routed, $result"

# TIMING REPAIR
# Only the new cells and nets may change: every other cell and net is held.
set held_cells [lmap {inst status} $start_cells {$inst getName}]
set_dont_touch [get_cells $held_cells]
report_checks -path_delay min -group_path_count 20 -format end > $build/eco1.hold_routed.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $build/eco1.hold_routed_paths.txt
edits_begin
repair_timing -setup -skip_pin_swap -setup_margin 20
repair_timing -hold -hold_margin 2
set result [edits_finish $rules]
puts "eco1: repaired, $result"
unset_dont_touch [get_cells $held_cells]

# CLOSING ROUTE
# The edit session's route runs one round of the router, so the router goes on
# from its wires until no violation is left or the count stops falling.
set report $build/eco1_drc.rpt
set left -1
for {set call 1} {$call <= 3} {incr call} {
    file delete $report
    detailed_route -output_drc $report
    if {![file exists $report]} {
        error "eco1: the router wrote no report"
    }
    set channel [open $report]
    set count [llength [regexp -all -inline {violation type:} [read $channel]]]
    close $channel
    puts "eco1: closing call $call, $count violations"
    if {$count == 0 || ($left >= 0 && $count >= $left)} break
    set left $count
}

unset_dont_touch [get_nets $held_nets]
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWireType] eq "FIXED"} {
        $net setWireType ROUTED
    }
}

# FILL BACK
set start_names [dict create]
foreach {inst status} $start_cells {
    dict set start_names [$inst getName] 1
}
set rows [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach entry $lifted {
    lassign $entry name master_name location orient
    set master [$db findMaster $master_name]
    lassign $location x0 y0
    set x1 [expr {$x0 + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y0]} {
        foreach span [dict get $rows $y0] {
            lassign $span bx0 bx1
            if {$x0 < $bx1 && $x1 > $bx0} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        $inst setPlacementStatus PLACED
        incr restored
    }
}
puts "eco1: [expr {[llength $lifted] - $restored}] of [llength $lifted] fill cells gave their sites to new cells"

# START CELLS BACK
foreach {inst status} $start_cells {
    $inst setPlacementStatus $status
}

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

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco1 $build
report_checks -path_delay min -group_path_count 10 -format end > $build/eco1.hold.txt
write_db $build/eco1.odb
write_def $build/final.def
