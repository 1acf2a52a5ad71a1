include = "signoff/omu_tile.limits.toml"
design = "designs/omu_tile.json"

[files]
synth = "build/omu_tile/synth/synth.v"
def = "build/omu_tile/route.def"
gds = "build/omu_tile/omu_tile.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/omu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omu_tile.shift.sdc"]

# PORT BUDGETS
# Lane, credit, reset, configuration and merge ports meet top registers just
# south or north of the tile, so each side gets 300 ps of the period. The fill
# return runs up to 360 um along the north band from one register at the centre
# and gets 450 ps outside the tile.

[[timing.port]]
name = "fill_req_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "call_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "tile_id*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# The tester drives and samples every pin at 100 MHz in shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained after global placement"

# UNREAD PORTS
# Bits 94 to 92 of each lane's record are the ray's tile number. The crossbar
# has already sent the record to the tile that it names, so the tile never
# reads them.
[[allow]]
what = "unread_input"
names = ["in_data[92]", "in_data[93]", "in_data[94]", "in_data[188]", "in_data[189]", "in_data[190]"]
reason = "the tile field of each record, used only by the crossbar"

# POWER
# The tile is tested where it stands, so its power is that of u_tile0 in the
# top's workload run, the power virus, over its full-rate window.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
