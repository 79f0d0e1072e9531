kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_128x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = ["bin_*"]
modes = ["func"]
input_ns = [0.0, 0.362]
output_ns = [0.0, 0.362]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ls_*"]
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.452]
output_ns = [0.0, 0.452]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_symbol_cycles"
max = 3400

# Outline at RTL freeze: 283.446 x 189.000 um, 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53572

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
