Power
=====

The macro's power goals are the sign-off command's power check on the
whole ``test=workload`` run of the locked bench, at the typical corner in
functional mode: at most 7.30 mW for one tile (the instance
``g_victim[0].g_aggressor[0]`` of the bench) and at most 128.0 mW for the
top with its 16 tiles, each tile counted at its own figure. Both are 10%
under release 1.1 (8.12 and 142.6 mW). Release 1.2 keeps the function of
release 1.1 bit for bit and the 1.0 GHz clock, and every other target of
release 1.1 holds.

Where the power goes
--------------------

``make power-tables`` turns each level's sign-off power table into a
table by class and by unit (``scripts/power_table.py``, generated pages
Power of xtc_tile and Power of xtc_top). ``make power-causes`` traces each
buffer that repair added back to the cell or port of the RTL that drives
its tree, and splits the clock tree's power (run record Causes of the
buffer and clock power). The base is release 1.1 built from the mainline
sources (runs base-tile-so-1 and base-top-so-1).

Three findings decide the plan.

- A buffer's power in the tables is mostly the switching of the net that
  it drives. Of the tile's 0.76 mW in timing-repair buffers, 0.66 mW is
  switching and 0.10 mW internal power. Taking a buffer out saves its
  internal power and its input pin, not the wire, so buffer counts
  overstate what repair costs. The same holds for the top's repeaters on
  the partial-sum hop and the symbol broadcast.
- The adaptation terms of every tap (direction and step size, four
  registers a tap in ``u_error``) load every cycle, although a
  coefficient reads them only when it steps. The coefficient's update
  logic (prefix carry, saturation) therefore switches every cycle: the
  coefficient banks took 0.92 mW and ``u_error`` 0.44 mW of the tile's
  7.81 mW in run t1, while the banks' clock gates open in 37% of cycles.
- The bench drives random data on ``scan_in`` in functional mode. The top
  carries the 96 tile chains' inputs from the pins across the array, so
  those wires and their repeaters switch every cycle (about 0.45 mW of
  the top's own power), and so do the first scan flops' inputs in each
  tile.

The tile's datapath (product rows, compressors and pipeline registers of
both phases, 4.4 mW) and its free-running registers switch with the
symbols, which change every cycle on the workload; the plan leaves their
function as it is.

Measures
--------

Each measure keeps the function bit-exact: the locked bench passes on the
RTL, and the sign-off command's equivalence, gate simulation and power
runs use the routed netlists. Figures are the router's estimate on the
workload's port activity (``tools/power_estimate.tcl``) and the sign-off
command's power check; the runs are in ``runs/power-1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - measure
     - saving, from the tables
     - cost
     - checked by
   * - M1. The router prices power on the workload's port activity in
       placement and every repair, and gives setup slack beyond the target
       for area and power (both levels)
     - tile: sizing and placement of the logic; 0.30 mW a tile in run t1
       (8.11 to 7.81 mW)
     - none in setup (+39.6 ps, was +36.8) or hold (+9.2 ps); the flow
       makes the port-activity file from the bench (one run, 4 s)
     - t1 with its sign-off power and slack; top-1
   * - M2. Load a tap's adaptation terms only in the cycle whose term
       steps the coefficient, through one clock gate a tap (RTL, tile)
     - the coefficient update logic and the 112 term registers are still
       in the cycles without a step: up to 0.55 mW a tile
     - 28 clock gates (ICGx1), +1 cell level on no path; the gates' enable
       is the term that already feeds ``change``
     - bench, t4 with its sign-off power and slack
   * - M3. Scan data reaches the tiles only while ``scan_en`` is high: an
       AND gate on each of the 96 tile chain inputs (RTL, top)
     - the scan-in wires and repeaters across the array: about 0.45 mW at
       the top, and the first scan flops' inputs in each tile
     - 96 AND2 cells; in shift mode one gate more on the path from the pin
     - bench, scan shift through all 108 chains, top-1
   * - M4. Clock trees of the tile with clusters of up to 30 sinks and
       buffers of x4 to x8
     - leaf buffers' internal power: 0.05 mW a tile in run t3
     - skew and insertion in the tile; within the flat clock check
     - t3, t5
   * - M5. The top's clock leaves with larger clusters
     - up to half the leaves' internal power (0.4 mW)
     - skew over the array, limit 100 ps (77.8 ps in release 1.1)
     - top-2, flat clock check

Weighed and not taken:

- Register copies at the broadcast sources in place of buffer trees. The
  trees' power is the wire's switching, which copies keep, and each copy
  adds a free-running register (about 1.5 uW with its clock).
- Long top-level nets on M6 and M7 with parasitics of those layers. The
  top has estimated its signal wires on M6 and M7 since release 1.0.
- Placing the hop registers so that the wire sets the stage. The hop
  register already stands at the far end of its net by design (it is the
  stage that crosses the channels), and a 250 um net on M6 or M7 needs no
  repeater for delay at 1 GHz; the repeaters serve slew and capacitance
  and draw mostly the wire's switching.
- Clock arrival instead of hold buffers. The top's 1,451 hold buffers draw
  0.42 mW; 609 of them sit at the west input registers, whose ports have
  a minimum input delay of 0, and would need the clock there 41 ps
  earlier at FF (about 65 ps at SS) against 22 ps left of the 100 ps skew
  limit.
- Sizing and threshold recovery by slack alone. Leakage is 0.1% of the
  power at the typical corner, so threshold swaps save nothing that
  counts, and M1 already gives slack for area and power in every repair.
- Removing the top's clock gates that open in 99% of cycles (0.29 mW).
  Their registers would need enable multiplexers, which switch in turn.
- Per-phase Booth recoders in the tile, so that each select net stays in
  one phase. The selects draw 0.87 mW with their buffers, but that is
  mostly the switching of their wires and pins, and a second recoder a
  slot doubles the code register's loads.

Reset, scan and hold
--------------------

The term registers of M2 have no reset, as before; ``change`` keeps its
reset and clears in the cycle of a reset, so a coefficient never reads a
term taken before it. The clock gate's test enable is ``scan_en``, so the
term registers shift with their chain. In capture (``test_mode`` high,
``scan_en`` low) the gate follows its functional enable, as the other
gates of the tile do. M3's gates pass scan data with ``scan_en`` high and
hold the tile's chain inputs at 0 in functional and capture modes, where
the tiles do not read them. Hold repair runs on the new clock branches as
on every other; the gated branches of M2 sit at the same level of the
tree as the coefficient banks' gates.

Results
-------

M1, M2 and M4 were taken into the tile and M1, M3 and M5 into the top
(runs tile-9 and top-9, sign-off runs tile-so-8 and top-so-5). Both goals
are met, and every other target of release 1.1 holds (README, section
Targets).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - goal
     - release 1.1 base
     - release 1.2
     - change
   * - ``xtc_tile``
     - 7.30 mW
     - 8.1133 mW
     - 7.0741 mW
     - -12.8%
   * - ``xtc_top``, 16 tiles included
     - 128.0 mW
     - 142.89 mW
     - 125.93 mW
     - -11.9%
   * - the top's own cells
     -
     - 13.08 mW
     - 12.75 mW
     - -2.5%

In the tile, the registers and the logic behind the adaptation terms gave
most of it (scan flops 2.15 to 1.90 mW, other logic 2.74 to 2.21 mW), the
clock tree 0.11 mW and timing repair 0.19 mW. At the top, timing repair
(2.68 to 2.27 mW) and the clock tree (3.51 to 3.30 mW) fell, while hold
buffers rose from 0.41 to 0.58 mW, because the later clock of the tile
needs more hold padding at the top's registers (design review, case P2),
and slew and capacitance buffers from 0.96 to 1.17 mW.

Review case P1 proposed a 740 ps output budget on ``psum``, so that the
tile could not spend the slack that column 3's hop needs. Run a2 showed it
costs the tile 0.17 mW (7.2458 mW), so the budget stays at 600 ps and the
top's sign-off on the tile's routed views holds the hop (+31.9 ps at SS).
The attempts and their figures are in ``runs/power-1.2.rst``.

Release 1.3 keeps these goals at 1.0 GHz with its speed grade (document
Speed grade of 1.1 GHz): 7.1049 mW a tile (run tile-so-9) and 125.92 mW
for the macro, of which 12.24 mW in the top's own cells (run top-so-6).
Release 1.5 lays the top out again from its changed RTL (run top-11): the
macro draws 126.45 mW, of which 12.77 mW in the top's own cells (run
top-so-7), within the goal of 128.0 mW. The page Power of xtc_tile shows
run tile-so-9 and the page Power of xtc_top run top-so-7.
Column 3's hop is a plain register since release 1.3, which closes case
P1 without the 740 ps budget.
