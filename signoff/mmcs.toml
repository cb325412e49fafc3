include = "signoff/mmcs.limits.toml"
design = "design.json"
patience = 4

# the flow's build folder (make's RUN), and the stage whose database is judged
# A stage's database can stand in for the final one while working: -D layout=09_detail_place.
[vars]
run = "flow"
layout = "14_final"

[files]
synth = "build/$run/01_synth.v"
odb = "build/$run/$layout.odb"
gds = "build/$run/mmcs.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# goals of release 1.1, the same block with less area and power; release 1.0 (run release)
# gave 45.57 mW and 84,298 placed cells
[[goal]]
figure = "power_mw"
max = 43.3

[[goal]]
figure = "placed_cells"
max = 80000

[power]
mode = "func"
workload = "test=workload,seed=1"
# The chip's bumps stand on a 50 um grid for each rail, VSS offset by half a pitch in both
# directions. Each 16 um bump covers three M9 straps of its net and feeds each at three points
# 6 um apart.
sources.VDD = [
  ["M9", 19.45, 19.0], ["M9", 19.45, 25.0], ["M9", 19.45, 31.0],
  ["M9", 25.00, 19.0], ["M9", 25.00, 25.0], ["M9", 25.00, 31.0],
  ["M9", 30.55, 19.0], ["M9", 30.55, 25.0], ["M9", 30.55, 31.0],
  ["M9", 19.45, 69.0], ["M9", 19.45, 75.0], ["M9", 19.45, 81.0],
  ["M9", 25.00, 69.0], ["M9", 25.00, 75.0], ["M9", 25.00, 81.0],
  ["M9", 30.55, 69.0], ["M9", 30.55, 75.0], ["M9", 30.55, 81.0],
  ["M9", 69.45, 19.0], ["M9", 69.45, 25.0], ["M9", 69.45, 31.0],
  ["M9", 75.00, 19.0], ["M9", 75.00, 25.0], ["M9", 75.00, 31.0],
  ["M9", 80.55, 19.0], ["M9", 80.55, 25.0], ["M9", 80.55, 31.0],
  ["M9", 69.45, 69.0], ["M9", 69.45, 75.0], ["M9", 69.45, 81.0],
  ["M9", 75.00, 69.0], ["M9", 75.00, 75.0], ["M9", 75.00, 81.0],
  ["M9", 80.55, 69.0], ["M9", 80.55, 75.0], ["M9", 80.55, 81.0],
  ["M9", 119.45, 19.0], ["M9", 119.45, 25.0], ["M9", 119.45, 31.0],
  ["M9", 125.00, 19.0], ["M9", 125.00, 25.0], ["M9", 125.00, 31.0],
  ["M9", 130.55, 19.0], ["M9", 130.55, 25.0], ["M9", 130.55, 31.0],
  ["M9", 119.45, 69.0], ["M9", 119.45, 75.0], ["M9", 119.45, 81.0],
  ["M9", 125.00, 69.0], ["M9", 125.00, 75.0], ["M9", 125.00, 81.0],
  ["M9", 130.55, 69.0], ["M9", 130.55, 75.0], ["M9", 130.55, 81.0],
  ["M9", 169.45, 19.0], ["M9", 169.45, 25.0], ["M9", 169.45, 31.0],
  ["M9", 175.00, 19.0], ["M9", 175.00, 25.0], ["M9", 175.00, 31.0],
  ["M9", 180.55, 19.0], ["M9", 180.55, 25.0], ["M9", 180.55, 31.0],
  ["M9", 169.45, 69.0], ["M9", 169.45, 75.0], ["M9", 169.45, 81.0],
  ["M9", 175.00, 69.0], ["M9", 175.00, 75.0], ["M9", 175.00, 81.0],
  ["M9", 180.55, 69.0], ["M9", 180.55, 75.0], ["M9", 180.55, 81.0],
]
sources.VSS = [
  ["M9", 44.45, 44.0], ["M9", 44.45, 50.0], ["M9", 44.45, 56.0],
  ["M9", 50.00, 44.0], ["M9", 50.00, 50.0], ["M9", 50.00, 56.0],
  ["M9", 55.55, 44.0], ["M9", 55.55, 50.0], ["M9", 55.55, 56.0],
  ["M9", 44.45, 94.0], ["M9", 44.45, 100.0], ["M9", 44.45, 106.0],
  ["M9", 50.00, 94.0], ["M9", 50.00, 100.0], ["M9", 50.00, 106.0],
  ["M9", 55.55, 94.0], ["M9", 55.55, 100.0], ["M9", 55.55, 106.0],
  ["M9", 94.45, 44.0], ["M9", 94.45, 50.0], ["M9", 94.45, 56.0],
  ["M9", 100.00, 44.0], ["M9", 100.00, 50.0], ["M9", 100.00, 56.0],
  ["M9", 105.55, 44.0], ["M9", 105.55, 50.0], ["M9", 105.55, 56.0],
  ["M9", 94.45, 94.0], ["M9", 94.45, 100.0], ["M9", 94.45, 106.0],
  ["M9", 100.00, 94.0], ["M9", 100.00, 100.0], ["M9", 100.00, 106.0],
  ["M9", 105.55, 94.0], ["M9", 105.55, 100.0], ["M9", 105.55, 106.0],
  ["M9", 144.45, 44.0], ["M9", 144.45, 50.0], ["M9", 144.45, 56.0],
  ["M9", 150.00, 44.0], ["M9", 150.00, 50.0], ["M9", 150.00, 56.0],
  ["M9", 155.55, 44.0], ["M9", 155.55, 50.0], ["M9", 155.55, 56.0],
  ["M9", 144.45, 94.0], ["M9", 144.45, 100.0], ["M9", 144.45, 106.0],
  ["M9", 150.00, 94.0], ["M9", 150.00, 100.0], ["M9", 150.00, 106.0],
  ["M9", 155.55, 94.0], ["M9", 155.55, 100.0], ["M9", 155.55, 106.0],
]

# branches that no input reaches
[[coverage.exclude]]
module = "arm_stage"
text = ["v_arm_16 <= arm_rounded[24] ? 24'hffffff"]
reason = "An arm closes on 32 words of six lanes, so its sum of 192 terms below 2^24, shifted right by 8 and rounded, is at most 12,582,912 and never reaches bit 24."

[[coverage.exclude]]
module = "lane"
text = ["assign complement_saturated ="]
reason = "With q_full at most 49,152 and P at most 32,768 in magnitude, q_full - P stays within 81,920 and never leaves the 18-bit signed range."

# registers are 18 bits wide
[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the register map's words are 18 bits wide, and the upper bits of reg_rdata read as zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map's words are 18 bits wide, and writes ignore the upper bits of reg_wdata"

# crossings between clk and cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level"]
to = ["u_regbank.u_req_sync.stage1"]
reason = "the register port's request level enters the core through two flops, cleared while the port side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.ack_level"]
to = ["u_regport.u_ack_sync.stage1"]
reason = "the core's acknowledge level enters the port through two flops, cleared while either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write", "u_regport.held_addr", "u_regport.held_wdata"]
reason = "held in the port from before the request level rises until the acknowledge falls, and used in the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.read_hold"]
reason = "loaded in the core before the acknowledge level rises, and taken into reg_rdata only on the synchronized acknowledge"

# Each reset is synchronized in both domains. With test_mode set the synchronizers are bypassed,
# which mode func holds off.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset_to_cfg.stage1"]
modes = ["func"]
reason = "rst_n asserts and releases at any time and reaches each domain through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1", "u_cfg_reset_to_core.stage1"]
modes = ["func"]
reason = "cfg_rst_n asserts and releases at any time and reaches each domain through its own two-flop synchronizer"

# drivers and loads of the neighbours, every mode
[[timing.port]]
name = "vi_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ns_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"

# scan and test ports, a quarter of their clock's period each way
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

# in shift mode the functional ports keep their budgets, and scan and test take a quarter of 10 ns
[[timing.port]]
name = "vi_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ns_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
