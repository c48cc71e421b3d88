Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through the plan and reported each fault with
its failing case. Every fault below has been fixed in the specification, and
no requirement was eased. Each row names the testbench run, script or
sign-off check that shows the fix, and its status with the commit or run
that gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 20 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - The transmitter is quiet (``tx_valid`` low for 10,000 cycles) while
       the link partner talks and ``err_valid`` stays high. An empty slot
       counted as sign +1, so every tap of a row moved by the error sign in
       every cycle, and with a 10% error bias the coefficients reached the
       rail within about 10 us. The same happened for ERR_LAG plus the loop
       stages after each core reset.
     - Every slot carries a valid bit through the sign delay, column
       registers, delay line and sign history. An invalid slot has sign 0.
       An update also needs the delayed sample-valid bit, and a reset clears
       the sign path to invalid.
     - ``test=tx_quiet``, and ``test=core_reset`` for the reset part. Model
       tests of a quiet transmitter and of a short reset pulse.
     - passes (bench at 98e464f, model tests)
   * - R2
     - medium
     - ``adc_valid`` drops for one cycle while the transmitter runs. The
       delay line advanced on the sample stream, so one symbol pair was lost
       and every tap from 1 up used a symbol two slots stale for the next 24
       samples.
     - The delay line, sign delay and sign history advance in every cycle
       after reset. ``adc_valid`` only qualifies the output and the update.
     - ``test=gaps``, compared with the model sample by sample
     - passes (bench at 98e464f)
   * - R3
     - medium
     - The line levels are odd (2s+1). A product with the code *s* left a
       constant residual of c per valid tap (16 ADC LSB for one tap at
       c = 1024), which sign-sign LMS cannot remove and which switched with
       ``tx_valid``.
     - The tap product is c x L = 2 x (s x c) + c, zero for an invalid slot.
       Partial sums are 21 bits, the residual is 64 x ADC minus the four
       sums in 24 bits, and the output is residual / 16, rounded half to
       even and saturated.
     - ``test=converge`` on a synthetic echo and NEXT channel (residual mean
       and power after convergence), and the model's unit tests of the
       formats at the extremes
     - passes: residual power 112,310 before and 264.9 after, mean 0.231 (bench at 98e464f)
   * - R4
     - medium
     - Software writes MB_WDATA right after MB_CMD. Only MB_CMD was refused
       while busy, so the write data changed about 4 ns after the request
       rose, while the core was capturing it. The coefficient could take old,
       new or mixed bits, with DONE reported.
     - An accepted command and its data are copied into holding registers,
       and only these cross to ``clk``, held constant while the request is
       high.
     - ``test=ahb``, rewriting MB_WDATA in the cycle after MB_CMD and reading
       back the first value
     - passes (bench at 98e464f)
   * - R5
     - high
     - Coefficients are loaded and FREEZE set, then ``rst_n`` is held low for
       100 cycles. The bank's clock gate opened only on adaptation or a
       write, so the synchronous clear never reached the flops and the old
       values survived. The delay line and the AHB command register had the
       same fault.
     - Every clock gate's enable includes its local reset.
     - ``test=core_reset`` and ``test=fabric_reset`` after loading non-reset
       values, and the four-state simulation after reset
     - passes, with the four-state run ``make xcheck`` (bench at 98e464f)
   * - R6
     - medium
     - ``rst_n`` pulses low for 3 ns while a mailbox command is pending.
       Depending on phase, the fabric saw the pulse and reported aborted
       although the core ran the command after the reset, or missed it and
       reported done. With ``clk`` stopped at power-up, the fabric could
       accept a command against flops that had never been reset.
     - The core has a ready level, low from a core reset until it has seen
       the request low, and executes only while ready. The fabric reads the
       core as not ready from that level or its own copy of ``rst_n``,
       withdraws a pending command as aborted, and sets a sticky CORE_RESET
       bit.
     - ``test=reset_race``, with pulses of several widths and phases against
       a pending command and with ``clk`` stopped and ``rst_n`` low while AHB
       is active
     - passes: 10 of 12 pending commands aborted, 2 done (bench at 98e464f)
   * - R7
     - medium
     - An AHB write arrives in the first cycle after ``hresetn`` rises. A
       two-flop synchronizer held the fabric in reset for two more cycles,
       so the write was ignored with OKAY and firmware polling for DONE hung.
     - ``hresetn`` is deasserted on an ``hclk`` edge, so it is the fabric's
       synchronous reset directly, timed with the AHB input budget, and the
       first transfer after it is accepted.
     - ``test=ahb`` and ``test=fabric_reset``, with a write and a read in the
       first cycle after ``hresetn`` rises
     - passes (bench at 98e464f)
   * - R8
     - medium
     - ``adc_valid`` is high for cycles 0 to 99 and then low. The ``out_*``
       registers, gated on the incoming valid, held sample 99 while
       ``out_valid`` was 0, although ``out_data`` must be zero when invalid.
     - The ``out_*`` registers are enabled by the incoming or the outgoing
       valid and load zero with an invalid sample.
     - ``test=gaps``, checking ``out_data`` is zero in each cycle with
       ``out_valid`` low
     - passes (bench at 98e464f)
   * - R9
     - medium
     - The top's cells were to fill 60% of the area outside the tiles. The
       six channels alone are about 20,600 um2 against about 1,900 um2 of top
       cells, so 60% needed channels under 2 um and strips of zero width.
     - The 60% applies to the tiles. Strips and channels are sized from what
       they hold, and the top's and the die's utilization are derived as
       outcomes.
     - floorplan check script ``scripts/check_floorplan.py`` (tile
       utilization, channel width, outline ratio)
     - passes, 15 of 15 checks on the placed top (runs top-E and top-8)
   * - R10
     - medium
     - Four tile chains of 250 hold 1,000 flops. The tile has about 970 flops
       at 24 taps with an optimistic split and about 1,300 with a balanced
       one, and more at 28 taps.
     - Six tile chains (1,500 flops). The top carries the 96 tile chains and
       its own twelve.
     - scan chain script ``scripts/check_scan.py`` and the scan shift
       simulation at both levels
     - passes: six tile chains of 244 or 245 flops, 108 chains shifted
       through the routed top (run top-8)
   * - R11
     - medium
     - ``out_data`` is timed against an ideal clock at the pins. The port
       registers' 350 to 400 ps of insertion plus clock-to-output exceed the
       470 ps left by the 500 ps budget, and the inputs gain the same amount
       unseen.
     - Port delays count from the mean clock arrival at the port registers
       (at_mean_arrival), matching the neighbours' balanced retiming flops.
     - sign-off timing checks ``sdc``, ``clocks`` and ``slack`` at both
       corners
     - passes in the whole sign-off of both levels (runs tile-so-6 and
       top-so-4)
   * - S1
     - low
     - The plan misstated how many full-scale products the 21-bit partial
       sum holds.
     - Stated as 34 full-scale products, which covers 28 taps.
     - model unit test of 28 full-scale taps in 21 bits
     - model test passes
   * - S2
     - low
     - The plan did not place the partial-sum hop registers, although the
       hop from column 0 is about 250 um long.
     - The hop registers are in the east strip, with a cycle of their own on
       M6 and repeaters in the channels.
     - sign-off timing checks ``slack`` at both corners, and flat timing of
       the routed top
     - passes: the top's sign-off (run top-so-4), and flat timing of the
       routed top with the hop stage at +32.1 ps at SS (run top-8, per-stage
       table)
   * - S3
     - low
     - The plan did not register and copy the configuration bus at the
       tile's edge, which the limit of 24 loads requires.
     - The bus is registered at the tile's edge and copied in a registered
       fan-out tree.
     - register fan-out script on the routed tile
     - passes, worst register 24 loads on the routed tile (6376011, and
       run tile-so-6)
   * - S4
     - low
     - The plan gave zero wait states without limiting them to OKAY
       transfers, while an ERROR response takes two cycles.
     - Zero wait states apply to OKAY transfers only.
     - ``test=ahb``
     - passes (bench at 98e464f)

Second review
-------------

A second reading of the plan against the requirements found four more
cases, after the design had been built. Each was worked against the
specification and the RTL and given a bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 20 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - T1
     - medium
     - A reset of one domain clears mailbox registers that the other
       domain is about to capture. A fabric reset one ``hclk`` edge after
       an accepted write would let the core, which sees the request late,
       write a cleared or half-changed address and data; a core reset just
       after the fabric saw the acknowledge would clear the read data
       before the fabric loads it.
     - Already handled. The holding registers and the core's read data
       register have no reset and no reset in their clock-gate enables,
       and the fabric loads MB_RDATA on the edge at which it first sees
       the acknowledge. The interface now states it.
     - ``test=fabric_reset`` (``hresetn`` 1 to 8 ``hclk`` edges after an
       accepted write, at 1.0 GHz and with ``clk`` at 40 ns) and
       ``test=reset_race`` (a core reset 0 to 12 cycles after the fabric
       saw the acknowledge of a read)
     - passes (bench at d6377b1)
   * - T2
     - medium
     - ``rst_n`` had no minimum low time. With ``clk`` stopped for the
       whole pulse no core register is reset while CORE_RESET sets, and a
       2 ns pulse between two ``hclk`` edges clears the core while the
       fabric sees nothing.
     - The interface now requires ``rst_n`` low for at least 12 ns with
       ``clk`` running, which spans 12 edges of ``clk`` and three of
       ``hclk``.
     - ``test=reset_minimum`` (12 ns at eight phases against ``hclk``,
       with and without a command pending), and a bench monitor that fails
       any shorter ``rst_n`` pulse
     - fixed in the interface; passes
   * - T3
     - high
     - After a core reset the tiles adapted at once with ERR_LAG = 0.
       With traffic going on and an equalizer latency of 10 cycles, taps
       20 to 23 adapted on the echo of taps 0 to 3 and could saturate in
       about 16 us, before software had configured anything.
     - FREEZE resets to 1 in every tile. Software writes ERR_LAG and STEP
       and then clears FREEZE, and freezes every tile before it changes
       ERR_LAG.
     - ``test=core_reset`` (2,000 cycles of traffic and error signs after
       a core reset, output equal to the ADC input and every word at its
       reset value) and ``test=reset_minimum``; model test of frozen tiles
       after reset
     - fixed in the RTL (d69260d); passes
   * - T4
     - medium
     - The first accepted cycle after ``rst_n`` rises cannot be one fixed
       number, because ``rst_n`` can rise inside the setup window of the
       first synchronizer flop. A front end that sends its first samples
       at the stated edge can lose them.
     - Edges 1 to 6 are ignored, edge 7 can go either way and nothing
       valid may be sent there, and edges from 8 on are accepted. The
       bench releases and asserts ``rst_n`` just before or just after a
       ``clk`` edge at random.
     - every run; edge 7 carries nothing valid and a sample at edge 8
       must come out
     - fixed in the interface; passes, with both outcomes seen over the
       seeds

Release 1.1 review
------------------

The change to registered AHB-Lite responses (interface, section AHB-Lite
slave, and the ECO document) was reviewed before its patch was written by
a reviewer who had no part in it and got the requirements, the
specification and the ECO plan. The cases below were worked edge by edge.
E1 to E7 are the faults found, each fixed in the plan; the rows after them
are the cases that the review worked without a fault, with the bench cases
that now cover them. The bench runs named are those of the patched bench
(``make eco-bench``), and each passes on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 20 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - E1
     - medium
     - An MB_CMD write is accepted at the end of its wait cycle and
       ``hresetn`` is low at the end of its OKAY cycle. The request has
       been high for one ``hclk`` cycle, so the core can execute the
       command, while the plan said such a transfer had no effect.
     - The interface states that the command is then in flight and is
       executed as accepted or not at all, as for any command in flight at
       a fabric reset.
     - ``test=fabric_reset``: ``hresetn`` low at each edge of an accepted
       MB_CMD write, the target read back as its old or written value
     - fixed in the interface; passes
   * - E2
     - medium
     - The copied cones of ``hrdata``, ``hreadyout`` and ``hresp`` come
       from the synthesized netlist, which has no port buffers, so the 19
       port buffers would lose their loads and be removed, and sign-off's
       buffer at every port would fail.
     - Output cones end at the input of their port buffer and input cones
       start at the input buffers.
     - sign-off electrical (port buffers) on the changed top
     - fixed in the patcher; passes (eco-so-1)
   * - E3
     - low
     - The copied cones got no slew, capacitance or fanout repair; the
       flow had needed 32 buffers on the same nets.
     - The ECO stage repairs slew and capacitance on the changed nets alone
       and fails on any electrical violation after routing.
     - ``flow/xtc_top/eco_change.tcl``, seen to fail on a tightened slew
       limit; sign-off electrical
     - fixed; passes (eco-so-1)
   * - E4
     - medium
     - The plan's goals assumed 30 to 50 cells each way, but changing
       ``command_start`` changes all 27 holding-register multiplexers, and
       dropping ``hresetn`` from the read path changes all 17 ``hrdata``
       cones: about 115 cells would be replaced.
     - The slave's changed outputs are found in the routed netlist by
       their release 1.0 function and re-driven, so the cells they feed
       stay; the goals were checked against a dry run of the patcher.
     - sign-off goals and frozen on the changed top: 83 cells added, 62
       removed, none moved
     - fixed in the ECO method; passes (eco-so-1)
   * - E5
     - low
     - The core becomes not ready at the edge that ends the wait cycle of
       an accepted MB_CMD write. The command is withdrawn in the OKAY cycle,
       so the next transfer reads BUSY 0 and ABORTED 1, not BUSY 1.
     - The interface says BUSY or ABORTED reads 1 in the next transfer.
     - ``test=reset_race``: ``rst_n`` falling before and after each edge
       around the wait cycle; the next read must show BUSY 1 or ABORTED 1
     - fixed in the interface; passes
   * - E6
     - low
     - The first transfer after ``hresetn`` is an MB_CMD write. The
       mailbox is BUSY for at least three ``hclk`` cycles after a fabric
       reset, so the write is refused, while the interface said the first
       transfer was accepted.
     - The interface says the first transfer is answered normally and a
       write of MB_CMD is refused while the mailbox is BUSY after the reset.
     - ``test=fabric_reset``: a read, an MB_WDATA write and an MB_CMD write
       in the first cycle after ``hresetn`` ends
     - fixed in the interface; passes
   * - E7
     - low
     - The plan changed only the interface, so the specification's timing
       budgets, the integration notes' arcs and response timing and the ECO
       document's first sentence (the ``test_mode`` arc) would be wrong for
       release 1.1.
     - The ECO document lists the documents that change, and each was
       brought to release 1.1.
     - the documents
     - fixed
   * - E8
     - none
     - Back-to-back MB_CMD writes, with and without an IDLE between: the
       second is sampled at the end of the first's OKAY cycle and refused,
       because BUSY is set from the edge that accepted the first.
     - none needed
     - ``test=ahb``
     - passes
   * - E9
     - none
     - Writes landing while a command is in flight across the mailbox
       crossing: MB_WDATA (the command keeps its data), an MB_STATUS write
       that clears CORE_RESET, BUSY clearing just before or in the wait
       cycle (accepted or refused by BUSY in the wait cycle).
     - none needed
     - ``test=ahb``, ``test=reset_race``
     - passes
   * - E10
     - none
     - The ERROR response against a master that cancels its next transfer
       in the first ERROR cycle and one that does not, and a read
       presented during the ERROR cycles: the next address phase is
       sampled at the end of the second ERROR cycle.
     - none needed
     - ``test=ahb``
     - passes
   * - E11
     - none
     - ``hresetn`` low at each edge of the new sequence (the address phase,
       the wait cycle, either ERROR cycle, the OKAY cycle): the slave
       returns to ready and OKAY with ``hrdata`` zero from the first edge
       with ``hresetn`` low, and no command starts unless it was accepted.
     - none needed
     - ``test=fabric_reset`` (13 cases, every output checked in every
       cycle)
     - passes
   * - E12
     - none
     - Scan of the new registers: three flops join chain 107 and
       ``error_second`` leaves it, 92 flops on ``hclk``, each reset
       synchronously by ``hresetn``.
     - none needed
     - ``make eco-checks`` (scan shift through all 108 chains)
     - passes

Changes after the review
------------------------

Two changes to the plan came after the review and have not had a review of
their own. Column 3's hop stage also subtracts its partial sum from the
scaled ADC sample, which shortens stage 8 and keeps the latency at 9
(specification, section Pipeline); the flat timing of the routed top
covers the path. TAPS is 28, the top of the accepted range, because the
placed tile is far below the planned 26,000 cells (specification, sections
TAPS and Cell counts as built). The bench runs at 28 taps.
