Top: release 1.1 ECO, registered AHB-Lite responses
====================================================

Release 1.1 changes the AHB-Lite slave so that ``hreadyout``, ``hresp`` and
``hrdata`` come from ``hclk`` registers (ECO document). The change was made
by ``make eco-final`` on the routed top of release 1.0 (run top-8, after its
hold ECO), at commit b28bab8, as run eco-1, and signed off at commit
9d9d5f8, with the patched bench, as run eco-so-1 (SIGNOFF PASS, recorded
in ``runs/signoff.csv``).
The tile and its views are those of release 1.0.

The patch
---------

The patched slave was synthesized flat, and with the slave kept as a
module beside the release 1.0 sources kept so. ``scripts/eco_patch.py``
then compared them with the routed netlist by function, in 24 s on four
processes. 3,127 of its decisions were confirmed by exhaustive simulation
of the cone, with no mismatch, and 275 rest on 7,168 random patterns
alone. Equivalence with the new netlists was proved by sign-off's equiv
and rtl checks on the finished layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - count
   * - slave outputs re-driven on their routed nets
     - 21 (``command_start`` on two nets, ``hreadyout``, ``hresp``,
       ``hrdata[16:0]``)
   * - slave outputs not found in the routed netlist
     - 1: ``clear_core_reset``, which synthesis had folded into the logic
       of the mailbox's CORE_RESET register
   * - changed endpoints
     - 5: the three new registers, the ``write_data`` clock-gate enable and
       CORE_RESET's register
   * - unchanged endpoints
     - 3,347
   * - cells added
     - 78 gates, of them 53 for the 17-bit read multiplexer, and 3 scan
       flops
   * - cells removed
     - 61 gates and ``error_second``
   * - nets rewired by the change
     - 167

The patch's report, with every re-driven net, endpoint, cell removed and
net rewired, is kept in ``runs/top-eco-1.1-change.txt``.

The holding registers' multiplexers, the mailbox's state machine and the
buffers that the flow had put on ``command_start`` stay as they were.
Two gates of CORE_RESET's input logic in the mailbox were replaced,
because synthesis had merged ``clear_core_reset`` into them.

Layout
------

::

  cells added: 81
  registers added: 3
  cells removed: 62
  nets rewired: 167
  router markers after the change: 0
  after the change: setup WNS 28.6 ps, hold WNS 10.4 ps
  [WARNING DPL-9537] On the routed layout 81 cell(s) moved over 12 rows, eco_cell_35 by 26.7 um, since no place was free nearer.

The new cells went to free sites of the north strip, up to 26.7 um from
the mean of their pins. Slew and capacitance repair on the changed nets
added no buffer. The release 1.0 hold ECO then added 2 buffers on
endpoints inside its 10 ps margin, and the detailed router left no
marker. The three new flops joined chain 107 after
``data_address[0]``, which now holds 92 flops.

Sign-off's frozen check compared the result with the release 1.0 DEF:
ports, pins, pin order and outline unchanged, no cell of release 1.0 moved
or resized, and only the 62 removed cells and 4 registers of the ``hclk``
tree as listed exceptions. Its figures are within the plan's goals.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-so-1
     - goal
   * - cells added
     - 83
     - at most 120
   * - cells removed
     - 62
     - at most 120
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - at most 10
   * - nets rerouted
     - 224
     - at most 400

AHB-Lite paths
--------------

Worst slack of the slave's port paths in functional mode, with the routed
parasitics, from ``make eco-ahb-paths`` (ps; path counts are endpoints):

.. list-table::
   :header-rows: 1

   * - paths
     - corner
     - release 1.0 setup / hold
     - release 1.1 setup / hold
   * - inputs to registers
     - SS
     - 1,672.4 / 45.7 (84)
     - 1,627.3 / 46.1 (86)
   * - inputs to registers
     - FF
     - 1,996.8 / 12.0
     - 1,970.0 / 18.3
   * - registers to outputs
     - SS
     - 1,736.6 / 156.6 (19)
     - 1,796.7 / 155.8 (19)
   * - registers to outputs
     - FF
     - 2,025.7 / 73.9
     - 2,056.5 / 66.6
   * - inputs to outputs
     - SS
     - 223.1 / 158.3 (19)
     - none
   * - inputs to outputs
     - FF
     - 463.4 / 77.2
     - none

The 19 combinational paths from ``hwdata[12:8]`` and ``hresetn`` to
``hreadyout``, ``hresp`` and ``hrdata`` are gone. Every path from an input
port to a register, the decision of an MB_CMD write from ``hwdata`` to
``response_error`` among them, keeps at least 1.6 ns of setup slack at SS.

The whole macro
---------------

On the changed layout, the sign-off command gave setup +34.9 ps at SS and
hold +10.4 ps at FF, static IR drop 1.38%, and 142.6 mW. Flat timing gave
+28.2 ps of setup and +27.1 ps of hold at SS and +10.5 ps of hold at FF;
the clock array 518.6 ps of insertion and 77.8 ps of skew at SS; fan-out
at most 23; no SLVT cell; the scan shift simulation passed through all
108 chains; and the floorplan and feed-point checks passed. The views of
``make eco-handoff`` agree with the routed top within 1.1 ps, and hold 40
arcs to ``hreadyout``, ``hresp`` and ``hrdata``, all from ``hclk`` except
``test_mode`` to ``hrdata[3]``. The check was seen to fail on the release
1.0 views, which hold 31 other arcs.

Failed and rejected attempts
----------------------------

- The first patcher compared only the flat netlists and copied every
  changed cone from the endpoints. Its patch had 115 cells added and 119
  removed, because ``command_start`` changes the function of all 27
  holding-register multiplexers and the mailbox's state machine. Applied
  in a trial on the routed top it gave 118 cells added, 120 removed, 252
  nets rewired and no marker, at the same slack, but it replaced mailbox
  logic outside the slave and stood at the goals' bound of 120, so the
  re-driven outputs replaced it.
- In the patcher's trials, deciding cones of more than 18 inputs by their
  random signature alone matched nets that read the removed
  ``error_second`` to new nets on all 7,168 patterns and left an input
  undriven; the equivalence proof failed it. Matches are now refused
  through a removed register, and cones up to 28 inputs are checked
  exhaustively.
- The first ``make eco-final`` stopped at the patcher's command line,
  which refused ``--new`` beside the kept-module netlists.
- The first sign-off of the change (eco-try-1, without the function and
  deck groups) failed frozen, with placement (62 removed cells) and
  clock_tree (3 added and 1 removed register) not yet excepted;
  ``scripts/eco_frozen.py`` now writes that list from the patch, and the
  stage fails when it differs. Its goals and record checks could not run
  without the bench figures and a recorded row.

Not checked
-----------

The DRC deck ran on its sample of windows, as for release 1.0. The
full bench regression and the mutant draw ran on the patched sources
(``make eco-bench``; eco-so-1). The patcher's decisions that rest on
signatures are covered by the equivalence proof of the whole netlist, not
one by one.
