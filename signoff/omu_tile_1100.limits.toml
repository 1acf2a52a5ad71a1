# Wellfleet-OMU tile, 1.1 GHz speed grade, hardened once and placed eight times.
kind = "block"
kit = "asap7"

# Twice the tile's estimate of 23,000 cells.
cells = 46000

[limits]
# 3% per rail at 1.25 times the power-virus power is 2.4% at the virus power,
# since static drop is linear in current. In this grade the tile's share is
# 0.2% and the top's 2.2%.
ir_drop_pct = 0.2

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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
# Release 1.0's tile, 61.13 x 120.15 um, so that either grade fits the top.
[[goal]]
figure = "die_area_um2"
max = 7345
