Integration
===========

XTC is delivered as one hard macro, ``xtc_top``, with the hardened tile
``xtc_tile`` placed 16 times inside it. Each port of the PHY has one instance.
The macro takes the transmit symbols and ADC samples of the four pairs from
the analog front end on its west edge, exchanges cancelled samples and error
signs with the equalizer on its east edge, and is configured over AHB-Lite on
its north edge. The ports and registers are specified in the document
Interface, and the sizes, budgets and pin edges in the document
Specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - clock
     - source
     - pin
     - notes
   * - ``clk``
     - PHY PLL, half the symbol rate
     - south edge, west end
     - 1.0 ns in functional mode. The block's tree is balanced to a mean
       insertion delay, and the neighbours' retiming flops must be balanced
       to the same arrival.
   * - ``hclk``
     - fabric clock
     - north edge
     - 4.0 ns, asynchronous to ``clk``. It serves the AHB-Lite slave only.

In shift mode both clocks run at 4.0 ns. ``clk`` may be stopped while
``rst_n`` is low, and the AHB-Lite slave still answers, with the core
reported as not ready.

Resets
------

At power-up both resets are asserted and both clocks are started.
``hresetn`` must be released on a rising edge of ``hclk``. ``rst_n`` may be
released at any time with ``clk`` running, and must have been low for at
least 12 ns with ``clk`` running. A normal start is:

1. Release ``hresetn``. The first AHB transfer after it is accepted.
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
from the sticky CORE_RESET bit and must then reload whatever it had written.
The full rules are in the document Interface, section Resets.

Mode pins
---------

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

Scan chains
-----------

The macro has 108 chains on ``scan_in[107:0]`` and ``scan_out[107:0]``, each
of at most 250 flops and one clock. Within a chain the flops are ordered by
location after the first global placement, so the order is read from the
delivered netlist and is not fixed in advance.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - chain
     - clock
     - contents
   * - 6t+i
     - ``clk``
     - chain *i* (0 to 5) of tile *t* = 4v + a
   * - 96 to 106
     - ``clk``
     - the top's own core flops
   * - 107
     - ``hclk``
     - the top's own fabric flops

Power
-----

The supply nets are ``VDD`` and ``VSS``. The macro's supply pins are its M9
straps, which run over the whole die with the M8 straps beneath them. The
static IR drop is analysed with bumps at a 50 um pitch per net, 30 a net on
grids centred on the die (VDD from x = 10 um, y = 35 um, VSS from
x = 35 um, y = 10 um), each feeding its M9 strap along a 16 um pad, so the
chip's bumps or grid must reach the macro at that density. Within the
macro the drop stays under 3% of the supply, 1% in the tile and 2% at the
top. The tile's supply pins are on M5.

The macro uses M1 to M7 for its signals and M8 and M9 for its grid, and no
chip signal may cross it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the merged layout of ``xtc_top`` with the tile and the kit's cells
   * - LEF
     - the abstract of ``xtc_top``, with pins on their edges, supply pins on
       M9 and obstructions on M1 to M9
   * - Liberty
     - timing views of ``xtc_top`` for the SS and FF corners, in functional
       mode
   * - netlist
     - the routed Verilog netlist of ``xtc_top`` and ``xtc_tile``, with the
       scan chains stitched
   * - SPEF
     - parasitics of the routed top and tile, for each corner
   * - SDC
     - the constraints of the functional and shift modes

Port timing
-----------

The input and output delays of the specification, section Timing budgets,
count from the mean arrival of ``clk`` at the port registers, not from the
clock pin. The integrator must balance the neighbours' retiming flops to
that arrival, which is at most 600 ps after the pin. The measured insertion
delay and skew are given with the hand-off views. The AHB-Lite ports are
timed against ``hclk`` in the same way.

Mailbox software sequences
--------------------------

Each command is started by a write of MB_CMD and is finished when BUSY in
MB_STATUS reads 0. A write of MB_CMD while BUSY is set, or while
CORE_NOT_READY is set, gets an ERROR response and has no effect, so software
polls for BUSY low first. After each command software checks DONE. ABORTED
means that a core reset withdrew the command, and the command must be issued
again once the core is ready.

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

Open items
----------

- Both levels give SIGNOFF PASS from a clean checkout (``make signoff``),
  with the top's static drop at 1.35% of its 2% share. The DRC deck runs
  on a sample of the top's windows, and LVS traces the tiles only to their
  pins.
- The hand-off views of the tile (GDS, LEF, Liberty for the slow, typical
  and fast corners) are built by ``make tile-views``, and the top's GDS and
  database by ``make top-final``. No Liberty view of the whole macro is
  written yet.
- TAPS is 28, so each tile holds 28 coefficients at addresses 0 to 27.
