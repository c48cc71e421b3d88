Wide outline, release 1.4
=========================

Attempts at the derivative for the 312 x 240 um slot (document Wide outline
for a 312 x 240 um slot). Each builds with ``make wide-tile-views
wide-top-final`` from the commit named, 8 threads for the tile and 4 for
the top. Setup is at SS with 5% OCV and hold at SS and FF. Router figures
are the flow's own reports after the ECO; flat figures come from ``make
wide-top-flat-timing`` and the clock from ``make wide-top-clock-check``.

wide-1: the plan as reviewed
----------------------------

Commit 70326fb. The tile came out at 70.416 x 51.840 um (60.0%), the die at
310.176 x 239.760 um with 3.888 um channels between columns.

The tile routed with no DRC marker. Global routing ended with an overflow
of 537 tracks before the router's own rerouting (the square tile: 378),
most of it on M4, the horizontal layer that the wider body loads: the
global route's wire grew from 113,371 to 124,322 um. Its ECO at 1000 ps
found +28.9 ps, moved 3,134 LVT cells with slack to RVT and stopped at
+10.0 ps, its margin.

The top routed with no overflow and no DRC marker; its ECO found +27.4 ps
at 1000 ps, moved 1,206 cells to RVT (+15.2 ps) and added 114 hold
buffers. Its final report missed by 10.2 ps at ``out_data[83]``, and flat
timing by 2.1 ps:

::

    -     ports and others                -2.1       1      88.2       0  out_data[83]
    8     ADC less four sums              15.2       0      46.3       0  g_row[3].u_east_row_sum.residual[1][20]$_DFF_P_/D
    7     partial-sum hop                115.3       0      46.3       0  g_row[2].u_east_row_sum.g_hop[0].data[12]$_DFF_P_/D

The path runs from row 3's output register (at x = 307.4, y = 199.3 um,
3 um from its pin) through the port buffer ``output387``, which the global
placer had put 28 um south in the row channel at y = 173.6 um, and back up
through six repair buffers: 429 ps from the register's clock to the port,
against 350 ps on the release's worst output path. The placer keeps every
cell out of a region that it is not in, and in the slot the east strip
has no free rows beside the tiles, so a port buffer can only go to a row
channel or the north strip. The clock was not the cause: the output
registers' mean arrival was 455.0 ps against 463.1 ps for the top's own
registers. Array clock: insertion 535.7 ps and skew 70.9 ps at SS, 337.8
and 58.6 ps at FF.

wide-2: port buffers in the strip of their pin
----------------------------------------------

Commit 23357c4, the tile of wide-1. After global placement each port
buffer joins the strip that holds its pin, at the pin's height (274
buffers, ``flow/xtc_top/port_strips.tcl``, set by the wide outline alone).

The top routed with no overflow and no DRC marker; its ECO found +27.8 ps,
moved 981 cells to RVT and added 21 hold buffers. Router: setup +15.0 ps,
hold +31.7 ps SS and +5.9 ps FF. Flat timing:

::

    setup WNS 15.0 ps, TNS 0.0 ps
    hold  WNS 30.4 ps, TNS 0.0 ps
    7     partial-sum hop                 52.5       0      46.6       0  g_row[3].u_east_row_sum.g_hop[0].data[40]$_DFF_P_/D
    8     ADC less four sums              15.0       0      50.5       0  g_row[0].u_east_row_sum.residual[1][19]$_DFF_P_/D
    -     ports and others                72.1       0      77.4       0  out_valid

Hold at FF +7.5 ps. Array clock: insertion 530.1 ps and skew 62.7 ps at SS,
327.0 and 42.6 ps at FF.

The tile's sign-off (tile-wide-so-1) passed slack (+15.2 ps), power
(7.2007 mW) and IR drop, and ended in error on its gate-level, size and
equivalence checks, which found no synthesized netlist in the wide tile's
folder: the two outlines share one synthesis, and the wide tile's flow now
keeps a copy of it. The macro's power check alone on wide-2
(``--only power``) gave 128.1 mW, over the goal of 128.0 mW: the tiles
7.2007 mW each (115.21 mW) and the top's own cells 12.89 mW.

Against release 1.3 (tile-so-9 and top-so-6), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.3
     - wide-2
   * - a tile
     - 7.1049
     - 7.2007
   * - of which the Booth recoders' selects
     - 0.7925
     - 0.8729
   * - of which timing-repair buffers (cells)
     - 0.6192 (1,173)
     - 0.8149 (1,403)
   * - the top's own cells
     - 12.24
     - 12.89
   * - of which timing-repair buffers (cells)
     - 2.3396 (5,698)
     - 2.9466 (6,651)
   * - of which the four row channels
     - 4.45
     - 4.99
   * - the macro
     - 125.92
     - 128.10

Both rises come from the wider array: the tile's selects and partial
products cross 70.4 um instead of 60.5 um (the tile's routed wire grew
12%, from 84,482 to 94,735 um), and the top's partial sums and ADC
samples cross 293.3 um of array instead of 254.9 um in the row channels.

wide-3: the release's channel width west of columns 2 and 3
-------------------------------------------------------------

The tile of wide-1 (rebuilt from the generator with per-channel widths, the
same layout: its final DEF is byte for byte wide-1's). The power tables of
wide-2 showed the row channels' cells up by 0.55 mW and the channels
between columns holding fewer cells than in the release (455, 821 and 873
against 497, 955 and 989): the narrowest channels, with 2.16 um of rows
against 2.59 um, had pushed repeaters of the partial sums out into the row
channels. A third channel at 4.320 um puts the die over 1.3:1 (311.904 x
239.760 um), so the channels west of columns 2 and 3, which carry the sums
of two and three columns, took 4.320 um and the first kept 3.888 um (die
311.040 x 239.760 um, 1.297:1).

The top routed with no DRC marker; its ECO found +19.1 ps, moved 1,378
cells to RVT and added 19 hold buffers. Flat timing: setup +15.6 ps
(stage 8), the partial-sum hop +142.1 ps (wide-2: +52.5 ps), hold +30.4 ps
SS and +9.6 ps FF. Array clock: insertion 548.2 ps and skew 93.9 ps at SS
(the top's registers from 454.3 ps at ``u_east_error.row_sign[3]`` to
548.2 ps at ``u_north_control.core_rdata[15]``), 337.5 and 62.4 ps at FF.

The tile's sign-off on this tile (tile-wide-so-2) passed, recorded:
setup +15.2 ps, hold +7.7 ps, 7.2007 mW, IR drop 0.138%. The macro's power
check alone gave 128.25 mW, 0.15 mW more than wide-2: the slew and
capacitance buffers doubled (1,717 to 3,804 cells, 0.73 to 1.31 mW)
across every group, the configuration and scan nets included, while the
timing-repair buffers fell from 2.95 to 2.66 mW. The wider channels took
no power off; the change of 0.15 mW between two placements of the same
netlist is the size of the rest of the gap. The channels went back to the
narrowest.

Power recovery after global routing, not built
----------------------------------------------

The stock flow's power recovery (RECOVER_POWER) downsizes and slows cells
of paths with slack after global routing. With two corners loaded its step
stops on a power report (``STA-0103 there are several scenes``), and the
same repair called from a hook of the tile's global routing changed no cell
(0 resized, 0 removed): the router's repairs already give slack beyond the
target to area and power (``set_opt_config -spend_slack 1``, in the flow
since release 1.2). The measure was dropped before a layout was finished.

wide-4: a higher price of power in the router
---------------------------------------------

Both levels built with the router's price of power doubled against area
(``set_opt_config -area_per_power 1`` where the flow's default is 0.5, on
the workload's port activity). The tile's ECO found +26.7 ps and moved
2,930 cells to RVT. The top's ECO found +74.9 ps before its recovery moved
1,237 cells to RVT (+15.1 ps); flat timing gave setup +15.1 ps (stage 8),
the partial-sum hop +19.5 ps, hold +33.5 ps SS and +10.5 ps FF; the array
clock 544.1 ps and 63.3 ps at SS, 341.1 and 48.0 ps at FF.

Power went up: the tile drew 7.2890 mW (tile-wide-so-4, against 7.2007 mW)
with 79 clock buffers against 57 (+0.05 mW; from a price of 1 the placer
also lines registers up for their clock) and more in its adders and logic
(+0.04 mW), and the macro 129.6 mW, the top's own cells 12.98 mW. The price
went back to the default.

wide-5: twice the spacing on the partial sums' wires
----------------------------------------------------

The tile of wide-1 (its final DEF byte for byte the same). The power causes
of wide-2 put 2.02 mW of the top's own power on the partial sums' buffer
trees (0.59 mW more than in the release), on 89,925 um of wire against
74,830 um, and the top used 12% of its routing tracks. Before global
routing the 2,388 nets from the tiles' ``psum`` pins through their
repeaters to the registers were given a rule of twice the spacing on M4 to
M7, to take coupling capacitance off the nets that switch most.

The top routed with no DRC marker (global routing used 14% of its tracks);
its ECO found +22.7 ps, moved 1,503 cells to RVT and added 22 hold
buffers. Flat timing: setup +15.5 ps (stage 8), the partial-sum hop
+30.0 ps, hold +30.4 ps SS and +8.8 ps FF; array clock 532.5 ps and
61.2 ps at SS, 327.6 and 40.9 ps at FF. The power check alone gave the
top's own cells 13.01 mW, against 12.89 mW in wide-2 (the check took the
tile at its Liberty's figure, because the tile's sign-off report named
another GDS of the same layout, so only the top's own cells are compared).
The rule went back out.

Outcome
-------

The power goal of the macro stays missed after three different attempts at
it (wide-3, wide-4, wide-5) and one that was dropped before a layout: the
best is wide-2, at 128.10 mW against 128.0 mW. The tile draws 0.096 mW more
than the release's (16 x 0.096 = 1.53 mW) on longer Booth digit selects
across its wider body, and the top's own cells 0.65 mW more, most of it on
the partial sums' longer way across the array; release 1.3's square macro
kept 2.08 mW under the goal. ``xtc_top_wide:goals:power_mw`` is a pending
row with these figures. The derivative's layout is that of wide-2, rebuilt
from the final commit (runs tile-wide-so-3 and top-wide-so-1).

Sign-off of the final layout
----------------------------

Commit 3a90d33, the layouts of wide-1 (tile) and wide-2 (top) rebuilt from
its scripts with the same figures. Both runs recorded into
``runs/signoff.csv``.

- tile-wide-so-3, ``xtc_tile_wide``: SIGNOFF PASS; setup +15.2 ps, hold
  +7.7 ps, 7.2007 mW against 7.30 mW, IR drop 0.138% against 1%, 14,978
  placed cells, coverage 100% lines and 96.4% branches, mutants 96.7% and
  95%.
- top-wide-so-1, ``xtc_top_wide``: setup +19.8 ps, hold +6.3 ps, 128.10 mW
  against 128.0 mW (the pending row), 6,782 synthesized cells of the top's
  own, 2,515.1 um2 of its own cell area, die 74,367.8 um2 against the
  slot's 74,880 um2. Every check up to LVS had passed and the IR check had
  passed when the machine was replaced; the record was written, but its
  report folder was lost before the IR figure and the verdict were read.
  The first run of release 1.4 (signoff-6) gave both: IR drop 1.901%
  (13.3 mV) against 2%, and SIGNOFF FAIL on the RTL check alone besides
  the pending power goal (below).

The RTL check of the wide top
-----------------------------

The first clean-checkout run of release 1.4 (signoff-6, commit 24a8465)
gave SIGNOFF PASS on the four square levels and on ``xtc_tile_wide``, and
SIGNOFF FAIL on ``xtc_top_wide``, whose RTL check found 96 of 2,330
registers' next states different from the RTL: the output registers
``g_row[*].u_east_row_sum.out_data`` of the four rows. It left the 192 bits
of the rows' ``residual`` registers without partners on both sides (the
RTL's ``residual[0]`` to ``residual[47]``, the netlist's ``residual[0][0]``
to ``residual[1][23]``), and every difference came through them. The square
top's netlist names these registers the same way, and there the check
paired them (87 of its points rest on the check's random cycles, as the
README lists). The bench at gate level on the same wide netlist passed
(gatesim, 24 of 24), as did the equivalence of the routed netlist with the
synthesized one.

The equivalence checker proves the routed top of either outline equal to
the RTL, its 16 tiles as black boxes compared at their pins, in about ten
seconds (``make top-equiv``, ``make wide-top-equiv``, now an own check of
``make signoff``). A copy of the wide netlist with the inputs of
``g_row[0].u_east_row_sum.residual[0][5]`` and ``[0][6]`` swapped fails it
at ``out_data[1]`` (``make wide-top-equiv
EQUIV_TOP_NETLIST=<changed copy>``, exit 2). The wide top's configuration
now lists the rows' ``residual`` registers under the check's retimed
registers, with that reason, so that what they feed rests on its random
runs as in the square top; the square levels' configurations are
unchanged.
