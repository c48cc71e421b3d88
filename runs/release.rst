Release 1.0
===========

Run signoff-2 made ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 1485f1d (tag ``v1.0``) beside the specification's lock,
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
