include = ["signoff/omu.limits.toml", "signoff/omu.common.toml"]
name = "omu-eco1"
design = "designs/omu-eco1.json"

# Revision 1.1: release 1.0's top with the CALL_COUNT change made as an ECO
# on its final layout (flow/omu/eco1.tcl). Synthesis of the patched RTL gives
# the netlist that equivalence compares against.
[vars]
tile = "omu_tile"
constraints = "omu"

[files]
synth = "build/omu-eco1/synth/synth.v"
def = "build/omu-eco1/final.def"
gds = "build/omu-eco1/omu.gds"

# FROZEN LAYOUT
# Fill and decap are not counted: they give their sites to the new cells and
# come back around them.
[frozen]
start = "build/omu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO TARGETS
# The patch netlist holds 206 cells, 34 of them flops, and the repair of the
# changed nets adds two hold buffers. The route needs the new cells' 209 nets
# (207 from the patch, two from the hold buffers) and the 65 old nets that
# gain or lose a pin (build/omu-eco1/eco1.log).
[[goal]]
figure = "cells_added"
max = 208

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 274
