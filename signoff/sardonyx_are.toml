include = "signoff/sardonyx_are.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sardonyx_are/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sardonyx_are/base/6_final.odb"
gds = "build/flow/results/asap7/sardonyx_are/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sardonyx_are.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sardonyx_are.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[power]
mode = "func"
