Record of a core reset, release 1.5
===================================

Release 1.5 mends case F1 of the design review: the mailbox's fabric side
cleared CORE_RESET with ``hresetn``, so a core reset followed by a fabric
reset, a core reset inside a fabric reset, and a power-up with ``rst_n``
released first all read MB_STATUS 0x00. The fix, in
``xtc_top_mailbox_fabric``, takes the register out of the fabric reset
(commit 037d9ca). The tile does not change; every level that holds
``xtc_top`` is laid out again from the changed sources. Setup is at SS with
5% OCV and hold at SS and FF.

The fault and its tests
-----------------------

The locked bench's ``test=fabric_reset`` has two new cases at its end.
Built on a copy of the sources with the release 1.4 mailbox, seed 1:

::

    BENCH FAIL 36399.4 ns: MB_STATUS 00000000 after a core reset and then a fabric reset
    BENCH FAIL 36935.4 ns: MB_STATUS 00000000 after a core reset inside a fabric reset
    BENCH FAIL 2 errors

On the changed RTL the same run ends ``BENCH PASS``.

``make reset-order-test`` (``tests/reset_order``) covers the power-up
order that the locked bench does not make. On the release 1.4 mailbox all
four runs (random starts from seeds 1 to 3, and all ones) failed with
``MB_STATUS 00000000 after power-up with rst_n released before hresetn,
expected 00000010``; on the changed RTL all four pass.

Layouts
-------

The tiles were rebuilt from the unchanged sources on a new machine and are
the layouts of tile-10 and wide-1. The tops were built with ``make
top-final`` and ``make wide-top-final``, 4 threads, from the working tree
of commit 037d9ca.

- top-11, ``xtc_top``: the top's synthesis gave 6,852 cells (release 1.4:
  6,811). Global routing ended with no overflow and detailed routing with
  no violation. The grade ECO found -52.2 ps at 909 ps, moved 1,881 LVT
  cells with slack to RVT and 58 cells to SLVT (1,939 swapped), and ended
  at +15.1 ps; the hold ECO added 29 buffers and left no router marker.
  The final report: 19,742 cells, 2,523.0 um2, setup +91.8 ps at SS at
  1.0 ns, hold +35.5 ps at SS.
- wide-6, ``xtc_top_wide``: 6,819 synthesized cells. No overflow, no
  violation. The ECO found +57.7 ps at 1000 ps, moved 1,445 LVT cells to
  RVT and ended at +15.0 ps; the hold ECO added 48 buffers (hold +9.3 to
  +10.3 ps on the router's extraction). The final report: 17,950 cells,
  2,513.5 um2, setup +15.0 ps, hold +22.6 ps at SS and +10.5 ps at FF.

Against release 1.4 the square top has 2,049 more slew and capacitance
buffers (4,245 against 2,196, document Power of xtc_top) and 8% more wire
(321,308 against 296,560 um), from a placement of a slightly different
netlist; its own cells draw 0.53 mW more. The wide top draws 0.17 mW less
in its own cells. Neither change was sought.

A clean build of commit 8d2a83a in a second checkout (``make -j 2
top-final wide-layout``) first stopped in the top's GDS merge, which a
parallel make had started beside the finishing step that writes the final
DEF; commit 135b1a3 runs the two one after the other. ``make
compare-layouts`` and ``make compare-layouts OUTLINE=wide`` (the latter
mended by commit 8d2a83a) then found the floorplan, placed, routed and
final databases of both levels of both outlines the same as the working
build's.

Own checks
----------

On the clean build of 8d2a83a (``make own-checks``, ``make
wide-own-checks``), every check passed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - top-11
     - wide-6
   * - flat setup at SS, 1.0 ns
     - +82.6 ps
     - +15.0 ps (stage 8)
   * - flat setup at SS, 0.909 ns
     - +9.8 ps (``out_data[66]``); stage 8 +15.3 ps
     - -
   * - flat hold at SS and FF
     - +29.4 and +10.9 ps
     - +22.6 and +9.6 ps
   * - array clock at SS: insertion, skew
     - 568.2 ps, 68.5 ps
     - 537.1 ps, 62.3 ps
   * - array clock at FF: insertion, skew
     - 343.0 ps, 45.9 ps
     - 329.8 ps, 38.6 ps
   * - SLVT share of the top
     - 0.3% of 19,742 cells
     - 0.0% of 17,950 cells
   * - register fan-out of the top
     - 20
     - 20
   * - scan shift
     - 108 chains
     - 108 chains
   * - routed top against the RTL, tiles as black boxes
     - equivalent
     - equivalent
   * - floorplan, feed points, AHB-Lite port paths
     - pass
     - pass

Sign-off runs
-------------

In the working build, one at a time, in this order:

- tile-so-10, ``xtc_tile``: SIGNOFF PASS; the record check passed its 42
  figures, the bench's new cases included.
- top-so-7, ``xtc_top``, recorded: SIGNOFF PASS; setup +100.1 ps, hold
  +11.1 ps at FF, 126.45 mW (the top's own cells 12.77 mW), IR drop
  1.376% (9.63 mV), coverage 100% lines and 98.3% branches, mutants 96.7%
  and 90%, the RTL check with 88 of 8,513 points on random cycles.
- top1100-so-3, ``xtc_top_1100``, recorded: started before
  ``xtc_tile_1100`` had run in this build, it failed its power, IR, level
  and goal checks for want of the tile's report (``there is no file
  build/signoff/xtc_tile_1100/report.json``), and its record lacked those
  figures. Not counted; top1100-so-4 replaced it.
- tile-wide-so-4, ``xtc_tile_wide``: SIGNOFF PASS with the figures of
  tile-wide-so-3.
- top-wide-so-2, ``xtc_top_wide``, recorded: SIGNOFF FAIL on its goals
  alone, because the pending row of release 1.4 no longer failed: ``nothing
  fails under the pending row xtc_top_wide:goals:power_mw: remove the
  row``. The macro draws 127.94 mW against 128.0 mW; setup +17.8 ps, hold
  +10.5 ps at FF, IR drop 1.882% (13.2 mV), the RTL check with 96 of 7,937
  points on random cycles. The row was removed.
- tile1100-so-3, ``xtc_tile_1100``: SIGNOFF PASS with the figures of
  tile1100-so-2.
- top1100-so-4, ``xtc_top_1100``, recorded: SIGNOFF PASS; setup +9.1 ps at
  0.909 ns, hold +11.1 ps at FF, 137.36 mW against the grade's goal of
  140.8 mW (release 1.4: 136.79 mW), IR drop 1.502%.

Release run
-----------

Run signoff-8, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of 0591ba3, gave SIGNOFF PASS at all six levels under the release
bars and exited 0, with every record check passing on the figures above
(``runs/release.rst``). A CI trial on a clean clone of the same commit,
with an empty home folder, passed in 1,189 s beside it, ``make
reset-order-test`` among its targets.
