kind = "block"
kit = "asap7"
cells = 32000                    # twice the planned 16,000 cells of the top logic

[limits]
ir_drop_pct = 2.5                # the top share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.2]

# PORT BUDGETS
[[timing.port]]
name = ["host_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["dev_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["meta_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_host_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_device_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_host_hit_cycles"
max = 11

[[goal]]
figure = "bench_bist_cycles"
max = 6000

# OUTLINE
[[goal]]
figure = "die_area_um2"
min = 99540
max = 100550                     # 361.53 x 278.10 um, 1.3:1
