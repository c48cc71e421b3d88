Speed grade of 1.1 GHz: attempts
================================

Every attempt at the 1.1 GHz grade, with setup and hold from the sign-off
command (``--only slack``, its own extraction, SS with 5% OCV, hold at FF;
the tile with its 45 ps of setup uncertainty), its SLVT share (own check)
and its power at 1.0 GHz on the workload (``--only power``, TT). The folders
are under ``build/exp13``; the sign-off runs are ``so-NAME-1100`` and
``so-NAME-1000``. Figures are in ps and mW.

Release 1.2 at 909 ps
---------------------

The routed release 1.2 (commit ecd5024) misses 909 ps at both levels:
``xtc_tile_1100`` by 49.9 ps (stage 6, ``partial_sum[19]``) and
``xtc_top_1100`` by 67.3 ps (``err_sign[1]``), while the tile's view gives
its clock pin a minimum period 61.3 ps over 0.909 ns. The per-stage split of
the worst paths is in document Speed grade of 1.1 GHz.

Tile
----

.. list-table::
   :header-rows: 1
   :widths: 8 40 9 9 8 10 8

   * - run
     - what changed
     - setup 909
     - setup 1000
     - hold FF
     - power 1.0 GHz
     - SLVT
   * - r1.2
     - release 1.2 (tile-so-8)
     - -49.9
     - +41.1
     - +6.6
     - 7.0741
     - 0%
   * - a1
     - synthesis and the flow at 909 ps, SLVT open to repair
     - +56.8
     - +147.8
     - +7.1
     - 7.4316
     - 9.0%
   * - a2
     - a1 with a power recovery call after the tree's repair, which
       changed no cell; the flow's run to run spread
     - +28.9
     - \-
     - +6.9
     - not run
     - 2.9%
   * - a3
     - a1, with no SLVT for registers, clock gates or the tree, and
       repair 30 ps short of the target
     - +25.0
     - \-
     - +7.8
     - 7.3950
     - 8.3%
   * - a4
     - built for 1.0 GHz with SLVT loaded but barred, then the grade ECO
       (108 cells to SLVT)
     - +14.0
     - +105.0
     - +9.6
     - 7.1969
     - 0.7%
   * - a5
     - built for 1.0 GHz as release 1.2 (same routed tile), then the grade
       ECO: 327 cells to SLVT, 1,169 LVT cells with slack to RVT
     - +4.1
     - +95.1
     - +6.6
     - 7.0969
     - 2.2%
   * - tile-10
     - the release layout: a5 with the ECO aiming at 10 ps and reading the
       constraints after the wires (380 cells to SLVT, 1,201 to RVT);
       sign-off runs tile-so-9 and tile1100-so-1
     - +17.0
     - +108.0
     - +6.6
     - 7.1049
     - 2.6%

Power of the tile by class at 1.0 GHz:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11

   * - class
     - r1.2
     - a1
     - a3
     - a4
     - a5
   * - scan flops
     - 1.8968
     - 1.9240
     - 1.9280
     - 1.9014
     - 1.8969
   * - clock gates
     - 0.1970
     - 0.2194
     - 0.2007
     - 0.2021
     - 0.1970
   * - clock-tree buffers and inverters
     - 0.5519
     - 0.5673
     - 0.5677
     - 0.5606
     - 0.5519
   * - timing-repair buffers
     - 0.6238
     - 0.6271
     - 0.6465
     - 0.6718
     - 0.6193
   * - hold buffers
     - 0.0189
     - 0.0227
     - 0.0180
     - 0.0140
     - 0.0189
   * - port buffers
     - 0.0465
     - 0.0522
     - 0.0485
     - 0.0460
     - 0.0465
   * - adders
     - 1.5305
     - 1.5880
     - 1.5832
     - 1.5650
     - 1.5654
   * - other logic
     - 2.2087
     - 2.4308
     - 2.4022
     - 2.2361
     - 2.2009
   * - total (leakage)
     - 7.0741 (0.0042)
     - 7.4316 (0.0178)
     - 7.3950 (0.0135)
     - 7.1969 (0.0049)
     - 7.0969 (0.0051)

a1 met the grade with room, but repair at 909 ps sized and swapped cells
over the whole tile: the compression trees of both phases rose by 0.31 mW
and leakage by only 0.014 mW. a3 kept SLVT off registers, clock gates and
the tree and gave repair 30 ps less to reach, and saved 0.04 mW. The sign-off
read each tile 28 to 45 ps better than repair's estimate at placement, and
a2 shows that the same inputs can land 28 ps apart. a4 and a5 build for
1.0 GHz and close the grade on the routed tile; a4 loaded SLVT in the flow,
which changed repair's choices enough to cost 0.12 mW against release 1.2,
so a5 keeps the flow's libraries as release 1.2 had them, and its routed
tile is release 1.2's (the ECO starts from -61.2 ps, as it did on that
database). a5's ECO aimed at 5 ps on the router's extraction and the
sign-off read 4.1 ps; the ECO now aims at 10 ps.

The router's power estimate of the RVT recovery alone on a4's routed tile
is 7.02 to 6.98 mW (1,487 cells moved).

Top
---

.. list-table::
   :header-rows: 1
   :widths: 10 38 9 9 8 10 8

   * - run
     - what changed
     - setup 909
     - setup 1000
     - hold FF
     - own power 1.0 GHz
     - SLVT
   * - r1.2
     - release 1.2 (top-so-5)
     - -67.3
     - +23.7
     - +10.1
     - 12.75
     - 0%
   * - top-a1
     - on a1's views, the flow at 909 ps with SLVT open to repair
     - +16.9
     - \-
     - +9.1
     - 13.185
     - 5.4%
   * - top-a4
     - on a4's views, the row sum retimed, built for 1.0 GHz, grade ECO
       (28 cells to SLVT), hold ECO
     - +10.5
     - +101.5
     - +10.4
     - 12.552
     - \-
   * - top-a5
     - on a5's views, grade ECO with RVT recovery (189 to SLVT, 1,018 to
       RVT), 5 ps aim
     - -1.7
     - \-
     - \-
     - \-
     - \-
   * - top-10
     - the release layout on tile-10's views: the ECO aiming at 15 ps and
       reading the constraints after the wires (28 to SLVT, 1,152 to RVT),
       hold ECO 74 buffers; sign-off runs top-so-6 and top1100-so-1
     - +15.9 ps
     - +106.9
     - +6.6
     - 12.24
     - 0.2%

top-a5 missed by 1.7 ps on ``cfg_sel`` into column 1's tile, a wire of the
configuration bus that the sign-off's extraction reads slower than the
router's, and flat timing at 909 ps missed by 14.1 ps at ``out_data[7]``.
Both ECOs had read the constraints before the wires, so their port
reference was the one that review case R5 found in flat timing; they now
read the wires first, and the top's ECO aims at 15 ps.

Not measured: the power of a2 and of top-a5, and the 1.1 GHz power of the
attempts other than a1 (8.0676 mW, review case R1).
