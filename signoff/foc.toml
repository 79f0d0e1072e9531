include = ["signoff/foc.limits.toml", "signoff/power_sources.toml", "signoff/foc_block.toml"]
design = "design.json"

# Another stage is judged with -D odb=PATH and -D gds=PATH (the ECO stage, or placement figures
# at global placement).
[vars]
odb = "build/flow/results/asap7/foc/base/6_final.odb"
gds = "build/flow/results/asap7/foc/base/6_final.gds"

[files]
synth = "build/flow/results/asap7/foc/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"
