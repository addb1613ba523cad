kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.core_pll = 4.0

[[timing.clock]]
name = ["clk_core", "core_clk"]
modes = ["func"]
period_ns = 1.17647
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_axi", "axi_clk"]
modes = ["func"]
period_ns = 2.35294
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ref_clk"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["event_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["ingress_*", "egress_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# OUTLINE
# The outline of release 1.0, which the ECO keeps.
[[goal]]
figure = "die_area_um2"
max = 296200

[[goal]]
figure = "bench_nack_latency_cycles"
max = 12

[[goal]]
figure = "bench_egress_per_cycle"
min = 1.0

[[goal]]
figure = "bench_free_per_cycle"
min = 1.0

[[goal]]
figure = "bench_events_per_cycle"
min = 3.0
