kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func", "func_macoff"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "func_macoff"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "sc_*"
modes = ["func", "func_macoff"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mc_*"
modes = ["func", "func_macoff"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cfg_aw*", "cfg_w*", "cfg_b*", "cfg_ar*", "cfg_r*", "cfg_irq"]
modes = ["func", "func_macoff"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_tag_line_cycles"
max = 2.0

[[goal]]
figure = "bench_mac_line_cycles"
max = 11.0

[[goal]]
figure = "die_area_um2"
min = 57150.0
max = 57160.0
