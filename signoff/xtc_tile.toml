include = ["signoff/xtc_tile.limits.toml", "signoff/parts/xtc_tile.toml"]

[[mode]]
name = "func"
sdc = ["constraints/xtc_tile_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_tile_shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

# the layout's build folder; an experiment names its own with -D layout=...
[vars]
layout = "build/xtc_tile"
