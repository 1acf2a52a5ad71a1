include = ["signoff/omu.limits.toml", "signoff/omu.common.toml"]
name = "omu-eco1"
design = "designs/omu-eco1.json"

# Revision 1.1 at 1.0 GHz: its own top, laid out from the patched RTL with
# the release's constraints, around the 1.1 GHz grade's tiles. The tile's run
# is the grade's, so each tile copy adds the power that it drew at 1.1 GHz.
[vars]
tile = "omu_tile_1100"
constraints = "omu"

[files]
synth = "build/omu-eco1/synth/synth.v"
def = "build/omu-eco1/final.def"
gds = "build/omu-eco1/omu.gds"

# DROP-IN
# Revision 1.1 takes release 1.0's place in the core, so its ports, pin
# shapes, pin order and outline must equal the release's top.
[frozen]
start = "build/omu/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
