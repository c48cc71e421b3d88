Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through the plan and reported each fault with
its failing case. Every fault below has been fixed in the specification, and
no requirement was eased. Each row names the testbench run, script or
sign-off check that shows the fix, and its status. The testbench and the flow
are being written, so a status of "not run" means that the covering run does
not exist yet or has not passed.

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
     - model tests pass, testbench not run
   * - R2
     - medium
     - ``adc_valid`` drops for one cycle while the transmitter runs. The
       delay line advanced on the sample stream, so one symbol pair was lost
       and every tap from 1 up used a symbol two slots stale for the next 24
       samples.
     - The delay line, sign delay and sign history advance in every cycle
       after reset. ``adc_valid`` only qualifies the output and the update.
     - ``test=gaps``, compared with the model sample by sample
     - not run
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
     - model tests pass, testbench not run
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
     - not run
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
     - not run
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
     - not run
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
     - not run
   * - R8
     - medium
     - ``adc_valid`` is high for cycles 0 to 99 and then low. The ``out_*``
       registers, gated on the incoming valid, held sample 99 while
       ``out_valid`` was 0, although ``out_data`` must be zero when invalid.
     - The ``out_*`` registers are enabled by the incoming or the outgoing
       valid and load zero with an invalid sample.
     - ``test=gaps``, checking ``out_data`` is zero in each cycle with
       ``out_valid`` low
     - not run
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
     - not run
   * - R10
     - medium
     - Four tile chains of 250 hold 1,000 flops. The tile has about 970 flops
       at 24 taps with an optimistic split and about 1,300 with a balanced
       one, and more at 28 taps.
     - Six tile chains (1,500 flops). The top carries the 96 tile chains and
       its own twelve.
     - scan chain script ``scripts/check_scan.py`` and the scan shift
       simulation at both levels
     - not run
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
     - not run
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
     - not run
   * - S3
     - low
     - The plan did not register and copy the configuration bus at the
       tile's edge, which the limit of 24 loads requires.
     - The bus is registered at the tile's edge and copied in a registered
       fan-out tree.
     - register fan-out script on the routed tile
     - not run
   * - S4
     - low
     - The plan gave zero wait states without limiting them to OKAY
       transfers, while an ERROR response takes two cycles.
     - Zero wait states apply to OKAY transfers only.
     - ``test=ahb``
     - not run
