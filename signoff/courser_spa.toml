include = ["signoff/courser_spa.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/courser_spa/base/1_2_yosys.v"
odb = "build/flow/results/asap7/courser_spa/base/6_final.odb"
gds = "build/flow/results/asap7/courser_spa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/courser_spa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/courser_spa_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement and the RTL ties scan_out low"
