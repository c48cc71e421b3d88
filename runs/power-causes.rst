Causes of the buffer and clock power
====================================

Release 1.2 must draw less power at the same function and clock. This
record finds where the buffer and clock-tree power of release 1.1
(signoff-3) goes, on the layouts of commit a78cf48: the routed tile, and
the top of release 1.1 after its ECO. Power is the sign-off run's
instance table (typical corner, workload activity). Each buffer that
repair added is traced up through the other repair buffers to the cell or
port that the RTL made (its root), and the roots are grouped by their RTL
source. Slack is setup at SS, hold at FF, both with the routed parasitics
and the functional constraints.

``make power-causes`` runs both steps on one level. It takes
``POWER_CAUSES_LEVEL`` (``tile`` or ``top``), the layout in
``POWER_CAUSES_DB`` and ``POWER_CAUSES_SPEF`` (or a results folder in
``POWER_CAUSES_RESULTS``) and the sign-off folder of the same layout in
``POWER_CAUSES_SIGNOFF``, and writes ``build/power_causes/LEVEL.txt``.
It fails when a traced buffer has no row in the sign-off power table,
that is, when the layout and the sign-off folder do not belong together.

Buffer trees in the tile
------------------------

Of the tile's 0.85 mW in repair and hold buffers, 0.69 mW lies on the
Booth digit selects. Their roots are the gates right after the delay
line's code registers. Each select drives its product rows across both
phases (about 21 sinks a tree), and it toggles with the symbols almost
every cycle. The coefficient bits carry more buffers (683 with their
inverted and decoded copies) but change only on an adapt step, so they
cost 0.11 mW. The error signs and adapt enables, copied in the RTL for
fan-out, need 5 buffers.

.. list-table:: Tile, buffers by the RTL source of their root
   :header-rows: 1

   * - group
     - trees
     - repair buffers
     - hold buffers
     - power mW
     - wire um
     - sinks
     - worst SS slack ps
   * - Booth digit selects
     - 246
     - 330
     - 32
     - 0.699
     - 19,986
     - 5,095
     - 26
   * - coefficient bits to product rows
     - 254
     - 457
     - 13
     - 0.053
     - 14,331
     - 4,183
     - 36
   * - coefficient bits, decoded
     - 166
     - 226
     - 0
     - 0.057
     - 7,399
     - 2,233
     - 36
   * - scan enable and scan inputs
     - 7
     - 73
     - 20
     - 0.008
     - 1,736
     - 1,535
     - 164
   * - coefficient write and step mask
     - 77
     - 69
     - 12
     - 0.000
     - 3,462
     - 990
     - 143
   * - error signs and adapt enables
     - 13
     - 5
     - 8
     - 0.002
     - 88
     - 141
     - 146
   * - other
     - 67
     - 28
     - 86
     - 0.030
     - 819
     - 141
     - 32

The tile needs no slew or capacitance buffers. Its 171 hold buffers
(0.03 mW) sit mostly on the configuration inputs (``cfg_wdata`` and
``cfg_addr``, 51 buffers), which arrive with a minimum input delay of 0
against a capture clock 16 ps late.

Buffer trees in the top
-----------------------

.. list-table:: Top, buffers by the RTL source of their root
   :header-rows: 1

   * - group
     - trees
     - repair
     - slew, capacitance, length
     - hold
     - power mW
     - wire um
     - sinks
     - median farthest sink um
     - worst SS slack ps
   * - partial-sum hop, tile to row sum
     - 526
     - 1,302
     - 501
     - 1
     - 1.420
     - 75,516
     - 568
     - 137
     - 38
   * - sample alignment stages
     - 546
     - 704
     - 373
     - 93
     - 0.854
     - 32,626
     - 1,220
     - 42
     - 31
   * - row sum and rounding
     - 1,044
     - 548
     - 330
     - 403
     - 0.497
     - 9,264
     - 1,878
     - 2
     - 28
   * - symbol broadcast to four tiles
     - 107
     - 345
     - 66
     - 153
     - 0.427
     - 15,071
     - 272
     - 106
     - 164
   * - scan
     - 168
     - 818
     - 581
     - 116
     - 0.344
     - 40,167
     - 2,706
     - 77
     - 135
   * - error signs to rows
     - 188
     - 348
     - 202
     - 79
     - 0.199
     - 16,418
     - 951
     - 26
     - 90
   * - sample ports
     - 81
     - 3
     - 3
     - 430
     - 0.173
     - 1,633
     - 81
     - 18
     - 191
   * - configuration to and from tiles
     - 617
     - 1,194
     - 434
     - 165
     - 0.011
     - 68,327
     - 1,853
     - 70
     - 186
   * - resets and other
     - 110
     - 189
     - 64
     - 13
     - 0.018
     - 8,239
     - 252
     - 
     - 31

The partial-sum hop takes the most: 1.42 mW, 36% of the top's 3.94 mW in
buffers. Each of its 526 nets runs from one tile's ``psum`` pin to one
hop register in the east strip, a median of 137 um and at most 227 um,
with 3.4 buffers on it (one every 42 um). The register stands at the far
end of every such net by design, since the hop is the stage that crosses
the channels. The symbol broadcast is the opposite case: the gate after
``sym_data`` feeds four tiles over a median span of 196 um and stands
near the middle (106 um to its farthest tile).

A long wire on the top's own layers does not need that many repeaters at
1 GHz. With the SS cells and the layers' RC from the platform, one stage
over 250 um takes 119 to 134 ps from BUFx4, 94 to 105 ps from BUFx8 and
79 to 89 ps from BUFx12f, of a 1,000 ps period. A repeater first pays
off at 250 um from BUFx12f (6 ps) and at 500 um from the others, where
two repeaters give 149 to 263 ps. The buffers on the hop nets therefore
come from the drive of the tile's output pins and the slew and
capacitance limits, not from wire delay. The configuration bus takes
1,628 buffers over 68 mm of wire, but it idles on the workload and costs
0.01 mW.

Hold buffers in the top
-----------------------

The top has 1,453 hold buffers (0.42 mW). They fall into three groups:

.. list-table::
   :header-rows: 1

   * - endpoints
     - buffers
     - power mW
     - launch, capture at FF ps
     - short without them ps
   * - west input registers from the ports (``adc_data``, ``tx_sym``, ``err_sign``)
     - 609
     - 0.239
     - 241, 286
     - 41
   * - scan inputs (SI) of the top's registers
     - 622
     - 0.125
     - 245, 289
     - 452 of them meet without
   * - tile pins ``scan_in``
     - 67
     - 0.026
     - 241, 208
     - 7
   * - other data and output ports
     - 155
     - 0.033
     - 
     - 

The port inputs have a minimum input delay of 0 against capture
registers whose clock comes 45 ps after the outside clock at FF, so each
path needs 41 ps, about five BUFx2. A clock 41 ps earlier at those
registers would remove them, but at SS that is about 65 ps, and the
array has 22 ps of its 100 ps skew limit left (77.8 ps, with the hop
registers at 440.8 ps the earliest and the far tiles at 518.6 ps). A
later clock at the tiles' pins does not help these paths. The scan
paths are direct Q to SI wires between registers of different leaf
trees, 44 ps apart at FF. At the routed parasitics 452 of those 622
buffers are no longer needed: they were placed against the estimated
wires and the repair margin of 10 ps.

Clock tree
----------

.. list-table:: Clock power by cell class (internal power and the switching power of the net each drives)
   :header-rows: 1

   * - level
     - class
     - count
     - main sizes
     - power mW
     - median fan-out
   * - top
     - leaf buffers
     - 191
     - 119 BUFx12f, 47 BUFx8, 25 BUFx4
     - 1.782
     - 10 (max 28)
   * - top
     - tree buffers
     - 132
     - 64 BUFx12f, 43 BUFx4, 24 BUFx8
     - 0.984
     - 2
   * - top
     - H-tree
     - 31
     - BUFx16f
     - 0.368
     - 2
   * - top
     - clock gates
     - 51
     - 46 ICGx8DC
     - 0.295
     - 1
   * - top
     - tile delay buffers
     - 16
     - BUFx2
     - 0.066
     - 1
   * - top
     - trunk
     - 5
     - BUFx16f
     - 0.057
     - 1
   * - tile
     - leaf buffers
     - 64
     - 36 BUFx6f, 19 BUFx12f
     - 0.591
     - 15 (max 25)
   * - tile
     - clock gates
     - 61
     - 31 ICGx4, 19 ICGx1
     - 0.158
     - 4
   * - tile
     - tree buffers
     - 5
     - BUFx12f, BUFx16f
     - 0.070
     - 4

The classes add up to the sign-off's clock figures (3.55 mW at the top,
0.82 mW in the tile). Of the switching power on clock nets, the pins take
0.97 mW and the wire 0.79 mW at the top, and 0.35 and 0.14 mW in the
tile. The registers' own clock power is counted with the registers: a
register with a quiet output on a free-running clock takes 1.21 uW, so
the clock pins take about 2.7 of the top's 3.75 mW and 1.3 of the tile's
1.77 mW of register internal power.

Behind clock gates are 1,600 of the top's 2,466 registers and 694 of the
tile's 1,468. On the workload the gates of the row sum and the sample
alignment open in 99% of cycles, so they save nothing while costing
0.29 mW in 44 gates. In the tile the coefficient banks open in 37% of cycles (448
registers), the delay-line slots in 99% (116 registers) and the
configuration in 1% (130 registers). The tile's clock runs in 72% of
register cycles on average, the top's in 91%.

Measures
--------

.. list-table::
   :header-rows: 1

   * - measure
     - figure it rests on
     - saving
   * - Booth selects from registers of their own, placed with their rows
     - 330 repair buffers, 0.69 mW a tile
     - up to 0.69 mW a tile (11 mW over 16) less the added registers
   * - a strong driver at each ``psum`` pin and no repeaters below 250 um
     - 1,803 buffers, 1.42 mW
     - most of 1.42 mW at the top
   * - leaf buffers of 20 to 24 sinks instead of 10
     - 191 leaves, 1.78 mW
     - about half of their 0.83 mW internal power
   * - hold repair on routed parasitics, with a margin of 0
     - 452 scan hold buffers that meet without
     - 0.08 mW at the top
   * - no clock gate where the enable is set in 99% of cycles
     - 44 gates at the top, 29 in the tile
     - 0.29 mW at the top, 0.07 mW a tile
   * - a minimum input delay taken from the front end
     - 609 port hold buffers, 41 ps short
     - up to 0.24 mW at the top

Weaknesses
----------

The root of a logic cell is named by the registers up to three cells
behind it. The savings are upper bounds from the removed cells alone, and
no layout was changed to confirm them. The repeater table is a lumped
estimate from the SS delay tables and the layers' RC, not a timing run.
The register clock-pin figure assumes every register's clock energy
equals that of the quiet ones. Only the functional mode was timed. The
check of the tables was seen to fail on a top layout given with the
tile's sign-off folder (8,637 of 9,458 buffers without power) and on a
missing layout.
