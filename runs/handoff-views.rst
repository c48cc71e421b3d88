Top: hand-off views of the whole macro
======================================

The views were written by ``make handoff`` from the routed top of run top-8
and the tile of run tile-so-6 (commit c682395). The target took 21 to 38 s
on four threads beside other jobs. The first versions of the scripts were
tried on the layouts of runs top-7 and top-ctx-1, and the figures below
are from top-8.

Constraints
-----------

The top's constraints gained the tile's view mode, which leaves out the
port drivers and sets no case analysis. The functional, shift and flow
modes were written out with the file before and after the change, in
sessions with all three corners on the routed top of run top-7, and came
out the same line for line (1603, 1603 and 1601 lines).

Each mode of both levels is written by ``write_sdc`` after the routed
parasitics are read and the project's constraints are sourced with the tree
built, so the reference pins of the port budgets are chosen as in sign-off,
here with the slow, typical and fast corners loaded together. The written
files name the register that each level takes for ``clk`` and ``hclk``.
Sign-off picks its pin one corner at a time, so its pin can be another
register near the mean.

The written driving cells first named the slow corner's library, and a
session with only the fast libraries stopped at it::

  [ERROR STA-0115] set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120.

The library is now taken out of those lines, and the cell is found by name.
Every written SDC holds no ``source``, and read back alone at each corner it
gives no message and the same constraints when written again.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` gives VDD and VSS pins on M9
only, because the grid names its M9 straps as the supply pins, and blocks
M8 and M9 over the whole die. The abstract script therefore turns the M8
straps into supply pins and drops the grid's M8 and M9 shapes, in its own
session only, before it writes the LEF. The check against the routed DEF
and netlist gave::

  VDD: 30 shapes on M8, 26 shapes on M9
  VSS: 30 shapes on M8, 27 shapes on M9
  outline 270.864 x 274.320 um, 528 signal pins for 528 ports, 106 east, 88 north, 220 south, 114 west
  obstructions on M1 M2 M3 M4 M5 M6 M7

Each signal pin has the layer and rectangle of the DEF's pin, and each
supply shape is one of the DEF's pin rectangles or M8 stripes.

Parasitics
----------

The kit's rules (``rcx_patterns.rules``) hold one RC set, and the flow's
final report extracts it as model 0 of a process corner ``X``, with nothing
taken from the Liberty corner. An extraction of the routed top with model 0
in a session with only the fast libraries gave the flow's ``6_final.spef``
again, byte for byte apart from the date and version lines. The same file
is therefore written under each corner's name, for both levels, and the
target fails if the rules ever hold a second set.

Timing views
------------

Each corner's view is written in a session of its own, with the tiles by
their view of the same corner, the view mode of the constraints and the
top's extracted parasitics. In the same session the routed top's own figure
is taken for every port, edge and clock, from the paths that sign-off
times. At an input it is the data path less the capture clock's latency
plus the library's setup (or the latency less the data path plus the hold),
so that the input budget and its reference pin drop out. At an output it is
the arrival of the latest and earliest register-launched path. The view is
looked up at the same clock and port slews and at the 5 fF load plus the
capacitance that the view gives the pin.

The model's clock-to-output delays carry no derate, while its setup and
hold values carry the 5% of the session. An integrator's timer derates the
model's delays by the SDC's 5%, so the comparison does the same. Without
it, the outputs differed by up to 55.3 ps at the slow corner, about 5% of
their 1.13 ns.

Worst figure of each group at the slow corner, in ps, and the largest
difference of any port of the group:

.. list-table::
   :header-rows: 1

   * - group
     - figure
     - Liberty
     - routed top
     - difference
     - largest at a port
   * - ``adc_*``
     - setup / hold
     - -118.2 / 292.3
     - -118.2 / 292.3
     - 0.0 / 0.0
     - 0.0
   * - ``tx_*``
     - setup / hold
     - -103.7 / 303.6
     - -103.7 / 303.6
     - 0.0 / -0.0
     - 0.0
   * - ``err_*``
     - setup / hold
     - -118.5 / 304.0
     - -118.5 / 304.0
     - -0.0 / 0.0
     - 0.0
   * - AHB inputs
     - setup / hold
     - 510.9 / 35.5
     - 510.0 / 35.5
     - 0.9 / -0.0
     - 5.7
   * - ``scan_in`` on ``clk``
     - setup / hold
     - 54.1 / 307.8
     - 54.1 / 307.8
     - -0.0 / -0.0
     - 0.0
   * - ``scan_in[107]``
     - setup / hold
     - 443.7 / -324.6
     - 443.7 / -324.7
     - 0.0 / 0.0
     - 0.0
   * - ``out_*``
     - clock to output, max / min
     - 831.7 / 526.8
     - 831.0 / 527.1
     - 0.7 / -0.3
     - 1.1
   * - AHB outputs
     - clock to output, max / min
     - 641.6 / 243.7
     - 641.3 / 243.8
     - 0.3 / -0.1
     - 0.5
   * - ``scan_out`` on ``clk``
     - clock to output, max / min
     - 1029.5 / 548.7
     - 1029.1 / 548.7
     - 0.4 / -0.1
     - 1.1
   * - ``scan_out[107]``
     - clock to output, max / min
     - 1139.5 / 986.2
     - 1138.8 / 987.0
     - 0.7 / -0.7
     - 0.7

Apart from the AHB-Lite address-phase inputs, every port agrees within
1.1 ps at the slow corner, 0.9 ps at typical and 0.6 ps at fast. ``haddr``,
``hsize``, ``hwrite`` and ``hready`` differ by up to 5.7, 3.6 and 2.6 ps
there, the largest being the hold of ``hready``. The worst figure of each
group lies on the pessimistic side or agrees: setup, hold and the latest
clock to output read higher in the view, the earliest clock to output
lower. The paths behind the AHB differences end at the data-phase
registers of the AHB slave and were not traced further. The target fails
on a difference over 10 ps at any port, and the full tables are in
``build/handoff/work/compare_*.txt``.

Timed with the sign-off SDC's drivers instead, the routed top's figures
move by 7 to 23 ps against the view, because each port's BUFx2 and the one
on ``clk`` add their own delay. The view leaves those to the integrator's
timer, and the router's model came out the same whether or not the session
had the drivers.

Not compared
------------

- The view has setup and hold arcs on ``rst_n``, ``scan_en`` and
  ``test_mode``, which the routed top does not time against a clock
  (``rst_n`` has only its maximum delay).
- The view has 32 combinational arcs, from ``hresetn``, ``hwdata[12:8]``
  and ``test_mode`` to ``hrdata[16:0]``, ``hreadyout`` and ``hresp``. These
  are real paths of the routed top (``hwdata[8]`` to ``hresp`` through 14
  cells, met by 231.5 ps in the functional mode at the slow corner), but the
  comparison covers only register arcs.
- ``write_timing_model`` warned that it leaves out exceptions with ``-to``
  (the clock crossings) and that the tiles' ``sym_valid`` and ``sgn_valid``
  pins, and their ``scan_en`` and ``test_mode`` under case analysis, switch
  together in ways that a model cannot know.
- The views have not been read by a chip-level flow. The LEF and the three
  Liberty files read cleanly in a fresh session, and the GDS holds one top
  cell with 16 instances of a non-empty ``xtc_tile``.

Checks seen to fail
-------------------

- The abstract check exited 1 on the LEF as ``write_abstract_lef`` leaves
  it (supply pins on M9 only, obstructions on M1 to M9), on a copy with one
  pin moved by 2 nm and on a copy without ``hresp``.
- The comparison exited 1 with the slow view against the fast corner's
  figures (600.0 ps at ``scan_out[107]``), and with the port drivers in the
  routed figures (23.1 ps at ``haddr[8]``).
- The read-back failed on the driving cells' library name, as above, on a
  tile SDC with an unknown command added (exit 1) and on one with a port
  that matches nothing (a warning between the markers). The ``source``
  check failed on a copy with a ``source`` line, and the manifest step on
  an empty LEF.
