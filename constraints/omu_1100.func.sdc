# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CROSSINGS BETWEEN CLK AND PCLK
# The two clocks are asynchronous. Every crossing enters a two-flop synchroniser
# or is data held steady by the request and acknowledge handshake, so the path
# is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing into the APB side, no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The APB request and its held data into the core side, bounded like the reverse direction.
set_max_delay -ignore_clock_latency 909 -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing into the core side, no hold relation between the clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n asserts the core reset synchroniser and forces hit_ready low at once.
# It has no clock, so it is bounded to one core period.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
# Assertion is asynchronous, so no hold check applies to rst_n.
set_false_path -hold -from [get_ports rst_n]
# presetn asserts the APB reset synchroniser, bounded to one core period like rst_n.
set_max_delay -ignore_clock_latency 909 -from [get_ports presetn]
# Assertion is asynchronous, so no hold check applies to presetn.
set_false_path -hold -from [get_ports presetn]

# TEST PINS
# Scan is off in the functional mode, so the scan inputs of the flops and clock gates carry no functional path.
set_case_analysis 0 [get_ports scan_en]
# The test mode pin is low in the functional mode.
set_case_analysis 0 [get_ports test_mode]
# Each tile gates its scan outputs with test_mode, and ties them low before
# scan insertion, so they stay low in this mode. Their timing views keep the
# arcs that shift needs, so the constant is declared at the tile pins.
set_case_analysis 0 [get_pins u_tile*/scan_out*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports hit_ready*]
set_load 8 [get_ports {fill_req_valid fill_req_addr* fill_req_tag* fill_rsp_ready}]
set_load 6 [get_ports {res_valid* res_data* call_valid* call_data* apb_prdata* apb_pready apb_pslverr scan_out*}]

# HIT PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set hit_inputs [get_ports {hit_valid* hit_data*}]
set_input_delay {*}$core -max 400 $hit_inputs
set_input_delay {*}$core -min 0 $hit_inputs
set_output_delay {*}$core -max 400 [get_ports hit_ready*]
set_output_delay {*}$core -min 0 [get_ports hit_ready*]

# FILL PORTS
set fill_outputs [get_ports {fill_req_valid fill_req_addr* fill_req_tag* fill_rsp_ready}]
set_output_delay {*}$core -max 500 $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs
set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_last fill_rsp_tag* fill_rsp_data*}]
set_input_delay {*}$core -max 500 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs

# RESULT AND SHADER CALL PORTS
set merge_outputs [get_ports {res_valid* res_data* call_valid* call_data*}]
set_output_delay {*}$core -max 450 $merge_outputs
set_output_delay {*}$core -min 0 $merge_outputs
set merge_inputs [get_ports {res_ready* call_ready*}]
set_input_delay {*}$core -max 450 $merge_inputs
set_input_delay {*}$core -min 0 $merge_inputs

# APB PORTS
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TEST PORTS
# Chains 0 to 36 shift on clk and chain 37 on pclk.
set clk_chains {}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend clk_chains $chain
}
set clk_scan_inputs [get_ports [concat test_mode scan_en [lmap chain $clk_chains {string cat "scan_in\[" $chain "\]"}]]]
set_input_delay {*}$core -max 300 $clk_scan_inputs
set_input_delay {*}$core -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat "scan_out\[" $chain "\]"}]]
set_output_delay {*}$core -max 300 $clk_scan_outputs
set_output_delay {*}$core -min 0 $clk_scan_outputs
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[37]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[37]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[37]}]
