Releases
========

Release 1.5
-----------

Run signoff-8 made ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 0591ba3 beside the specification's lock, with an empty
build folder and an empty home folder, in 1 hour 32 minutes 52 seconds
(exit 0; a CI trial on another clean clone shared the machine for 20 of
them). It built the tile's synthesis and the workload's port activity,
both outlines' tiles (the layouts of tile-10 and wide-1) and tops (the
layouts of top-11 and wide-6, from the changed RTL), signed off the square
levels at both grades and then the wide levels, ran the own checks and
wrote the hand-off views of each outline, then the full bench regression
and its fault and the power tables. No level had a pending row, so every
level ran under the release bars::

  SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS xtc_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 108 chains
  insertion 568.2 ps (limit 600.0), skew 68.5 ps (limit 100.0)
  setup WNS 9.8 ps, TNS 0.0 ps
  Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 16
  PASS  record       44 of 44 items passed, 0 s
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS xtc_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  build/handoff/xtc_top_slow.lib: 40 arcs to hreadyout hresp hrdata*, all from hclk or allowed
  SIGNOFF PASS xtc_tile_wide: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 108 chains
  insertion 537.1 ps (limit 600.0), skew 62.3 ps (limit 100.0)
  setup WNS 15.0 ps, TNS 0.0 ps
  Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 16
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       44 of 44 items passed, 0 s
  SIGNOFF PASS xtc_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  build/handoff_wide/xtc_top_slow.lib: 40 arcs to hreadyout hresp hrdata*, all from hclk or allowed
  pass +test=fabric_reset
  runs took 49 s
  xtc_top_wide: SIGNOFF PASS xtc_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff: SIGNOFF PASS at every level under the bars asked for (--release)

The record checks compared every figure with ``runs/signoff.csv`` as
recorded by top-so-7, top1100-so-4 and top-wide-so-2, so the rebuilt
layouts gave the figures of the working runs: setup +100.1, +9.1 and
+17.8 ps at the tops, hold +11.1, +11.1 and +10.5 ps at FF, 126.45,
137.36 and 127.94 mW for the macro, IR drop 1.376%, 1.502% and 1.882%, and
the tiles' figures of release 1.4. The RTL check of ``xtc_top`` rests 88
of 8,513 compare points on its random cycles, and that of ``xtc_top_wide``
96 of 7,937. The tops' mutant draws caught 29 of 30 and 17 of 20 in
control logic, against 18 of 20 in top-so-7: the delay-line gate of tile 9
survived here as well, one of the survivors listed in ``tb/README.rst``.
The power pages came out with the same figures; only their header names no
run. Commits after 0591ba3 change documents and records only.

Release 1.4
-----------

Run signoff-7 made ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit bc40419 beside the specification's lock, with an empty
build folder and an empty home folder, in 2 hours 22 minutes 47 seconds
(exit 0; a CI trial on another clean clone shared the machine for 32 of
them). It built the tile's synthesis and the workload's port activity,
the square outline's tile and top (the layouts of release 1.3) beside the
wide outline's, signed off the square levels at both grades and then the
wide levels, ran the own checks and wrote the hand-off views of each
outline, then the full bench regression and its fault and the power
tables::

  SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS xtc_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 108 chains
  insertion 546.8 ps (limit 600.0), skew 77.8 ps (limit 100.0)
  Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 16
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS xtc_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  build/handoff/xtc_top_slow.lib: 40 arcs to hreadyout hresp hrdata*, all from hclk or allowed
  SIGNOFF PASS xtc_tile_wide: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 108 chains
  insertion 530.1 ps (limit 600.0), skew 62.7 ps (limit 100.0)
  setup WNS 15.0 ps, TNS 0.0 ps
  Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 16
  PASS  rtl          7 of 7 items passed, 1359 s
        note: not a full proof: 96 of 7937 compare points rest on 20000 random cycles (g_row[0].u_east_row_sum.out_data[0], ...)
  OPEN  goals        4 of 5 items passed, 0 s
        fail power_mw: 128.1 (at most 128) [open: design: 128.10 mW on the best of four layouts of the wide outline (run wide-2) ...]
  PASS  record       44 of 44 items passed, 0 s
  SIGNOFF OPEN xtc_top_wide (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
  build/handoff_wide/xtc_top_slow.lib: 40 arcs to hreadyout hresp hrdata*, all from hclk or allowed

The square outline's ECOs and record checks reproduce release 1.3 (7.1049
and 7.7116 mW a tile, 125.92 and 136.79 mW for the macro at 1.0 and
0.909 ns, the latter two now within the grade's goals of 8.03 and
140.8 mW). The wide levels reproduce tile-wide-so-3 and top-wide-so-1:
setup +15.2 and +19.8 ps, hold +7.7 and +6.3 ps at FF, 7.2007 mW a tile
and 128.10 mW for the macro, IR drop 0.138% and 1.901%. ``xtc_top_wide``
is open on its power goal alone, the pending row of the derivative's
attempts (``runs/wide-1.4.rst``). The power pages came out with the same
figures; only their header names no run. Commits after bc40419 change
documents and records only.

The first run of release 1.4 (signoff-6, commit 24a8465, 2 hours 1 minute,
exit 2) gave the same verdicts on the five other levels and SIGNOFF FAIL on
``xtc_top_wide``, whose RTL check left the rows' residual registers
unpaired; bc40419 adds the equivalence of the routed top with the RTL as
an own check and lists those registers for the RTL check (record Wide
outline, release 1.4, section The RTL check of the wide top).

Release 1.3
-----------

Run signoff-5 made ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit e6b19d5 beside the specification's lock, with an empty
build folder and an empty home folder, in 1 hour 6 minutes 26 seconds
(exit 0). It built the tile and the top for 1.0 GHz, closed both at the
1.1 GHz grade by the grade ECO, signed ``xtc_tile`` and ``xtc_top`` off under
the release bars and the grade levels without them (their power goals at
0.909 ns are pending rows), ran the own checks at both periods, the full
bench regression and its fault, and built the hand-off views with the
constraints of both grades and the power tables::

  after: setup WNS 10.0 ps at 909 ps, hold WNS 7.5 ps
  after: setup WNS 15.1 ps at 909 ps, hold WNS 9.4 ps
  PASS  record       42 of 42 items passed, 0 s
  SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       42 of 42 items passed, 0 s
  SIGNOFF OPEN xtc_tile_1100 (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 108 chains
  insertion 546.8 ps (limit 600.0), skew 77.8 ps (limit 100.0)
  setup WNS 91.3 ps, TNS 0.0 ps
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       44 of 44 items passed, 0 s
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       44 of 44 items passed, 0 s
  SIGNOFF OPEN xtc_top_1100 (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults
  largest difference: +1.3 ps at scan_out[107] fall output_max against hclk
  build/handoff/xtc_top_slow.lib: 40 arcs to hreadyout hresp hrdata*, all from hclk or allowed

The grade ECOs reproduced the runs of layouts tile-10 and top-10 cell for
cell, and the record checks reproduce tile-so-9, tile1100-so-1, top-so-6
and top1100-so-1 (7.1049 mW a tile and 125.92 mW for the macro at
1.0 GHz; setup +108.0 and +106.9 ps at 1.0 ns, +17.0 and +15.9 ps at
0.909 ns; hold +6.6 ps at FF). The open items of the grade levels are
their power goals (7.7116 and 136.79 mW on the workload at 0.909 ns,
against the locked 7.30 and 128.0 mW) and the top's level check, which
follows the tile's OPEN. Commits after e6b19d5 change documents and
records only.

Release 1.2
-----------

Run signoff-4 made ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit ecd5024 beside the specification's lock, with an empty
build folder and an empty home folder, in 46 minutes 50 seconds (exit 0).
It wrote the workload's port activity, built the tile and the top from
their sources with the router pricing power on it, signed both off under
the release bars with their power goals, ran the own checks on the routed
top, the full bench regression and its fault, and built the hand-off
views and the power tables::

  PASS  power        3 of 3 items passed, 551 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       42 of 42 items passed, 0 s
  SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SCAN SHIFT PASS: 108 chains
  insertion 550.2 ps (limit 600.0), skew 78.9 ps (limit 100.0)
  setup WNS 3.7 ps, TNS 0.0 ps
  hold  WNS 10.5 ps, TNS 0.0 ps
  PASS  power        4 of 4 items passed, 272 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       44 of 44 items passed, 0 s
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  largest difference: +1.3 ps at scan_out[107] fall output_max against hclk
  build/handoff/xtc_top_slow.lib: 40 arcs to hreadyout hresp hrdata*, all from hclk or allowed

The record checks reproduce tile-so-8 and top-so-5 (7.0741 mW a tile,
125.93 mW for the macro, setup +41.1 and +23.7 ps at SS, hold +6.6 and
+10.1 ps at FF, IR 0.161% and 1.256%), so the rebuild from the sources
gave the same layouts. The AHB-Lite path check found no path from an
input port to ``hreadyout``, ``hresp`` or ``hrdata``. Commits after
ecd5024 change documents, records and the bench's README only.

Release 1.1
-----------

Run signoff-3 made ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit a78cf48 beside the specification's lock,
with an empty build folder and an empty home folder, in 1 hour 13 minutes
37 seconds (exit 0). It rebuilt the tile and the release 1.0 top from their
sources and signed both off as before, with the own checks, the full bench
regression and its fault, then applied the release 1.1 ECO to the routed
top, ran the patched bench on the patched and on the release 1.0 RTL,
signed the change off, ran the own checks on the changed top and built its
hand-off views::

  PASS  record       36 of 36 items passed, 0 s
  SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       38 of 38 items passed, 0 s
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  cells added: 81
  registers added: 3
  cells removed: 62
  nets rewired: 167
  router markers after the change: 0
  frozen exceptions match the patch: 62 cells removed, 4 registers added to or removed from the clock tree
  PASS  record       44 of 44 items passed, 0 s
  SIGNOFF PASS xtc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO gave the same change as run eco-1, and the record checks of all
three configurations reproduced the recorded figures. On the changed top
the own checks gave flat timing of +28.2 ps setup and +27.1 ps hold at SS
and +10.5 ps hold at FF, clock insertion 518.6 ps and skew 77.8 ps at SS
(310.6 ps and 35.6 ps at FF), scan shift through all 108 chains with chain
107 of 92 flops, register fan-out and SLVT within their limits, the
floorplan targets and the feed points, the per-stage table and the AHB-Lite
path table. ``make eco-handoff`` wrote every view with its checks, and
each corner's Liberty view held 40 arcs to ``hreadyout``, ``hresp`` and
``hrdata``, all from ``hclk`` but ``test_mode`` to ``hrdata[3]``. The
patched bench passed its twelve runs and the full regression on the
patched RTL, and failed every run on the release 1.0 RTL.

Not checked: as for release 1.0 below. The top's and the change's benches
took 40 s and 41 s in this run, at the sign-off command's guide.

Release 1.0
-----------

Run signoff-2 made ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 1485f1d beside the specification's lock,
with an empty build folder and an empty home folder. It rebuilt both levels
from their sources to GDS, ran the sign-off command under its release bars
on the tile, then the own checks and the hand-off views, then the sign-off
command on the top, in 32 minutes 49 seconds (exit 0)::

  PASS  record       36 of 36 items passed, 0 s
  SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       38 of 38 items passed, 0 s
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks compared every figure with ``runs/signoff.csv`` as
recorded by runs tile-so-6 and top-so-4 and renewed for the final bench, so
the rebuilt layouts gave the same figures as the working runs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``xtc_tile``
     - ``xtc_top``
   * - setup at SS
     - +36.8 ps
     - +34.9 ps
   * - hold at FF
     - +8.5 ps
     - +10.6 ps
   * - static IR drop
     - 0.179%
     - 1.38%
   * - power, workload at TT
     - 8.12 mW
     - 142.6 mW
   * - die area (goal)
     - 3,657.8 um2 (3,658)
     - 74,303 um2 (74,304)
   * - placed cells
     - 14,659
     - 16,977 of the top's own
   * - lines and branches covered
     - 100% and 96.4%
     - 100% and 98.2%
   * - mutants caught, all and control
     - 96.7% and 95%
     - 96.7% and 85%
   * - DRC violations
     - 0 in 36 of 49 windows
     - 0 in 157 of 784 windows

The own checks passed in between with the figures of run top-8: flat
timing +28.2 ps of setup and +27.4 ps of hold at SS and +10.6 ps of hold at
FF, clock insertion 518.6 ps and skew 77.8 ps at SS, register fan-out 24
and 23 loads, SLVT 0%, scan shift through 6 and 108 chains, the floorplan
targets and the feed points, and the per-stage and hierarchical against
flat tables. ``make handoff`` wrote every view with its checks.

Not checked: the DRC deck ran on a sample of each level's windows (the
top's further draws are in the record Top: DRC over further draws), LVS
traced the tiles only to their pins, and the kit has no antenna rules. The
top's bench took 41 s in this run, over the sign-off command's guide of
40 s, which it notes without failing.
