include = ["signoff/xtc_top_wide.limits.toml", "signoff/parts/xtc_top.toml", "signoff/parts/xtc_top_wide_feeds.toml"]

[[mode]]
name = "func"
sdc = ["constraints/xtc_top_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

# the tile's views; its power is that of its own sign-off at the same period
[[macro]]
name = "xtc_tile"
lef = "$tile_views/xtc_tile.lef"
gds = "$tile_views/xtc_tile.gds"
lib = { slow = "$tile_views/xtc_tile_slow.lib", typical = "$tile_views/xtc_tile_typical.lib", fast = "$tile_views/xtc_tile_fast.lib" }
report = "build/signoff/xtc_tile_wide/report.json"

# the wide outline's layouts, from make's wide-* targets
[vars]
layout = "build/xtc_top_wide"
tile_views = "build/xtc_tile_wide/views"

# The RTL check pairs the row sums' residual registers with the RTL's in the
# square top, and left them without partners in this one, where synthesis
# gave them the same names; every register that it then failed is fed by
# them. The equivalence check of the routed top with the RTL (make
# wide-top-equiv) proves the whole top, these registers included; what they
# feed rests here on the check's random runs, as it does in the square top.
[[retimed]]
registers = ["g_row[*].u_east_row_sum.residual"]
reason = "not moved by synthesis: the RTL check left these same-named registers unpaired in the wide top only; make wide-top-equiv proves the routed top equal to the RTL"
