# Wellfleet-OMU top level, 1.1 GHz speed grade, with the eight tiles as hardened blocks.
kind = "block"
kit = "asap7"

# Twice the top level's own estimate of 17,000 cells.
cells = 34000

[limits]
# 3% per rail at 1.25 times the power-virus power is 2.4% at the virus power,
# since static drop is linear in current. In this grade the top's share is
# 2.2% and the tile's 0.2%.
ir_drop_pct = 2.2

[timing]
# Crossings and the asynchronous resets are bounded to one core period.
max_delay_ns = 0.909

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
# The budgets stay in ps, as at 1.0 GHz: the wires and output registers of
# the triangle units and the L1 are no faster in this grade.

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "call_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

# Every other port, clocks and test ports included, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT

[[goal]]
figure = "bench_hits_per_cycle"
min = 8.0

# OUTLINE
# Release 1.0's strip, 741.96 x 185.49 um, so that either grade drops into
# the same place in the core.
[[goal]]
figure = "die_area_um2"
max = 137630
