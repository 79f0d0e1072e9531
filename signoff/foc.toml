include = ["signoff/foc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# A stage's database can be judged with -D odb=PATH (placement figures at global placement).
[vars]
odb = "build/flow/results/asap7/foc/base/6_final.odb"

[files]
synth = "build/flow/results/asap7/foc/base/1_2_yosys.v"
odb = "$odb"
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

# SHIFT-MODE PORTS
# The specification's port budgets are for the func mode; in shift every port gets the plan's
# scan budget of 3.0 ns of the 10 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
