Runs
====

Each row is a run that decided something. Times are at SS with 5% OCV for
setup and at SS and FF for hold, from the flow's own reports with estimated
parasitics unless the stage is routed. Area is standard-cell area without
fill. The record named in the last column gives the paths and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - tile-24-1
     - a7336cf
     - xtc_tile
     - clock tree
     - +32.1
     - 0
     - +24.9 / +10.0
     - 0.099
     - not run
     - 13,059
     - 1,958.9
     - tile-taps24
   * - tile-28-1
     - dba3ef7
     - xtc_tile
     - placement
     - -19.3
     - -68.9
     - -9.4 / -10.6 (ideal)
     - 0.099
     - not run
     - 14,142
     - 2,025.8
     - tile-taps28
   * - tile-28-1
     - dba3ef7
     - xtc_tile
     - clock tree
     - +21.2
     - 0
     - +19.0 / +9.4
     -
     - not run
     - 14,338
     - 2,054.0
     - tile-taps28
   * - top-A
     - draft
     - xtc_top
     - placement (failed)
     - -4,958
     - -1,070,822
     - not run
     -
     - not run
     - 32,098
     - 3,754
     - top-placement
   * - top-D
     - draft
     - xtc_top
     - placement
     - +30.4
     - 0
     - not run
     -
     - not run
     - 12,881
     - 1,934
     - top-placement
   * - top-E
     - 3636569
     - xtc_top
     - placement
     - -51.0
     - -84.2
     - -0.1 (FF, ideal)
     -
     - not run
     - 13,040
     - 1,941
     - top-placement
   * - tile-28-2
     - 6376011
     - xtc_tile
     - placement
     - +43.5
     - 0
     - -10.3 / -9.4 (ideal)
     - not measured
     - not run
     - 14,643
     - not measured
     - not measured
   * - tile-28-2
     - 6376011
     - xtc_tile
     - clock tree
     - +39.0
     - 0
     - +24.2 / +10.1
     - not measured
     - not run
     - 14,685
     - not measured
     - tile-fanout-speed
   * - tile-so-3
     - d0e47ba
     - xtc_tile
     - sign-off (PASS)
     - +57.6
     - 0
     - +27.1 / +9.6
     - not measured
     - 0
     - not measured
     - not measured
     - tile-signoff
   * - top-K
     - c19f1e9
     - xtc_top
     - routed
     - +21.4
     - 0
     - +12.0 / +9.1
     - 0
     - 0
     - 16,874
     - 2,377.4
     - top-route
   * - top-3
     - 6376011
     - xtc_top
     - routed
     - +11.9
     - 0
     - +15.2 / +6.9
     - 0
     - 0
     - not measured
     - not measured
     - top-route
   * - top-4
     - 6e8d1db
     - xtc_top
     - routed
     - +62.5
     - 0
     - +23.8 / +2.9
     - 6 tracks
     - 9
     - 17,214
     - 2,406.3
     - top-route
   * - top-5
     - 42339de
     - xtc_top
     - routed
     - +24.4
     - 0
     - +23.9 / +6.1
     - 3 tracks
     - 1
     - 16,985
     - 2,402.8
     - top-route
   * - top-ir
     - 24f8617
     - xtc_top
     - layout checks (ir fails)
     - not run
     - not run
     - not run
     - not run
     - 0 on signals
     - 16,985
     - 2,402.8
     - top-ir
   * - tile-so-4
     - 6ad5044
     - xtc_tile
     - sign-off (PASS)
     - +49.0
     - 0
     - +19.4 / +4.4
     - not measured
     - 0
     - 14,710
     - not measured
     - tile-signoff
   * - top-6
     - 0f8e0a7
     - xtc_top
     - routed
     - +33.7
     - 0
     - +32.2 / +10.1
     - 1 track
     - 0
     - not recorded
     - not recorded
     - top-ir2
   * - top-7
     - 622dc5d
     - xtc_top
     - routed
     - +24.9
     - 0
     - +33.6 / +7.8
     - 2 tracks
     - 0
     - 16,777
     - 2,364.5
     - top-signoff
   * - tile-so-5
     - 622dc5d
     - xtc_tile
     - sign-off (PASS)
     - +35.8
     - 0
     - +25.3 / +6.8
     - 179 tracks
     - 0
     - 14,938
     - 2,160.0
     - tile-signoff
   * - top-so-1
     - cb45fd8
     - xtc_top
     - sign-off (PASS)
     - +28.5
     - 0
     - +30.3 / +6.9
     - 2 tracks
     - 0
     - 16,777
     - 2,364.5
     - top-signoff
   * - signoff-1
     - da62747
     - both
     - make signoff, clean checkout (PASS)
     - as tile-so-5 and top-so-1
     - 0
     - as tile-so-5 and top-so-1
     - 2 tracks
     - 0
     - 14,938 and 16,777
     - 2,160.0 and 2,364.5
     - top-signoff
   * - tile-ctx-1
     - 349b520, changes
     - xtc_tile
     - routed (failed in the top)
     - -
     - 0
     - -
     - -
     - 0
     - -
     - -
     - tile-context
   * - top-ctx-1
     - 349b520, changes
     - xtc_top
     - routed (failed)
     - -2.7
     - -2.7
     - +24.6 / +11.9
     - 0
     - 0
     - 17,460
     - 2,434.0
     - tile-context
   * - top-ctx-2
     - 349b520, changes
     - xtc_top
     - routed
     - +30.1
     - 0
     - +16.1 / -3.0
     - 0
     - 0
     - 16,930
     - -
     - tile-context
   * - top-ctx-2b
     - 349b520, changes
     - xtc_top
     - routed, hold margin 15 ps
     - +24.4
     - 0
     - +24.5 / +0.5
     - 0
     - 0
     - 16,782
     - -
     - tile-context
   * - tile-so-6
     - 4ab767f
     - xtc_tile
     - sign-off (PASS)
     - +36.8
     - 0
     - +30.6 / +8.5
     - 0
     - 0
     - 14,659
     - 2,143.1
     - tile-context
   * - top-8a
     - 4ab767f
     - xtc_top
     - routed, hold ECO
     - +38.9
     - 0
     - +32.4 / +11.6
     - 2 tracks
     - 0
     - 16,527
     - -
     - top-grt
   * - top-8b
     - bdba135
     - xtc_top
     - routed, hold ECO
     - +59.6
     - 0
     - +28.4 / +10.2
     - 0
     - 0
     - 16,677
     - -
     - top-grt
   * - top-so-2
     - bdba135
     - xtc_top
     - sign-off (FAIL: port buffers)
     - +61.1
     - 0
     - - / +9.3
     - 0
     - 0
     - 16,677
     - 2,356.9
     - tile-context
   * - top-8c
     - 7c69488
     - xtc_top
     - routed, hold ECO
     - +31.7
     - 0
     - +29.4 / +10.3
     - 0
     - 0
     - 16,845
     - -
     - tile-context
   * - top-so-3
     - 7c69488
     - xtc_top
     - sign-off (FAIL: port buffers)
     - -
     - -
     - -
     - 0
     - -
     - 16,845
     - -
     - tile-context
   * - top-8
     - c682395
     - xtc_top
     - routed, hold ECO
     - +28.5
     - 0
     - +27.4 / +10.6
     - 0
     - 0
     - 16,977
     - 2,387.1
     - tile-context
   * - top-so-4
     - c682395
     - xtc_top
     - sign-off (PASS)
     - +34.9
     - 0
     - +27.0 / +10.6
     - 0
     - 0
     - 16,977
     - 2,387.1
     - tile-context
   * - drc-seed-1
     - c682395
     - xtc_top
     - DRC, seed 1 (PASS)
     - -
     - -
     - -
     - -
     - 0
     - 16,977
     - -
     - top-drc
   * - drc-seed-2
     - c682395
     - xtc_top
     - DRC, seed 2 (PASS)
     - -
     - -
     - -
     - -
     - 0
     - 16,977
     - -
     - top-drc
   * - drc-seed-3
     - c682395
     - xtc_top
     - DRC, seed 3 (PASS)
     - -
     - -
     - -
     - -
     - 0
     - 16,977
     - -
     - top-drc
   * - signoff-2
     - 1485f1d
     - both
     - make signoff --release, clean checkout (PASS)
     - +36.8 and +34.9
     - 0
     - +30.6 / +8.5 and +27.0 / +10.6
     - 0
     - 0
     - 14,659 and 16,977
     - 2,143.1 and 2,387.1
     - release
   * - eco-trial
     - before 2221678
     - xtc_top
     - release 1.1 change with the first patcher, a scratch trial on the
       routed top (rejected: replaced mailbox logic, 120 cells removed)
     - +28.6
     - 0
     - - / +10.6
     - -
     - 0 markers
     - 118 added, 120 removed
     - -
     - top-eco-1.1
   * - eco-1
     - b28bab8
     - xtc_top
     - release 1.1 change, hold ECO, finishing
     - +28.5
     - 0
     - +27.1 / +10.5
     - 0 markers
     - 0
     - 16,998
     - 2,389.3
     - top-eco-1.1
   * - eco-try-1
     - 2221678
     - xtc_top
     - sign-off of the change without function and decks (FAIL: frozen)
     - +34.9
     - 0
     - - / +10.4
     - -
     - -
     - 16,998
     - 2,389.3
     - top-eco-1.1
   * - eco-so-1
     - 9d9d5f8
     - xtc_top
     - whole sign-off of the change, recorded (PASS)
     - +34.9
     - 0
     - +26.5 / +10.4
     - -
     - 0
     - 16,998
     - 2,389.3
     - top-eco-1.1
   * - signoff-3
     - a78cf48
     - all three
     - make signoff --release, clean checkout, release 1.1 (PASS)
     - +36.8, +34.9 and +34.9
     - 0
     - +10.6 and +10.4 at FF on the tops
     - 0
     - 0
     - 14,659, 16,977 and 16,998
     - 2,143.1, 2,387.1 and 2,389.3
     - release
   * - base-tile-so-1
     - ec58c34
     - xtc_tile
     - whole sign-off of release 1.1 built from the mainline, layout tile-8 (FAIL on the power goal, 8.1133 mW, and the record)
     - +36.8
     - 0
     - +8.5 at FF
     - -
     - 0
     - 14,659
     - 2,143.1
     - power-1.2
   * - base-top-so-1
     - ec58c34
     - xtc_top
     - whole sign-off of release 1.1 built from the mainline (FAIL on the power goal, 142.89 mW, the record and the level check)
     - +45.1
     - 0
     - +31.5 / +8.9
     - 0
     - 0
     - 17,006
     - -
     - power-1.2
   * - t1
     - d2bfcdd, working tree
     - xtc_tile
     - routed, power pricing (M1); 7.8144 mW
     - +39.6
     - 0
     - +9.2 at FF
     - -
     - not run
     - -
     - -
     - power-1.2
   * - t2
     - d2bfcdd, working tree
     - xtc_tile
     - routed, M1 without routability-driven placement; estimate 8.06 mW (dropped)
     - +38.3
     - 0
     - +10.0 at FF
     - -
     - not run
     - -
     - -
     - power-1.2
   * - t3
     - d2bfcdd, working tree
     - xtc_tile
     - routed, M1 and clusters of 30 (M4); estimate 7.87 mW
     - +42.4
     - 0
     - +9.4 at FF
     - -
     - not run
     - -
     - -
     - power-1.2
   * - t4
     - d2bfcdd, working tree
     - xtc_tile
     - routed, M1 and gated adaptation terms (M2); 7.1971 mW
     - +33.9
     - 0
     - +6.5 at FF
     - -
     - not run
     - -
     - -
     - power-1.2
   * - t5
     - d2bfcdd, working tree
     - xtc_tile
     - routed, M1, M2 and M4; estimate 6.91 mW
     - +41.1
     - 0
     - +6.6 at FF
     - -
     - not run
     - -
     - -
     - power-1.2
   * - a2
     - 2470834
     - xtc_tile
     - routed, as t5 with 740 ps outside psum; 7.2458 mW (dropped)
     - +37.9
     - 0
     - +7.6 at FF
     - -
     - not run
     - -
     - -
     - power-1.2
   * - tile-so-8
     - 9ffe822
     - xtc_tile
     - whole sign-off of tile-9, recorded (PASS); 7.0741 mW
     - +41.1
     - 0
     - +6.6 at FF
     - -
     - 0
     - 14,721
     - -
     - power-1.2
   * - top-so-5
     - 9ffe822
     - xtc_top
     - whole sign-off of top-9, recorded (PASS); 125.93 mW
     - +23.7
     - 0
     - +10.1 at FF
     - 0
     - 0
     - 18,816
     - 2,522.0
     - power-1.2
   * - drc12-seed-1
     - 9ffe822
     - xtc_top
     - DRC, seed 1, layout top-9 (PASS)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - top-drc
   * - drc12-seed-2
     - 9ffe822
     - xtc_top
     - DRC, seed 2, layout top-9 (PASS)
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - top-drc
   * - signoff-4
     - ecd5024
     - both
     - make signoff --release, clean checkout, release 1.2 (PASS); 7.0741 and 125.93 mW
     - +41.1 and +23.7
     - 0
     - +6.6 and +10.1 at FF
     - 0
     - 0
     - 14,721 and 18,816
     - -
     - release
   * - an909
     - 0388bb5
     - xtc_top
     - flat timing of release 1.2's routed layout at 909 and 1000 ps (analysis)
     - -70.0 at 909 ps (err_*), +21.0 at 1000 ps
     - -
     - +25.3 / +10.5
     - -
     - -
     - -
     - -
     - grade-1.3
   * - a1
     - 0ad3cbb+
     - xtc_tile
     - routed, built at 909 ps with SLVT open to repair; 7.4316 mW at 1.0 GHz
     - +56.8 at 909 (sign-off)
     - 0
     - - / +7.1
     - -
     - -
     - 14,954
     - -
     - grade-1.3
   * - top-a1
     - 0ad3cbb+
     - xtc_top
     - routed on a1, built at 909 ps; own cells 13.185 mW
     - +16.9 at 909 (sign-off)
     - 0
     - - / +9.1
     - -
     - -
     - 17,527
     - -
     - grade-1.3
   * - a2
     - 0ad3cbb+
     - xtc_tile
     - routed, a1 with a power recovery call that changed nothing
     - +28.9 at 909 (sign-off)
     - 0
     - - / +6.9
     - -
     - -
     - -
     - -
     - grade-1.3
   * - a3
     - 0ad3cbb+
     - xtc_tile
     - routed, no SLVT in registers, gates, tree; repair 30 ps short; 7.3950 mW
     - +25.0 at 909 (sign-off)
     - 0
     - - / +7.8
     - -
     - -
     - 14,882
     - -
     - grade-1.3
   * - a4
     - 0122485+
     - xtc_tile
     - routed for 1.0 GHz, SLVT loaded and barred, grade ECO; 7.1969 mW
     - +14.0 at 909, +105.0 at 1000
     - 0
     - - / +9.6
     - -
     - -
     - 14,741
     - -
     - grade-1.3
   * - top-a4
     - 0122485+
     - xtc_top
     - routed on a4 with the retimed row sum, grade and hold ECOs; own 12.552 mW
     - +10.5 at 909, +101.5 at 1000
     - 0
     - - / +10.4
     - -
     - -
     - -
     - -
     - grade-1.3
   * - a5
     - 0122485+
     - xtc_tile
     - routed as release 1.2, grade ECO with RVT recovery (5 ps aim); 7.0969 mW
     - +4.1 at 909, +95.1 at 1000
     - 0
     - - / +6.6
     - -
     - -
     - 14,721
     - -
     - grade-1.3
   * - top-a5
     - 0122485+
     - xtc_top
     - routed on a5, grade ECO with RVT recovery (5 ps aim)
     - -1.7 at 909 (cfg_sel), FAIL
     - -
     - -
     - -
     - -
     - -
     - -
     - grade-1.3
   * - tile-10
     - 450b783
     - xtc_tile
     - routed, grade ECO (10 ps aim): 380 cells to SLVT, 1,201 to RVT
     - +10.0 at 909 (ECO's extraction)
     - 0
     - +7.5 (ECO)
     - 0
     - 0
     - 14,721
     - 2,153.9
     - grade-1.3
   * - top-10
     - 450b783
     - xtc_top
     - routed on tile-10, grade ECO (15 ps aim): 28 to SLVT, 1,152 to RVT; hold ECO 74 buffers
     - +15.1 at 909 (ECO's extraction)
     - 0
     - +10.5 FF (ECO)
     - 0
     - 0
     - -
     - -
     - grade-1.3
   * - tile-so-9
     - 450b783
     - xtc_tile
     - sign-off at 1.0 GHz, layout tile-10, recorded (PASS); 7.1049 mW
     - +108.0
     - 0
     - +6.6 at FF
     - -
     - 0
     - 14,721
     - 2,153.9
     - grade-1.3
   * - tile1100-so-1
     - 450b783
     - xtc_tile_1100
     - sign-off at 0.909 ns, layout tile-10, recorded (OPEN: power goal at 0.909 ns, 7.7116 mW, pending)
     - +17.0
     - 0
     - +6.6 at FF
     - -
     - 0
     - 14,721
     - 2,153.9
     - grade-1.3
   * - top-so-6a
     - b32be77
     - xtc_top
     - sign-off at 1.0 GHz, layout top-10 (FAIL: counted each tile at the grade run's 7.71 mW, 135.63 mW)
     - +106.9
     - 0
     - +6.6 at FF
     - -
     - 0
     - 17,340
     - 2,403.4
     - grade-1.3
   * - top-so-6
     - c2b6010
     - xtc_top
     - sign-off at 1.0 GHz, layout top-10, recorded (PASS); 125.92 mW, own 12.24 mW
     - +106.9
     - 0
     - +6.6 at FF
     - -
     - 0
     - 17,340
     - 2,403.4
     - grade-1.3
   * - top1100-so-1
     - c2b6010
     - xtc_top_1100
     - sign-off at 0.909 ns, layout top-10, recorded (OPEN: power goal, 136.79 mW, and the tile's level)
     - +15.9
     - 0
     - +6.6 at FF
     - -
     - 0
     - 17,340
     - 2,403.4
     - grade-1.3
   * - signoff-5
     - e6b19d5
     - all four
     - make signoff --release, clean checkout, release 1.3: xtc_tile and xtc_top PASS, the grade levels OPEN on their power goals at 0.909 ns; 1 h 6 min
     - +108.0 and +106.9 at 1.0 ns; +17.0 and +15.9 at 0.909 ns
     - 0
     - +6.6 and +6.6 at FF
     - 0
     - 0
     - 14,721 and 17,340
     - -
     - release
   * - tile1100-so-2
     - 920ac50
     - xtc_tile_1100
     - sign-off at 0.909 ns under the limits of release 1.4 (goal 8.03 mW), layout tile-10, recorded (PASS); 7.7116 mW
     - +17.0
     - 0
     - +6.6 at FF
     - -
     - 0
     - 14,721
     - 2,153.9
     - grade-1.3
   * - top1100-so-2
     - 920ac50
     - xtc_top_1100
     - sign-off at 0.909 ns under the limits of release 1.4 (goal 140.8 mW), layout top-10, recorded (PASS); 136.79 mW
     - +15.9
     - 0
     - +6.6 at FF
     - -
     - 0
     - 17,340
     - 2,403.4
     - grade-1.3
   * - wide-1
     - 70326fb
     - xtc_tile_wide, xtc_top_wide
     - routed, the plan as reviewed; tile ECO 3,134 cells to RVT, top ECO 1,206 to RVT and 114 hold buffers
     - flat -2.1 (out_data[83]), FAIL
     - -
     - flat +7.5 FF (wide-2's tile)
     - 537 before rerouting (tile), 0 (top)
     - 0
     - -
     - -
     - wide-1.4
   * - wide-2
     - 23357c4
     - xtc_top_wide
     - routed on wide-1's tile, port buffers in their pin's strip; ECO 981 to RVT, 21 hold buffers; clock 530.1 / 62.7 ps at SS
     - flat +15.0 (stage 8)
     - 0
     - +30.4 / +7.5 (flat)
     - 0
     - 0
     - -
     - -
     - wide-1.4
   * - tile-wide-so-1
     - 23357c4
     - xtc_tile_wide
     - sign-off, layout wide-1 (ERROR: no synthesized netlist in the wide tile's folder); slack, power 7.2007 mW and IR passed
     - +15.2
     - 0
     - +7.7 at FF
     - -
     - -
     - 14,978
     - 2,175.6
     - wide-1.4
   * - wide-3
     - 23357c4+
     - xtc_top_wide
     - routed, channels west of columns 2 and 3 at 4.320 um; power check alone 128.25 mW; clock 548.2 / 93.9 ps at SS
     - flat +15.6 (stage 8)
     - 0
     - +30.4 / +9.6 (flat)
     - 0
     - 0
     - -
     - -
     - wide-1.4
   * - tile-wide-so-2
     - 23357c4+
     - xtc_tile_wide
     - sign-off, tile of wide-1 rebuilt, recorded (PASS); 7.2007 mW, IR 0.138%
     - +15.2
     - 0
     - +7.7 at FF
     - -
     - 0
     - 14,978
     - 2,175.6
     - wide-1.4
   * - wide-4
     - 23357c4+
     - xtc_tile_wide, xtc_top_wide
     - routed, price of power doubled in the router; tile 7.2890 mW (tile-wide-so-4), macro 129.6 mW
     - flat +15.1 (stage 8)
     - 0
     - +33.5 / +10.5 (flat)
     - 0
     - 0
     - -
     - -
     - wide-1.4
   * - wide-5
     - 23357c4+
     - xtc_top_wide
     - routed, twice the spacing on 2,388 partial-sum nets; top's own cells 13.01 mW
     - flat +15.5 (stage 8)
     - 0
     - +30.4 / +8.8 (flat)
     - 0
     - 0
     - -
     - -
     - wide-1.4
   * - tile-wide-so-3
     - 3a90d33
     - xtc_tile_wide
     - sign-off, layout wide-1 rebuilt from the final scripts, recorded (PASS); 7.2007 mW, IR 0.138%
     - +15.2
     - 0
     - +7.7 at FF
     - -
     - 0
     - 14,978
     - 2,175.6
     - wide-1.4
   * - top-wide-so-1
     - 3a90d33
     - xtc_top_wide
     - sign-off, layout wide-2 rebuilt, recorded; 128.10 mW over the goal of 128.0 mW (pending row); the machine was replaced before its report was read, so its IR figure and verdict come from the release run
     - +19.8
     - 0
     - +6.3
     - -
     - -
     - -
     - 2,515.1 (own)
     - wide-1.4
   * - signoff-6
     - 24a8465
     - all six
     - make signoff --release, clean checkout, first run of release 1.4: five levels as in signoff-7, xtc_top_wide FAIL on the RTL check (residual registers unpaired) and OPEN on its power goal; 2 h 1 min, exit 2
     - +15.2 and +19.8 (wide)
     - 0
     - +7.7 and +6.3 at FF (wide)
     - 0
     - 0
     - 14,978 and 17,807 (wide)
     - -
     - release, wide-1.4
   * - top-wide-rtl-1
     - bc40419
     - xtc_top_wide
     - the sign-off's RTL check alone (--only rtl) on signoff-6's layout with the residual registers listed as retimed: PASS, 96 of 7,937 points on random cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - wide-1.4
   * - signoff-7
     - bc40419
     - all six
     - make signoff --release, clean checkout, release 1.4: the four square levels and xtc_tile_wide PASS, xtc_top_wide OPEN on its power goal alone (128.10 mW); 2 h 23 min beside a CI trial
     - +108.0, +106.9, +17.0, +15.9, +15.2, +19.8
     - 0
     - +6.6, +6.6, +7.7, +6.3 at FF
     - 0
     - 0
     - 14,721, 17,340, 14,978, 17,807
     - -
     - release
   * - top-11
     - 037d9ca
     - xtc_top
     - routed on tile-10 from the RTL of release 1.5; grade ECO: 58 to SLVT, 1,881 to RVT; hold ECO 29 buffers; clock 568.2 / 68.5 ps at SS
     - +15.1 at 909 (ECO's extraction); flat +82.6 at 1000, +9.8 at 909
     - 0
     - +29.4 / +10.9 (flat)
     - 0
     - 0
     - 19,742
     - 2,523.0
     - core-reset-1.5
   * - wide-6
     - 037d9ca
     - xtc_top_wide
     - routed on wide-1's tile from the RTL of release 1.5; ECO 1,445 to RVT, 48 hold buffers; clock 537.1 / 62.3 ps at SS
     - flat +15.0 (stage 8)
     - 0
     - +22.6 / +9.6 (flat)
     - 0
     - 0
     - 17,950
     - 2,513.5
     - core-reset-1.5
   * - tile-so-10
     - 3a08cb5
     - xtc_tile
     - sign-off at 1.0 GHz on the rebuilt tile-10, record compared (PASS)
     - +108.0
     - 0
     - +6.6 at FF
     - -
     - 0
     - 14,721
     - -
     - core-reset-1.5
   * - top-so-7
     - 3a08cb5
     - xtc_top
     - sign-off at 1.0 GHz, layout top-11, recorded (PASS); 126.45 mW, own 12.77 mW; IR 1.376%
     - +100.1
     - 0
     - +11.1 at FF
     - -
     - 0
     - 19,742
     - 2,523.0
     - core-reset-1.5
   * - top1100-so-3
     - 3a08cb5
     - xtc_top_1100
     - sign-off at 0.909 ns, layout top-11, recorded, run before xtc_tile_1100 in this build: FAIL on power, IR, levels and goals for want of the tile's report; not counted
     - +9.1
     - 0
     - +11.1 at FF
     - -
     - 0
     - -
     - -
     - core-reset-1.5
   * - tile-wide-so-4
     - 3a08cb5
     - xtc_tile_wide
     - sign-off on the rebuilt wide-1 (PASS), figures of tile-wide-so-3
     - +15.2
     - 0
     - +7.7 at FF
     - -
     - 0
     - 14,978
     - -
     - core-reset-1.5
   * - top-wide-so-2
     - 3a08cb5
     - xtc_top_wide
     - sign-off, layout wide-6, recorded; FAIL on goals alone: the pending power row no longer failed (127.94 mW against 128.0 mW), and the row was removed; IR 1.882%
     - +17.8
     - 0
     - +10.5 at FF
     - -
     - 0
     - 17,950
     - 2,513.5
     - core-reset-1.5
   * - tile1100-so-3
     - 3a08cb5
     - xtc_tile_1100
     - sign-off at 0.909 ns on the rebuilt tile-10 (PASS), figures of tile1100-so-2
     - +17.0
     - 0
     - +6.6 at FF
     - -
     - 0
     - 14,721
     - -
     - core-reset-1.5
   * - top1100-so-4
     - 3a08cb5
     - xtc_top_1100
     - sign-off at 0.909 ns, layout top-11, recorded (PASS); 137.36 mW against 140.8 mW
     - +9.1
     - 0
     - +11.1 at FF
     - -
     - 0
     - 19,742
     - 2,523.0
     - core-reset-1.5
   * - signoff-8
     - 0591ba3
     - all six
     - make signoff --release, clean checkout, release 1.5: every level PASS under the release bars, make signoff exit 0; 1 h 33 min beside a CI trial
     - +108.0, +100.1, +17.0, +9.1, +15.2, +17.8
     - 0
     - +6.6, +11.1, +7.7, +10.5 at FF
     - 0
     - 0
     - 14,721, 19,742, 14,978, 17,950
     - -
     - release, core-reset-1.5

Runs marked draft used the top's RTL while it was being written, before it
was first committed.
