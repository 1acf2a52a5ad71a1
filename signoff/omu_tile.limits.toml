# Wellfleet-OMU tile, hardened once and placed eight times.
kind = "block"
kit = "asap7"

# Twice the tile's estimate of 23,000 cells.
cells = 46000

[limits]
# 3% per rail at 1.25 times the power-virus power is 2.4% at the virus power,
# since static drop is linear in current. The tile's share is 0.3%, the top's 2.1%.
ir_drop_pct = 0.3

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE
# Frozen with the RTL: the 2:1 tile at its starting utilization of 58%,
# 61.13 x 120.15 um.
[[goal]]
figure = "die_area_um2"
max = 7345
