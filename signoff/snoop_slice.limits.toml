kind = "block"
kit = "asap7"
cells = 44000                    # twice the planned 22,000 cells

[limits]
ir_drop_pct = 0.5                # the slice share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x28 = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# OUTLINE
[[goal]]
figure = "die_area_um2"
min = 12390
max = 12520                      # 79.11 x 158.22 um at 54% utilization
