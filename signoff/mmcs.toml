include = "signoff/mmcs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mmcs/1_synth.v"
odb = "build/mmcs/6_final.odb"
gds = "build/mmcs/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmcs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmcs.sdc"]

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
workload = "test=workload"
