include = ["signoff/xtc_tile_1100.limits.toml", "signoff/parts/xtc_tile.toml"]

[[mode]]
name = "func"
sdc = ["constraints/xtc_tile_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_tile_shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# the bench runs the workload at the signed-off period
[power]
workload = "test=workload +period_ns=0.909"

# the layout's build folder; an experiment names its own with -D layout=...
[vars]
layout = "build/xtc_tile"
