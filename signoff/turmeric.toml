include = "signoff/turmeric.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/turmeric/base/1_2_yosys.v"
odb = "build/flow/results/asap7/turmeric/base/6_final.odb"
gds = "build/flow/results/asap7/turmeric/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/turmeric.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/turmeric.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low"

[power]
workload = "test=workload"
