Wide outline for a 312 x 240 um slot
====================================

Release 1.4 adds a derivative of the macro in another outline: a landscape
slot of 312.0 um by 240.0 um (width by height, 1.3:1), with the release's
pin edges (ADC samples and symbols on the west, cancelled samples and error
signs on the east, AHB-Lite on the north, the core clock pin at the
southwest corner). The function, RTL, bench, constraints and 1.0 GHz
targets are those of release 1.3, and the derivative is signed off at
1.0 GHz only, under the levels ``xtc_tile_wide`` and ``xtc_top_wide``. The
released square macro stays as it is.

The specification derives the outline (section Outline of the wide
derivative). This document gives the plan that was reviewed before the
build: what the geometry moves, with the expected slack of each moved stage
and the measure if it falls short, then the attempts and their results.

Why both levels change outline
------------------------------

Four rows of the square 60.48 um tile with the release's channels and
strips need 274.32 um of height (specification, section Outline as built),
34.3 um more than the slot. The tile keeps its area at 60% starting
utilization and takes a wider, lower shape, and the top is laid out again
around it by the same floorplan generator, which takes the slot as an input
(``make wide-...`` targets; the outline's settings are in
``flow/outline/wide.mk``).

Estimates of the stages that the geometry moves
-----------------------------------------------

The estimates start from the routed release 1.3 (layouts tile-10 and
top-10) timed at SS with 5% OCV and the sign-off's uncertainties at
1.0 GHz, path by path with the router's timer on the top and the tile's
views. The release's top wires cross the array as chains of BUFx2 to BUFx4
repeaters about every 15 um, and the worst partial-sum hop (column 0 of row
3 to its hop register in the east strip) spends 548 ps on about 250 um:
2.2 ps an um, which the estimates below use for every added length of wire.
Release 1.3's figures include its grade ECO, which swapped a few cells of
these paths to SLVT for 909 ps; the derivative's ECO closes at 1000 ps
only, so its figures can fall by up to the ECO's gain at 1000 ps (the tile
at +41.1 ps and the top at +23.7 ps in release 1.2, before that ECO).

.. list-table::
   :header-rows: 1
   :widths: 24 24 14 14 24

   * - path (stage)
     - geometry
     - release 1.3 setup SS
     - expected setup SS
     - measure if short
   * - column 0's partial sum to its hop register in the east strip (7)
     - tile east edge to the strip: 195.3 um in the release, 223.8 um in
       the slot (+28.5 um)
     - +172.8 ps
     - about +110 ps
     - larger repeaters or M7 for the hop; the hop register nearer the
       middle of its row channel
   * - pair 3's symbols from the west input registers to column 3's
       registers (2)
     - west strip to column 3's channel: 198.3 um in the release, 227.2 um
       in the slot (+28.9 um)
     - +294.9 ps
     - about +235 ps
     - none needed
   * - row error signs from the east strip to column 0's tiles (3)
     - east strip to column 0's east tile edge, +28.5 um
     - +166.1 ps (worst of the stage), +224.4 ps for row 0
     - about +100 ps
     - repeaters; the error registers' place in the east strip
   * - the tile's delay line and products across its body (4 to 6)
     - the tile is 70.416 um wide and 51.840 um high, against 60.48 um;
       symbols enter on the west and the partial sums leave on the east,
       10 um further
     - +108.0 ps at the tile's sign-off (with the grade ECO), +41.1 ps
       in release 1.2 before it
     - +10 ps or more at the router after the ECO at 1000 ps (its
       setup margin), +20 to +40 ps at sign-off
     - the ECO's SLVT swap at 1000 ps on the few cells short of it
   * - the error-sign input ports to the east strip's first registers
       (input ports)
     - the east strip is 8.208 um deep against 7.344 um
     - +107.8 ps (flat, with the grade ECO), +3.7 ps flat in release 1.2
       (283 ps of hold padding on the path)
     - +5 to +20 ps (flat)
     - the top's ECO margin of 15 ps at 1000 ps; hold padding placed
       nearer the pins
   * - clock from the southwest pin to the northeast tile and to the east
       strip's output registers
     - the H-tree's horizontal spans grow with the column pitch (74.304
       um against 64.800 um) and its vertical spans shrink with the row
       pitch (56.160 um against 64.800 um); the northeast tile's clock pin
       is 428.4 um from the corner pin in the release and 436.0 um in the
       slot (Manhattan)
     - insertion 546.8 ps, skew 77.8 ps at SS
     - insertion 540 to 560 ps, skew 70 to 90 ps
     - the tree's per-tile delay buffers; the trunk's buffer spacing
       (TOP_CLOCK_REPEAT)

The channels are 3.888 um wide in the slot against 4.320 um: the columns
cannot repeat with the M5 straps' 2.160 um pitch within the slot's width
(specification, section Outline of the wide derivative), so the generator
keeps the narrowest channel, whose 2.160 um of rows still hold the column
registers (6.7 um2 each) and the repeaters of the wires that cross them.

Hold at FF follows the new tree: the release repaired it with about 2,000
buffers at the top and closed at +6.6 ps (sign-off) and +10.5 ps (flat);
the same repair at the same margins is expected to close it again.

IR drop: the die holds the same 30 bumps a net on the same 50 um grids
(the bump grids start at the same corner offsets), and its area is 74,367
um2 against 74,303 um2, so the top's drop is expected near release 1.3's
1.30% of its 2% share. The tile's M5 straps keep their 5.4 um pitch and
are 51.84 um long against 60.48 um; the top feeds each from M8 crossings
at a 9.36 um pitch against 10.80 um, so the tile's drop is expected at or
below release 1.3's 0.16% of its 1% share.

Power: the same cells in the same pipeline. The tile's wires change
little; the derivative's ECO at 1000 ps swaps fewer cells to SLVT than the
grade's at 909 ps (380 in release 1.3), so a tile is expected at about
7.07 mW (release 1.2's 7.0741 mW before the grade ECO, 7.1049 mW with it),
against the goal of 7.30 mW. The top's longer hop wires add repeaters on
about 500 partial-sum wires for 29 um each, about 0.3 mW, so the macro is
expected at about 126 mW against the goal of 128.0 mW.

Scan: chains are stitched by location in both levels, six in each tile and
12 in the top, with the same flops, so their lengths stay within 250 flops.

Port budgets count from the mean clock arrival at the top's own registers,
which the new tree moves by a few ps; the port rows above give the
expected slacks.

A stage added to the pipeline is not part of this release.
