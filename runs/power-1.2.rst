Power recovery for release 1.2
==============================

Release 1.2 must draw at least 10% less than release 1.1 on the locked
bench's workload run at the typical corner: 7.30 mW a tile and 128.0 mW
for the macro. The base is release 1.1 built from the mainline sources
(commit ec58c34). Its tile signs off at 8.1133 mW and its top at
142.89 mW (13.08 mW of it in the top's own cells), against release 1.1's
8.12 and 142.6 mW. The bench's shorter configuration moved the tile by
-0.1%, and the top's own cells, built from sources rather than changed by
the ECO, by +0.44 mW. The plan and its reasons are in the document Power.

Attempts on the tile
--------------------

Each attempt ran the tile's whole flow from the RTL in a build folder of
its own. Power is the sign-off command's power check where it was run
(``signoff run ... --only slack,power``), otherwise the router's estimate
on the workload's port activity (``make power-estimate-tile``), which read
8.13 mW on the base against the sign-off command's 8.11 and 7.79 against
7.81 on t1. Slack is the sign-off command's, at SS for setup (45 ps of
uncertainty in the tile) and at FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 14 10 10 10

   * - run
     - measures
     - power (mW)
     - estimate (mW)
     - setup (ps)
     - hold (ps)
     - outcome
   * - base-tile-so-1
     - release 1.1 from the mainline
     - 8.1133
     - 8.13
     - +36.8
     - +8.5
     - base
   * - t1
     - M1, power pricing and slack for power
     - 7.8144
     - 7.79
     - +39.6
     - +9.2
     - kept
   * - t2
     - M1, placement without routability
     - not run
     - 8.06
     - +38.3
     - +10.0
     - dropped
   * - t3
     - M1, M4 clusters of 30
     - not run
     - 7.87
     - +42.4
     - +9.4
     - clock 0.05 mW less
   * - t4
     - M1, M2 adaptation terms gated
     - 7.1971
     - 7.03
     - +33.9
     - +6.5
     - kept
   * - t5
     - M1, M2, M4
     - not run
     - 6.91
     - +41.1
     - +6.6
     - taken into the mainline
   * - tile-so-7
     - M1, M2, M4 in the mainline
     - 7.0741
     - 6.91
     - +41.1
     - +6.6
     - goal met

By class, in mW (sign-off power tables, ``make power-table-tile``):

.. list-table::
   :header-rows: 1

   * - class
     - base-tile-so-1
     - t1
     - t4
     - tile-so-7
   * - scan flops
     - 2.1535
     - 2.1099
     - 1.9027
     - 1.8968
   * - clock gates
     - 0.1600
     - 0.1628
     - 0.1898
     - 0.1970
   * - clock-tree buffers
     - 0.6604
     - 0.6007
     - 0.6632
     - 0.5519
   * - timing-repair buffers
     - 0.8168
     - 0.7566
     - 0.6058
     - 0.6238
   * - hold buffers
     - 0.0299
     - 0.0280
     - 0.0153
     - 0.0189
   * - port buffers
     - 0.0495
     - 0.0483
     - 0.0465
     - 0.0465
   * - adders
     - 1.5053
     - 1.5115
     - 1.5409
     - 1.5305
   * - other logic
     - 2.7378
     - 2.5967
     - 2.2328
     - 2.2087
   * - total
     - 8.1133
     - 7.8144
     - 7.1971
     - 7.0741

M1 alone took 0.30 mW, mostly from the logic's sizes and the clock tree.
Repair added about as many buffers as before (1,297 against 1,188), and
their power, which is mostly the switching of the nets that they drive,
fell only by 0.06 mW. M2 took a further 0.62 mW: the coefficient banks'
update logic no longer switches between steps, and the 112 term registers
are clocked only in the cycles that step (37% on the workload). Turning
off routability-driven placement (t2) lengthened the wires and cost
0.27 mW, so it was dropped. Larger clock clusters (M4) took 0.05 to
0.10 mW off the clock tree (t3 against t1, t5 against t4).

Run a2 gave ``psum`` 740 ps outside the tile, the fix that the design
review proposed for case P1. The tile still met timing (setup +37.9 ps,
hold +7.6 ps), but its sign-off power was 7.2458 mW, 0.17 mW over
tile-so-8 (estimate 7.10 against 6.91), which over 16 tiles would take
the macro past its goal. It was dropped, and the top's sign-off and flat
timing hold column 3's hop on the tile's routed views.

The mainline tile (run tile-9, commit 9ffe822) is t5 rebuilt from the
committed scripts, and gave the same figures: tile-so-7 and its recorded
repeat tile-so-8 read 7.0741 mW, setup +41.1 ps and hold +6.6 ps, IR
0.161%, wire length 84.5 mm (92.6 mm in the base), coverage 100% and
96.4%, mutants 96.7% and 90%.

The top
-------

The top was built once from the sources with M1, M3 and M5 and the tile of
tile-9 (run top-9), and signed off with its record (top-so-5): SIGNOFF PASS
at 125.93 mW, 113.19 mW of it in the 16 tiles and 12.75 mW in the top's own
cells (13.08 in base-top-so-1). Setup at SS is +23.7 ps (an ``err_sign``
input, against +45.1 ps in the base), column 3's hop +31.9 ps, hold at FF
+10.1 ps, IR 1.256%. The router's estimate of the top's own cells was 11.4
against 11.8 mW for the base; it leaves the tiles' outputs without
activity, so it reads about 1 mW low.

.. list-table::
   :header-rows: 1

   * - class (top's own cells)
     - base-top-so-1
     - top-so-5
   * - scan flops
     - 4.2533
     - 4.2296
   * - clock gates
     - 0.2867
     - 0.2932
   * - clock-tree buffers and inverters
     - 3.5055
     - 3.3030
   * - timing-repair buffers
     - 2.6839
     - 2.2659
   * - slew and capacitance buffers
     - 0.9557
     - 1.1664
   * - hold buffers
     - 0.4065
     - 0.5779
   * - port buffers
     - 0.2405
     - 0.1779
   * - adders
     - 0.1756
     - 0.1780
   * - other logic
     - 0.5705
     - 0.5551
   * - tiles (16)
     - 129.8136
     - 113.1854
   * - total
     - 142.8919
     - 125.9324

The clock tree lost 0.20 mW with leaves of up to 24 sinks, and timing
repair 0.42 mW. Hold buffers rose from 1,356 to 2,060 (0.17 mW more),
because the tile's clock now arrives about 35 ps later at SS (review case
P2), and slew and capacitance buffers by 0.21 mW. The own checks on top-9
pass: flat timing +3.7 ps setup at SS (a port path, whose reference is
stricter than sign-off's), +25.3 and +10.5 ps hold at SS and FF; the
array clock 550.2 ps of insertion and 78.9 ps of skew at SS (343.0 and
57.0 ps at FF); register fan-out 24 in the tile and 20 in the top; SLVT
0%; scan shift through all 108 chains; no path from an AHB-Lite input
port to ``hreadyout``, ``hresp`` or ``hrdata``.

At placement
------------

The router's estimate at placement (``make power-estimate-tile
POWER_STAGE=place``, ideal clocks and estimated wires) reads higher than
routed, and ranks the measures only in part. Afterwards, on the placed
databases of the attempts with the current port activity: t1 9.46 mW, t2
9.41 mW, t4 and t5 8.51 mW (the mainline tile-9 also 8.51 mW, its top
15.0 mW for the top's own cells). M2 shows there as it does routed
(-0.95 mW), but t2 looked slightly better placed and was 0.27 mW worse
routed, so each attempt was judged routed, with the estimate and then the
sign-off command's power check.

What was not run
----------------

The placement estimates above were taken after the attempts, not used to
choose them. No second top was built: the first met its goal with 2.07 mW to
spare. The top's estimate was not calibrated against the sign-off command
with tile outputs driven.
