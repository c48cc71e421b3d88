Top: layout checks and IR drop
==============================

The layout group of the top's sign-off was run alone on run top-5
(``signoff run signoff/xtc_top.toml --only
placement,macros,grid,routing,antenna,power,ir``, commit 24f8617).
Placement, macros, grid, routing and power pass. The router's own checker,
as the sign-off command runs it, finds no marker on signal nets, and
leaves spacing between supply wires to the DRC deck, which was not run.
The power at the workload is 138.7 mW, with each tile counted at the
7.858 mW of its own run.

The static IR drop misses the top's share of 2%::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.511 % (at most 2), 24.6 mV at g_victim[0].g_aggressor[3].u_tile (231.366, 36.72)
        fail drop/VSS: 7.3674 % (at most 2), 51.6 mV at clkbuf_leaf_2__03421_ (247.536, 199.26)
        note: static, with ideal supplies: VDD at the 30 points of power.sources; VSS at the 25 points of power.sources

Each bump is fed as a single point on an M9 strap, 50 um apart per net, and
the M8 and M9 mesh was drawn before any drop analysis. The worst VSS point
lies beside the east strip, where the clock leaf buffers and the hop and
sum registers draw most current. Feeding each bump over the strap length
under its pad, and widening the M8 and M9 straps, are the first things to
try; neither has been run. The row stands in the pending list.
