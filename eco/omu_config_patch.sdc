# CLOCK
# The count's carry chain is built for 500 ps, so that it keeps its margin
# when its cells are spread among the wires around u_config. At 600 ps the
# chain came out slower, with 4 more cells.
create_clock -name clk -period 500 [get_ports clk]

# INPUTS AND OUTPUTS
# The patch sits in front of the answer flops. Their release data and error
# come late, after the release's read multiplexer, so they get a single gate;
# the other inputs leave release flops early in the cycle.
set_input_delay 125 -clock clk [delete_from_list [all_inputs] [get_ports {clk release_rdata* release_error}]]
set_input_delay 430 -clock clk [get_ports {release_rdata* release_error}]
set_output_delay 30 -clock clk [all_outputs]
