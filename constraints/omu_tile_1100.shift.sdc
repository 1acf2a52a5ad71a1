# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The test mode pin is high throughout scan test.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every pin at 100 MHz, a fifth of the period each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
