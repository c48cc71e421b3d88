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

Two changes to the plan came after the review. Column 3's hop stage also
subtracts its partial sum from the scaled ADC sample (specification,
section Pipeline). It was reviewed with release 1.2, in case P6, and its
timing margin in case P1. TAPS is 28, the top of the accepted range,
because the placed tile is far below the planned 26,000 cells
(specification, sections TAPS and Cell counts as built). That change has
had no review of its own. The bench runs at 28 taps.

Release 1.2 review
------------------

Release 1.2 draws less power for the same function at the same clock
(document Power). Its plan and the changes that carry it out were reviewed
by a reviewer who had no part in them. The changes are the clock gate on
each tap's adaptation terms (M2), the AND gates on the tile chain inputs
(M3), the router's power pricing with slack spent for area and power (M1)
and larger clock clusters (M4, M5). No release 1.2 top had been routed, so
the tile was judged on its runs t1 to t5 against base-tile-so-1, and the
top on the routed top of base-top-so-1, timed once with the tile views of
t5. Tile figures come from timing sessions on each layout, extracted with
the sign-off command's rules, setup at SS and hold at FF. P1 and P2 are the
faults found, P6 and P7 gaps in the specification, and the other rows are
cases worked without a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 20 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - P1
     - medium
     - Setup at SS once every repair gives slack beyond the target for area
       and power (M1, run t1). Inside the tile no path comes near the
       limit. The worst slack went from +36.8 to +39.6 ps, and the losses
       fell where there was room: ``psum`` outputs up to 49 ps (to
       +120.0 ps), the configuration read registers 43 ps, the sign history
       and error signs 27 to 33 ps, the partial sums 10 to 11 ps (to
       +47.7 ps). The flow reads these paths as worse than sign-off does
       (+17.5 ps on its global-route parasitics against +39.6 ps), and no
       case was found where the tile fails setup where its flow met. For
       hold the extraction works the other way, and the flow's 10 ps margin
       reads +6.5 ps (t4) and +6.6 ps (t5) at FF. The top can fail. Its
       worst path, the column-3 subtraction of the partial-sum hop
       (+45.1 ps at SS), takes about 700 ps from the tile's ``psum`` pin to
       the register, setup included, and the hop registers are among the
       earliest of the array (from 440.8 ps, against 494.9 to 518.6 ps for
       the tiles' registers in the flat clock array at SS).
       The path lives on the 185 to 190 ps that the tile leaves unused of
       its 600 ps output budget on these bits, and nothing in the tile's
       constraints keeps them. In t5 ``psum[23]`` to ``psum[26]`` have 24
       to 28 ps less slack than the base while the tile still reads at
       least +157 ps there. With the t5 views on the release 1.1 top the
       path reads +0.8 ps, P2 taking the rest.
     - Give ``psum`` the output delay that the column-3 hop needs, derived
       in the specification (Timing budgets) from the routed top, so that
       the router cannot spend the hop's share. From base-top-so-1 that is
       about 740 ps (600 ps, plus the 187 ps left on ``psum[21]``, less the
       top's 45 ps), which t5 meets with about 15 ps on ``psum[26]``.
       Clocking the hop registers with the tiles would lower it by as much
       as they now arrive early.
     - run a2 with 740 ps outside ``psum``: the tile met timing but drew
       7.2458 mW against 7.0741 (tile-so-8), which over 16 tiles would
       miss the macro's goal, so the budget stays at 600 ps. The top's
       sign-off on the tile's routed views holds the hop at +31.9 ps at SS
       (top-so-5, was +45.1 ps), and stage 7 of the per-stage slack table
       shows it.
     - open: held by the top's sign-off, not by the tile's constraints
   * - P2
     - medium
     - Clock arrivals after M2 and M4, and the tile views that the top
       balances to. The release 1.2 tile's tree is later. The mean register
       arrival at SS is 170.3 ps in t1, 195.1 ps in t4 (M2), 200.4 ps in t3
       (M4) and 208.0 ps in t5 (both), and the latest register moves from
       189.3 to 225.5 ps, while at FF the mean moves only from 92.5 to
       105.5 ps. The tile's own checks count from its own mean and see
       nothing (skew 31.6 ps, clock-pin slew 33.3 ps at TT against 60). The
       top's clock balance reads the slow view and puts the top's registers
       level with each tile's latest register. In release 1.1 the array had
       22 ps of its 100 ps skew left (tiles up to 518.6 ps, hop registers
       from 440.8 ps). If the top follows, the insertion delay goes to about
       555 ps of 600 and every top leaf takes about 36 ps more delay, which
       is clock power that M5 means to save. If it does not, the skew
       reaches about 114 ps. With the t5 views on the unchanged top the
       column-3 hop loses 44 ps (P1). Hold at FF holds. With the t5 views
       the worst hold across a tile boundary is +38.8 ps (``psum`` to the
       column-3 subtraction), the configuration read-back +48.4 ps and the
       tile inputs at least +51.0 ps. A top that follows the tile at SS
       moves its registers only about 12 ps later against the tiles at FF,
       because the tile's added delay is mostly slew in RVT leaves (2.9
       times as long at SS as at FF) and the top's LVT tree scales by 1.6.
       Inside the tile the 28 gated branches fall within the tile's window
       (term registers 196.5 to 217.3 ps at SS), hold at the term registers
       is at least +10.7 ps and at their gates' enables +69.9 ps, and the
       worst hold is +6.6 ps at FF on a ``sgn_data`` input.
     - Keep the tile's insertion delay at release 1.1's (mean about 170 ps
       at SS), with leaf buffers strong enough for 30 sinks or a latency
       target for the tree builder, and give the tile's share of the
       array's skew a figure in the specification (Clock distribution)
       next to the 250 ps of insertion. Then check the rebuilt top with the
       clock array script and the per-stage hold at FF.
     - runs t1, t3, t4 and t5 for the arrivals. On the release 1.2 top
       (top-9) the clock array gives 550.2 ps of insertion and 78.9 ps of
       skew at SS (343.0 and 57.0 ps at FF), flat hold +10.5 ps at FF and
       sign-off hold +10.1 ps (top-so-5). The top took 2,060 hold buffers
       against 1,356 (0.17 mW more). The tile's insertion was not brought
       back to release 1.1's.
     - passes; the specification's share for the tile (250 ps of
       insertion and 60 ps of skew from its pin, section Clock
       distribution) holds with the latest register at 225.5 ps
   * - P3
     - none
     - Register fan-out after M2 and M3. ``step`` is a gate output that
       drives ``change`` and its tap's clock gate, so no register gains a
       load. On the routed netlists of t4 and t5 the most loads are 24, on
       a step-mask copy as in the base, the error-sign copies drive at most
       19, the term registers at most 21, and ``error_valid`` and
       ``sample_valid`` one each. A term gate drives its four registers and
       a bank gate 16. ``scan_en`` is a port, and at the top it now also
       feeds the 96 AND gates through its buffer tree, which the sign-off
       electrical check judges. Note that the limit has no margin in any
       release (24 of 24), and in t1 remapping brought six ``double_high``
       registers to 24.
     - none needed
     - ``scripts/check_fanout.py`` on the routed tile (t4, t5, tile-9: 24)
       and the routed top (top-9: 20)
     - passes
   * - P4
     - none
     - Static IR drop with the new cells. The 28 term gates (1.3 uW each on
       the workload) lie along the tile's west edge in 10 um windows that
       draw 96 to 178 uW, against a mean of 200 and a peak of 441 uW, and
       the 112 registers behind them no longer clock in every cycle. The 96
       AND gates hold their outputs still in functional mode, where power
       and drop are judged, so the chain wires across the array stop
       switching. The top's worst VSS points are tile pins (1.37% against
       its 2%) and a leaf buffer of a gated branch in the east strip, which
       stands only about 0.1 mV above the cells beside it. M5's leaves of
       up to 24 sinks therefore add a fraction of a millivolt there, while
       each tile draws about 13% less. The tile drew 0.18% of its 1% in the
       base.
     - none needed
     - sign-off ``ir`` of both levels on the release 1.2 layouts: tile
       0.161% (tile-so-8), top 1.256% (top-so-5)
     - passes
   * - P5
     - none
     - The new gates in every mode and reset. In shift the term gates'
       test enable is ``scan_en``, so the term registers shift, and the AND
       gates pass ``scan_in``. In capture (``test_mode`` high, ``scan_en``
       low) the term gates follow ``step`` as the other gates follow their
       enables, and the AND gates hold the tile chain inputs at 0, which
       capture does not read. The tiles' copies of ``rst_n`` clear
       ``change`` and hold ``step`` low through ``adapt``, and ``hresetn``
       reaches neither change. A coefficient reads its terms only in a
       cycle with ``change`` high, and both load on the same edge, so the
       terms it reads are those of release 1.1 in every case: a write in
       the same cycle as a step (the write wins), FREEZE set while a step is
       pending, ERR_LAG moving the signs, the first cycles after a reset.
       The term registers now stay unknown after power-up until their
       tap's first step, and nothing reads them before it. A simulation of
       the release 1.1 and 1.2 tiles side by side on the same random inputs
       ran 2,000,000 cycles with 677 resets, 58,552 writes landing on an
       update and 421,897 steps while frozen, with no difference in
       ``psum`` or ``cfg_rdata``. With the term gate enabled on
       ``adapt & both`` it found 18,675 in 20,000 cycles.
     - none needed. The side-by-side simulation would make a lasting test
       of the tile.
     - all twelve bench runs on the release 1.2 RTL (``test=core_reset``
       also adapts with ``test_mode`` high and ``scan_en`` low), ``make
       xcheck``, and the scan shift of t5's routed netlist, which fails on
       chain 1 with one term gate's test enable tied low. No bench run puts
       a write or a FREEZE change on a step, because every write either
       holds the error signs off around it or lands on frozen tiles, and
       none raises ``scan_en``. The AND gates' shift path rests on the scan
       shift of the routed top, which passes through all 108 chains of
       top-9.
     - passes
   * - P6
     - low
     - Column 3's hop stage (``g_subtract`` in the row sum), which forms
       64 x ADC minus the column's partial sum. The aligned sample leaves
       the fifth alignment register in the cycle in which the tile's
       stage-6 sum is ready, so both meet at stage 7 and the latency stays
       9. Both operands are sign-extended to 24 bits. The result lies
       within -1,081,343 and 1,081,280 and the four-way sum of stage 8
       within -4,227,068 and 4,227,008, and 28 full-scale taps reach only
       860,160, so neither stage can wrap and only stage 9 saturates. The
       hop registers have no reset and their gate opens on the aligned
       valid or the reset, while ``hop_valid``, ``residual_valid`` and the
       ``out_*`` registers clear, so ``out_data`` is zero after a reset.
       The fault is in the timing. The subtraction made this hop the top's
       worst path (stage 7 at +32.1 ps in the per-stage table, +45.1 ps in
       base-top-so-1), while the hops of columns 0 to 2, the long ones,
       keep at least +174 ps with the t5 views. The specification gives it
       as the stage with time left, and no budget covers it (P1).
     - State the column-3 hop's split between tile and top in the
       specification (Pipeline, Timing budgets), as P1 sets it.
     - ``test=latency`` (9 cycles), ``test=saturation``, ``make xcheck``,
       and stage 7 of the per-stage slack table; the specification now
       gives the hop as one of the tightest stages (Pipeline, Timing
       budgets)
     - function passes, budget as P1
   * - P7
     - low
     - The specification does not describe the release 1.2 RTL. Its
       section Clock gating says that every gate's enable includes its
       local reset, so gated registers take their reset values. The term
       gates are the exception, because a reset holds their enable low and
       their registers have no reset. Its section Scan does not say that
       the tile chain inputs are held at 0 outside shift.
     - State both in the specification.
     - the specification, sections Clock gating and Scan
     - fixed

Release 1.3 review
------------------

Release 1.3 signs off the same layout of each level at 1.0 GHz and at the
1.1 GHz grade (document Speed grade of 1.1 GHz). The plan, with its first
attempt built (tile-a1 and top-a1, both levels built at 909 ps with SLVT
open to repair), was given with the requirements and the specification to
a reviewer who had no part in them. R1 to R7 are the faults found. Slack is
at SS with 5% OCV, power at TT on the bench's workload.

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
     - The grade levels' power goals are judged at 0.909 ns. The sign-off
       command runs the workload at the signed-off period, and tile-a1
       drew 8.0676 mW there against the 7.30 mW goal (7.4316 mW at
       1.0 GHz). The 16 tiles alone would draw 129.1 mW against the
       macro's 128.0 mW. Both goals at 1.1 GHz need about 6.57 mW a tile
       at 1.0 GHz, 7% under release 1.2.
     - The plan and the specification state that the grade levels measure
       power at 1.1 GHz. The requirements set the power goals on the
       workload at 1.0 GHz, which the 1.0 GHz levels hold; the locked
       grade limits repeat the same figures at the grade's period, so
       their power goals stay open as pending rows with the figures
       measured, and no power measure is taken for them.
     - sign-off power of ``xtc_tile_1100`` and ``xtc_top_1100``
     - closed in release 1.4, whose locked limits state the grade's goals
       at 1.1 GHz (8.03 and 140.8 mW)
   * - R2
     - high
     - Building at 909 ps costs power at 1.0 GHz. tile-a1 drew 7.4316 mW
       against the 7.30 mW goal, while the macro's goal leaves a tile about
       7.20 mW beside the top's own cells. The rise is dynamic power
       (internal +0.215 mW, switching +0.129 mW); leakage rose by only
       0.014 mW, so the SLVT leakage estimate holds and the sizing cost
       was not priced.
     - A tile budget of 7.20 mW at 1.0 GHz, checked on every attempt. Run
       a3 (no SLVT for registers, clock gates and the tree, 30 ps less
       repair margin) gave 7.395 mW, so the third attempt builds both
       levels for 1.0 GHz and closes the grade on the routed database by
       swapping only the cells of failing paths to SLVT, and moves LVT
       cells with slack to RVT (specification, section Speed grades).
     - sign-off power of ``xtc_tile`` and ``xtc_top`` on each attempt
       (runs a4, a5 and the release run)
     - fixed
   * - R3
     - high
     - The 650 ps budget on ``psum`` does not hold column 3's hop. From
       top-a1's views the top's side of column 3's ``psum`` takes 727.9 ps
       (732.5 ps flat), because the subtraction's carry chain follows the
       pin and the hop register is clocked about 90 ps before the tiles'
       registers. The tile signs ``psum`` off at +61.2 ps while the top has
       +16.9 ps, so a rebuilt tile could spend the top's share.
     - Column 3's subtraction moves from the hop stage into stage 8
       (specification, sections Pipeline and RTL freeze). Every hop is a
       plain register, the top's side of ``psum`` is that of columns 0 to
       2 (at most 528 ps in top-a1), and the tile's own 600 ps budget holds
       it.
     - the locked bench unchanged on the new RTL; stage 7 of the per-stage
       table and the tile's and top's sign-off at both grades
     - fixed
   * - R4
     - medium
     - In top-a1, 161 of 192 column-3 hop registers have a hold buffer on
       their input, and the top's worst setup path passes two of them
       (56 ps at SS) while the endpoint keeps +64.3 ps of hold at FF.
     - No hold padding is removed. With the subtraction in stage 8 the hop
       registers take ``psum`` directly, and setup on the paths that miss
       the grade is closed by the grade ECO; hold stays as repaired.
     - the grade ECO's log and sign-off hold at FF of both grades
     - closed by R3
   * - R5
     - medium
     - Flat timing chose its port reference before the parasitics were
       read: it printed a mean of 340.5 ps against 460.1 ps with wires,
       and the register chosen sat 6.1 ps from the true mean.
     - The parasitics are read first, and the reference fails when no
       register lies within 5 ps of the mean.
     - ``make top-flat-timing`` (its log prints the reference and its
       distance from the mean)
     - fixed
   * - R6
     - low
     - The plan's release 1.2 table took its port rows from the old
       reference. With the specification's, ``out_*`` has the least
       margin of the ports at 909 ps (+3.6 ps).
     - The plan's table takes the port rows from the runs with the
       specification's reference.
     - flat timing at both periods
     - fixed
   * - R7
     - low
     - The specification still gave ``psum`` 600 ps against 650 ps in the
       constraints, and the constraints cited a section Speed grades that
       did not exist.
     - The specification gains the section Speed grades and its Timing
       budgets follow the constraints (``psum`` is back at 600 ps, R3).
     - the specification
     - fixed

The reviewer also worked cases that hold. At 909 ps no stage misses setup
in top-a1 (stage 7 +12.4 ps, stage 8 +22.4 ps, ``err_*`` +20.0 ps); hold
at FF is +7.1 ps in the tile and +9.1 ps in the top; the SLVT share is
9.0% of the tile's cells and 5.4% of the top's; no register moved between
stages in that attempt and no flow step retimes; the scan chains hold at
most 245 flops and shift at 4.0 ns keeps +0.311 ns; the port registers lie
within 21 ps of the mean at 909 ps, under both 30 ps and 5% of the period;
and the other tile budgets hold (inputs use at most 559 ps, ``cfg_rdata``
547 ps). The retimed row sum of R3 came after the review, and the bench's
reset runs cover it as the locked bench stands (``test=core_reset``,
``test=reset_race``).

The row-sum retiming of case R3 (column 3's subtraction moved into stage 8)
came after that review and was given to a second reviewer with no part in
it, who worked its arithmetic, each reset, scan and stage 8's timing. S1 and
S2 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 20 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - low
     - The specification's Pipeline section gave stage 8 "141.8 ps more
       room than stage 7", a figure that is stage 9's slack at 909 ps.
     - The sentence gives what closes stage 8 instead.
     - the specification
     - fixed
   * - S2
     - low
     - The per-stage table still named stage 8 the four-way sum, which now
       has five operands, and its page showed release 1.2's register names.
     - Stage 8 is named "ADC less the four sums" in both flat scripts, and
       the pages are made again from the release's layout.
     - ``make doc-stage-slack``
     - fixed

Cases that hold. The new and old stage 8 are equal for every input: a SAT
proof over the module's arithmetic, full scale and wrap included, which
fails when the ADC sample is zero-extended instead of sign-extended. The
sample register shares column 3's clock gate, so it loads in the cycles
that the old hop register did. Old and new modules side by side, with
random traffic, random resets of 1 to 6 cycles and random ``scan_en``, gave
no mismatch over 200,000 cycles at each of seeds 1 to 3 (two-state, random
start) and seeds 7, 11 and 12 (four-state), while a zero-extended sample
(6,145 mismatches) and column 3's hop gated a cycle late (13,917) were
caught. Only the core reset reaches the row sum. The 80 new flops are on
the top's chains, which hold at most 221 flops, and shift mode keeps setup
+0.589 ns and hold +0.031 ns. Stage 8 in top-a4 keeps +5.3 ps at 909 ps and
+96.3 ps at 1.0 ns at SS, and +26.1 ps of hold at FF, the worst setup path
of the macro at the grade. Not done: a complete sequential equivalence
proof of the two modules (stopped after 15 minutes at about six clock
edges), and the side-by-side simulation is not part of the project; the
sign-off command's equivalence check covers the netlists against the new
RTL, and the locked bench passes on it.

Release 1.4 review
------------------

Release 1.4 adds the wide outline for a 312 x 240 um slot (document Wide
outline for a 312 x 240 um slot). The plan (the specification's section
Outline of the wide derivative and the estimates of the stages the
geometry moves) was given with the requirements to a reviewer who had no
part in it, before either level was built. W1 to W5 are the faults found.
Slack is at SS with 5% OCV at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 20 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - W1
     - medium
     - The bump grids kept the release's corner offsets. In the slot the
       top row of VDD bumps (y = 235 um) had pads from 227 to 243 um on a
       die 239.76 um high whose M9 straps end at the core's 237.60 um: 18
       of the 300 VDD feed points lay off the straps, 12 of them outside
       the die. The grids were also not centred (VDD at x = 10 to 260 um
       on a 310.2 um die), although the specification said so.
     - The generator moves both grids together by whole steps of the M9
       mesh to centre them on the die and keeps a bump only where its
       pad's feed points lie on the strap inside the core: 24 VDD and 30
       VSS bumps in the slot. The release's grids come out unchanged.
     - the generator's output for both outlines; ``make
       top-check-sources`` and ``make wide-check-outline``; the sign-off
       IR check of ``xtc_top_wide``
     - fixed before the build
   * - W2
     - medium
     - The plan expected the top's IR drop near release 1.3's 1.30% from
       the bump count and die area alone. In the slot the east strip,
       with the densest of the top's logic, was up to 56.6 um from a VDD
       bump against 30.1 um in the release, and the release's map rises
       0.10 to 0.16 mV an um of distance there: about 1.5 to 1.7% by
       extrapolation.
     - The centred grids put the east strip within 39 um of a VDD bump
       column; the plan states the drop only from the wide layout's
       sign-off.
     - the sign-off IR check of ``xtc_top_wide``
     - 1.901% at sign-off (signoff-6, signoff-7), within the 2% share
       with little margin, and 1.882% on the layout of release 1.5
       (top-wide-so-2); see the document Wide outline, section Results
   * - W3
     - low
     - The slot leaves 0.24 um of height. The tile is sized for a 4.32 um
       north strip and the real one is 10.80 um; past 302 um2 of north
       cells (203.1 now) the die is 241.92 um high and the generator
       stops, and a tile one step lower needs a 322.2 um die.
     - The generator prints the slot's margins, and the plan gives the
       north strip's budget. It still fails loudly when the slot is left.
     - ``make wide-check-outline`` in CI
     - answered
   * - W4
     - low
     - The 2.2 ps an um of the estimates was misdescribed: the release's
       hop spends 548 ps on 200.2 um, its buffers in groups in the column
       channels with 63 to 69 um spans over the tiles, and the added
       length falls in those spans at about 0.7 ps an um. Stage 7 then
       lands near +145 ps, not +110 ps. The plan was pessimistic.
     - The plan's text gives the path as it is and the review's figures
       beside its own.
     - the per-stage table of the routed wide top
     - fixed
   * - W5
     - low
     - Comments in the top's grid script and the generator said that the
       M5 strap pitch divides the column pitch and that the bump grids are
       centred; neither held in the slot.
     - Both reworded to the generator's per-channel strap check and W1.
     - reading
     - fixed

Cases that hold. The tile's and die's outlines, areas, aspect and pin
pitches fit (every pair's pins face its row); the release paths of stages
2, 3 and 7 hold no SLVT cell, so their slacks do not rest on the grade ECO;
the clock trunk grows from 230.4 to 236.6 um and the H-tree's spans from
194.4 to 195.8 um with the same buffers, so an insertion of 540 to 560 ps
is plausible; power about 125.8 mW for the macro; the top's chains hold
221 flops (92 on ``hclk``) and the tile's 244 or 245; the release's
port-register skew was 28.3 ps against 50 ps; the fullest channel section
(column 3 at row 3, 52.3 um2 of cells) would be 47% full in 2.16 um of
rows against 33%; the M5 straps land inside the rows of all three
channels; no other outline constant was found in the top's flow scripts.
Not worked: hold at FF and the tile's own stages 4 to 6, which need the
wide layouts, and stage 8 at 1000 ps before the derivative's ECO
(estimated at about +60 ps).

After the build (document Wide outline, section Results): the stages
held, hold at FF closed at +7.5 ps flat and +6.3 ps in the top's
sign-off, and the array clock came to 530.1 ps and 62.7 ps at SS. The
power case did not hold: the macro drew 128.10 mW, not about 125.8 mW,
because the Booth digit selects of the wider tile and the partial sums
across the wider array cost 2.2 mW that neither the plan nor this review
estimated. It stayed open in release 1.4 as the pending row of
``xtc_top_wide``; the layout of release 1.5 draws 127.94 mW and meets it
by 0.065 mW (document Wide outline, section Results).

Found after release 1.4
-----------------------

The fault below was reported against release 1.4 with its failing case,
after that release was signed off. Release 1.5 fixes it in the RTL, lays
out every level that holds ``xtc_top`` again from the changed sources, and
signs them off.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 26 20 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - F1
     - high
     - A core reset that software has not yet cleared in MB_STATUS, then a
       fabric reset (``hresetn`` sampled low at one to three ``hclk``
       edges): MB_STATUS read 0x00 once BUSY cleared, although the core
       reset had cleared ERR_LAG, the coefficients and every tile's control
       word. The same held for a core reset that starts and ends inside a
       fabric reset, and for a power-up at which ``rst_n`` is released and
       the core is ready before ``hresetn`` is released. A driver that
       reloads on CORE_RESET, as the integration notes tell it to, left
       every tile frozen with zero coefficients and no report. The
       mailbox's fabric side cleared CORE_RESET with ``hresetn``, and set
       it again only while the core was not ready.
     - CORE_RESET's register has no fabric reset. It sets while the fabric
       sees the core not ready, which every core reset causes for more than
       three ``hclk`` edges, and only a write of 1 with the core ready
       clears it (document Interface, section Mailbox). No other register
       of the fabric records an event of the core: ABORTED and DONE are the
       outcome of the command in flight, which a fabric reset cuts short.
     - ``test=fabric_reset`` (a core reset then a fabric reset, and a core
       reset inside a fabric reset); ``make reset-order-test`` (power-up
       with ``rst_n`` released first, and a fabric reset alone, from random
       and all-ones starts); both failed on the release 1.4 mailbox
     - fixed in the RTL; see the README for the sign-off of release 1.5
