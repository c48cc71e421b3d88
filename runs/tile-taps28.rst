Tile at 28 taps: placement, clock tree and routing
==================================================

At TAPS = 28 (commit dba3ef7) synthesis first missed 1.0 ns by 83 ps on
the LMS update, from ``u_error.error_negative[3]`` to
``bank[20].u_coefficient.coefficient[1]``, and stage 4 was 20 ps short at
24 taps already. The tile RTL was changed before the placement run:

- each tap's sign-sign term is registered in the error stage, with the
  error input register copied four times, seven taps a copy
- the update is an increment or decrement at the step bit with a registered
  step mask, not an 18-bit adder
- the delay line stores each code in a form that takes the Booth digits one
  gate from the flop, and sign extension is replaced by one constant
- the first compression register sits after five levels (column height at
  most 12)

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold SS / FF (ps)
     - cells
     - cell area (um2)
     - utilization
   * - synthesis
     - +3 (estimate)
     -
     - 12,540 (1,404 flops)
     - 1,826.5
     -
   * - placement
     - -19.3 / -68.9
     - -9.4 / -10.6 (ideal clocks)
     - 14,142
     - 2,025.8
     - 62.8%
   * - clock tree
     - +21.2 / 0
     - +19.0 / +9.4
     - 14,338
     - 2,054.0
     - 63.8%

Global placement ended at an overflow of 0.099. The worst placed paths end
in stage 5 of the compressor, from the delay line (``slot[8].stored_code``
into ``u_phase0.u_compress.stage[5]``), 1.9% of the period, inside the
target of about 5%. Repair after the tree closed them. The six scan chains
hold 234 flops each. The clock tree has 203 to 221 ps of latency in the tile.

The tile was then routed and streamed (``make tile-views``), and its LEF and
Liberty views for the slow, typical and fast corners were written, each
corner in its own session.

Not run at this point: the tile's sign-off, IR drop, DRC and LVS.
