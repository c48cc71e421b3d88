include = "signoff/xtc_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top_shift.sdc"]

[[macro]]
name = "xtc_tile"
lef = "build/xtc_tile/views/xtc_tile.lef"
gds = "build/xtc_tile/views/xtc_tile.gds"
lib = { slow = "build/xtc_tile/views/xtc_tile_slow.lib", typical = "build/xtc_tile/views/xtc_tile_typical.lib", fast = "build/xtc_tile/views/xtc_tile_fast.lib" }

# Scan ports have a fifth of their clock's period outside, in both modes, and
# shift mode keeps the functional budgets of the other ports.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Bumps of each net stand 50 um apart on its own M9 straps, as the floorplan
# generator lists them for the present die.
[power]
sources.VDD = [
  ["M9", 20.0, 20.0], ["M9", 20.0, 70.0], ["M9", 20.0, 120.0], ["M9", 20.0, 170.0], ["M9", 20.0, 220.0],
  ["M9", 20.0, 270.0], ["M9", 70.0, 20.0], ["M9", 70.0, 70.0], ["M9", 70.0, 120.0], ["M9", 70.0, 170.0],
  ["M9", 70.0, 220.0], ["M9", 70.0, 270.0], ["M9", 120.0, 20.0], ["M9", 120.0, 70.0], ["M9", 120.0, 120.0],
  ["M9", 120.0, 170.0], ["M9", 120.0, 220.0], ["M9", 120.0, 270.0], ["M9", 170.0, 20.0], ["M9", 170.0, 70.0],
  ["M9", 170.0, 120.0], ["M9", 170.0, 170.0], ["M9", 170.0, 220.0], ["M9", 170.0, 270.0], ["M9", 220.0, 20.0],
  ["M9", 220.0, 70.0], ["M9", 220.0, 120.0], ["M9", 220.0, 170.0], ["M9", 220.0, 220.0], ["M9", 220.0, 270.0],
]
sources.VSS = [
  ["M9", 45.0, 45.0], ["M9", 45.0, 95.0], ["M9", 45.0, 145.0], ["M9", 45.0, 195.0], ["M9", 45.0, 245.0],
  ["M9", 95.0, 45.0], ["M9", 95.0, 95.0], ["M9", 95.0, 145.0], ["M9", 95.0, 195.0], ["M9", 95.0, 245.0],
  ["M9", 145.0, 45.0], ["M9", 145.0, 95.0], ["M9", 145.0, 145.0], ["M9", 145.0, 195.0], ["M9", 145.0, 245.0],
  ["M9", 195.0, 45.0], ["M9", 195.0, 95.0], ["M9", 195.0, 145.0], ["M9", 195.0, 195.0], ["M9", 195.0, 245.0],
  ["M9", 245.0, 45.0], ["M9", 245.0, 95.0], ["M9", 245.0, 145.0], ["M9", 245.0, 195.0], ["M9", 245.0, 245.0],
]

[files]
synth = "build/xtc_top/synth/synth.v"
def = "build/xtc_top/final.def"
gds = "build/xtc_top/final.gds"
