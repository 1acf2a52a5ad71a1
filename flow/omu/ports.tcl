# PORT BUFFERS
# Every switching port meets a buffer first. A port whose net reaches a cell
# other than a buffer, after timing repair took its buffer out, gets one
# again, placed and routed as an incremental edit. The kit's hold buffers
# (HB), which hold repair may put on a port net, count as buffers.
proc restore_port_buffers {stage} {
    set block [ord::get_db_block]
    set port_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set cells [lsort -unique [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]]
        if {[llength $cells] == 0} continue
        if {[llength [lsearch -all -inline -not -regexp $cells {^(BUF|HB)}]] > 0} {
            lappend port_nets [$net getName]
        }
    }
    puts "$stage: [llength $port_nets] ports without a buffer: $port_nets"
    if {[llength $port_nets] > 0} {
        edits_begin
        foreach name $port_nets {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $name] -buffer_name port_buffer
        }
        edits_finish $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    }
}

# PIN COPY
# A drop-in level takes every pin of another level's floorplan DEF as it
# stands there: the same layer, the same shape to the database unit, and so
# the same order along each edge. The pin placer would choose its own tracks
# from this level's netlist.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
        error "copy_pins: no PINS section in $def_file"
    }
    set pattern {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
    set copied 0
    foreach {match name layer_name x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $section] {
        set name [string map {\\ {}} $name]
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "copy_pins: no port or layer for $name on $layer_name"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus PLACED
        incr copied
    }
    if {$copied != $count || $copied != [llength [$block getBTerms]]} {
        error "copy_pins: $copied pins copied, $count in $def_file, [llength [$block getBTerms]] ports"
    }
    puts "copy_pins: $copied pins from $def_file"
}
