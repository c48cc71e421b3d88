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
views. The worst partial-sum hop (column 0 of row 3 to its hop register in
the east strip) spends 548 ps on 200.2 um: its 16 repeaters sit in groups
of three to six in the three column channels, with 63 to 69 um of wire
over each tile between them. The plan first took the whole 2.7 ps an um of
that path for every added um; the review (case W4) showed that the added
length falls into the spans over the tiles, at about 0.7 ps an um, so the
figures below are those of the plan as sent, with the review's figure
beside them where it differs. None of the release's paths of stages 2, 3
and 7 holds an SLVT cell, so the grade ECO did not help them; stage 8's
paths do (up to 12 cells), and the derivative's ECO closes at 1000 ps
only, so its figures can fall by up to that ECO's gain (the tile at
+41.1 ps and the top at +23.7 ps in release 1.2, before it).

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
     - about +110 ps (review: about +145 ps)
     - larger repeaters or M7 for the hop; the hop register nearer the
       middle of its row channel
   * - pair 3's symbols from the west input registers to column 3's
       registers (2)
     - west strip to column 3's channel: 198.3 um in the release, 227.2 um
       in the slot (+28.9 um)
     - +294.9 ps
     - about +235 ps (review: +17 um net, about +280 ps)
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

Stage 8 (ADC less the four sums, +106.1 ps in release 1.3 with SLVT
cells from the grade ECO) is expected at about +60 ps at 1000 ps before the
derivative's ECO, which then holds it at the ECO's margin or better.

The channels are 3.888 um wide in the slot against 4.320 um: the columns
cannot repeat with the M5 straps' 2.160 um pitch within the slot's width
(specification, section Outline of the wide derivative), so the generator
keeps the narrowest channel, whose 2.160 um of rows still hold the column
registers (6.7 um2 each) and the repeaters of the wires that cross them.

Hold at FF follows the new tree: the release repaired it with about 2,000
buffers at the top and closed at +6.6 ps (sign-off) and +10.5 ps (flat);
the same repair at the same margins is expected to close it again.

IR drop: the bumps stand on the release's grids, 50 um apart a net and
the nets 25 um apart, moved together by whole steps of the M9 mesh to
centre them on the die (by +10 um in x and y in the slot; the release's
grids are already centred). A bump is kept only where its 16 um pad lies
on its strap inside the core, so the slot's 239.76 um of height holds
four rows of VDD bumps and five of VSS (24 and 30 bumps) against five and
five in the release. The plan as sent kept the release's corner offsets
and 30 VDD bumps, of which the top row's pads overhung the die (review
case W1). The east strip, which holds the densest of the top's logic, is
within 39 um of a VDD bump column (x = 270 um) and 14 um of a VSS one
(x = 295 um). The release's top dropped 1.30% on VSS and 1.18% on VDD, its
worst points at the east edge 29 um from a bump; with a fifth fewer VDD
bumps the VDD drop is expected to rise to about 1.5%, within the 2%
share, and is stated only from the wide layout's sign-off (review case
W2). The tile's M5 straps keep their 5.4 um pitch and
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

The slot leaves 1.824 um of width and 0.240 um of height, which the
generator prints. The tile is sized for the least north strip (4.32 um) and
the real one is 10.80 um deep; it holds 203.1 um2 of the top's cells, and
beyond 302 um2 it takes another 2.16 um and the die leaves the slot, where
the generator stops. A tile one step lower would need a die 322.2 um wide,
so the slot has no other outline at 60% (review case W3). The west and
east strips can grow by three steps of 0.432 um before the width is used.

A stage added to the pipeline is not part of this release.

Review and changes
------------------

The review (document Design review, section Release 1.4 review) found five
faults before the build. The bump grids now keep every pad on its strap
and are centred on the die (W1), the top's IR drop is stated only from the
wide sign-off (W2), the generator prints the slot's margins (W3), the
estimates above carry the review's figures for the added wire (W4), and
two comments lost their square-outline wording (W5).

Attempts
--------

Five layouts of the derivative were built (record Wide outline, release
1.4, in ``runs/``):

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - run
     - measure
     - outcome
   * - wide-1
     - the plan as reviewed
     - flat setup missed by 2.1 ps at the ``out_data`` ports: the port
       buffers had no room beside their pins, because the global placer
       keeps a cell out of every region that it is not in, and the east
       strip leaves no free rows beside the tiles
   * - wide-2
     - each port buffer joins the strip that holds its pin, at the pin's
       height
     - timing met at every stage and port; the macro drew 128.10 mW
       against 128.0 mW
   * - wide-3
     - the channels west of columns 2 and 3 at the release's 4.320 um,
       for the partial sums' repeaters that the narrow channels pushed
       into the row channels
     - 128.25 mW; the partial-sum hop gained 90 ps of slack
   * - wide-4
     - the router's price of power doubled against area
     - the tile rose to 7.2890 mW, the macro to 129.6 mW
   * - wide-5
     - twice the spacing on the 2,388 partial-sum nets
     - the top's own cells 13.01 mW against 12.89 mW

A power recovery after global routing was dropped before a layout: the
stock step stops with two corners loaded, and the same repair called from
a hook changed no cell, because the router's repairs already give spare
slack to area and power. The derivative's layout in release 1.4 is
wide-2's; release 1.5 lays it out again from the changed RTL (wide-6,
section Results).

Results
-------

Sign-off runs tile-wide-so-3 and top-wide-so-1, and the own checks of
``make wide-own-checks``, on the layouts of wide-1 (tile) and wide-2
(top) for release 1.4. Release 1.5 lays the wide top out again from its
changed RTL (run wide-6, sign-off run top-wide-so-2, the tile unchanged),
and its column gives the derivative as it stands. Slack is at SS with 5%
OCV at 1.0 GHz and the specification's uncertainties; the per-stage table
of the current layout follows in section Per-stage slack at 1.0 GHz
(``make wide-doc-stage-slack``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage or figure
     - plan
     - wide-2 (release 1.4)
     - wide-6 (release 1.5)
   * - partial-sum hop (7)
     - about +110 ps (review +145)
     - +52.5 ps
     - +57.8 ps
   * - column registers (2)
     - about +235 ps (review +280)
     - +148.4 ps
     - +57.0 ps
   * - tile input (3)
     - about +100 ps
     - +92.1 ps
     - +141.5 ps
   * - the tile's stages (4 to 6)
     - +10 ps or more at the router
     - +25.0 ps flat, tile sign-off +15.2 ps
     - the same tile: +25.0 ps flat, +15.2 ps
   * - ADC less the four sums (8)
     - about +60 ps before the ECO, then its margin
     - +15.0 ps
     - +15.0 ps
   * - error-sign input ports
     - +5 to +20 ps
     - +93.9 ps
     - +118.5 ps
   * - output ports
     - no estimate
     - +72.1 ps
     - +145.6 ps
   * - hold at FF
     - closed by the same repair
     - +7.5 ps flat, +6.3 ps at sign-off
     - +9.6 ps flat, +10.5 ps at sign-off
   * - insertion delay, skew at SS
     - 540 to 560 ps, 70 to 90 ps
     - 530.1 ps, 62.7 ps
     - 537.1 ps, 62.3 ps
   * - IR drop, tile and top
     - 0.16% or less; about 1.5%
     - 0.138%, 1.901% (signoff-6)
     - 0.138%, 1.882%
   * - power, tile and macro
     - about 7.07 mW and 126 mW
     - 7.2007 mW and 128.10 mW
     - 7.2007 mW and 127.94 mW

The top's ECO moves every LVT cell whose paths keep 20 ps of slack at
1.0 GHz to RVT, down to its margin of 15 ps, so the stages that had slack
in hand before it (2 and 7) end lower than the estimates, which were made
for the layout as routed. The estimates did not foresee the power: the
tile's Booth digit selects cross a body 16% wider (their wire grew from
11,735 to 15,883 um and their repair buffers from 277 to 374) and the
partial sums a 15% wider array, which together cost 2.2 mW against the
2.08 mW that release 1.3 kept under the macro's goal.
The layout of release 1.5 draws 0.17 mW less in the top's own cells
(12.72 against 12.89 mW) with no measure taken for power, and so meets
the macro's goal by 0.065 mW; the pending row of release 1.4 is removed.

.. include:: stage_slack_wide.rst
