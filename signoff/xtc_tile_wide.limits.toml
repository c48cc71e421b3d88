# Derivative for a 312 x 240 um slot: the specification's limits of this
# level for the tile of the wide outline, whose area at 60% starting
# utilization is that of the square tile.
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
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 3658

# Release 1.2: the power of one tile on the bench's workload run at the
# typical corner, at least 10% under release 1.1's 8.12 mW.
[[goal]]
figure = "power_mw"
max = 7.30
