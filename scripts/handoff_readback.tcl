source flow/lib/platform.tcl

set level $::env(LEVEL)
set dir $::env(DIR)
set part $::env(PART)
set corners {SS TT FF}
set failures 0

proc attempt {what script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "READBACK FAIL $::level $what: $message"
        incr ::failures
        return 0
    }
    puts "READBACK OK $::level $what"
    return 1
}

proc fail {what} {
    puts "READBACK FAIL $::level $what"
    incr ::failures
}

proc finish {} {
    puts "READBACK $::level $::part: $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

# ABSTRACT AND TIMING MODELS
# What the chip reads for the block: the platform, the block's LEF and its
# Liberty at each corner. The pins of all four views must be the same.
if {$part eq "abstract"} {
    attempt "platform" {read_platform 1 $corners}
    attempt "$level.lef" {read_lef $dir/$level.lef}
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fail "$level.lef has no macro $level"
        finish
    }
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    set lef_pins [lsort $lef_pins]
    puts "$level.lef: [$master getType], [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength $lef_pins] signal pins"
    foreach corner $corners {
        set file $dir/${level}_[string tolower $corner].lib
        if {![attempt [file tail $file] {read_liberty -corner $corner $file}]} {
            continue
        }
        set cell [get_lib_cells -quiet ${level}_[string tolower $corner]/$level]
        if {$cell eq ""} {
            fail "[file tail $file] has no cell $level"
            continue
        }
        # A bus is listed by its name beside its bits, so the name is dropped.
        set lib_pins {}
        foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
            set name [get_name $pin]
            if {[string first \[ $name] >= 0 || [lsearch -glob $lef_pins "$name\\\[*"] < 0} {
                lappend lib_pins $name
            }
        }
        set lib_pins [lsort $lib_pins]
        if {$lib_pins ne $lef_pins} {
            fail "[file tail $file] has [llength $lib_pins] pins against the LEF's [llength $lef_pins]"
        }
    }
    finish
}

# NETLISTS, PARASITICS, CONSTRAINTS AND ACTIVITY
# Each netlist is linked against the platform and, at the top, the tile's
# handed-off views. The parasitics are read one corner a session, beside the
# other parts, because a large file takes about a minute.
attempt "platform" {read_platform 1 $corners}
if {$level eq "omu"} {
    set tile $::env(TILE_DIR)
    attempt "omu_tile.lef" {read_lef $tile/omu_tile.lef}
    foreach corner $corners {
        attempt "omu_tile_[string tolower $corner].lib" {read_liberty -corner $corner $tile/omu_tile_[string tolower $corner].lib}
    }
}
set netlist [expr {$part eq "supply" ? "$level.pg.v" : "$level.v"}]
if {![attempt $netlist {read_verilog $dir/$netlist}] || ![attempt "link $level" {link_design $level}]} {
    finish
}
puts "$netlist: [llength [get_ports *]] ports, [llength [get_cells *]] instances"

# Every driver that has a load must be annotated. Unread inputs and unloaded
# outputs, such as an adder's spare carry, have no wire.
if {$part eq "parasitics"} {
    set file $dir/${level}_$::env(CORNER).spef
    if {[attempt [file tail $file] {read_spef $file}]} {
        with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        set missing 0
        foreach name [lrange [split $report \n] 1 end] {
            set name [string trim $name]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            set net [expr {[string first / $name] < 0 ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr missing
            }
        }
        if {$missing > 0} {
            fail "[file tail $file]: $missing loaded drivers without parasitics"
        }
    }
}

if {$part eq "netlist"} {
    foreach mode {func shift} {
        attempt "$level.$mode.sdc" {read_sdc $dir/$level.$mode.sdc}
        if {[llength [all_clocks]] == 0} {
            fail "$level.$mode.sdc made no clock"
        }
    }

    # The activity sets itself once sourced, as in the power run, and must
    # name at least 95% of the pins and ports, as the power check asks. Its
    # loop sets globals of its own (objects, object, setter, name).
    set pins_and_ports [concat [get_pins -hierarchical *] [get_ports *]]
    foreach window {virus hotspot} {
        set file $dir/activity/$level.$window.tcl
        if {![attempt [file tail $file] {source $file}]} {
            continue
        }
        set named 0
        foreach pin $pins_and_ports {
            if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
                incr named
            }
        }
        set share [expr {100.0 * $named / [llength $pins_and_ports]}]
        puts [format "%s: %d of %d pins and ports, %.2f%%" [file tail $file] $named [llength $pins_and_ports] $share]
        if {$share < 95.0} {
            fail "[file tail $file] names only [format %.1f $share]% of the pins and ports"
        }
        array unset ::so::activity
    }
}
finish
