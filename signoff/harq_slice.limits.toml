kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.17647
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# OUTLINE
# The slice at 53% utilization: 187.5 x 131.8 um at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 24950
