# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Scan is off in the functional mode, so the scan inputs of the flops and clock gates carry no functional path.
set_case_analysis 0 [get_ports scan_en]
# The test mode pin is low in the functional mode.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
# Lane, credit, reset, configuration and merge ports meet top registers placed
# just south or north of the tile, so 300 ps of each period is left outside.
# The fill return comes from one register at the north centre over up to
# 360 um of band wire, so it gets 450 ps outside and is registered at the pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_inputs [get_ports {in_valid* in_data* rst_n tile_id*}]
set_input_delay {*}$outside -max 300 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 300 [get_ports in_credit*]
set_output_delay {*}$outside -min 0 [get_ports in_credit*]

set config_inputs [get_ports {cfg_threshold* cfg_invalidate}]
set_input_delay {*}$outside -max 300 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set status_outputs [get_ports {busy evt_error evt_stale evt_stray}]
set_output_delay {*}$outside -max 300 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

set fill_requests [get_ports {fill_req_valid fill_req_block* fill_req_slot*}]
set_output_delay {*}$outside -max 300 $fill_requests
set_output_delay {*}$outside -min 0 $fill_requests
set_input_delay {*}$outside -max 300 [get_ports fill_req_ready]
set_input_delay {*}$outside -min 0 [get_ports fill_req_ready]
set fill_inputs [get_ports {fill_valid fill_last fill_slot* fill_data*}]
set_input_delay {*}$outside -max 450 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs

set merge_outputs [get_ports {res_valid res_data* call_valid* call_data*}]
set_output_delay {*}$outside -max 300 $merge_outputs
set_output_delay {*}$outside -min 0 $merge_outputs
set merge_inputs [get_ports {res_ready call_ready* call_done_valid* call_done_slot*}]
set_input_delay {*}$outside -max 300 $merge_inputs
set_input_delay {*}$outside -min 0 $merge_inputs

set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
