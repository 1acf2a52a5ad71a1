set level $::env(LEVEL)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $level}]
set limits_name [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : $level}]
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/omu_tile/views"}]
set settings_only [expr {[info exists ::env(SETTINGS_ONLY)] && $::env(SETTINGS_ONLY) eq "1"}]
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "build/$level/scan_chains.txt"}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr failures
    }
}

# LAYER SETTINGS
# The flow's layer settings stay at or below the level's top signal layer. A
# level of another grade (LEVEL) runs the scripts of its design (DESIGN) under
# its own limits (LIMITS).
proc routing_level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set limits [open signoff/$limits_name.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer *= *"(M[0-9]+)"} $text -> top_layer
regexp {top_supply_layer *= *"(M[0-9]+)"} $text -> top_supply_layer
set settings 0
foreach script [glob flow/$design/*.tcl] {
    set channel [open $script]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_routing_layers\s+-signal\s+M[0-9]+-(M[0-9]+)\s+-clock\s+M[0-9]+-(M[0-9]+)} $line -> signal clock]} {
            incr settings
            check {[routing_level $signal] <= [routing_level $top_layer] && [routing_level $clock] <= [routing_level $top_layer]} \
                "[file tail $script] routes signals to $signal and clocks to $clock, limit $top_layer"
        }
    }
    close $channel
}
check {$settings > 0} "$settings layer settings in flow/$design"

# SETTINGS_ONLY=1 reads no DEF and stops here, for a level that is not placed
# in the run that calls this script.
if {$settings_only} {
    puts "$level: $failures failed, flow settings only"
    exit [expr {$failures ? 1 : 0}]
}

if {$design eq "omu"} {
    read_lef $tile_views/omu_tile.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    global units
    return [expr {double($value) / $units}]
}

# TARGETS
# Tile: 2:1 with the long side north-south, 58% at the floorplan and at most
# 68% once placement has buffered it. Top: 4:1, eight tiles in one row with
# channels of at most 10 um, and halos of two rows kept free of cells.
if {$design eq "omu_tile"} {
    set aspect 2.0
    set utilization {0.55 0.68}
    set chain_count 4
} else {
    set aspect 0.25
    set utilization {0.02 0.40}
    set chain_count 6
}
set halo 0.54
set max_channel 10.0

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check {abs($die_height / $die_width - $aspect) <= 0.05 * $aspect} \
    [format "outline %.2f x %.2f um, height over width %.3f against %.3f" $die_width $die_height [expr {$die_height / $die_width}] $aspect]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
check {$unplaced == 0} "$unplaced instances unplaced"
set used [expr {$cell_area / ($core_area - $macro_area)}]
check {$used >= [lindex $utilization 0] && $used <= [lindex $utilization 1]} \
    [format "utilization %.3f of the free core, target %s" $used $utilization]

# ROUTING LAYERS
# The pins and any wires stay at or below the level's top signal layer, and
# supply wires at or below its top supply layer. A routed net is decoded step
# by step, as the database keeps its wire encoded.
set decoder [odb::dbWireDecoder]
set wire_steps [lmap step {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT} {set ::odb::dbWireDecoder_$step}]
set high_pins 0
set high_wires 0
set high_supply 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set limit [expr {$supply ? $top_supply_layer : $top_layer}]
                if {[[$box getTechLayer] getRoutingLevel] > [routing_level $limit]} {
                    incr high_pins
                }
            }
        }
    }
    if {$supply} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [routing_level $top_supply_layer]} {
                    incr high_supply
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        $decoder begin [$net getWire]
        while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$step in $wire_steps && [[$decoder getLayer] getRoutingLevel] > [routing_level $top_layer]} {
                incr high_wires
            }
        }
    }
}
check {$high_pins == 0} "$high_pins pin shapes above their top layer"
check {$high_wires == 0} "$high_wires signal wire shapes above $top_layer"
check {$high_supply == 0} "$high_supply supply wire shapes above $top_supply_layer"

# PIN SIDES
proc pin_side {name} {
    global block die
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return none
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} {
        return bottom
    } elseif {[$box yMax] == [$die yMax]} {
        return top
    } elseif {[$box xMin] == [$die xMin]} {
        return left
    } elseif {[$box xMax] == [$die xMax]} {
        return right
    }
    return inside
}
proc pin_x {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
proc check_side {patterns side {from ""} {to ""}} {
    global block
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        set x [expr {[pin_side $name] in {top bottom} ? [pin_x $name] : 0}]
        if {[pin_side $name] ne $side || ($from ne "" && ($x < $from || $x > $to))} {
            lappend wrong $name
        }
    }
    set where [expr {$from eq "" ? $side : [format "%s %.1f-%.1f um" $side $from $to]}]
    check {$count > 0 && [llength $wrong] == 0} "$count pins [lindex $patterns 0].. on $where; wrong: [lrange $wrong 0 4]"
}

set middle [expr {$die_width / 2}]
if {$design eq "omu_tile"} {
    check_side {in_valid* in_data* in_credit* rst_n tile_id*} bottom
    check_side {test_mode scan_en scan_in* scan_out*} bottom
    check_side {clk} bottom [expr {$middle - 1}] [expr {$middle + 1}]
    check_side {fill_* res_* call_* cfg_* busy evt_*} top
} else {
    check_side {clk rst_n} bottom [expr {$middle - 2}] [expr {$middle + 2}]
    check_side {fill_* res_* call_*} top [expr {$middle - 75}] [expr {$middle + 75}]
    check_side {pclk presetn apb_* test_mode scan_en scan_in* scan_out*} left
}

# TILES, CHANNELS AND KEEP-OUTS
if {$design eq "omu"} {
    set boxes {}
    for {set index 0} {$index < 8} {incr index} {
        set tile [$block findInst u_tile$index]
        check {$tile ne "NULL" && [[$tile getMaster] getName] eq "omu_tile"} "u_tile$index is an omu_tile"
        if {$tile eq "NULL"} {
            continue
        }
        check {[$tile getOrient] eq "R0" && [$tile getPlacementStatus] in {FIRM LOCKED COVER}} \
            "u_tile$index fixed in R0 ([$tile getOrient], [$tile getPlacementStatus])"
        lappend boxes [$tile getBBox]
    }
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set west [lindex $boxes [expr {$index - 1}]]
        set east [lindex $boxes $index]
        set channel [microns [expr {[$east xMin] - [$west xMax]}]]
        check {[$east yMin] == [$west yMin] && $channel > 0 && $channel <= $max_channel} \
            [format "channel u_tile%d to u_tile%d %.3f um, same row" [expr {$index - 1}] $index $channel]
    }
    set first [lindex $boxes 0]
    set last [lindex $boxes end]
    set margin [expr {round($halo * $units)}]
    set keep_out [list [expr {[$first xMin] - $margin}] [expr {[$first yMin] - $margin}] \
                       [expr {[$last xMax] + $margin}] [expr {[$first yMax] + $margin}]]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > [lindex $keep_out 0] && [$box xMin] < [lindex $keep_out 2] &&
            [$box yMax] > [lindex $keep_out 1] && [$box yMin] < [lindex $keep_out 3]} {
            incr intruders
        }
    }
    check {$intruders == 0} "$intruders cells in the tile row, its channels or halos"
    for {set lane 0} {$lane < 8 && $lane < [llength $boxes]} {incr lane} {
        set box [lindex $boxes $lane]
        check_side [list hit_valid\\\[$lane\\\] hit_ready\\\[$lane\\\]] bottom [microns [$box xMin]] [microns [$box xMax]]
        set wrong 0
        for {set bit [expr {96 * $lane}]} {$bit < 96 * ($lane + 1)} {incr bit} {
            set x [pin_x hit_data\[$bit\]]
            if {[pin_side hit_data\[$bit\]] ne "bottom" || $x < [microns [$box xMin]] || $x > [microns [$box xMax]]} {
                incr wrong
            }
        }
        check {$wrong == 0} "hit_data of lane $lane below u_tile$lane, $wrong misplaced"
    }
}

# SCAN CHAINS
# Every scan flop is on exactly one chain; only the reset synchronisers'
# flops are left out. Each chain runs from its scan_in port through SI and QN
# to its scan_out port, has one clock source and is within 10% of the others
# on that clock.
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The net before any buffers or inverter pairs that repair put on it. A link
# through an odd number of inverters is broken.
proc unbuffered {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [net_of $driver A]
    }
    return [expr {$inversions % 2 ? "NULL" : $net}]
}
proc clock_source {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set next NULL
        foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} {
                set next [net_of $driver $pin]
                break
            }
        }
        set net $next
    }
    return none
}

set chained {}
set chains {}
if {![file exists $chain_file]} {
    check 0 "chain list $chain_file exists"
} else {
    set channel [open $chain_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    check {[llength $lines] == $chain_count} "[llength $lines] chains, $chain_count planned"
    foreach line $lines {
        set in_port [lindex $line 0]
        set out_port [lindex $line 1]
        set names [lrange $line 3 end]
        set previous [unbuffered [[$block findBTerm $in_port] getNet]]
        set broken 0
        set sources {}
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
                incr broken
                continue
            }
            if {[unbuffered [net_of $inst SI]] ne $previous} {
                incr broken
            }
            dict set sources [clock_source $inst] 1
            dict set chained $name 1
            set previous [net_of $inst QN]
        }
        set output [unbuffered [[$block findBTerm $out_port] getNet]]
        set reaches [expr {$previous eq $output}]
        foreach iterm [$output getITerms] {
            set gate [$iterm getInst]
            if {[$iterm isOutputSignal] && [unbuffered [net_of $gate A]] eq $previous} {
                set reaches 1
            }
        }
        check {$broken == 0 && $reaches} "chain $in_port to $out_port: [llength $names] flops, $broken broken links"
        check {[dict size $sources] == 1} "chain $in_port clocked from [dict keys $sources]"
        dict lappend chains [lindex [dict keys $sources] 0] [llength $names]
    }
    dict for {source lengths} $chains {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        check {$longest <= 1.1 * $shortest} "chains on $source from $shortest to $longest flops"
    }
}
if {$design eq "omu"} {
    set joined 0
    for {set index 0} {$index < 32} {incr index} {
        set pin [[$block findInst u_tile[expr {$index / 4}]] findITerm scan_out\[[expr {$index % 4}]\]]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [unbuffered [[$block findBTerm scan_out\[$index\]] getNet]] eq [$pin getNet]} {
            incr joined
        }
    }
    check {$joined == 32} "$joined of 32 tile chains reach their scan_out ports"
}

set unchained {}
set left_out {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
    } elseif {[regexp {^DFF|^ASYNC} $master]} {
        lappend left_out [$inst getName]
    }
}
check {[llength $unchained] == 0} "[llength $unchained] scan flops on no chain: [lrange $unchained 0 3]"
set strangers [lsearch -all -inline -not -regexp $left_out {reset.*stage[12]}]
check {[llength $strangers] == 0} "[llength $left_out] flops left out of the chains, all reset synchroniser stages: [lrange $strangers 0 3]"

puts "$level: $failures failed"
exit [expr {$failures ? 1 : 0}]
