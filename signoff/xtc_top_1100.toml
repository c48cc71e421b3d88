include = ["signoff/xtc_top_1100.limits.toml", "signoff/parts/xtc_top.toml", "signoff/parts/xtc_top_feeds.toml"]

[[mode]]
name = "func"
sdc = ["constraints/xtc_top_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# the tile's views; its power is that of its own sign-off at the same period
[[macro]]
name = "xtc_tile"
lef = "$tile_views/xtc_tile.lef"
gds = "$tile_views/xtc_tile.gds"
lib = { slow = "$tile_views/xtc_tile_slow.lib", typical = "$tile_views/xtc_tile_typical.lib", fast = "$tile_views/xtc_tile_fast.lib" }
report = "build/signoff/xtc_tile_1100/report.json"

# the bench runs the workload at the signed-off period
[power]
workload = "test=workload +period_ns=0.909"

# the layouts' build folders; an experiment names its own with -D layout=...
[vars]
layout = "build/xtc_top"
tile_views = "build/xtc_tile/views"
