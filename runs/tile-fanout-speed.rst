Tile: register fan-out and simulation speed
===========================================

The tile's sign-off passed at commit d0e47ba, but two things failed outside
it. The project's fan-out check found 60 of 1,404 registers above 24 loads
on the routed tile, up to 36::

  check_fanout  xtc_tile: 60 of 1404 registers drive more than 24 loads,
                up to 36 (u_delay_line.slot[10].stored_code[0])

and the testbench ran for about 1,900 s, against a goal of 40 s, because
the whole array simulated at about 35 cycles a second::

  note: the runs took 1905 s in all; over 40 s makes gatesim and mutants slow

The fan-out came from synthesis folding the shared Booth recoder of each
slot into every row gate of both taps, and the coefficient update terms
into the carry logic. The recoder outputs, the row magnitudes and the
update terms are now kept as nets of their own. No register was added.

The slow simulation came from the column-wise carry-save tree, written bit
by bit, with an ``always_ff`` for each stored bit and constant functions
called for every generated bit. Verilator turned 0.45 MB of RTL into 47 MB
of C++ for one tile. The tree now works on whole rows, three at a time,
with one register per stage, and stores only bits that can be non-zero.

.. list-table::
   :header-rows: 1

   * - figure
     - before (d0e47ba)
     - after (6376011)
   * - worst register load, routed tile
     - 36
     - 24
   * - tile flops
     - 1,404
     - 1,468 (six chains of 244 or 245)
   * - one tile in Verilator
     - about 550 cycles/s
     - about 67,000 cycles/s
   * - eleven bench runs
     - 1,905 s
     - 27 s
   * - placed tile cells
     - 14,142
     - 14,643
   * - placed setup WNS at SS
     - -19.3 ps
     - +43.5 ps
   * - setup after the tree
     - +21.2 ps
     - +39.0 ps
   * - hold after the tree, SS / FF
     - +19.0 / +9.4 ps
     - +24.2 / +10.1 ps

The scan shift simulation passes on all six chains of the routed tile, the
SLVT share is 0%, and the placed netlist is proved equivalent to the RTL.
The tile's whole sign-off run has not been repeated on this RTL.

.. image:: ../doc/images/xtc_tile_routed.png
   :width: 360
   :alt: the routed tile at 28 taps

The routed tile at commit 6376011 (``make pictures``).
