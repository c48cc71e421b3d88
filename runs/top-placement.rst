Top: floorplan and first placements
===================================

Five placements of the top (commit 3636569 holds the scripts of the last)
settled the floorplan. Runs A to D used a tile abstract written from the
synthesized tile on the generated outline. Run E used the views of the
routed tile at 28 taps.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - aspect
     - own cells
     - own area (um2)
     - setup WNS / TNS at SS (ps)
   * - A
     - 273.5 x 250.6
     - 1.09
     - 32,098
     - 3,754
     - -4,958 / -1,070,822 (detailed placement failed)
   * - B
     - 273.5 x 250.6
     - 1.09
     - 13,485
     - 2,020
     - +11.5 / 0
   * - C
     - 272.6 x 259.2
     - 1.05
     - 13,040
     - 1,945
     - -95.1 / -223.5
   * - D
     - 270.9 x 265.7
     - 1.02
     - 12,881
     - 1,934
     - +30.4 / 0
   * - E
     - 270.9 x 265.7
     - 1.02
     - 13,040
     - 1,941
     - -51.0 / -84.2

Run A placed the strips as regions holding the named registers only. The
placer keeps every other cell out of a region, so the strips' gates landed
in the channels, far from their registers, and timing-driven placement
buffered everything::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 1372.999 um^2 (+99.69%)
  [ERROR DPL-0036] Detailed placement failed, 19156 sites short

The region script now puts each gate into the region of its loads, or of its
drivers where the loads disagree. Run B met timing but pulled the ADC
alignment registers into the east strip, so each alignment stage now has a
box in the channel below its row at its share of the way, and the reset
root sits at the array centre. Run C took a 66.96 x 51.84 um tile outline
that put the die at 1.285:1; the generator now takes the squarest tile
outline within half a point of the best utilization. Run D moved the wire
estimate to M6 and M7, where long top nets must run over the tiles, and
gathered the AHB pins at the middle of the north edge.

Run E, against the routed tile's views, fails on four paths from the east
strip's error-sign row registers to the error pins of the column-0 tiles,
about 200 um away::

  -51.0  u_east_error.row_valid[3] -> g_victim[3].g_aggressor[0].u_tile/err_valid

The miss is 5.1% of the period before any timing repair. A setup repair in
a scratch session closed it to +49.8 ps. The shift mode has +370 ps. The
floorplan check passes all 15 items on this placement. The top's own logic
has 6,493 cells after synthesis and 13,040 after placement, most of the
growth in repeaters on the wires that cross the array.

Not run at this point: the top's clock tree (a scratch trial gave 318 to
713 ps of latency and 395 ps of skew, because gated branches were built
apart from the leaves), routing, sign-off.
