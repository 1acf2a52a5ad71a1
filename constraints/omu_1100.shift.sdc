# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CROSSINGS BETWEEN CLK AND PCLK
# The scan clocks come from separate tester channels and no chain mixes them.
# The functional crossings that remain are bounded as in the functional mode.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing into the APB side, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing into the core side, bounded like the reverse direction.
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing into the core side, no hold relation between the clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n has no clock, so it is bounded to one core period.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# Assertion is asynchronous, so no hold check applies to rst_n.
set_false_path -hold -from [get_ports rst_n]
# presetn has no clock, so it is bounded to one core period.
set_max_delay -ignore_clock_latency 909 -from [get_ports presetn]
# Assertion is asynchronous, so no hold check applies to presetn.
set_false_path -hold -from [get_ports presetn]

# TEST PINS
# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The test mode pin is high throughout scan test.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [get_ports hit_ready*]
set_load 8 [get_ports {fill_req_valid fill_req_addr* fill_req_tag* fill_rsp_ready}]
set_load 6 [get_ports {res_valid* res_data* call_valid* call_data* apb_prdata* apb_pready apb_pslverr scan_out*}]

# PORT BUDGETS
# The tester drives and samples every pin at 100 MHz, a fifth of the period each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set core_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name ni {rst_n presetn scan_in[37]} && ![string match apb_* $name]} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    set name [get_name $port]
    if {$name ne {scan_out[37]} && ![string match apb_* $name]} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* scan_in[37]}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[37]}]
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
