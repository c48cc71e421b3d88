Top: static IR drop brought under its share
===========================================

Run top-ir left the top's drop at 3.51% on VDD and 7.37% on VSS against
its share of 2%. The voltage files of that run gave two causes.

The worst VSS cells were clock buffers in the channel between tile rows 2
and 3. The M8 mesh put a VDD strap in that channel, and the clean-up of
the tiles' grid removed the thin VSS strip beside it, so the channel's
cells reached VSS only through their M1 and M2 rails, up to 30 um to the
next column channel. The M8 mesh now repeats six times a row of tiles, and
a pair of narrow straps (0.48 um, 0.42 um apart, under the 0.5 um width at
which M8 needs 1.0 um of spacing) runs over the rows of every channel and
of the south strip. A first try placed 1.0 um straps at the channel's
middle, which missed the rows' M5 straps for VSS.

With the channel fixed, the worst points were the tiles' supply pins. The
analysis takes a tile's current at the middle of each of its 11 M5 pins
per net, and a run with every M9 strap fed over its whole length still
showed 9.3 mV there: 0.7 mA ran 2.2 um along a 0.12 um M5 strap to the
nearest M8 crossing. The tile's M5 straps are now 0.408 um wide. Widening
the top's M8 to 1.6 um as well cost 91 ps of setup on the column-3 hop
path (-57.3 ps at SS), most likely because the wider via stacks over the
tiles push the top's M6 and M7 routes aside. The path was not traced
further, and M8 stays at 1.0 um.

The bumps are two grids of 30, each 50 um apart and centred on the die,
and each bump feeds its M9 strap over the 16 um length of its pad, in ten
points a strap width apart. ``scripts/power_sources.py`` writes these
points into the top's sign-off configuration from the floorplan, and
``make top-check-sources`` fails when they differ.

.. list-table::
   :header-rows: 1

   * - step
     - grid
     - VDD drop
     - VSS drop
     - routed setup SS / hold FF
   * - top-ir (24f8617)
     - M8 alternating at 5 um, bumps as single points
     - 3.51%
     - 7.37%
     - +24.4 / +6.1 ps
   * - channel pair 1.0 um
     - M8 pairs at the channels' middle, pad feed, 0.12 um tile pins
     - 2.24%
     - 2.29%
     - +20.8 / +6.0 ps
   * - wide M8
     - 0.408 um tile pins, M8 1.6 um
     - not run
     - not run
     - -57.3 / +10.6 ps
   * - final (0f8e0a7)
     - 0.408 um tile pins, M8 1.0 um, narrow pair over the channel rows
     - 1.23%
     - 1.40%
     - +33.7 / +10.1 ps

The drops of the last three rows come from ``signoff run --only
power,ir`` on a scratch copy of the top's configuration that sets the
tile's power to the 8.008 mW (7.858 mW in the second row) of the tile's
own run, because the tile's report on disk was from an older tile. The
whole sign-off run of the top takes the tile's power from its own report.
Worst points of the final step::

  VDD 8.63 mV at g_victim[2].g_aggressor[2].u_tile (166.854, 166.32)
  VSS 9.82 mV at clkbuf_leaf_4_clock_h4_3_clock (269.271, 5.94)

The routed top had no router marker and one track of global-route
overflow. The tile with the wider straps routed with no marker, from 179
tracks of global-route overflow.

The new checks were seen to fail on bad inputs. ``make top-check-sources``
exited 1 ("the feed points differ from the floorplan's bumps") on the
configuration before its feed points were written. The floorplan
generator's M8 checks exited 1 with the channel pair 0.02 um apart ("M8
straps at 4.070 and 4.570 um are 0.020 um apart") and 1.3 um apart ("the M8
pair at 4.320 um leaves the rows of its channel").
