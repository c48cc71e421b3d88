# Derivative for a 312 x 240 um slot: the specification's limits of this
# level in a landscape outline of at most 312 um by 240 um (1.3:1), with
# the same pin edges, array and power goal.
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 74880

# Release 1.2: the power of the macro, its 16 tiles included, on the bench's
# workload run at the typical corner, at least 10% under release 1.1's
# 142.6 mW.
[[goal]]
figure = "power_mw"
max = 128.0
