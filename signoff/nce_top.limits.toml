kind = "block"
kit = "asap7"
cells = 60000
related_clocks = [["clk", "aclk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.482
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["grid_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.810]
output_ns = [0.0, 0.810]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_pass_cycles"
max = 416

[[goal]]
figure = "die_area_um2"
max = 178240
