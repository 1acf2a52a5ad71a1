# PLATFORM VIEWS
# Slow corner (SS) alone until the tree is built, then SS and FF, so that hold
# is repaired where it is tightest: LVT first, then SLVT for critical logic. A
# saved database brings its own LEF. Views of a block are written one corner a
# session, so a session may read TT or FF alone.
proc read_platform {{lef 1} {corners SS}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    if {$lef} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }

    set library $platform/lib/NLDM
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach group {SEQ_LVT_@_nldm_220123.lib AO_LVT_@_nldm_211120.lib.gz INVBUF_LVT_@_nldm_220122.lib.gz
                       OA_LVT_@_nldm_211120.lib.gz SIMPLE_LVT_@_nldm_211120.lib.gz
                       AO_SLVT_@_nldm_211120.lib.gz INVBUF_SLVT_@_nldm_220122.lib.gz
                       OA_SLVT_@_nldm_211120.lib.gz SIMPLE_SLVT_@_nldm_211120.lib.gz} {
            read_liberty {*}$option $library/asap7sc7p5t_[string map [list @ $corner] $group]
        }
    }
}

# Wire values, and the cells that placement and repair may add.
proc set_platform_rules {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*}]
    set_thread_count $::env(THREADS)
}

# HOLD REPAIR
# A level may let hold repair take the kit's hold buffers, which the platform
# rules keep from every other repair.
proc hold_repair {margin} {
    set cells [level_setting hold_buffers {}]
    if {[llength $cells] > 0} {
        unset_dont_use [get_lib_cells $cells]
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $cells] > 0} {
        set_dont_use [get_lib_cells $cells]
    }
}

# MODE CONSTRAINTS
# The flow frees scan_en after each read, so that the paths from flop to flop
# through SI are timed at the core clock and get hold repair; the sign-off
# modes hold it. Its own paths to SE switch only at the tester's 100 MHz and
# are timed in the shift mode, so the flow does not time them at 1 GHz.
# test_mode stays low, as the scan outputs it gates are only read in shift.
proc read_mode_constraints {sdc} {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

# STAGE REPORT
proc report_stage {stage out} {
    set channel [open $out/$stage.summary w]
    puts $channel "stage $stage"
    puts $channel "setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $channel "setup_tns_ps [format %.1f [total_negative_slack -max]]"
    puts $channel "hold_wns_ps [format %.1f [worst_slack -min]]"
    close $channel
    report_design_area
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 20 -format end > $out/$stage.endpoints.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/$stage.paths.txt
}
