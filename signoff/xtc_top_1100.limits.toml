# Speed grade of 1.1 GHz: the specification's limits of this level with the
# core clock's functional period at 0.909 ns. The same layout is signed off
# at 1.0 GHz under the level without the grade.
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
period_ns = 0.909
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
max = 74304

# Release 1.3: the power of the macro, its 16 tiles included, on the
# bench's workload run at the typical corner with the core clock at 1.1 GHz,
# at the energy per cycle of the 1.0 GHz goal of 128.0 mW (128.0 x 1.1).
[[goal]]
figure = "power_mw"
max = 140.8
