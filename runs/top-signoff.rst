Top: first whole sign-off
=========================

The top's sign-off had only been run in groups before (timing on run top-K,
layout on run top-ir). Three groups that had never run failed on the
routed top of commit 0f8e0a7 (``signoff run signoff/xtc_top.toml --only
...``, all but the function group)::

  FAIL  structure    fail constant_output: 15 constant outputs not listed: hrdata[17], ...
                     fail unread_input: 16 unread inputs not listed: htrans[0], hwdata[17], ...
  FAIL  equiv        fail registers: 2464 of 2464 registers' next states differ from the synthesised netlist
  FAIL  crossings    fail unlisted/func: 145 crossings with no [[crossing]] entry
  FAIL  drc          fail rule/M6.W.2: 537 of 'Max. vertical width of M6 : 640nm' at (263.39, 244.62) ...

The upper read-data bits and the unused AHB inputs are listed with their
reasons, the scan that layout adds is declared as inserted, and the
mailbox's handshake levels, the ``rst_n`` synchronizers and the two sets of
held data (command and write data into the core, read data back) are listed
as synchronizer, reset and qualified crossings. The DRC markers were the M6
pads of the via stacks under the 1 um M8 straps, 990 nm high against the
deck's 640 nm; the M5-to-M8 connections now have at most seven rows of
cuts. A first whole run then failed only because the pending row of the
top's IR drop no longer had anything under it, and the row was removed.

The whole run at commit cb45fd8 (``signoff run signoff/xtc_top.toml -j 12
--record``, 30 minutes, run top-so-1) passed, on the routed top of run
top-7 and the tile of run tile-so-5::

  PASS  drc          3 of 3 items passed, 1645 s
        note: the deck ran on 157 of the die's 784 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1773 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS xtc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-so-1
   * - setup WNS, func, SS / TT / FF
     - +28.5 / +217.1 / +268.5 ps
   * - hold WNS, func, SS / TT / FF
     - +30.3 / +15.8 / +6.9 ps
   * - setup WNS, shift, SS
     - +250.7 ps
   * - clock arrival at the registers, clk at SS, and skew
     - 453 ps, 54.5 ps
   * - static IR drop, worst net
     - 1.35% (9.44 mV, limit 2%)
   * - power, workload at TT
     - 141.3 mW, 128.6 mW of it in the tiles
   * - coverage, lines and branches
     - 100%, 98.2%
   * - mutants, all and control
     - 93.3%, 85%
   * - DRC violations, in 157 of 784 windows
     - 0 (138,421 markers in rules that stock blocks break too)

The tiles are timed by their Liberty views in this run. The flat timing of
both routed netlists (``make top-flat-timing``, on run top-7) gave +21.8 ps
of setup at SS and +3.0 ps of hold at FF, the hold inside a tile's reset
and compression paths, 3.8 ps below the tile's own +6.8 ps.

Not checked: the DRC deck ran on a fifth of the windows that the sign-off
command draws, the LVS traces the tiles only to their pins, and the kit has
no antenna rules. Five mutants survived; ``tb/README.rst`` lists them. The
run was made in the working build folder, whose stages had each been rebuilt
from the committed scripts.

Run signoff-1 then made ``make signoff`` on a clean checkout of commit
da62747, with an empty build folder and an empty home folder, in 51
minutes (exit 0). It rebuilt both levels to GDS and gave::

  SIGNOFF PASS xtc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  PASS  record       37 of 37 items passed, 0 s
  SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks compare every figure with the rows that runs tile-so-5
and top-so-1 wrote to ``runs/signoff.csv``, so the rebuilt layouts gave the
same figures. The own checks in between passed with the figures of run
top-7: flat setup +21.8 ps at SS and hold +3.0 ps at FF, insertion 523.3
ps and skew 68.2 ps at SS, fan-out 24 and 20 loads, SLVT 0%, scan shift
through 6 and 108 chains, the floorplan targets and the feed points.
