Speed grade of 1.1 GHz
======================

Release 1.3 adds a speed grade. The same layout of each level is signed off
twice: under ``xtc_tile`` and ``xtc_top`` at the specification's 1.0 GHz,
and under ``xtc_tile_1100`` and ``xtc_top_1100`` with the core clock at
0.909 ns. Every other limit is the same at both grades: 30 ps of setup and
8 ps of hold uncertainty, 5% OCV, hold at SS and FF, the fabric clock at
4.0 ns, scan shift at 4.0 ns, the port budgets in ns, the outlines, cells,
layers, IR drop, the bench's figures and the power goals on the workload at
1.0 GHz. The function, the latency of 9 cycles and the pipeline are those
of release 1.2.

The constraints take the period from ``CLK_PERIOD_PS`` (1000 when it is
not set). Each sign-off mode sets it, the flow builds both levels for
1.0 GHz and the grade ECO closes them at 909 ps (section Review and
changes), and the own checks that depend on the period run at both. The
plan below is the one that was reviewed; its first measures were built
and then changed as the review and the attempts showed.

Where release 1.2 stands at 909 ps
----------------------------------

The routed release 1.2 was timed flat at both periods with the per-stage
slack table's groups (SS, 5% OCV, 30 ps uncertainty; hold does not depend
on the period). Port budgets count from the mean clock arrival at the top's
own registers, as the specification defines them (section Timing budgets);
release 1.2's flat timing counted the tiles' registers too, which moved its
reference 50 ps later, and its figures are given after a slash where they
differ. Slack is in ps.

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 14 14 14

   * - stage
     - paths
     - setup at 1.0 ns
     - setup at 0.909 ns
     - hold SS
     - hold FF
   * - 1
     - west input registers
     - 146.3 / 129.0
     - 55.3 / 38.0
     - 125.0
     - 31.5
   * - 2
     - column and row registers
     - 248.5
     - 157.5
     - 75.2
     - 29.6
   * - 3
     - tile input
     - 177.5
     - 86.5
     - 116.2
     - 59.8
   * - 4
     - products, first compression
     - 44.8
     - -46.2
     - 129.6
     - 60.2
   * - 5
     - compression to two rows
     - 105.6
     - 14.6
     - 90.6
     - 37.2
   * - 6
     - carry-propagate, partial sum
     - 49.9
     - -41.1
     - 72.0
     - 29.6
   * - 7
     - partial-sum hop
     - 26.2
     - -64.8
     - 62.5
     - 24.1
   * - 8
     - four-way sum
     - 33.3
     - -57.7
     - 76.3
     - 25.4
   * - 9
     - round, saturate, output
     - 232.8
     - 141.8
     - 85.8
     - 28.2
   * - \-
     - ``err_*`` to the east input registers
     - 21.0 / 3.7
     - -70.0 / -87.3
     - 83.2
     - 23.0
   * - \-
     - ``out_*`` registers to the ports
     - 92.1 / 101.1
     - 1.1 / 10.1
     - 76.9
     - 48.4
   * - \-
     - AHB-Lite and mailbox (``hclk``)
     - 1527.1
     - 1527.1
     - 39.7
     - 12.2
   * - \-
     - crossing ``clk`` to ``hclk``, bounded by one core period
     - 792.2
     - 701.2
     -
     -
   * - \-
     - crossing ``hclk`` to ``clk``
     - 562.9
     - 471.9
     -
     -

The sign-off command gives the same picture: ``xtc_tile_1100`` misses
setup by 49.9 ps (stage 6, with the tile's 45 ps uncertainty), and
``xtc_top_1100`` by 67.3 ps at ``err_sign[1]``, while the tile's view
gives its clock pin a minimum period that misses 0.909 ns by 61.3 ps. The
worst path of each failing group splits as follows at 909 ps. The clock
share is the launch arrival less the capture arrival and the reconvergence
credit.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - stage
     - worst path
     - clock
     - clock to Q
     - logic and wire
   * - 4
     - delay-line code through the Booth select to the first compressor row
     - 37.5
     - 101
     - Booth select on 23 loads through one buffer (52 ps, 86 ps slew),
       then five FAx1 cells of 84 to 133 ps each, three of them RVT; wire
       inside the tile is negligible
   * - 6
     - carry-propagate of the 21-bit partial sum
     - 21.4
     - 112
     - a ripple chain of 17 FAx1 cells with inverters, 645 ps
   * - 7
     - column 3's ``psum`` to the hop register, through the subtraction
     - 44.1
     - 96
     - tile output buffer 55 ps, then a 24-bit ripple subtraction of
       690 ps; the wire is short, because column 3 abuts the east strip.
       The copy hops of columns 0 to 2 keep 150 ps or more.
   * - 8
     - hop register to the residual register
     - 33.0
     - 97
     - a four-operand 24-bit sum as FA, MAJ and AO chains, 680 ps
   * - ports
     - ``err_sign[1]`` to its east input register
     - 76.7
     - \-
     - 550 ps of input delay, an input buffer and ten hold buffers
       (283 ps); the register's clock is 77 ps before release 1.2's flat
       reference and about 24 ps before the specification's

Three findings decide the plan. The tight stages are arithmetic chains of
FAx1 cells, the kit's only full adder, which synthesis left as ripple
chains because they met 1.0 ns; at SS each cell takes 40 to 130 ps, and
the SLVT flavour is the cheapest way to make such a chain faster. Clock
arrival costs each failing register stage 21 to 44 ps, mostly where the
launching registers sit behind a clock gate or in a tile and the capturing
ones do not. The ``err_*`` path is mostly hold padding and the reference:
flat timing counted the tiles' registers into the ports' mean arrival,
while the specification (section Timing budgets) and the sign-off count
only the top's own registers.

Plan
----

Each measure names the slack that calls for it. Power is the sign-off
command's figure on the workload at 1.0 GHz, against 7.30 mW a tile and
128.0 mW for the macro (release 1.2: 7.0741 and 125.93 mW).

.. list-table::
   :header-rows: 1
   :widths: 6 34 24 36

   * - \#
     - measure
     - for
     - cost and check
   * - G1
     - Build both levels at 909 ps: synthesis, placement, repair and the
       tree see the grade's period, and the sign-off reads the same
       layout at both periods.
     - stages 4 to 8, 41 to 65 ps
     - more sizing and repair buffers; power at 1.0 GHz by the sign-off
       of each attempt
   * - G2
     - Let timing repair swap cells to SLVT (synthesis keeps LVT and
       RVT), on the paths that miss. The SLVT share is held under 35% by
       the own check.
     - FAx1 chains of stages 4, 6, 7 and 8
     - leakage at TT: NAND2x1 takes 10.1 nW in SLVT, 0.98 nW in LVT and
       0.10 nW in RVT, so 2,000 SLVT cells add about 0.02 mW; hold at FF
       gets faster cells on short paths, checked by sign-off hold at FF
   * - G3
     - Give ``psum`` an output budget of 650 ps at both grades, derived
       from the routed top, so that the tile's own sign-off holds column
       3's hop (design review, case P1).
     - stage 7
     - the tile keeps 214 ps at 909 ps for the partial-sum register's
       clock to Q and its output buffer (151 ps in release 1.2); checked
       by the tile's sign-off and by flat timing of the top's side
   * - G4
     - Flat timing counts the ports' reference over the top's own
       registers, as the specification defines it and the sign-off does.
     - ``err_*`` and west inputs gain 17 ps, ``out_*`` loses 9 ps and has
       the least margin of the ports at 909 ps (+1.1 ps)
     - none on the layout; the old reference's figures stay in the table
       above
   * - G5
     - Hold padding on the ``err_*`` inputs follows the corrected
       reference; repair at 909 ps trades the surplus hold buffers for
       setup.
     - ``err_*``, 67 ps at sign-off
     - fewer buffers; hold at FF by sign-off
   * - G6
     - Review the tile's clock against the top's (clock balance) where the
       routed top shows the tile-to-top hop paying for a late tile clock.
     - stage 7
     - stage 3 keeps 86.5 ps at 909 ps to give; skew over the array at
       most 100 ps

Weighed and not taken in the first attempt, because G1 and G2 act on the
same chains without a change of the RTL or the bench:

- the four-way sum in carry-save form with the carry-propagate in stage
  9: stage 8 would lose its 24-bit carry chain, but the residual register
  doubles (48 flops a row, about 0.2 mW for the macro), and stage 9, at
  141.8 ps at 909 ps, would take a 24-bit carry-propagate ahead of its
  rounding;
- column 3's subtraction out of the hop stage: stage 7 would lose 690 ps,
  but stage 8 would add five operands instead of four, and the ADC
  samples would need one more alignment register in each row (80 flops);
- the compressor rows split differently between stages 4 and 5: stage 5
  keeps only 14.6 ps at 909 ps;
- the hop nets on M6 and M7: they already are, with repeaters in the
  channels, and column 3's hop, the tight one, is short;
- the ``err_*`` registers moved to their pins: they are in the east strip
  next to the pins already.

If the first attempt misses, the next one takes the RTL measures above in
the order of the slack that remains, within the nine stages.

Review and changes
------------------

The plan and its first attempt (a1 and top-a1) were reviewed by a reviewer
who had no part in them (design review, section Release 1.3 review, cases
R1 to R7). Three findings changed the plan.

- G1 and G2 cost power at 1.0 GHz (R2). a1 met the grade at both levels,
  but the tile drew 7.4316 mW, over the 7.30 mW goal and over the 7.18 mW
  a tile that the macro's 128.0 mW leaves beside the top's own cells
  (13.185 mW in top-a1). Keeping SLVT off registers, clock gates and the
  tree and stopping repair 30 ps short (a3) gave 7.3950 mW. Both levels
  are therefore built for 1.0 GHz as in release 1.2, and the grade is
  closed on each routed database by the grade ECO: it swaps the slowest
  cell of the worst path to SLVT, one at a time, until every path meets
  909 ps with a margin (10 ps in the tile, 15 ps at the top), then moves
  LVT cells whose paths keep 20 ps to RVT in batches that must keep that
  margin. This departs from building at the grade's period, because that
  build cannot meet the power goals.
- G3 does not hold column 3's hop (R3): its top side takes about 730 ps at
  909 ps, which no tile budget can leave. Column 3's subtraction moved from
  the hop stage into stage 8 (specification, sections Pipeline and RTL
  freeze), so ``psum`` keeps the 600 ps budget of the other ports and the
  tile's own sign-off holds every hop, which closes case P1.
- The grade levels judge power at 1.1 GHz (R1). The locked limits of
  ``xtc_tile_1100`` and ``xtc_top_1100`` keep the 1.0 GHz goals, and the
  sign-off command runs the workload at the signed-off period, so these
  two goals stay open as pending rows with their figures. No measure
  aims at them.

G4 and G5 stand: flat timing takes the specification's reference, after
the wires are read (R5), and the ``err_*`` path is closed by the grade ECO
with its hold padding in place. G6 was not needed.

Results
-------

The release layout is run tile-10 with top-10, both built for 1.0 GHz
from commit 450b783 and closed at 909 ps by the grade ECO. In the tile the
ECO swapped 380 cells to SLVT (the worst path went from -61.2 to +10.0 ps
on the router's extraction) and moved 1,201 LVT cells to RVT; at the top
it swapped 28 cells to SLVT (-24.1 to +15.1 ps) and moved 1,152 to RVT, and
the hold ECO then added 74 buffers. The SLVT share is 2.6% of the tile's
cells and 0.2% of the top's. Every attempt is in the run record Speed
grade of 1.1 GHz: attempts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.0 GHz
     - 1.1 GHz grade
     - run
   * - tile setup at SS (45 ps uncertainty)
     - +108.0 ps
     - +17.0 ps
     - tile-so-9, tile1100-so-1
   * - tile hold at FF
     - +6.6 ps
     - +6.6 ps
     - tile-so-9, tile1100-so-1
   * - top setup at SS
     - +106.9 ps
     - +15.9 ps
     - top-so-6, top1100-so-1
   * - top hold at FF
     - +6.6 ps
     - +6.6 ps
     - top-so-6, top1100-so-1
   * - flat setup at SS, worst group
     - +91.3 ps
     - +0.3 ps (``out_data`` ports)
     - ``make top-flat-timing``
   * - flat hold at SS and FF
     - +29.4 and +10.5 ps
     - the same
     - ``make top-flat-timing``
   * - power of a tile on the workload at TT
     - 7.1049 mW (goal 7.30)
     - 7.7116 mW at 0.909 ns (pending)
     - tile-so-9, tile1100-so-1
   * - power of the macro on the workload at TT
     - 125.92 mW (goal 128.0)
     - 136.79 mW at 0.909 ns (pending)
     - top-so-6, top1100-so-1
   * - array clock, insertion and skew at SS
     - 546.8 and 77.8 ps
     - the same
     - ``make top-clock-check``

The per-stage slack of both grades is in the integration notes (section
Port timing). At 0.909 ns every stage keeps setup: stage 4 +25.0 ps, stage
5 +28.8, stage 6 +29.2, stage 7 +82.6, stage 8 +15.1, stage 9 +223.2, the
``err_*`` inputs +16.8 and the ``out_*`` outputs +0.3 ps. Column 3's hop
is now the plain register of the other columns, so stage 7 rose from
-64.8 ps to +82.6 ps, and stage 8, with five operands, is the tightest
register stage. The grade's power at 1.0 GHz is 0.03 mW a tile over
release 1.2's; the locked grade limits' power goals, judged at 0.909 ns,
stay open (design review, case R1).

The table and the paragraph above are the layout of release 1.3, which
release 1.4 kept. Release 1.5 lays the top out again from its changed RTL
(run top-11, closed at 909 ps by the same grade ECO) on the same tile; its
figures at both grades are in the README and the integration notes.
