Top: global-route overflow
==========================

The top's last global route (``flow/xtc_top/global_route.tcl``, a full
route at a 20% reserve with up to 50 extra iterations) prints the overflow
after each extra iteration. Runs top-7 and top-so-1 were recorded with 2
tracks, read from the line of the third iteration. Rebuilt from the same
commit, that route went on to a fourth iteration and ended at zero::

  [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
  [INFO GRT-0102] Start extra iteration 4/50
  [INFO GRT-0111] Final number of vias: 128815
  ...
  Total          4721201        548786           11.62%             0 /  0 /  0

The re-closed top of run top-8a (commit 4ab767f) did keep them: the
iterations stopped at the sixth with 2 tracks left, and the router, which
is not told to allow congestion, accepted them because the tracks exist
and only the reserve is used::

  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  M7             1543639        165963           10.75%             0 /  1 /  2

Where and why
-------------

A route of the same database in a session of its own, with a congestion
report, put both edges on M7 in one column of gcells over the tile in the
east column and the third row from the south, crossed by a clock net::

  violation type: Vertical congestion
      srcs: net:clknet_0__03419_
      comment: capacity:2 usage:3 congestion:1
      bbox = (258.2100, 141.3600) - (258.7800, 141.9300) on Layer -

Over the tiles only M6 and M7 are free for the top's signals. The shapes
of that gcell are the VDD stack from the tile's M5 strap up to the M8 strap
at y = 141.52 to 142.52 um. Its M6 and M7 pads were as wide as the 0.408 um
strap (x = 258.45 to 258.86 um), which left 2 of the 9 M7 tracks of the
0.57 um gcell free.

Fix
---

The stacks of the tile grid now have at most two columns of cuts
(``-max_columns 2`` beside the seven rows that the DRC fix of run top-6
set), which leaves the pads about 0.12 um wide. M7's resource over the die
rose from 1,543,639 to 1,554,089 tracks, and the last global route of run
top-8 ends at zero::

  M7             1554089        163475           10.52%             0 /  0 /  0
  Total          4737709        550546           11.62%             0 /  0 /  0

The stacks hold fewer cuts, so the drop from the tiles' straps to M8
rises. The top's static IR drop of run top-so-2 gives the figure after the
change. Setup at SS in the flow's own report rose from +38.9 to +59.6 ps;
the paths behind that change were not compared.
