set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set blackboxes {}
set sources {}
foreach {word} [lrange $argv 3 end] {
    if {[info exists next_is_box]} {
        lappend blackboxes $word
        unset next_is_box
    } elseif {$word eq "-blackbox"} {
        set next_is_box 1
    } else {
        lappend sources $word
    }
}
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# LVT first, so flops, clock gates and clock buffers come from it. The SLVT
# sequential library is left out: SLVT is only for critical logic.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ_LVT_SS_nldm_220123.lib AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz
               OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_$group
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# CELLS
# Scan flops come in after the floorplan, so every flop here needs an SDFH or
# SDFL twin: DFFHQx4 and DFFLQx4 (Q output) and the latches have none. Clock
# gates come only from the RTL's wrapper. DFFASRHQNx1 stays usable for the two
# reset synchronisers, whose flops are left out of the chains.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*]

# DESIGN
set options {}
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# Clock gates that the RTL places stay, even where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
