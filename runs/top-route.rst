Top: clock tree, routing and flat checks
========================================

A first trial of the top's clock tree gave 318 to 713 ps of latency and
395 ps of skew. The gate outputs had been listed in the same tree-building
pass as the 16 leaf nets, so each gated tree was built on its own and the
leaf tree took the gate's clock pin for a register. Every gated group came
out 70 to 250 ps late (the east strip's hop registers at 648 to 742 ps).
The trees behind the 51 gates are now built first, the leaf tree counts the
delay behind each gate, and a buffer ahead of each tile clock pin puts the
tile's registers on the median of the top's.

The first route left four M8 spacing markers between VDD and VSS, where
short strips of the tiles' grid met a mesh strap in the channel between tile
rows 1 and 2. They are removed with their vias after the grid is built. The
stock global route accepted nine tracks of overflow, so the last global
route is redone with 20% of the tracks in reserve, which reaches zero.

Figures of the routed top with the tile of commit 6376011 (make top-final
top-clock-check top-flat-timing):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - routed setup WNS, func
     - +11.9 ps
     - +245.3 ps
   * - routed hold WNS, func
     - +15.2 ps
     - +6.9 ps
   * - flat setup WNS (both netlists, tile SPEF on each copy)
     - +13.0 ps
     - +247.3 ps
   * - flat hold WNS
     - +15.2 ps
     - +6.9 ps
   * - insertion delay from the corner pin, 25,846 registers
     - 534.2 ps
     - 331.2 ps
   * - skew over the same registers
     - 86.5 ps
     - 53.2 ps

The tightest stages in flat timing are the partial-sum hop (+13.0 ps) and
the four-way sum (+36.6 ps) at SS, and the four-way sum for hold at FF.
Global-route overflow and router violations are zero. Not run: the top's
sign-off, its IR drop and the DRC of the merged GDS.
