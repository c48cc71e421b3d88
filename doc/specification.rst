Specification
=============

XTC is the joint echo and NEXT canceller of a four-pair 25GBASE-T PHY. It is
hardened as one ASAP7 macro that closes at 1.0 GHz at the SS corner (0.63 V,
100 C). Each pair *p* (0 to 3) transmits PAM16 symbols and receives ADC
samples at 2,000 MBd. The block takes two symbols and two samples of each
pair in a core cycle and returns two cancelled samples of each pair per
cycle, at a fixed latency of 9 cycles.

The canceller is a 4x4 array of identical tiles and a top level. The tile in
row *v* and column *a* models the path from aggressor pair *a* to victim pair
*v*. The diagonal tiles cancel echo and the others cancel NEXT. The top sends
pair *a*'s symbols up column *a* and victim *v*'s error signs along row *v*.
For each victim it subtracts the four partial sums of the row from the
aligned ADC sample, rounds and saturates. The taps cover the near-end
reflection span. The cable tail is cancelled outside this block.

The design has two levels, used as the names of the modules, the sign-off
configurations and the build folders:

- ``xtc_tile``, hardened once and placed 16 times
- ``xtc_top``, which holds the 16 tile instances and the top's own logic

The ports, the cycle timing, the registers and the resets as seen from
outside are given in the document Interface, which is binding for the RTL,
the reference model and the testbench. This document gives the design behind
them.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - quantity
     - format
   * - symbol
     - 4-bit two's complement code *s*, -8 to 7, standing for the odd PAM16
       line level L = 2s+1 (-15 to 15)
   * - symbol slot
     - L of a valid symbol, or 0 for a slot in which ``tx_valid`` was low
   * - ADC sample
     - 10-bit two's complement
   * - coefficient
     - 16-bit two's complement, of which the taps use bits [15:4] as a
       12-bit signed value c
   * - tap product
     - c x L, formed as 2 x (s x c) + c, 16-bit signed, exact
   * - partial sum
     - 21-bit signed, exact sum of the tap products of one tile for one sample
   * - residual
     - 64 x ADC sample minus the four partial sums of the row, 24-bit signed,
       exact
   * - cancelled sample
     - residual / 16, rounded to nearest with ties to even, saturated to
       -2048 to 2047

The widths follow from the extremes of the operands.

- The largest product magnitude is 2048 x 15 = 30,720, which needs 16 bits.
- A partial sum of 28 full-scale taps is at most 28 x 30,720 = 860,160. The
  21-bit range (magnitude up to 1,048,576) holds 34 full-scale products, so it
  covers the accepted range of TAPS with margin and the sum is never clipped.
- The residual is formed from a 10-bit sample scaled by 64 and four 21-bit
  sums. Its extremes are 64 x 511 + 4 x 1,048,576 = 4,227,008 and
  -64 x 512 - 4 x 1,048,575 = -4,227,068, which fit 24 bits but not 23.
  Sizing it for any 21-bit operand keeps the subtraction independent of TAPS.
- The output LSB is 64 / 16 = 4 residual units, a quarter of an ADC LSB. The
  12-bit output therefore spans the full ADC range with two bits of
  fraction, and the division by 16 drops four bits that are rounded.

The tap multiplies by the odd line level rather than by the code. Because
L = 2s + 1, a product with the code would miss the term c of every valid tap
(16 ADC LSB for one tap at c = 1024). That term does not depend on the data,
so sign-sign LMS cannot remove it, and it switches with ``tx_valid``. Forming
2 x (s x c) + c costs one extra row per tap in the adder tree.

Tile
----

The tile has three parts, placed from west to east in the order of the data
flow.

Symbol delay line
~~~~~~~~~~~~~~~~~

The delay line holds the current symbol pair and the TAPS-1 older symbols of
the aggressor pair, each with its valid bit. It advances in every cycle after
reset, whatever ``tx_valid`` and ``adc_valid`` are, because echo is aligned in
time and a stalled line would pair later samples with stale symbols. A
slot whose ``tx_valid`` was low is invalid, and its product and its LMS term
are zero. For sample *n* the tile computes

  P(n) = sum over k = 0 to TAPS-1 of L(n-k) x c_k

and both phases of a cycle use the same coefficients.

Taps and adder trees
~~~~~~~~~~~~~~~~~~~~

Each tap forms the products of its coefficient with the two symbols that it
reads in the cycle. The odd level L = 2s+1 is recoded directly into three
radix-4 Booth digits, d0 = 1 - 2 s0, d1 = s1 + s0 - 2 s2 and d2 = s2 - s3
(bits of the code *s*), so a product c x L is three rows, d0 x c,
4 x d1 x c and 16 x d2 x c, all zero for an invalid slot. Each phase
therefore sums 3 x TAPS rows (84 at 28 taps), plus the constant that
replaces the rows' sign extension, in an exact carry-save tree of 3:2
compressors on whole rows. The tree is registered after the first level at
which no column holds more than 13 bits (stage 4) and again at two rows
(stage 5), and one carry-propagate adder forms the 21-bit partial sum
(stage 6). Only bits that can be non-zero are stored.

One recoder per delay-line slot serves both taps that read the slot, so a
delay-line bit drives at most 11 loads. The recoder outputs, the row
magnitudes and the update terms of the coefficients are kept as nets of
their own in synthesis, because merging them into the row gates put up to
36 loads on a delay-line register.

Coefficient bank
~~~~~~~~~~~~~~~~

The bank holds TAPS coefficients of 16 bits, adapted by sign-sign LMS. In a
cycle in which the aligned error signs are valid, the sample pair that they
refer to was valid, and the tile is not frozen, each coefficient becomes

  c_k = sat16(c_k + 2^STEP x (sgn e0 x sgn x0_k + sgn e1 x sgn x1_k))

where x0_k and x1_k are the slots that fed tap *k* for the two samples that
the errors refer to. The sign of a valid slot is the sign of its level (the
MSB of *s*) and the sign of an invalid slot is 0, so a quiet transmitter
leaves the bank unchanged. The signs and valid bits come from the tile's sign
history, which is fed by the top's delayed copy of the symbol signs, together
with the delayed sample-valid bit.

The error signs and the adapt enable reach all TAPS x 16 coefficient bits.
They are copied in a registered fan-out tree inside the tile, with no
register driving more than 24 loads counted through buffers and inverters.
The configuration bus is registered at the tile's north edge and copied the
same way. The same load limit applies to all datapath and broadcast
registers of both levels.

Each tile has a control word at configuration address 31 with STEP (4 bits)
and FREEZE (1 bit). A configuration write to a coefficient wins over an LMS
update of the same coefficient in the same cycle.

TAPS
~~~~

TAPS is the sizing parameter of the tile. It may be set from 16 to 28 and is
chosen after the first placement to bring the tile nearest its planned size.
The first placement at 24 taps held 12,892 cells, so TAPS is 28, the top of
the range. The tile's cell estimate is corrected to that size in the section
Cell counts as built. TAPS is a localparam of the tile, so the top
instantiates the tile without overrides and the hardened views stay valid for
all instances.

Top
---

The top's own logic lies in strips along the west, east, north and south
edges and in the channels between the tiles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - place
     - contents
   * - west strip
     - input registers for ``tx_*`` and ``adc_*``, and the programmable
       delay of each pair's symbol signs with their valid bits and the
       sample-valid bit
   * - channels
     - column registers that re-time each pair's symbols and signs to its
       column, the ADC alignment registers that carry each victim's samples
       east along its row, repeaters and clock buffers
   * - east strip
     - ``err_*`` input registers and the row registers toward the tiles, the
       partial-sum hop and ADC sample registers, the sum of the scaled ADC
       sample less the four partial sums, rounding and saturation, and the
       ``out_*`` registers
   * - north strip
     - the AHB-Lite slave, the mailbox, the clock-domain crossing and the
       core-side control that drives the configuration bus of each column
   * - south strip
     - the ``rst_n`` synchronizers, the first level of the reset tree, the
       root of the ``scan_en`` buffer tree and the scan ports

The ``out_*`` registers are enabled by the incoming or the outgoing valid and
load zero with an invalid sample, so ``out_data`` is zero while ``out_valid``
is low.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - stage
     - register
     - place
   * - 1
     - ``tx`` and ``adc`` input registers
     - west strip
   * - 2
     - column registers
     - channel west of each column
   * - 3
     - tile input, delay-line head
     - tile, west side
   * - 4
     - products, first compression
     - tile
   * - 5
     - compression to two rows
     - tile
   * - 6
     - carry-propagate add, partial-sum register
     - tile, east side
   * - 7
     - partial-sum hop registers, ADC sample register
     - east strip
   * - 8
     - 64 x ADC less the four partial sums
     - east strip
   * - 9
     - rounding, saturation, ``out_*`` registers
     - east strip

The latency from ``adc_data`` to ``out_data`` is 9 cycles, fixed, against the
specification's limit of 13. The four spare stages are a reserve for timing.
A stage may be added only with a timing report that shows the path it
relieves. The latency then stays fixed at its new value, and the document
Interface and the reference model change with it. The ADC samples are
delayed by the alignment registers so that they reach stage 8 with their
partial sums. The hop from the partial-sum register of column 0 to the east
strip is about 250 um on M6, driven by repeaters in the channels, and it has
a cycle to itself. Up to release 1.2, column 3's hop, which abuts the east
strip, also subtracted its partial sum from the scaled ADC sample, so that
stage 8 added four operands. From release 1.3 every hop register takes its
partial sum as it is, the ADC sample is registered beside them, and stage 8
forms 64 x ADC less the four sums. The subtraction's 24-bit carry chain
left the hop stage, where it made column 3's ``psum`` need about 730 ps
outside the tile at 909 ps (design review, cases P1 and R3), and stage 8
takes one more operand, which the grade ECO closes at 909 ps (section Speed
grades).

The error signs enter at the east edge, are re-timed once for their row and
once at the tile, and change the coefficients five cycles after they are
presented. ERR_LAG (0 to 31 cycles, in the core-side configuration) is the
equalizer's latency from ``out_data`` to ``err_sign``. The west strip delays
each pair's symbol signs, their valid bits and the sample-valid bit by the
loop's fixed stages plus ERR_LAG. In the cycle when the error signs
of sample pair *m* reach the update, the tile's sign history therefore holds
the signs of the slots that formed pair *m* and whether pair *m* was valid.
The delay line, the sign delay and the sign history advance in every cycle
after reset and a reset clears them to invalid, so errors that refer to
samples from before a reset change nothing.

A change of ERR_LAG changes the sign delay at once, while the sign history in
each tile still holds slots taken at the old lag until it has refilled, about
TAPS/2 cycles after the new delay reaches the tile. Updates in that window
mix the two lags. Software must therefore hold the tiles frozen from before
the ERR_LAG write until at least 32 core cycles after that command is done.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - mode
     - ``clk``
     - ``hclk``
     - ``scan_en``, ``test_mode``
     - use
   * - func
     - 1.0 ns
     - 4.0 ns
     - 0, 0
     - cancelling and adapting
   * - shift
     - 4.0 ns
     - 4.0 ns
     - 1, 1
     - scan shift at 250 MHz

``clk`` comes from the PHY PLL and enters at the west end of the south edge.
``hclk`` is the 250 MHz fabric clock, asynchronous to ``clk``, and serves the
AHB-Lite slave only. The only crossing is the mailbox's four-phase
handshake, whose request and acknowledge levels each pass a two-flop
synchronizer wrapper (``xtc_sync``), and the copy of ``rst_n`` into ``hclk``.

Resets are synchronous inside each domain, because ASAP7 has no scan flop
with an asynchronous reset. ``rst_n`` passes a three-flop synchronizer in
``clk`` and then a registered tree of three levels to every core register,
one level in the south strip and two more inside each tile and each strip,
so that all core registers leave reset at the same edge and no reset
register drives more than 24 loads. ``rst_n`` also passes a two-flop synchronizer into ``hclk``,
so the fabric side knows that the core is in reset even while ``clk`` is
stopped. ``hresetn`` is deasserted on an ``hclk`` edge, as AHB requires, and
is used directly as the fabric domain's synchronous reset. The cycle counts
and what each reset alone clears are given in the document Interface,
section Resets.

While ``test_mode`` is high the synchronized core resets are held inactive,
so a shift cannot be disturbed by the reset tree.

The mailbox's core side has a ready level, low from a core reset until the
core has seen the request low, and executes a request only while ready. The
fabric reads the core as not ready while the synchronized ready level or its
own copy of ``rst_n`` is low, withdraws a pending command as aborted, and
records the core reset in a sticky bit that only software clears, with no
fabric reset (document Interface, section Mailbox).
After a fabric reset the mailbox stays busy until no request is left in the
core's synchronizer and the acknowledge has been seen low. Without that hold
a request dropped by the reset could still be executed and acknowledged,
and the late acknowledge would complete the next command before the core has
run it.

Clock gating
~~~~~~~~~~~~

Clock gates are the kit's ICG cells behind the wrapper ``xtc_clock_gate``,
with the test enable tied to ``scan_en``. They gate the coefficient bank on
adaptation and writes, the datapath stage registers on the valid pipeline,
and the AHB registers on their write enables. Every gate's enable includes
its local reset, so gated registers take their reset values, with one
exception. From release 1.2 the four adaptation-term registers of each tap
(direction and step size, in ``u_error``) load only in a cycle whose term
steps the coefficient, behind a gate of their own. They have no reset, a
reset holds their gate closed, and a coefficient reads them only with
``change``, which does reset.

Scan
~~~~

Every flop is a scan flop (SDFH). The chains are stitched by location after
the first global placement, hold at most 250 flops each and one clock each,
and shift at 4.0 ns in both domains.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - chains
     - clock
     - contents
   * - 6t to 6t+5
     - ``clk``
     - the six chains of tile *t*, at most 1,500 flops
   * - 96 to 106
     - ``clk``
     - the top's own core flops, at most 2,750
   * - 107
     - ``hclk``
     - the top's own fabric flops, at most 250

The tile holds about 1,000 to 1,300 flops at 24 taps, so six chains cover the
accepted tap range. ``scan_en`` is distributed by a buffer tree from the
south strip. From release 1.2 the top passes ``scan_in`` to the tile chains
through an AND gate with ``scan_en``, so the chain inputs are held at 0 in
functional and capture modes, where no tile reads them, and the wires
across the array stay still.

Floorplan
---------

The outline is a rectangle of at most 1.3:1. The tiles are placed R0 in a
4x4 array, column *a* from west to east and row *v* from south to north, so
tile *t* = 4v + a. The channels between tiles are at most 12 um wide and as
narrow as the top's cells, repeaters and halos allow. The floorplan, the pin
placement and the tile placement are generated by a script from the tile
size and the channel width.

Tile size
~~~~~~~~~

Each tile is sized for 60% starting utilization of its placed cells. The
mean cell area comes from the first synthesis, and the figures below are
estimates until then. The flop area is the kit's SDFHx1 (0.3645 um2). The
mean combinational area is taken as 0.10 um2, between a 3:2 compressor
(FAx1, 0.204 um2) and a two-input gate (NAND2xp5, 0.058 um2).

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - figure
     - formula
     - estimate at 24 taps
   * - tile cell area
     - N_flop x 0.3645 + N_comb x a_comb
     - 1,200 x 0.3645 + 24,800 x 0.10 = 2,920 um2
   * - tile area
     - cell area / 0.60
     - 4,870 um2
   * - tile outline
     - square, rounded up to 0.27 um rows
     - 70.2 x 70.2 um (260 rows)

Tile pins are placed by edge: symbols and signs on the west edge, error
signs and partial sums on the east edge, the configuration bus on the north
edge, and the scan ports with ``clk`` and ``rst`` at the middle of the south
edge. Signal pins are on M4 and M5. A halo of 2 um is kept around each tile,
which leaves 8 um of each 12 um channel (29 rows) for the top's cells.

Die size
~~~~~~~~

The strips are sized from what they hold and are at least 10 um wide, which
leaves room for a pin-side column of registers, repeaters and the 2 um halo
of the outer tiles. The strips' cell content is small (estimated at 400 to
600 um2 each), so at the estimated tile size each strip sits at its minimum.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - figure
     - formula
     - estimate
   * - array span
     - 4 x tile + 3 x channel
     - 4 x 70.2 + 3 x 12 = 316.8 um
   * - die width
     - west strip + array + east strip
     - 10 + 316.8 + 10 = 336.8 um
   * - die height
     - south strip + array + north strip
     - 10 + 316.8 + 10 = 336.8 um
   * - aspect ratio
     - width / height
     - 1.0 (limit 1.3)
   * - die area
     - width x height
     - 0.113 mm2
   * - top cell area
     - N_top x a_top
     - 14,000 x 0.14 = 1,960 um2
   * - top utilization
     - top cell area / (die area - 16 x tile area)
     - about 6%
   * - die utilization
     - all cell area / die area
     - about 43%

The top's and the whole die's utilization are outcomes of this sizing, not
targets. The channels' length is the array span. Each channel holds at most
the column registers of one pair (15 flops), one victim's ADC alignment
registers (120 flops), and repeaters for up to 504 partial-sum wires, which
fill a small share of its 8 um by 316.8 um of rows.

Measured sizes from the placements and routes in runs/ (tile-taps24,
tile-fanout-speed, top-placement and top-route):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - estimate
     - measured
   * - tile placed cells
     - 26,000
     - 12,892 at 24 taps, 14,643 at 28 taps
   * - tile cell area after the tree
     - 2,920 um2
     - 2,135.5 um2 at 28 taps
   * - tile outline
     - 70.2 x 70.2 um
     - 60.48 x 60.48 um
   * - top's own cells
     - 14,000
     - 6,541 synthesized, 16,985 routed
   * - die outline
     - 336.8 x 336.8 um
     - 270.864 x 274.320 um (1.013:1)
   * - channels
     - 8 um
     - 4.320 um
   * - TAPS chosen
     - 24
     - 28

Outline as built
~~~~~~~~~~~~~~~~

The floorplan generator gives the outline from the tile's outline, the
channel width and the strips, with a core margin of 1.296 um at the west and
east edges and 2.160 um at the south and north edges (whole sites and rows):

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - figure
     - derivation
     - value
   * - array span
     - 4 x 60.48 + 3 x 4.32
     - 254.88 um
   * - die width
     - 1.296 + 6.048 (west strip) + 254.88 + 7.344 (east strip) + 1.296
     - 270.864 um
   * - die height
     - 2.160 + 4.320 (south strip) + 254.88 + 10.800 (north strip) + 2.160
     - 274.320 um
   * - die area
     - width x height
     - 0.0743 mm2
   * - aspect ratio
     - height / width
     - 1.013

Cell counts as built
~~~~~~~~~~~~~~~~~~~~

The plan's cell estimates (26,000 a tile and 14,000 of the top's own) are
replaced by the sizes as built, measured on the routed layouts of run top-8
(commit 7c69488) and its tile, run tile-so-6. The layouts of runs top-7 and
tile-so-5 before them held 16,777 and 14,938 cells. No logic is added to
approach the old figures.
The top synthesizes to about half the plan's figure because
the plan counted the repeaters on the wires that cross the array and the
clock and hold buffers, which only the layout adds.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - level
     - plan
     - as built
   * - tile at TAPS = 28, routed
     - 26,000
     - about 14,700 (14,659)
   * - top's own cells, synthesized
     - 14,000
     - about 6,600 (6,563)
   * - top's own cells, routed
     - 14,000
     - about 16,800 (16,845)
   * - whole macro, routed
     - 430,000
     - about 251,000 (251,389)

Release 1.1 (run eco-1) changes the top's own cells to 6,543 synthesized
and 16,998 routed, with 83 cells added and 62 removed by its ECO.

The channels are 4.32 um wide, set by a cell row of 1.674 um and the halos
of 0.864 and 1.080 um around the tiles, well inside the limit of 12 um. The
top's own cells fill 17.3% of the area outside the tiles and the whole die
is 84.1% full with the tiles counted whole. These are outcomes of the
sizing, not targets.

Top pin edges
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - edge
     - ports
     - pins
   * - west
     - ``adc_*``, ``tx_*``
     - 114
   * - east
     - ``out_*``, ``err_*``
     - 106
   * - north
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - 88
   * - south
     - ``clk`` at the west end, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 220

Routing layers
~~~~~~~~~~~~~~

Tiles route M1 to M5. The top routes M1 to M7, so its wires cross the tiles
on M6 (horizontal, the partial sums and error signs) and M7 (vertical, the
symbol columns and configuration buses), with repeaters and hop registers in
the channels. M8 and M9 carry power only.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock enters at the southwest corner and is carried by a balanced trunk
on M6 and M7 with a non-default rule to the die centre, then by an H-tree to
the 16 tile clock pins and the top's register groups. The top's branches to
its own registers are balanced to the tile's own insertion delay. The
insertion delay is at most 600 ps from the corner pin to any register, and
the skew at most 100 ps, so that the port registers balance with the
neighbours' retiming flops. The budget is shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - insertion
     - skew
   * - corner pin to tile clock pins (trunk and H-tree)
     - 350 ps
     - 40 ps
   * - tile clock pin to tile registers
     - 250 ps
     - 60 ps

Outline of the wide derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds a derivative for a landscape slot of 312.0 um by 240.0 um
(width by height), signed off at 1.0 GHz under ``xtc_tile_wide`` and
``xtc_top_wide``. Its edges face the same blocks as the release's: ADC
samples and symbols on the west, cancelled samples and error signs on the
east, AHB-Lite on the north, ``clk`` at the west end of the south edge. The
tiles stay a 4x4 array placed R0 with tile *t* = 4v + a. The floorplan
generator takes the slot as an input (``flow/outline/wide.mk``) and derives
the outline below from the tile's synthesized netlist (2,035.7 um2 of
placed cells with scan flops, the same netlist as the release's tile) and
the top's. The document Wide outline gives the plan, the review and the
attempts.

The tile takes the tallest core on its steps (2.160 um in y, eight rows;
0.432 um in x) whose four rows fit the slot with the least channels and
strips, and the width whose utilization is nearest 60%:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - figure
     - derivation
     - value
   * - room for a tile's height
     - (240.0 - 2 x 2.160 margins - 4.320 south - 4.320 north - 3 x
       4.320 channels) / 4
     - 53.520 um
   * - tile core height
     - 53.520 - 2 x 1.080 margins = 51.360, down to 23 steps of 2.160
     - 49.680 um
   * - tile core width
     - 2,035.7 / 0.60 / 49.680 = 68.293; 158 steps of 0.432 (60.03%)
       are nearer 60% than 159 (59.65%)
     - 68.256 um
   * - tile outline
     - core + 2 x 1.080
     - 70.416 x 51.840 um
   * - tile area
     - 70.416 x 51.840 (the square tile: 3,657.8 um2; goal 3,658 um2)
     - 3,650.4 um2
   * - starting utilization
     - 2,035.7 / (68.256 x 49.680)
     - 60.0%

Tile pins keep their edges and layers: 15 symbol and sign pins on the west
edge (M4, 1.968 um apart between 12.2 and 39.7 um), 45 error-sign and
partial-sum pins on the east edge (M4, at least 1.056 um apart, against
1.248 um in the square tile), 39 configuration pins on the north edge (M5,
at least 1.680 um apart), and ``clk``, ``rst``, the scan ports and
``test_mode`` at the middle of the south edge (M5). The tile's grid is the
release's: M5 straps every 5.4 um, 51.84 um long, and M4 straps added
after the grid. Its six scan chains are stitched by location over the same
1,468 scan flops (244 or 245 each in the release's tile).

The top around it:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - figure
     - derivation
     - value
   * - channels between columns
     - halos of 0.864 um around 2.160 um of rows (one M5 strap pitch);
       columns repeating with the straps would need 5.184 um channels and
       a die of 315.360 um, 3.4 um wider than the slot
     - 3.888 um
   * - channels between rows
     - halos of 1.080 um around two rows, as in the release
     - 4.320 um
   * - strips
     - sized from their cells by the release's rule: west 6.048, east
       8.208, north 10.800, south 4.320 um
     -
   * - array span
     - 4 x 70.416 + 3 x 3.888 wide, 4 x 51.840 + 3 x 4.320 high
     - 293.328 x 220.320 um
   * - die width
     - 1.296 + 6.048 + 293.328 + 8.208 + 1.296
     - 310.176 um
   * - die height
     - 2.160 + 4.320 + 220.320 + 10.800 + 2.160
     - 239.760 um
   * - die area
     - width x height (goal 74,880 um2, the slot)
     - 74,367.8 um2
   * - aspect ratio
     - width / height (at most 1.3)
     - 1.294

Top pins keep the release's edges: 114 on the west (M4, at least 1.776 um
apart, each pair's pins facing its row), 106 on the east (M4, at least
1.920 um apart), 88 on the north (M5, 0.480 um apart at the middle) and 220
on the south (M5), with ``clk`` at x = 4.332 um.

The power grid is the release's, placed by the generator: M5 straps 0.12
um wide in pairs every 2.160 um, now at an offset that puts a whole VDD
and a whole VSS strap over the 2.160 um of rows of every channel (the
generator checks each channel, since the columns no longer repeat with the
strap pitch); M8 straps of 1.0 um every 9.360 um (six pairs a row pitch of
56.160 um) with the 0.48 um pair over the rows of each row channel and of
the south strip; M9 straps of 1.6 um with the nets alternating every 5 um.
The bumps stand on the release's grids, 50 um apart a net and the nets 25 um
apart, moved together by +10 um in x and y to centre them on the die, and
kept where the whole 16 um pad lies on its M9 strap inside the core: 24
VDD bumps at x = 20 to 270 um and y = 45 to 195 um, and 30 VSS bumps at
x = 45 to 295 um and y = 20 to 220 um, each feeding its strap along a 16 um pad.
The top's 12 scan chains (11 in ``clk``, one in ``hclk``) are stitched by location in the strips and channels, and the
tiles' 96 pass through the tiles as in the release.

Power
-----

The tile's grid has M1 and M2 rails and M4 and M5 straps, with its supply
pins on M5. The top has M8 and M9 straps over the whole die and via stacks
through M6 and M7 to the tiles' M5 straps and to the top's own grid, leaving
most M6 and M7 tracks to signals. The top's IR analysis feeds each net at
bump sites on a 50 um pitch per net, not over every M9 strap.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layer
     - straps
   * - tile M5
     - VDD and VSS pairs every 5.4 um, 0.408 um wide, the tile's pins
   * - top M5
     - pairs every 2.16 um in the strips and channels, 0.12 um wide
   * - top M8
     - 1.0 um, the nets alternating every 5.4 um (six pairs a row of
       tiles), and a pair of 0.48 um straps over the rows of every channel
       between tile rows and of the south strip
   * - top M9
     - 1.6 um, the nets alternating every 5 um
   * - bumps
     - 30 a net on 50 um grids centred on the die, the nets 25 um apart,
       each over an M9 strap of its net and feeding it along a 16 um pad

The via stacks from M5 to M8 have at most seven rows of cuts, so that
their M6 pads stay under the 640 nm height that the deck allows. Without
the channel pair, a channel's cells reached a strap of one net only through
their rails.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - share
     - at 0.63 V
   * - ``xtc_tile``
     - 1%
     - 6.3 mV
   * - ``xtc_top``
     - 2%
     - 12.6 mV

The power goals are the sign-off command's power check on the whole
``test=workload`` run of the bench at the typical corner in functional
mode, the tile measured on the instance ``g_victim[0].g_aggressor[0]``
and the macro counting each tile at that figure. The document Power gives
the analysis, the measures and their runs.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - goal
     - release 1.1
     - release 1.2
   * - ``xtc_tile``
     - at most 7.30 mW
     - 8.12 mW
     - 7.07 mW (tile-so-8)
   * - ``xtc_top`` with 16 tiles
     - at most 128.0 mW
     - 142.6 mW
     - 125.93 mW (top-so-5)

Timing budgets
--------------

Both levels are timed at SS with 5% early and late derates on cells and
nets, and hold is timed at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1.0 ns
     - 30 ps
     - 8 ps
   * - ``hclk``
     - 4.0 ns
     - 100 ps
     - 8 ps

Port delays count from the mean clock arrival at the top's own registers
(the sign-off helper's at_mean_arrival, which counts every register of the
clock and leaves the tiles out as macros), because the neighbours' retiming
flops are balanced to this block's tree. The port registers sit within
about 30 ps of that mean (document Integration, section Clocks). Against an ideal clock at the pins, the port
registers' 350 to 400 ps of insertion plus clock-to-output would not fit the
500 ps output budget. Every port of ``clk`` is registered in its strip. On
the AHB-Lite side, from release 1.1, ``hreadyout`` and ``hresp`` are
register outputs and ``hrdata`` is selected from registers by the
registered address phase, so the top's timing views carry no arc from an
input port to them other than ``test_mode`` to ``hrdata[3]``. A write of
MB_CMD takes a wait cycle for this, because its TARGET is only known from
its write data (interface, section AHB-Lite slave). In release 1.0
``hreadyout`` and ``hresp`` depended on ``hwdata[12:8]`` and ``hresetn``
within the data phase, and the views carried those as combinational
arcs.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - ports
     - input delay
     - output delay
     - left inside the block
   * - ``adc_*``, ``tx_*``
     - 450 ps
     -
     - 520 ps to the west input registers
   * - ``err_*``
     - 550 ps
     -
     - 420 ps to the east input registers
   * - ``out_*``
     -
     - 500 ps
     - 470 ps from the ``out_*`` registers
   * - AHB-Lite, ``hresetn``
     - 1.6 ns
     - 1.6 ns
     - 2.3 ns

All tile ports are registered inside the tile. The hardened tile is
constrained with 600 ps input and output delays relative to ``clk`` at both
speed grades, which leaves 355 ps inside the tile at each edge at 1.0 ns
and 264 ps at 0.909 ns, with the tile's 45 ps of setup uncertainty, and
600 ps to the top for the wire between a tile pin and the top's register.
Since release 1.3 every hop register takes ``psum`` as it is (section
Pipeline), so column 3's hop needs no more outside the tile than the other
columns, and the tile's own sign-off holds its share of every hop (design
review, case P1). Flat timing of the routed top gives each tile port
group's use of the 600 ps at both periods (document Speed grade of
1.1 GHz).

Speed grades
------------

From release 1.3 the same layout of each level is signed off at two
periods of ``clk``: 1.0 ns, the specification's clock, and 0.909 ns, the
1.1 GHz grade (levels ``xtc_tile_1100`` and ``xtc_top_1100``). Every other
limit is the same at both: uncertainties, derates, the fabric clock, scan
shift at 4.0 ns, the port budgets in ns and the tile budgets above. The
constraints take the period from ``CLK_PERIOD_PS``, which each sign-off
mode sets. The crossing and ``rst_n`` bounds of one core period follow it.

Both levels are built for 1.0 ns, because repair that aims at 0.909 ns
sizes up and swaps cells over the whole tile and raised its power at
1.0 GHz from 7.07 to 7.40 mW (runs a1 and a3 of document Speed grade of
1.1 GHz), over the macro's share of 7.18 mW a tile. The paths that miss
0.909 ns are then closed on each routed database by the grade ECO, which
swaps their slowest cells, one at a time on the worst path, to SLVT. SLVT
keeps the footprint, pins and wires of the cell, so nothing is placed or
routed again. Registers, clock gates and the clock tree keep their
threshold voltage, because they switch in every cycle, and the flow itself
takes no SLVT. The power goals are judged on the workload at 1.0 GHz. The
sign-off of the grade levels runs the workload at 0.909 ns, so their power
figure is that of 1.1 GHz (document Integration, section Power).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - target
     - limit
     - measured by
   * - core clock
     - 1.0 ns, and 0.909 ns for the 1.1 GHz grade, uncertainty 30 ps setup
       and 8 ps hold, SS with 5% OCV, hold at SS and FF
     - sign-off timing of each grade
   * - fabric clock
     - 4.0 ns, uncertainty 100 ps setup and 8 ps hold
     - sign-off timing
   * - port budgets
     - as in Timing budgets
     - sign-off timing
   * - latency
     - fixed, at most 13 cycles (9 planned)
     - testbench
   * - throughput
     - 8 samples per cycle
     - testbench
   * - core insertion delay and skew
     - at most 600 ps from the pin, 100 ps
     - own script, flat
   * - SLVT share
     - at most 35% of cells
     - own script
   * - register fan-out
     - at most 24 loads through buffers and inverters
     - own script, routed
   * - static IR drop
     - 3% per rail, 1% tile and 2% top
     - sign-off
   * - power on the workload at TT
     - at most 7.30 mW a tile, 128.0 mW for the macro (release 1.2)
     - sign-off
   * - scan chains
     - at most 250 flops, one clock each
     - own script
   * - floorplan
     - outline at most 1.3:1, channels at most 12 um, tiles at 60%
     - own script
   * - cells
     - tile about 14,700, top about 16,800 routed (section Cell counts as built)
     - placement

RTL freeze
----------

The RTL was frozen at commit d69260d for release 1.0, and release 1.1
changed it only as an ECO patch. For release 1.2 the freeze is lifted: the
release 1.1 slave is folded into the RTL, so that the mainline builds
release 1.1's function from its sources, and two changes lower power, each
named with the figure that calls for it (document Power). Each tap's
adaptation terms load only with their step (run t4, 7.81 to 7.20 mW a
tile), and the tile chain inputs are held at 0 outside shift (the scan-in
wires and repeaters across the array, about 0.45 mW of the top in run
base-top-so-1). The outline of the section Outline as built is unchanged
and is held by the limits of both levels as a goal on die area.

For release 1.3 the freeze is lifted for retiming inside the nine stages
only. One change was made: column 3's subtraction from the scaled ADC
sample moved from the hop stage (7) into stage 8, for the 730 ps that
column 3's ``psum`` needed outside the tile at 0.909 ns (section Pipeline).
The function is bit-exact and the latency stays 9 cycles: the locked bench
passes as it is, and the model and its tests are unchanged.

For release 1.5 the freeze is lifted for one change: the mailbox's fabric
side no longer clears CORE_RESET with ``hresetn``, so that the record of a
core reset survives every fabric reset until software clears it (document
Interface, section Mailbox; document Design review, case F1). The tile and
the rest of the top are unchanged, the model and its tests are unchanged,
and every level that holds ``xtc_top`` is laid out again from the changed
sources.
