# SCAN FLOP SWAP
# Each flop becomes the scan flop of the same drive (DFFHQNxN to SDFHxN, DFFLQNxN
# to SDFLxN), keeping its name, place and connections, with SE on scan_en. Flops
# without a twin, the reset synchronisers' DFFASRHQNx1, stay as they are.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavor]} {
            continue
        }
        set twin [$db findMaster SDF${edge}x${drive}_$flavor]
        if {$twin eq "NULL"} {
            error "no scan twin for [$master getName]"
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setOrient $orient
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# The net on a port, made if the port has none yet.
proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# CHAIN ORDER
# Splits flops into count chains of equal length by x. Each chain runs north
# along the west half of its strip and back south along the east half, so it
# starts and ends near the south edge or the west end where its ports are.
proc order_scan_chains {flops count} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $placed $first $last]
        set middle [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
        lappend chains [lmap entry [concat $north $south] {lindex $entry 2}]
    }
    return $chains
}

# STITCHING
# Joins one chain: scan_in to the first SI, each QN to the next SI, and the
# last QN through an AND with test_mode and a port buffer to scan_out, which so
# stays low in functional operation as the RTL's tie did. The old tie and its
# buffer go.
proc stitch_scan_chain {in_port out_port flops} {
    set block [ord::get_db_block]
    set previous [scan_port_net $in_port]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $previous
        }
    }
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    set name [string map {[ _ ] {}} $out_port]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] ${name}_gate]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [scan_port_net test_mode]
    set output [odb::dbNet_create $block ${name}_gated]
    [$gate findITerm Y] connect $output
    set bterm_box [$bterm getBBox]
    $gate setLocation [$bterm_box xMin] [$bterm_box yMin]
    $gate setPlacementStatus PLACED
    add_port_buffer $bterm $output
}

# Drives an output port from net through a buffer placed at the port.
proc add_port_buffer {bterm net} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block ${name}_port]
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Joins a hardened block's scan output pin through a port buffer to a port of
# the level above, in place of the RTL's tie on that port.
proc join_block_scan_output {inst_name pin out_port} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {[ _ ] {}} $inst_name.$pin]]
        $iterm connect $net
    }
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    add_port_buffer $bterm $net
}

# Removes buffers and tie cells that drive nothing any more, and their nets.
proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
}

# All scan flops, or those that the STA clocks from one clock.
proc scan_flops {{clock ""}} {
    set block [ord::get_db_block]
    if {$clock eq ""} {
        set flops {}
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
        return $flops
    }
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Writes one line a chain: its ports, its length and its flops in order.
proc write_scan_chains {file chains} {
    set channel [open $file w]
    foreach chain $chains {
        lassign $chain in_port out_port flops
        puts $channel "$in_port $out_port [llength $flops] [lmap inst $flops {$inst getName}]"
    }
    close $channel
}
