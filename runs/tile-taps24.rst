Tile at 24 taps: first placement
================================

The first full-size tile (TAPS = 24, commit a7336cf) went from synthesis
through placement and the clock tree with scan flops, clock gates and 5%
OCV in from the start.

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
     - 11,989
     - 1,777.9
     -
   * - placement
     - +24.6 / 0
     - -8.8 / -9.9 (ideal clocks)
     - 12,892
     - 1,937.8
     - 62.0%
   * - clock tree
     - +32.1 / 0
     - +24.9 / +10.0
     - 13,059
     - 1,958.9
     - 62.7%

Timing met with margin, but the placed tile held 12,892 cells against the
26,000 of the plan. An earlier run of the same RTL had missed by 26.8 ps at
placement because ``u_delay_line.valid[3]`` (an SDFHx1 with a 188 ps slew)
fed an inverter and an AO33 with 24 and 26 loads into stage 5. Repair after
the tree fixed that path, and the floorplan generator's outline placed it
differently.

Decision: TAPS goes to 28, the top of the accepted range, because that
brings the tile nearest 26,000 placed cells. No logic is added to reach the
planned size. The plan's estimate assumed about twice the cells per tap that
synthesis gives with explicit carry-save trees and Booth recoding.

Not run: routing, sign-off.
