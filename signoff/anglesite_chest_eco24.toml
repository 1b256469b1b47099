include = "signoff/anglesite_chest_1300.limits.toml"
design = "eco24/design.json"

# release 2.4: release 2.3's RTL with eco24/rtl.patch (SINCE_RESET for the register checks), resynthesized,
# and the ECO layout made from the final layout of release 2.3
[vars]
synth_dir = "build/eco24/synth"
final_dir = "build/eco24/final"
start_dir = "build/g1300sp/flow/final"

[files]
synth = "$synth_dir/anglesite_chest.v"
def = "$final_dir/anglesite_chest.def"
gds = "$final_dir/anglesite_chest.gds"

# the ECO adds the new registers' cones beside the placed and routed cells of release 2.3 and moves none
[frozen]
start = "$start_dir/anglesite_chest.def"
keep = ["pins", "pin_order", "outline", "placement"]

# the ECO's own bounds (Release 2.4, section Estimate): cells of the copied cones, the new flops and
# clock gate, and a third more for buffers; no cell of release 2.3 removed, moved or resized; the new and
# rewired nets, and as many again of the neighbours that the router may move
[[goal]]
figure = "cells_added"
max = 210

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# the lane's clip flags at both saturation edges, on the patched lane alone
[[extra_bench]]
top = "chest_lane_clip_tb"
files = ["build/eco24/src/tree/tb/chest_lane_clip_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# a clock gate of the patch that opens one cycle off its access, which the bench must catch
[[fault]]
patch = "tests/faults/eco24_gate_early.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]
vars = { CORE_PERIOD_PS = "769" }

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]
vars = { CORE_PERIOD_PS = "769" }

# the kit ships an empty stub for this macro
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the register data bits above 22, which no register holds
[[allow]]
what = "unread_input"
names = ["reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits above 22, so writes ignore them"

# crossings between clk_reg and clk_core, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_reset_core.meta_n", "u_reset_reg.meta_n", "u_reg_if.u_core_reset_sync.meta"]
modes = ["func", "shift"]
gated_by = ["u_reset_reg.rst"]
reason = "outside pins; each domain synchronizes its own reset, and the register front end takes the core reset as an early notice, whose synchronizer its own domain's reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.cross_req", "u_regs.cross_ack", "u_reset_core.ready"]
to = ["u_regs.u_req_sync.meta", "u_reg_if.u_ack_sync.meta", "u_reg_if.u_core_ready_sync.meta"]
gated_by = ["u_reset_core.rst", "u_reset_reg.rst"]
reason = "request and acknowledge levels of the four-phase handshake, and the core's ready level; each synchronizer is cleared by its own domain's internal reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.cross_write", "u_reg_if.cross_addr", "u_reg_if.cross_wdata", "u_regs.cross_rdata"]
to = ["u_regs.cmd_write", "u_regs.cmd_addr", "u_regs.cmd_wdata", "u_reg_if.reg_rdata"]
reason = "held stable from before the request rises until after the acknowledge is seen, and taken only when the synchronized level says so"

# in the shift mode the tester drives scan_en and the functional ports on their own clocks, with the scan
# data's budget
[[timing.port]]
name = ["scan_en", "smp_*", "wgt_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
load_ff = 10.0

# the outline of release 1.0, so that the grade takes its site in the floorplan of the top
[[goal]]
figure = "die_width_um"
min = 225.71
max = 225.73

[[goal]]
figure = "die_height_um"
min = 173.60
max = 173.62

[[goal]]
figure = "core_area_um2"
min = 37480
max = 37482

# supply bumps on M9, each rail at a 50 um pitch, each feeding its rail at points on the M9 straps under
# its 16 um pad; the power grid stage computes the sites of its die with scripts/bump_sites.py and fails
# where they differ from these lines, and no step of the flow writes this file
[power]
sources.VDD = [
  ["M9", 6.945, 5.300], ["M9", 6.945, 12.500], ["M9", 6.945, 19.700], ["M9", 12.501, 5.300], ["M9", 12.501, 12.500], ["M9", 12.501, 19.700], ["M9", 18.057, 5.300], ["M9", 18.057, 12.500], ["M9", 18.057, 19.700],
  ["M9", 6.945, 55.300], ["M9", 6.945, 62.500], ["M9", 6.945, 69.700], ["M9", 12.501, 55.300], ["M9", 12.501, 62.500], ["M9", 12.501, 69.700], ["M9", 18.057, 55.300], ["M9", 18.057, 62.500], ["M9", 18.057, 69.700],
  ["M9", 6.945, 105.300], ["M9", 6.945, 112.500], ["M9", 6.945, 119.700], ["M9", 12.501, 105.300], ["M9", 12.501, 112.500], ["M9", 12.501, 119.700], ["M9", 18.057, 105.300], ["M9", 18.057, 112.500], ["M9", 18.057, 119.700],
  ["M9", 6.945, 155.300], ["M9", 6.945, 162.500], ["M9", 6.945, 169.700], ["M9", 12.501, 155.300], ["M9", 12.501, 162.500], ["M9", 12.501, 169.700], ["M9", 18.057, 155.300], ["M9", 18.057, 162.500], ["M9", 18.057, 169.700],
  ["M9", 56.949, 5.300], ["M9", 56.949, 12.500], ["M9", 56.949, 19.700], ["M9", 62.505, 5.300], ["M9", 62.505, 12.500], ["M9", 62.505, 19.700], ["M9", 68.061, 5.300], ["M9", 68.061, 12.500], ["M9", 68.061, 19.700],
  ["M9", 56.949, 55.300], ["M9", 56.949, 62.500], ["M9", 56.949, 69.700], ["M9", 62.505, 55.300], ["M9", 62.505, 62.500], ["M9", 62.505, 69.700], ["M9", 68.061, 55.300], ["M9", 68.061, 62.500], ["M9", 68.061, 69.700],
  ["M9", 56.949, 105.300], ["M9", 56.949, 112.500], ["M9", 56.949, 119.700], ["M9", 62.505, 105.300], ["M9", 62.505, 112.500], ["M9", 62.505, 119.700], ["M9", 68.061, 105.300], ["M9", 68.061, 112.500], ["M9", 68.061, 119.700],
  ["M9", 56.949, 155.300], ["M9", 56.949, 162.500], ["M9", 56.949, 169.700], ["M9", 62.505, 155.300], ["M9", 62.505, 162.500], ["M9", 62.505, 169.700], ["M9", 68.061, 155.300], ["M9", 68.061, 162.500], ["M9", 68.061, 169.700],
  ["M9", 106.953, 5.300], ["M9", 106.953, 12.500], ["M9", 106.953, 19.700], ["M9", 112.509, 5.300], ["M9", 112.509, 12.500], ["M9", 112.509, 19.700], ["M9", 118.065, 5.300], ["M9", 118.065, 12.500], ["M9", 118.065, 19.700],
  ["M9", 106.953, 55.300], ["M9", 106.953, 62.500], ["M9", 106.953, 69.700], ["M9", 112.509, 55.300], ["M9", 112.509, 62.500], ["M9", 112.509, 69.700], ["M9", 118.065, 55.300], ["M9", 118.065, 62.500], ["M9", 118.065, 69.700],
  ["M9", 106.953, 105.300], ["M9", 106.953, 112.500], ["M9", 106.953, 119.700], ["M9", 112.509, 105.300], ["M9", 112.509, 112.500], ["M9", 112.509, 119.700], ["M9", 118.065, 105.300], ["M9", 118.065, 112.500], ["M9", 118.065, 119.700],
  ["M9", 106.953, 155.300], ["M9", 106.953, 162.500], ["M9", 106.953, 169.700], ["M9", 112.509, 155.300], ["M9", 112.509, 162.500], ["M9", 112.509, 169.700], ["M9", 118.065, 155.300], ["M9", 118.065, 162.500], ["M9", 118.065, 169.700],
  ["M9", 156.957, 5.300], ["M9", 156.957, 12.500], ["M9", 156.957, 19.700], ["M9", 162.513, 5.300], ["M9", 162.513, 12.500], ["M9", 162.513, 19.700], ["M9", 168.069, 5.300], ["M9", 168.069, 12.500], ["M9", 168.069, 19.700],
  ["M9", 156.957, 55.300], ["M9", 156.957, 62.500], ["M9", 156.957, 69.700], ["M9", 162.513, 55.300], ["M9", 162.513, 62.500], ["M9", 162.513, 69.700], ["M9", 168.069, 55.300], ["M9", 168.069, 62.500], ["M9", 168.069, 69.700],
  ["M9", 156.957, 105.300], ["M9", 156.957, 112.500], ["M9", 156.957, 119.700], ["M9", 162.513, 105.300], ["M9", 162.513, 112.500], ["M9", 162.513, 119.700], ["M9", 168.069, 105.300], ["M9", 168.069, 112.500], ["M9", 168.069, 119.700],
  ["M9", 156.957, 155.300], ["M9", 156.957, 162.500], ["M9", 156.957, 169.700], ["M9", 162.513, 155.300], ["M9", 162.513, 162.500], ["M9", 162.513, 169.700], ["M9", 168.069, 155.300], ["M9", 168.069, 162.500], ["M9", 168.069, 169.700],
  ["M9", 206.961, 5.300], ["M9", 206.961, 12.500], ["M9", 206.961, 19.700], ["M9", 212.517, 5.300], ["M9", 212.517, 12.500], ["M9", 212.517, 19.700], ["M9", 218.073, 5.300], ["M9", 218.073, 12.500], ["M9", 218.073, 19.700],
  ["M9", 206.961, 55.300], ["M9", 206.961, 62.500], ["M9", 206.961, 69.700], ["M9", 212.517, 55.300], ["M9", 212.517, 62.500], ["M9", 212.517, 69.700], ["M9", 218.073, 55.300], ["M9", 218.073, 62.500], ["M9", 218.073, 69.700],
  ["M9", 206.961, 105.300], ["M9", 206.961, 112.500], ["M9", 206.961, 119.700], ["M9", 212.517, 105.300], ["M9", 212.517, 112.500], ["M9", 212.517, 119.700], ["M9", 218.073, 105.300], ["M9", 218.073, 112.500], ["M9", 218.073, 119.700],
  ["M9", 206.961, 155.300], ["M9", 206.961, 162.500], ["M9", 206.961, 169.700], ["M9", 212.517, 155.300], ["M9", 212.517, 162.500], ["M9", 212.517, 169.700], ["M9", 218.073, 155.300], ["M9", 218.073, 162.500], ["M9", 218.073, 169.700],
]
sources.VSS = [
  ["M9", 31.947, 30.300], ["M9", 31.947, 37.500], ["M9", 31.947, 44.700], ["M9", 37.503, 30.300], ["M9", 37.503, 37.500], ["M9", 37.503, 44.700], ["M9", 43.059, 30.300], ["M9", 43.059, 37.500], ["M9", 43.059, 44.700],
  ["M9", 31.947, 80.300], ["M9", 31.947, 87.500], ["M9", 31.947, 94.700], ["M9", 37.503, 80.300], ["M9", 37.503, 87.500], ["M9", 37.503, 94.700], ["M9", 43.059, 80.300], ["M9", 43.059, 87.500], ["M9", 43.059, 94.700],
  ["M9", 31.947, 130.300], ["M9", 31.947, 137.500], ["M9", 31.947, 144.700], ["M9", 37.503, 130.300], ["M9", 37.503, 137.500], ["M9", 37.503, 144.700], ["M9", 43.059, 130.300], ["M9", 43.059, 137.500], ["M9", 43.059, 144.700],
  ["M9", 81.951, 30.300], ["M9", 81.951, 37.500], ["M9", 81.951, 44.700], ["M9", 87.507, 30.300], ["M9", 87.507, 37.500], ["M9", 87.507, 44.700], ["M9", 93.063, 30.300], ["M9", 93.063, 37.500], ["M9", 93.063, 44.700],
  ["M9", 81.951, 80.300], ["M9", 81.951, 87.500], ["M9", 81.951, 94.700], ["M9", 87.507, 80.300], ["M9", 87.507, 87.500], ["M9", 87.507, 94.700], ["M9", 93.063, 80.300], ["M9", 93.063, 87.500], ["M9", 93.063, 94.700],
  ["M9", 81.951, 130.300], ["M9", 81.951, 137.500], ["M9", 81.951, 144.700], ["M9", 87.507, 130.300], ["M9", 87.507, 137.500], ["M9", 87.507, 144.700], ["M9", 93.063, 130.300], ["M9", 93.063, 137.500], ["M9", 93.063, 144.700],
  ["M9", 131.955, 30.300], ["M9", 131.955, 37.500], ["M9", 131.955, 44.700], ["M9", 137.511, 30.300], ["M9", 137.511, 37.500], ["M9", 137.511, 44.700], ["M9", 143.067, 30.300], ["M9", 143.067, 37.500], ["M9", 143.067, 44.700],
  ["M9", 131.955, 80.300], ["M9", 131.955, 87.500], ["M9", 131.955, 94.700], ["M9", 137.511, 80.300], ["M9", 137.511, 87.500], ["M9", 137.511, 94.700], ["M9", 143.067, 80.300], ["M9", 143.067, 87.500], ["M9", 143.067, 94.700],
  ["M9", 131.955, 130.300], ["M9", 131.955, 137.500], ["M9", 131.955, 144.700], ["M9", 137.511, 130.300], ["M9", 137.511, 137.500], ["M9", 137.511, 144.700], ["M9", 143.067, 130.300], ["M9", 143.067, 137.500], ["M9", 143.067, 144.700],
  ["M9", 181.959, 30.300], ["M9", 181.959, 37.500], ["M9", 181.959, 44.700], ["M9", 187.515, 30.300], ["M9", 187.515, 37.500], ["M9", 187.515, 44.700], ["M9", 193.071, 30.300], ["M9", 193.071, 37.500], ["M9", 193.071, 44.700],
  ["M9", 181.959, 80.300], ["M9", 181.959, 87.500], ["M9", 181.959, 94.700], ["M9", 187.515, 80.300], ["M9", 187.515, 87.500], ["M9", 187.515, 94.700], ["M9", 193.071, 80.300], ["M9", 193.071, 87.500], ["M9", 193.071, 94.700],
  ["M9", 181.959, 130.300], ["M9", 181.959, 137.500], ["M9", 181.959, 144.700], ["M9", 187.515, 130.300], ["M9", 187.515, 137.500], ["M9", 187.515, 144.700], ["M9", 193.071, 130.300], ["M9", 193.071, 137.500], ["M9", 193.071, 144.700],
]

# the goals of release 2.1, power and update cycles
[[goal]]
figure = "power_mw"
max = 125.7

[[goal]]
figure = "bench_update_cycles"
max = 16046

# the standard cells, spares included, at most 1% over release 2.1's 33.21 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 33.54
