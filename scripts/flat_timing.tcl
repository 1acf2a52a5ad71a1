source scripts/flat_design.tcl

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no slack found ($value)"
    }
}

set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
set line [format "%s flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d registers" \
    $verdict $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $registers]
set channel [open $::env(REPORT) w]
puts $channel $line
close $channel
puts $line

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min
exit [expr {$verdict eq "PASS" ? 0 : 1}]
