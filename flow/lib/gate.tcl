# STAGE GATE
# Each proc stops the run with an error, so a stage that leaves an
# unconstrained endpoint, a constraint that matches nothing, a misplaced
# block or an unconnected supply pin never passes.

proc read_sdc_strict {sdc} {
    utl::redirectStringBegin
    read_sdc $sdc
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    set unmatched [regexp -all -line {^.*(not found|matches nothing).*$} $log]
    if {$unmatched > 0} {
        error "gate: $unmatched constraint names in $sdc match nothing"
    }
}

proc check_constrained {} {
    utl::redirectStringBegin
    check_setup -verbose
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {[string trim $log] ne ""} {
        error "gate: check_setup is not clean"
    }
}

proc check_blocks {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$inst isPlaced]
            || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "gate: block [$inst getName] is not placed inside the core"
            incr bad
        }
    }
    if {$bad > 0} {
        error "gate: $bad blocks placed illegally"
    }
}

proc check_supplies {nets} {
    set block [ord::get_db_block]
    set bad 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$bad < 10} {
                    puts "gate: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr bad
            }
        }
    }
    if {$bad > 0} {
        error "gate: $bad supply pins unconnected"
    }
    foreach net $nets {
        check_power_grid -net $net
    }
}
