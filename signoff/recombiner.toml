include = "signoff/recombiner.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/recombiner/base/1_2_yosys.v"
odb = "build/flow/results/asap7/recombiner/base/6_final.odb"
gds = "build/flow/results/asap7/recombiner/base/6_final.gds"

# macros and the project's own models of them
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
