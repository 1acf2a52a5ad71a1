# TILES
# Each top names its tile's level and its own constraints in [vars].
[[macro]]
name = "omu_tile"
lef = "build/$tile/views/omu_tile.lef"
gds = "build/$tile/omu_tile.gds"
lib = { slow = "build/$tile/views/omu_tile_ss.lib", typical = "build/$tile/views/omu_tile_tt.lib", fast = "build/$tile/views/omu_tile_ff.lib" }
report = "build/signoff/$tile/report.json"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/$constraints.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/$constraints.shift.sdc"]

# TEST PORT BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# SHIFT PORT BUDGETS
# The tester drives and samples every pin at 100 MHz in shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are chained after global placement"

# UNREAD PORTS
# The registers are word-aligned and the slave takes no protection attribute,
# so the two low address bits and pprot are not read.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]"]
reason = "word-aligned registers and no protection checks"

# The slave takes an access on psel in either phase, so that one begun while
# it leaves presetn is not missed, and pready rises only after the handshake,
# several cycles into the access phase.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access is taken on psel alone and answered in its access phase"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, asserted at once and released through omu_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset from outside, asserted at once and released through omu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"


# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_config.acknowledge_q"]
reason = "four-phase handshake: the request and the acknowledge each enter a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_config.in_reset_q"]
reason = "core-in-reset flag, a level that enters the APB side's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr_q", "u_apb.write_q", "u_apb.strb_q", "u_apb.wdata_q"]
reason = "request payload, held stable while the request is high and used only after the request's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config.rdata_q", "u_config.error_q"]
reason = "answer, held stable while the acknowledge is high and taken only after the acknowledge's synchroniser"

# POWER
# The power virus is counted over its full-rate window, which the bench prints
# as workload_start_ns and workload_end_ns, without the reset, warm-up and
# drain around it. Each bump is a 20 um pad on the 50 um grid, VDD and VSS
# alternating, fed at its own net's M9 straps under the pad; the points come
# from the floorplan's bump placement.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 19.660, 17.745], ["M9", 29.660, 17.745], ["M9", 19.660, 117.745], ["M9", 29.660, 117.745],
    ["M9", 69.660, 67.745], ["M9", 79.660, 67.745], ["M9", 69.660, 167.745], ["M9", 79.660, 167.745],
    ["M9", 119.660, 17.745], ["M9", 129.660, 17.745], ["M9", 119.660, 117.745], ["M9", 129.660, 117.745],
    ["M9", 169.660, 67.745], ["M9", 179.660, 67.745], ["M9", 169.660, 167.745], ["M9", 179.660, 167.745],
    ["M9", 219.660, 17.745], ["M9", 229.660, 17.745], ["M9", 219.660, 117.745], ["M9", 229.660, 117.745],
    ["M9", 269.660, 67.745], ["M9", 279.660, 67.745], ["M9", 269.660, 167.745], ["M9", 279.660, 167.745],
    ["M9", 319.660, 17.745], ["M9", 329.660, 17.745], ["M9", 319.660, 117.745], ["M9", 329.660, 117.745],
    ["M9", 369.660, 67.745], ["M9", 379.660, 67.745], ["M9", 369.660, 167.745], ["M9", 379.660, 167.745],
    ["M9", 419.660, 17.745], ["M9", 429.660, 17.745], ["M9", 419.660, 117.745], ["M9", 429.660, 117.745],
    ["M9", 469.660, 67.745], ["M9", 479.660, 67.745], ["M9", 469.660, 167.745], ["M9", 479.660, 167.745],
    ["M9", 519.660, 17.745], ["M9", 529.660, 17.745], ["M9", 519.660, 117.745], ["M9", 529.660, 117.745],
    ["M9", 569.660, 67.745], ["M9", 579.660, 67.745], ["M9", 569.660, 167.745], ["M9", 579.660, 167.745],
    ["M9", 619.660, 17.745], ["M9", 629.660, 17.745], ["M9", 619.660, 117.745], ["M9", 629.660, 117.745],
    ["M9", 669.660, 67.745], ["M9", 679.660, 67.745], ["M9", 669.660, 167.745], ["M9", 679.660, 167.745],
    ["M9", 719.660, 17.745], ["M9", 729.660, 17.745], ["M9", 719.660, 117.745], ["M9", 729.660, 117.745],
]
sources.VSS = [
    ["M9", 14.660, 67.745], ["M9", 24.660, 67.745], ["M9", 14.660, 167.745], ["M9", 24.660, 167.745],
    ["M9", 64.660, 17.745], ["M9", 74.660, 17.745], ["M9", 64.660, 117.745], ["M9", 74.660, 117.745],
    ["M9", 114.660, 67.745], ["M9", 124.660, 67.745], ["M9", 114.660, 167.745], ["M9", 124.660, 167.745],
    ["M9", 164.660, 17.745], ["M9", 174.660, 17.745], ["M9", 164.660, 117.745], ["M9", 174.660, 117.745],
    ["M9", 214.660, 67.745], ["M9", 224.660, 67.745], ["M9", 214.660, 167.745], ["M9", 224.660, 167.745],
    ["M9", 264.660, 17.745], ["M9", 274.660, 17.745], ["M9", 264.660, 117.745], ["M9", 274.660, 117.745],
    ["M9", 314.660, 67.745], ["M9", 324.660, 67.745], ["M9", 314.660, 167.745], ["M9", 324.660, 167.745],
    ["M9", 364.660, 17.745], ["M9", 374.660, 17.745], ["M9", 364.660, 117.745], ["M9", 374.660, 117.745],
    ["M9", 414.660, 67.745], ["M9", 424.660, 67.745], ["M9", 414.660, 167.745], ["M9", 424.660, 167.745],
    ["M9", 464.660, 17.745], ["M9", 474.660, 17.745], ["M9", 464.660, 117.745], ["M9", 474.660, 117.745],
    ["M9", 514.660, 67.745], ["M9", 524.660, 67.745], ["M9", 514.660, 167.745], ["M9", 524.660, 167.745],
    ["M9", 564.660, 17.745], ["M9", 574.660, 17.745], ["M9", 564.660, 117.745], ["M9", 574.660, 117.745],
    ["M9", 614.660, 67.745], ["M9", 624.660, 67.745], ["M9", 614.660, 167.745], ["M9", 624.660, 167.745],
    ["M9", 664.660, 17.745], ["M9", 674.660, 17.745], ["M9", 664.660, 117.745], ["M9", 674.660, 117.745],
    ["M9", 714.660, 67.745], ["M9", 724.660, 67.745], ["M9", 714.660, 167.745], ["M9", 724.660, 167.745],
]
