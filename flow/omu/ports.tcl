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
