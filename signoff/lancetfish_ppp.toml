include = "signoff/lancetfish_ppp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lancetfish_ppp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lancetfish_ppp/base/6_final.odb"
gds = "build/flow/results/asap7/lancetfish_ppp/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"
