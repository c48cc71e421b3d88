# Speed grade of 1.1 GHz: the specification's limits of this level with the
# core clock's functional period at 0.909 ns. The same layout is signed off
# at 1.0 GHz under the level without the grade.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 3658

# Release 1.3: the power of one tile on the bench's workload run at the
# typical corner with the core clock at 1.1 GHz, at the energy per cycle of
# the 1.0 GHz goal of 7.30 mW (7.30 x 1.1).
[[goal]]
figure = "power_mw"
max = 8.03
