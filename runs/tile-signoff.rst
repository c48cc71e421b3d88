Tile: first sign-off runs
=========================

Three runs of ``signoff run signoff/xtc_tile.toml -j 8`` on the routed tile
at 28 taps, the last at commit d0e47ba.

The first whole run (34 min 53 s) failed three checks::

  SIGNOFF FAIL xtc_tile (not signed off): 24 passed; failed: coverage, electrical, record
  fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[1], ..., scan_out[5]
  error run: run test=workload of xtc_tb does not pass: BENCH FAIL 1302.0 ns:
        out_data pair 0 phase 0 is 1573, expected 1572 (valid 1) at edge 1302
  error run: runs/signoff.csv has no row for xtc_tile

The scan stitch had joined each scan_out port to the last flop's output net,
which also feeds logic, and port buffering passed those ports by. The stitch
now puts a buffer of the flop's flavour at each scan_out port. The record
row was written with ``--record``. The coverage build's workload miss, one
LSB on one sample, did not come back in the later runs and was not
explained; it stands as an open weakness of the bench or the RTL.

Two other changes went in with the fixes. The power grid gained its M4
straps: M4 runs parallel to the M2 rails in this kit, and the grid builder
refused the rails' via stacks beside an M4 strap of the same net (PDN-0179),
so the straps are drawn after the grid on tracks beside their own rails.
The tile's port budgets went from 500 to 600 ps, as the specification's
timing budgets give them; the first run had at least 197 ps of slack on
every port path.

The third run (32 min 51 s) passed::

  SIGNOFF PASS xtc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  PASS  coverage     lines 100 % (100 of 100); branches 100 % (29 of 29)
  PASS  mutants      96.7 %, control 95 %

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - setup WNS, func, SS / FF
     - +55.5 / +335.7 ps
     - +57.6 / +247.9 ps
   * - hold WNS, func, SS / FF
     - +27.1 / +10.1 ps
     - +27.1 / +9.6 ps
   * - IR drop
     - 0.368%
     - 0.224% (1.57 mV, limit 1%)
   * - DRC violations
     - 0
     - 0
   * - clock latency, skew at SS
     - 182, 18 ps
     - 171, 17 ps
   * - power, workload at TT
     - 7.86 mW
     - 7.90 mW

The worst setup path ran from the delay line into the last compression
stage (``u_delay_line.slot[8].stored_code[2]`` to
``u_phase0.u_compress.stage[5]``). The project's fan-out check failed on
this layout (60 registers above 24 loads, up to 36), which led to the change
recorded in tile-fanout-speed.

On the RTL after that change (commit 6ad5044) a whole run first failed only
the record check, because the tile's area, cell and endpoint figures had
moved with the new carry-save tree; they were recorded again with
``--record --only bench,placement,size,constrained``. The next whole run
(run tile-so-4, ``-j 12``, about 19 minutes) passed::

  SIGNOFF PASS xtc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run tile-so-4
   * - setup WNS, func, SS / TT / FF
     - +49.0 / +188.9 / +234.3 ps
   * - hold WNS, func, SS / TT / FF
     - +19.4 / +8.9 / +4.4 ps
   * - IR drop
     - 0.252% (1.77 mV)
   * - DRC violations
     - 0
   * - clock latency, skew
     - 184, 19 ps
   * - power, workload at TT
     - 7.86 mW
   * - coverage, lines and branches
     - 100%, 96.4%
   * - mutants, all and control
     - 96.7%, 90%
   * - placed cells
     - 14,710

Run tile-so-5, on the RTL with FREEZE reset to 1 (commit d69260d), the
bench of commit d6377b1 with twelve runs, and the wider M5 pin straps of
commit 0f8e0a7, passed as a whole (``signoff run signoff/xtc_tile.toml -j 8
--record`` at commit 622dc5d, about 18 minutes)::

  SIGNOFF PASS xtc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow

.. list-table::
   :header-rows: 1

   * - figure
     - run tile-so-4
     - run tile-so-5
   * - setup WNS, func, SS / TT / FF
     - +49.0 / +188.9 / +234.3 ps
     - +35.8 / +180.8 / +230.5 ps
   * - hold WNS, func, SS / TT / FF
     - +19.4 / +8.9 / +4.4 ps
     - +25.3 / +13.8 / +6.8 ps
   * - IR drop
     - 0.252%
     - 0.143% (1.00 mV)
   * - DRC violations
     - 0
     - 0
   * - power, workload at TT
     - 7.86 mW
     - 8.04 mW
   * - coverage, lines and branches
     - 100%, 96.4%
     - 100%, 96.4%
   * - mutants, all and control
     - 96.7%, 90%
     - 96.7%, 90%

A run of the timing and layout groups on the tile resynthesized for the
FREEZE change, before the straps were widened, gave +25.4 ps of setup
slack, so the spread between these layouts is about 25 ps of placement
noise and the wider straps cost no setup time. The three survivors of the draw are in the delay line's clock-gate enables and
the sign history's valid reset; ``tb/README.rst`` lists them.
