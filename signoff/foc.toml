include = ["signoff/foc.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/foc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/foc/base/6_final.odb"
gds = "build/flow/results/asap7/foc/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
