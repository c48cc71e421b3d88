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
Global-route overflow and router violations are zero.

The fan-out check then found the configuration read select of each column
driving 25 or 26 loads on the routed top. With one copy of the select for
each byte of the read data (commit 6e8d1db, run top-4) every top register
drives 24 or fewer, and the die grew to 270.9 x 274.3 um with the new tile
outline of 60.48 um square:

.. list-table::
   :header-rows: 1

   * - figure, run top-4
     - SS
     - FF
   * - routed setup WNS, func
     - +62.5 ps
     - +224.4 ps
   * - routed hold WNS, func
     - +23.8 ps
     - +2.9 ps
   * - flat setup WNS
     - +34.9 ps
     - +245.6 ps
   * - flat hold WNS
     - +23.8 ps
     - +9.5 ps
   * - insertion delay from the corner pin
     - 530.6 ps
     - 329.7 ps
   * - skew
     - 67.0 ps
     - 43.3 ps

The taller die moved the channels, and the router found nine M8 spacing
markers where the tiles' channel strips now lay 0.73 to 0.97 um from a mesh
strap of the other net, against a spacing of 1.0 um for wide M8 wires. The
cleanup had used a clearance of 0.7 um; with 1.0 um it removes nine strips,
and one marker remains: a VSS channel strip 0.88 um from a VSS mesh strap
across the whole die at y = 133.6 um::

  violation type: Metal Spacing
      srcs: net:VSS
      bbox = (5.2080, 133.6180) - (264.5280, 134.5000) on Layer M8

Filling the gap made a shape wider than M8 allows, and removing the strip
left 120 M7 minimum-area markers at its via stacks, so both were dropped.
The last global route also keeps 3 tracks of overflow. Run top-5 (commit
holding the 1.0 um clearance):

.. list-table::
   :header-rows: 1

   * - figure, run top-5
     - SS
     - FF
   * - routed setup WNS, func
     - +24.4 ps
     - +250.5 ps
   * - routed hold WNS, func
     - +23.9 ps
     - +6.1 ps
   * - flat setup WNS
     - +25.4 ps
     - +241.1 ps
   * - flat hold WNS
     - +26.6 ps
     - +7.9 ps
   * - insertion delay from the corner pin
     - 528.6 ps
     - 320.7 ps
   * - skew
     - 80.0 ps
     - 40.2 ps

Not run: the top's sign-off, its IR drop and the DRC of the merged GDS.
