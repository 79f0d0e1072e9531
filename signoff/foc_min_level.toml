include = ["signoff/foc.limits.toml", "signoff/power_sources.toml", "signoff/foc_block.toml"]
name = "foc-min_level"
design = "eco/min_level/design.json"

# Release 1.2: the MIN_LEVEL gate, added by an ECO on release 1.1's routed database. The patched
# sources are made under build/min_level by 'make min-level-source'.
[vars]
odb = "build/flow/results/asap7/foc/min_level/8_min_level.odb"
gds = "build/flow/results/asap7/foc/min_level/8_min_level.gds"

[files]
synth = "build/flow/results/asap7/foc/min_level/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[frozen]
start = "build/flow/results/asap7/foc/base/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.cfg_min_level*", "u_regs.weak_count*", "u_estimator.u_slot_update.level*",
          "u_estimator.u_slot_update.below_level*"]
reason = "the 49 new flops of MIN_LEVEL, WEAK_COUNT, the latched level and the weak flag join existing clock leaves of their own gate"

# ECO SIZE
# The estimate is the synthesized logic before any of it is matched: the cones of the 49 new
# flops (361 cells on 417 nets) and the patch (136 cells on 231 nets, 33 of them the new flops' outputs),
# 497 cells on 615 nets. The bounds are twice that.
[[goal]]
figure = "cells_added"
max = 994

[[goal]]
figure = "nets_rerouted"
max = 1230

[[goal]]
figure = "cells_moved"
max = 0
