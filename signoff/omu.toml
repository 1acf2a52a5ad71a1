include = ["signoff/omu.limits.toml", "signoff/omu.common.toml"]
design = "designs/omu.json"

[vars]
tile = "omu_tile"
constraints = "omu"

[files]
synth = "build/omu/synth/synth.v"
def = "build/omu/final.def"
gds = "build/omu/omu.gds"
