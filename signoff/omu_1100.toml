include = ["signoff/omu_1100.limits.toml", "signoff/omu.common.toml"]
design = "designs/omu_1100.json"

# The 1.1 GHz grade of revision 1.1, laid out again at 909 ps with its own
# tile. Synthesis of the patched RTL gives the netlist of its layout.
[vars]
tile = "omu_tile_1100"
constraints = "omu_1100"

[files]
synth = "build/omu_1100/synth/synth.v"
def = "build/omu_1100/final.def"
gds = "build/omu_1100/omu.gds"

# DROP-IN
# The grade takes release 1.0's place in the core, so its ports, pin shapes,
# pin order and outline must equal the release's top.
[frozen]
start = "build/omu/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
