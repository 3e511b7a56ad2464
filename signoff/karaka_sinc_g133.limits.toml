# Speed grade g133 of karaka_sinc: clk_bi and clk_ras at 750 ps (1.333 GHz),
# clk_sb at 1.0 GHz, on the outline, pins and pin order of release 1.1.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func_bi"
corner = "SS"
macro_mw.fakeram_256x128 = 5.0

[timing]
max_delay_ns = 0.750

[[timing.clock]]
name = "clk_bi"
modes = ["func_bi", "func_sb"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_sb"
modes = ["func_bi", "func_sb"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["func_bi"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["func_sb"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ras"
modes = ["func_bi", "func_sb"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_cfg"
modes = ["func_bi", "func_sb"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "in_*"
modes = ["func_bi", "func_sb"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["func_bi", "func_sb"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func_bi", "func_sb"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_points_per_cycle"
min = 3.99

[[goal]]
figure = "die_area_um2"
max = 36187
