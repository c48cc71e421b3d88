Integration
===========

XTC is delivered as one hard macro, ``xtc_top``, for the ASAP7 kit. The
macro is 270.864 um wide and 274.320 um high, and it holds 16 copies of the
hardened tile ``xtc_tile`` (60.48 um square) in a 4x4 array with the top's
own logic in the strips and channels around them. It closes at 1.0 GHz on
``clk`` at the SS corner (0.63 V, 100 C) and, from release 1.3, the same
layout also at the 1.1 GHz grade (0.909 ns), with 4.0 ns on ``hclk`` at
both. Each
port of the PHY has one instance. The macro takes the transmit symbols and
ADC samples of the four pairs from the analog front end on its west edge,
exchanges cancelled samples and error signs with the equalizer on its east
edge, and is configured over AHB-Lite on its north edge.

The ports, the cycle timing and the registers are specified in the document
Interface, and the sizes, budgets and pin edges are derived in the document
Specification. Release 1.3 has the function of release 1.1 (registered
AHB-Lite responses, document Registered AHB-Lite responses), the power
changes of release 1.2 (document Power) and the speed grade (document
Speed grade of 1.1 GHz). Release 1.5 keeps the record of a core reset
through fabric resets (section Resets), with the top laid out again.
Figures in this document are from the routed top of run top-11 (release
1.5) and the tile of run tile-10 unless a run is named.

Speed grades
------------

A chip takes the same views at either grade and chooses the constraints of
its grade from the hand-off views:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - grade
     - functional mode
     - shift mode
   * - 1.0 GHz
     - ``xtc_top_func.sdc``, ``xtc_tile_func.sdc``
     - ``xtc_top_shift.sdc``, ``xtc_tile_shift.sdc``
   * - 1.1 GHz
     - ``xtc_top_func_1100.sdc``, ``xtc_tile_func_1100.sdc``
     - ``xtc_top_shift_1100.sdc``, ``xtc_tile_shift.sdc``

The files differ only in the period of ``clk`` (1.0 and 0.909 ns), in
the bounds of one core period on ``rst_n`` and on the clock-domain
crossings, which follow it, also in shift mode, and in the functional
budget of the core scan ports, a fifth of the period (200 and 181.8 ps).
The other port budgets are the same in ns at both grades. The clock tree and the port registers are the
same layout at both grades, so their arrivals (sections Clocks and Port
registers) hold for both. Power is given at 1.0 GHz, where the goals
apply, and at 1.1 GHz as the grade levels' sign-off measured it (section
Power).

Wide outline
------------

Release 1.4 adds a derivative of the macro for a landscape slot of 312.0 um
by 240.0 um, signed off at 1.0 GHz only. It has the same ports, function,
latency, constraints and pin edges as the square macro, and its own
layout: tiles of 70.416 x 51.840 um (``xtc_tile`` in a wider outline) in a
die of 310.176 x 239.760 um (specification, section Outline of the wide
derivative). A chip takes one of the two:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - slot
     - outline
     - views (``make``)
     - constraints
   * - square, at least 270.864 x 274.320 um
     - 270.864 x 274.320 um
     - ``build/handoff`` (``make handoff``)
     - 1.0 GHz or the 1.1 GHz grade (section Speed grades)
   * - 312 x 240 um
     - 310.176 x 239.760 um
     - ``build/handoff_wide`` (``make wide-handoff``)
     - 1.0 GHz: ``xtc_top_func.sdc``, ``xtc_top_shift.sdc``,
       ``xtc_tile_func.sdc``, ``xtc_tile_shift.sdc``

Both hold a macro named ``xtc_top`` with tiles named ``xtc_tile``, so one
chip takes the views of one outline only. The sections below give the
square macro; for the wide one, placement (R0 only), layers, supply pins
on M8 and M9, modes, resets and scan are the same, and the figures that
differ follow, from the routed top of run wide-6 (release 1.5) and its
tile of run wide-1 (sign-off runs tile-wide-so-3 and top-wide-so-2).

.. image:: images/xtc_top_wide_routed.png
   :width: 480
   :alt: the routed wide top, with the 16 tiles, the strips and the pins

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 8 40

   * - ports
     - edge
     - layer
     - pins
     - span along the edge
   * - ``adc_data``, ``adc_valid``
     - west
     - M4
     - 81
     - y = 21.756 to 225.516
   * - ``tx_sym``, ``tx_valid``
     - west
     - M4
     - 33
     - y = 7.548 to 189.036
   * - ``err_sign``, ``err_valid``
     - east
     - M4
     - 9
     - y = 7.452 to 178.236
   * - ``out_data``, ``out_valid``
     - east
     - M4
     - 97
     - y = 11.292 to 225.468
   * - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - north
     - M5
     - 88
     - x = 134.220 to 175.980, ``hclk`` at 134.220
   * - ``clk``, ``rst_n``
     - south
     - M5
     - 2
     - x = 4.332 and 4.716
   * - ``test_mode``, ``scan_en``
     - south
     - M5
     - 2
     - x = 76.236 and 299.148
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 216
     - x = 8.844 to 264.204 and 42.540 to 297.900

The array clock, on late arrivals with 5% OCV over all 25,918 registers,
has an insertion delay of 537.1 ps and a skew of 62.3 ps at SS, and 329.8
and 38.6 ps at FF. The port registers' arrivals, midway between early and
late as in section Port registers:

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 24 24

   * - clock
     - registers behind
     - count
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``
     - ``adc_*``, ``tx_*``
     - 114
     - 456.1 / 464.6 / 469.8
     - 278.1 / 283.6 / 286.4
   * - ``clk``
     - ``err_*``
     - 9
     - 449.1 / 460.7 / 477.3
     - 273.0 / 277.1 / 283.9
   * - ``clk``
     - ``out_*``
     - 97
     - 457.7 / 467.0 / 481.5
     - 279.2 / 288.5 / 297.1
   * - ``clk``
     - all ports
     - 220
     - 449.1 / 465.5 / 481.5
     - 273.0 / 285.5 / 297.1
   * - ``clk``
     - the top's own registers, all
     - 2,430
     - mean 468.0
     - mean 287.5
   * - ``hclk``
     - all ports
     - 88
     - 92.0 / 103.9 / 111.5
     - 49.5 / 57.7 / 63.6

Power on the bench's workload at TT and 1.0 GHz: a tile draws 7.2007 mW
(tile-wide-so-3, goal 7.30 mW) and the macro 127.94 mW (top-wide-so-2, goal
128.0 mW, met by 0.065 mW; see the README, section Closed and open). The
static IR drop is 0.138% of the tile's 1% share; the top's, against its 2%
share with the bumps of section Outline of the wide derivative in the
specification, is 1.882% (13.2 mV, run top-wide-so-2): the east strip,
with the densest of the top's own logic, lies farther from a VDD bump than
in the square macro, where the drop is 1.376%.

Placement and pins
------------------

The abstract has its origin at the lower left corner of the outline and
declares no symmetry. Every analysis of the macro (timing, static IR drop,
DRC, LVS and the pictures) was made with it placed R0, so it must be placed
R0. A mirrored or rotated macro would move the clock pin away from the
corner next to the analog front end and turn the M8 and M9 straps, and no
such placement was analysed.

The macro routes its signals on M1 to M7 and its supply grid on M8 and M9.
The abstract blocks M1 to M7 over the whole outline and leaves M8 and M9
open between the supply straps so that the chip's grid can join them. No
chip signal may cross the macro, so the chip's router must be kept off the
outline on M8 and M9 by a routing blockage.

The 528 signal pins sit on routing tracks at the die edge. Each is 0.24 um
deep and 24 nm wide, on M4 at the west and east edges and on M5 at the
north and south edges. The bits of each pair's buses face that pair's
row of tiles (``adc_data[20p +: 20]``, ``tx_sym[8p +: 8]``,
``err_sign[2p +: 2]`` and ``out_data[24p +: 24]`` for pair *p*), and the
scan ports of the tile chains face their column. Positions are in um from
the origin, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 8 40

   * - ports
     - edge
     - layer
     - pins
     - span along the edge
   * - ``adc_data``, ``adc_valid``
     - west
     - M4
     - 81
     - y = 24.924 to 256.716
   * - ``tx_sym``, ``tx_valid``
     - west
     - M4
     - 33
     - y = 9.180 to 258.684
   * - ``err_sign``, ``err_valid``
     - east
     - M4
     - 9
     - y = 11.148 to 256.716
   * - ``out_data``, ``out_valid``
     - east
     - M4
     - 97
     - y = 15.084 to 254.748
   * - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - north
     - M5
     - 88
     - x = 114.540 to 156.300, ``hclk`` at 114.540
   * - ``clk``
     - south
     - M5
     - 1
     - x = 4.332
   * - ``rst_n``
     - south
     - M5
     - 1
     - x = 4.716
   * - ``scan_en``, ``test_mode``
     - south
     - M5
     - 2
     - x = 66.108 and 130.908
   * - ``scan_in``
     - south
     - M5
     - 108
     - x = 9.084 to 231.420
   * - ``scan_out``
     - south
     - M5
     - 108
     - x = 37.596 to 261.228

Power
-----

The supply nets are ``VDD`` and ``VSS``. The macro's supply pins are its M8
and M9 straps, which run over the whole die. The M8 straps connect down
through via stacks on M6 and M7 to the tiles' M5 straps and to the top's
own M5 grid, and the M9 straps sit on the M8 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 58

   * - layer
     - direction
     - width
     - position of the strap centres
   * - M8
     - horizontal
     - 1.0 um
     - ``VSS`` at y = 7.02 um plus multiples of 10.8 um, ``VDD`` 5.4 um
       above each, across the whole core
   * - M8
     - horizontal
     - 0.48 um
     - one pair 0.9 um apart over the rows of each channel between tile
       rows and of the south strip (``VSS`` at y = 3.87 um, ``VDD`` at
       4.77 um, and so on at the 64.8 um row pitch)
   * - M9
     - vertical
     - 1.6 um
     - ``VSS`` at x = 5 um plus multiples of 10 um, ``VDD`` at multiples of
       10 um from x = 10 um, from y = 2.151 to 272.169 um

The static IR drop was analysed with each net fed only at bump sites, not
over every M9 strap. The sites of each net lie on a 50 um grid, and the
grids of the two nets are 25 um apart in both directions. The chip's bumps,
or the chip grid that joins the M9 straps, must feed each net at least at
these sites:

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - net
     - sites
     - x (um)
     - y (um)
   * - ``VDD``
     - 30
     - 10, 60, 110, 160, 210, 260
     - 35, 85, 135, 185, 235
   * - ``VSS``
     - 30
     - 35, 85, 135, 185, 235
     - 10, 60, 110, 160, 210, 260

Each site lies on an M9 strap of its own net and feeds that strap over the
16 um length of a pad centred on the site. A coarser feed was not analysed.

The drop limit of 3% per rail is shared as 1% in the tile and 2% at the
top, because the drops of the two levels add. The sign-off command analyses
the drop with the currents of the bench's workload at the typical corner,
and gives it as a share of the 0.7 V supply.

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - level
     - share
     - worst drop
     - run
   * - ``xtc_tile``
     - 1%
     - 0.162% (1.13 mV)
     - tile-so-9
   * - ``xtc_top``
     - 2%
     - 1.376% (9.63 mV)
     - top-so-7, on the layout of run top-11
   * - both levels
     - 3%
     - 1.54%
     -

On the bench's workload at the typical corner, in functional mode at
1.0 GHz, each tile draws 7.10 mW (run tile-so-9) and the macro 126.45 mW,
of which 113.68 mW are in the 16 tiles and 12.77 mW in the top's own cells
(run top-so-7). Release 1.4 drew 125.92 mW, release 1.2 7.07 and
125.93 mW, release 1.1 8.12 and 142.6 mW. At the 1.1 GHz grade the same
workload at 0.909 ns draws 7.71 mW a tile (run tile1100-so-1) and
137.36 mW for the macro (run top1100-so-4); no other grade figure was
measured. A chip's power budget
should take the macro's figure at its grade for a busy link; the workload
holds the symbols valid in almost every cycle and adapts in about a third
of them. The document Power gives the breakdown by class and unit, and the
static drop above is at 1.0 GHz.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - clock
     - source
     - pin
     - use
   * - ``clk``
     - PHY PLL, half the symbol rate
     - south edge, at the southwest corner
     - 1.0 ns in functional mode (0.909 ns at the 1.1 GHz grade), the
       canceller and the core side of the mailbox
   * - ``hclk``
     - fabric clock
     - north edge
     - 4.0 ns, asynchronous to ``clk``, the AHB-Lite slave only

In shift mode both clocks run at 4.0 ns. ``clk`` may be stopped while
``rst_n`` is low, and the AHB-Lite slave still answers, with the core
reported as not ready.

``clk`` is carried from the corner pin by a balanced trunk to the die
centre and an H-tree to the tiles and the top's register groups. The
limits are 600 ps of insertion delay and 100 ps of skew over every
register on ``clk``, tiles included. Measured on late arrivals with 5% OCV,
the whole array gives:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - corner
     - insertion delay
     - skew
     - registers
   * - SS
     - 568.2 ps
     - 68.5 ps
     - 25,918
   * - FF
     - 343.0 ps
     - 45.9 ps
     - 25,918

The figures are the same at both grades (``make top-clock-check`` runs at
both periods). Release 1.2's tile clock arrives about 35 ps later at SS
than release 1.1's, because its leaves take up to 30 sinks from smaller
buffers to save power, and the top follows it (release 1.1: 518.6 and
77.8 ps at SS, 310.5 and 35.5 ps at FF; release 1.2: 550.2 and 78.9 ps at
SS, 343.0 and 57.0 ps at FF; releases 1.3 and 1.4: 546.8 and 77.8 ps at
SS, 323.1 and 37.0 ps at FF).

Port registers
~~~~~~~~~~~~~~

The port registers are the registers that an input port reaches through
combinational logic alone, and the registers that drive an output port
through combinational logic alone. The neighbours' retiming flops must be
balanced to their mean arrival. The figures below are the clock arrival at
their clock pins from the clock pin of the macro, taken midway between the
early and the late arrival so that the 5% OCV drops out, in flat timing of
the routed top and tile netlists with each tile copy's own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 24 24

   * - clock
     - registers behind
     - count
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``
     - ``adc_*``, ``tx_*``
     - 114
     - 471.6 / 480.8 / 486.6
     - 290.3 / 294.6 / 298.6
   * - ``clk``
     - ``err_*``
     - 9
     - 469.1 / 475.2 / 479.0
     - 282.3 / 287.5 / 293.1
   * - ``clk``
     - ``out_*``
     - 97
     - 467.4 / 478.2 / 492.6
     - 285.1 / 296.1 / 309.1
   * - ``clk``
     - all ports
     - 220
     - 467.4 / 479.4 / 492.6
     - 282.3 / 294.9 / 309.1
   * - ``clk``
     - the top's own registers, all
     - 2,430
     - mean 483.6
     - mean 297.8
   * - ``hclk``
     - AHB-Lite inputs and ``hresetn``
     - 86
     - 91.0 / 102.3 / 108.9
     - 49.2 / 56.6 / 61.2
   * - ``hclk``
     - AHB-Lite outputs
     - 57
     - 91.0 / 106.2 / 108.9
     - 49.2 / 59.1 / 61.2
   * - ``hclk``
     - all ports
     - 88
     - 91.0 / 102.2 / 108.9
     - 49.2 / 56.6 / 61.2

The port registers of ``clk`` spread over 25.2 ps at SS and 26.9 ps at FF,
and those of ``hclk`` over 17.9 ps and 12.1 ps, in run top-11, at both
grades. Release 1.5's port registers of ``clk`` sit 17 ps later at SS
than those of releases 1.3 and 1.4 (mean 479.4 against 462.3 ps, release
1.2 469.3 ps, release 1.1 430.7 ps), and a chip's retiming flops must be
balanced to these figures. The figures come from
``make top-clock-check``, which finds the port registers by the fan-out
cones of the input ports and the fan-in cones of the output ports, and
fails when a group of ports reaches no register.

Resets
------

At power-up both resets are asserted and both clocks are started.
``hresetn`` is the fabric domain's synchronous reset and must be released
on a rising edge of ``hclk``.

``rst_n`` is asynchronous. It must stay low for at least 12 ns with ``clk``
running throughout, and may be released at any time. Counting the rising
edges of ``clk`` after ``rst_n`` rises from 1, inputs on ``tx``, ``adc``
and ``err`` at edges 1 to 6 are ignored, and edge 7 can go either way
because ``rst_n`` can rise inside the setup window of the first
synchronizer flop. The full rules, with what each reset alone clears, are
in the document Interface, section Resets.

A normal start is:

1. Release ``hresetn``. The first AHB transfer after it is answered
   normally, but the mailbox stays BUSY in the three ``hclk`` cycles
   after the first rising edge with ``hresetn`` high and until the core's
   acknowledge is seen low, so poll BUSY low before the first write of
   MB_CMD.
2. Release ``rst_n``. Send nothing valid on ``tx``, ``adc`` and ``err``
   at the seventh rising edge of ``clk`` after release. Transfers from the
   eighth edge on are accepted.
3. Poll MB_STATUS until CORE_NOT_READY reads 0, then write 1 to CORE_RESET
   to clear it.
4. Load the coefficients, if they are not left to adapt from zero, then
   write ERR_LAG and each tile's STEP, and clear FREEZE in every tile.
   Every tile is frozen after a core reset.

Either reset may be applied alone at any time. A core reset clears the
canceller's state and configuration and leaves the AHB registers as they
are. A fabric reset clears the AHB registers and the mailbox, and the
canceller goes on cancelling and adapting. Software learns of a core reset
from the sticky CORE_RESET bit, which no fabric reset clears (document
Interface, section Mailbox), and must then reload whatever it had written.

Port timing
-----------

The input and output delays of the functional mode count from the mean
clock arrival at the registers, not from the clock pin. The constraints
take as their reference the register of the top whose arrival is nearest
the mean of the top's own registers on that clock (483.6 ps for ``clk`` at
SS in the table above). The port registers lie within 16.2 ps of that mean
at SS. The minimum delays of 0 mean that a neighbour's data must not change
before the clock reaches that reference.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``adc_*``, ``tx_*``
     - ``clk``
     - 450 / 0 ps
     -
   * - ``err_*``
     - ``clk``
     - 550 / 0 ps
     -
   * - ``out_*``
     - ``clk``
     -
     - 500 / 0 ps
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - 1.6 / 0 ns
     -
   * - AHB-Lite outputs
     - ``hclk``
     -
     - 1.6 / 0 ns
   * - ``scan_in[106:0]``, ``scan_out[106:0]``
     - ``clk``
     - 200 / 0 ps (181.8 ps at 1.1 GHz), 800 / 0 ps in shift mode
     - 200 / 0 ps (181.8 ps at 1.1 GHz), 800 / 0 ps in shift mode
   * - ``scan_in[107]``, ``scan_out[107]``
     - ``hclk``
     - 800 / 0 ps
     - 800 / 0 ps

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded
with 5 fF in the macro's own timing. Shift mode keeps the budgets of the
functional ports. The core scan ports' budget is a fifth of the ``clk``
period of the mode. ``rst_n`` has only a maximum delay of one core period
to its synchronizers (1.0 ns, 0.909 ns at 1.1 GHz), and ``scan_en`` and ``test_mode`` are held constant in each
mode. The derivation of the budgets is in the document Specification,
section Timing budgets.

The timing views time every port against the clock pin, with the macro's
own insertion delay inside their arcs, so a chip's timer that reads the
views sees the effect of the neighbours' balance directly.

Mailbox software sequences
--------------------------

Each command is started by a write of MB_CMD and is finished when BUSY in
MB_STATUS reads 0. From release 1.1 every write of MB_CMD takes one wait
cycle, in which the slave decides it from the write data and the mailbox
state, and then gets OKAY, or the two-cycle ERROR response when BUSY or
CORE_NOT_READY is set or its TARGET is above 16. A refused write has no
effect, so software polls for BUSY low first. Every other transfer gets
its response with no wait cycle, and ``hreadyout``, ``hresp`` and
``hrdata`` are register outputs, so the slave adds no combinational path
to the bus's ``hready`` (interface, section AHB-Lite slave). After each command software checks DONE. ABORTED
means that a core reset withdrew the command, and the command must be issued
again once the core is ready. TAPS is 28, so each tile holds its
coefficients at addresses 0 to 27.

Load a coefficient:

1. Write the coefficient to MB_WDATA [15:0].
2. Write MB_CMD with WRITE = 1, TARGET = the tile (4v + a) and ADDR = the tap.
3. Poll MB_STATUS until BUSY is 0, then check DONE.

MB_WDATA may be written for the next command as soon as MB_CMD is accepted.

Read a coefficient back:

1. Write MB_CMD with WRITE = 0, TARGET = the tile and ADDR = the tap.
2. Poll MB_STATUS until BUSY is 0, then check DONE.
3. Read MB_RDATA [15:0], which holds the value after the last completed
   update.

Freeze a tile or set its step size:

1. Write MB_WDATA with STEP in [3:0] and FREEZE in [4].
2. Write MB_CMD with WRITE = 1, TARGET = the tile and ADDR = 31.
3. Poll MB_STATUS until BUSY is 0.

Set ERR_LAG:

1. Freeze all 16 tiles, keeping their STEP.
2. Write ERR_LAG to MB_WDATA [4:0] and MB_CMD with WRITE = 1, TARGET = 16,
   ADDR = 0, and poll until BUSY is 0.
3. Wait at least 32 ``clk`` cycles (8 ``hclk`` cycles).
4. Clear FREEZE on the tiles that should adapt.

The wait lets the sign history in each tile refill at the new lag. Updates
made before it is refilled would mix the old and new lag.

Scan
----

Every flop is a scan flop. The macro has 108 chains on ``scan_in[107:0]``
and ``scan_out[107:0]``, each of at most 250 flops and one clock.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - chain
     - clock
     - contents
     - flops
   * - 6t + i
     - ``clk``
     - chain *i* (0 to 5) of tile *t* = 4v + a
     - 244 or 245
   * - 96 to 106
     - ``clk``
     - the top's own core flops
     - 220 or 221
   * - 107
     - ``hclk``
     - the top's own fabric flops
     - 92

The flops of a chain are ordered by location after the first global
placement, so the order is read from the delivered netlist and is not fixed
in advance. The kit's scan flop has only an inverting output, which feeds
the next flop's scan input. Each flop therefore holds the shifted bit
inverted from its predecessor, and a chain of odd length inverts the data
from ``scan_in`` to ``scan_out``. Test patterns must take the order and
the polarity of every flop from the delivered netlist.

Mode pins
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - mode
     - ``scan_en``, ``test_mode``
     - effect
   * - functional
     - 0, 0
     - ``scan_in`` is ignored
   * - shift
     - 1, 1
     - every flop shifts, clock gates are open, and the synchronized core
       resets are held inactive
   * - capture
     - 0, 1
     - flops load their functional inputs, the clock gates follow their
       own enables, and the synchronized core resets are held inactive

To shift, hold ``test_mode`` and ``scan_en`` high and pulse ``clk`` and
``hclk`` at 4.0 ns. To capture, lower ``scan_en`` with ``test_mode`` still
high, pulse the clocks, and raise ``scan_en`` again before the next shift.
The macro's own constraints do not time the switching of ``scan_en``, and
the timing views carry its setup and hold arcs for the chip's timer.
The functional and shift modes are timed. Capture has no constraints of its
own, and its paths are the functional paths, timed at 1.0 ns on ``clk``
and 4.0 ns on ``hclk``. Hold is not checked between ``clk`` and ``hclk``,
so a capture that pulses both clocks in the same cycle must mask the flops
that capture across the two domains.

Hand-off views
--------------

``make handoff`` writes these views from the routed top and tile:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the merged layout of ``xtc_top`` with the 16 tiles and the kit's cells
   * - LEF
     - the abstract of ``xtc_top``: outline, signal pins as placed, ``VDD``
       and ``VSS`` pins on the M8 and M9 straps, obstructions on M1 to M7
   * - Liberty
     - timing views of ``xtc_top`` at SS, TT and FF, with the tiles by their
       own views, from the constraints without port drivers or case
       analysis
   * - netlist
     - the routed Verilog netlists of ``xtc_top`` and ``xtc_tile``, with the
       scan chains stitched
   * - SPEF
     - parasitics of the routed top and tile, one file for each corner, all
       from the kit's single RC set
   * - SDC
     - the constraints of the functional and shift modes of both levels at
       each grade, with every value resolved (section Speed grades)
   * - manifest
     - every file with its size and SHA-256

The views are written by ``make handoff`` from the routed layouts (runs
top-11 and tile-10 for release 1.5, and wide-6 and wide-1 for the wide
outline).

Accuracy of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port arc of the timing views was compared with the routed top's own
figure for the same port, edge and clock, with the view derated by the
constraints' 5% as a chip's timer does (run record Top: hand-off views of
the whole macro, section Timing views). ``make handoff`` fails on a
difference over 10 ps at any port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - figure
     - largest difference at SS
   * - ``adc_*``, ``tx_*``, ``err_*``
     - setup, hold
     - 0.0 ps
   * - AHB-Lite inputs
     - setup, hold
     - 0.1 ps
   * - ``scan_in``
     - setup, hold
     - 0.0 ps
   * - ``out_*``
     - clock to output
     - 1.1 ps
   * - AHB-Lite outputs
     - clock to output
     - 0.6 ps
   * - ``scan_out``
     - clock to output
     - 1.1 ps

The table gives the views of release 1.1 (run eco-1). The views of
release 1.2 (top-9) agree within 1.3 ps at SS (``scan_out[107]`` against
``hclk``), 0.7 ps at TT and 0.6 ps at FF. Every port of release 1.1 agreed
within 1.1 ps at SS, 0.9 ps at TT and 0.6 ps at FF, and the worst figure
of each group lies on the pessimistic side or agrees. The arcs on
``rst_n``, ``scan_en`` and ``test_mode`` were not compared, and the views
leave out the clock-domain crossings' maximum delays.

The views from release 1.1 on hold no arc from an input port to
``hreadyout``, ``hresp`` or ``hrdata`` except ``test_mode`` to
``hrdata[3]``, which ``make handoff`` checks at every corner. That arc stays because
``test_mode`` masks the fabric's copy of ``rst_n`` in CORE_NOT_READY, and
it is static in use: tied low in functional operation and held high for
the whole of a test, so a chip's timer may set it false or hold
``test_mode`` by case analysis. Release 1.0's views carried 32
combinational arcs from ``hresetn``, ``hwdata[12:8]`` and ``test_mode`` to
``hrdata[16:0]``, ``hreadyout`` and ``hresp``, and differed by up to 5.7 ps
at the AHB-Lite address-phase inputs.

Flat timing of both routed netlists is the stricter analysis of the
macro's inside. On the layout of run top-11 the sign-off command, which
times the tiles by their views, gave +100.1 ps of setup at SS and +11.1 ps
of hold at FF at 1.0 GHz (run top-so-7) and +9.1 ps of setup at
the 1.1 GHz grade (run top1100-so-4). Flat timing gave +82.6 ps and
+9.8 ps of setup at the two periods, the latter on an ``out_data`` port
path, and +29.4 ps of hold at SS and +10.9 ps at FF (release 1.4, run
top-10: +106.9 and +6.6 ps at sign-off, flat +91.3, +0.3 and +10.5 ps). Since
release 1.3 flat timing starts the port budgets from the mean clock
arrival at the top's own registers, as the sign-off does; release 1.2's
flat timing also counted the tiles' registers, which put its reference
about 50 ps later. On paths between registers into and out of a tile, the
views read at most 0.8 ps more slack than flat timing. The path-by-path
comparison is in the run record Tile: constraints against flat timing.

.. include:: stage_slack.rst

.. include:: stage_slack_1100.rst

The tables above come from ``make doc-stage-slack`` on the layout of run
top-11 (release 1.5), at each grade's period.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 32 44 24

   * - check
     - result
     - run
   * - sign-off command, tile
     - SIGNOFF PASS at 1.0 GHz with the power goal (7.10 mW) and at the
       grade (7.71 mW against 8.03 mW)
     - tile-so-9, tile1100-so-2, signoff-8
   * - sign-off command, top
     - SIGNOFF PASS at 1.0 GHz with the power goal (126.45 mW) and at the
       grade (137.36 mW against 140.8 mW)
     - top-so-7, top1100-so-4, signoff-8
   * - sign-off command, wide outline
     - SIGNOFF PASS on the tile (7.2007 mW) and the top (127.94 mW)
     - tile-wide-so-3, top-wide-so-2, signoff-8
   * - DRC of the top
     - no violation outside the classes that stock blocks also show, in
       the windows that the sign-off command draws by default
     - top-so-7; release 1.2 and 1.0 in further draws (run record Top:
       DRC)
   * - LVS
     - passes, with the tiles traced only to their pins
     - top-so-7
   * - flat timing of both routed netlists
     - setup at SS +82.6 ps at 1.0 ns and +9.8 ps at 0.909 ns (an
       ``out_data`` port path), hold +29.4 ps at SS and +10.9 ps at FF
     - top-11
   * - clock array and port registers
     - 568.2 ps insertion and 68.5 ps skew at SS, 343.0 ps and 45.9 ps at
       FF, at both periods
     - top-11
   * - the routed top against the RTL, tiles as black boxes
     - equivalent, in both outlines (``make top-equiv``, ``make
       wide-top-equiv``)
     - top-11, wide-6
   * - scan shift simulation
     - passes through all 108 chains, through the gates on the tile chain
       inputs
     - top-11
   * - AHB-Lite port paths
     - no path from an input port to ``hreadyout``, ``hresp`` or ``hrdata``
       (19 in the release 1.0 top, where the check fails)
     - top-11
   * - hand-off views
     - abstract, read-back of the SDC of both grades and port arcs within
       10 ps; no arc from an input port to the AHB-Lite outputs but
       ``test_mode``'s
     - top-11

The kit has no antenna rules, so no antenna check was made. The views have
not been read by a chip-level flow.

Open items
----------

- The DRC of the top covers a sample of its 784 windows (run record Top:
  DRC over further draws gives how many), and LVS traces the tiles only to
  their pins.
- Only the R0 placement of the macro was analysed.
- The grade's setup margins are small: flat timing at 0.909 ns keeps
  +9.8 ps on the ``out_data`` ports.
- The wide macro meets its power goal by 0.065 mW (127.94 of 128.0 mW),
  and its top's IR drop is 1.882% of its 2% share.
