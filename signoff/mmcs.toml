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

[power]
mode = "func"
workload = "test=workload,seed=1"
# The chip's bumps stand on a 50 um grid for each rail, VSS offset by half a pitch in both
# directions. Each 16 um bump feeds the M9 strap under it at three points along the strap.
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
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
