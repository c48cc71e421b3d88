Tile: constraints against flat timing
=====================================

On the layout of run top-7 three analyses of the same routed design
disagreed: the tile's own sign-off gave +35.8 ps of setup at SS and +6.8 ps
of hold at FF, the top on the tile's timing views +28.5 and +6.9 ps, and
flat timing of both routed netlists +21.8 and +3.0 ps. This record finds
the causes, puts them into the tile's constraints, and re-closes both
levels.

Causes
------

Extraction. The worst flat setup path runs inside tile ``g_victim[2].g_aggressor[3]``, from
``u_delay_line.slot[12].stored_code[2]`` to
``u_phase0.u_compress.stage4_bits[60]``. Timed with the tile alone, its own
constraints and the router's extraction of the tile (the file that flat
timing and the views read), the same path gives +21.8 ps, exactly the flat
figure. With the sign-off command's extraction of the same layout it gives
+33.5 ps. Both extractions use the kit's rules and the same via
resistances, yet the router's gives a median of 14% more capacitance per
net over the tile's 17,250 nets (17.51 pF against 15.98 pF in all). The
tile's constraints were not kinder than its context on this path: the
sign-off's extraction was.

Clock pin. The top drives each tile's ``clk`` from a BUFx2 at the end of
its H-tree, with 32.6 to 36.5 ps of transition at SS and 16.6 to 18.4 ps at
FF over the 16 copies. The tile's constraints give ``clk`` the same BUFx2
as a driver, which gives 37.8 ps at SS, so the tile alone was not kinder
here. The timing views are indexed by the clock pin's transition.

Input transitions and output loads. The channel repeaters give the tile's
data inputs up to 70.3 ps of transition at SS (``sym_data[2]`` of tile
``g_victim[2].g_aggressor[2]``), against about 20 ps from the BUFx2 driver of the tile's
constraints, and the tile's outputs see up to 8.0 fF, against the 5 fF of
the constraints. The tile's port paths keep over 100 ps of setup in every
analysis, so the transitions change no result. The load is now 8 fF.

Hold into a tile. The flat hold of +3.0 ps at FF was on ``scan_in`` ports
to the first flop of a tile's chain, where the top on the views gave
+7.2 ps. The port budgets count from the mean clock arrival at the
registers. With the tiles as macros that mean takes the top's own
registers alone, and in flat timing it also takes the tiles' 23,488
registers, which moves the reference of every port budget 4.9 ps earlier at
FF on this layout (and later at SS). The paths themselves agree, within
the view's own error. This is a property of the flat check, not of the
tile's constraints; flat timing is kept as the stricter analysis.

Fixes
-----

The tile's constraints now hold 15 ps of setup and 1 ps of hold beyond the
top's uncertainties (45 and 9 ps), to cover the difference between the two
extractions, and load the outputs with 8 fF. The views are still written
without drivers. The first attempt replaced the input drivers by the
transitions seen in the top; it failed twice. On ``clk`` the tile's clock
tree, built with no driver, left 15.9 fF on the tile's clock pin (4.5 fF
before), and the top's BUFx2 delay buffers then gave 89.8 ps of transition
at SS: the re-closed top (run top-ctx-1) missed setup by 2.7 ps on a path
out of a tile and its clock skew rose to 105 ps. On the data inputs the
sign-off's sdc check failed, because it requires a driving cell on every
input::

  FAIL  sdc          18 of 20 items passed
        fail driver/func: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 45 more: no set_driving_cell for both edges, min and max

The BUFx2 drivers are therefore kept on every input.

With the tile re-closed, the top's global-route hold repair left -3.0 ps at
FF on ``err_sign[4]`` to ``u_east_error.input_sign[4]`` after extraction
(run top-ctx-2). A top with a 15 ps hold margin in the flow instead of 10
(run top-ctx-2b) ended at +0.5 ps there and lost 5.7 ps of setup, so the
margin stayed at 10 and a hold ECO stage on the routed database was added
(``flow/xtc_top/eco.tcl``): it extracts the routed wires, repairs hold to
10 ps with the placed cells locked, and routes the changed nets again.

Results
-------

Runs: tile-8 (commit 4ab767f) is the tile re-closed with the final
constraints and tile-so-6 its sign-off. Top-8a (same commit) is the top
re-closed on it with the hold ECO; top-8b (commit bdba135) added the
narrower tile stacks of the record Top: global-route overflow, and its
sign-off, top-so-2, failed only the electrical check on five unbuffered
address inputs. Top-8c (commit 7c69488) buffered the inputs that port
buffering had passed by, and its sign-off, top-so-3, still found three
whose buffers timing repair had removed. Top-8 (commit c682395) keeps
them, and top-so-4 is its sign-off. Top-7 and tile-so-5 are the layout
before. Flow and flat figures use the router's
extraction, sign-off figures the sign-off command's own.

.. list-table::
   :header-rows: 1

   * - figure
     - before (tile-so-5, top-so-1, top-7)
     - after (tile-so-6, top-so-4, top-8)
   * - tile sign-off, setup SS / hold FF
     - +35.8 / +6.8 ps (30 ps uncertainty)
     - +36.8 / +8.5 ps (45 ps uncertainty)
   * - top sign-off on the tile's views, setup SS / hold FF
     - +28.5 / +6.9 ps
     - +34.9 / +10.6 ps
   * - top flow report on the views, setup SS / hold SS / hold FF
     - +24.9 / +33.6 / +7.8 ps
     - +28.5 / +27.4 / +10.6 ps
   * - flat timing, setup SS / hold SS / hold FF
     - +21.8 / +25.5 / +3.0 ps
     - +28.2 / +27.4 / +10.6 ps
   * - clock insertion / skew over the array, SS
     - 523.3 / 68.2 ps
     - 518.6 / 77.8 ps

Hierarchical against flat slack on the worst ten flat paths of each group
(``make top-hier-flat``, router's extraction in every analysis). A
positive difference is optimism of the hierarchical analysis. Before, on
the layout of top-7:

.. list-table::
   :header-rows: 1

   * - check
     - group
     - flat (ps)
     - hierarchical analysis
     - its slack (ps)
     - difference (ps)
   * - setup at SS
     - inside a tile
     - +21.8 to +21.8
     - tile alone
     - +21.8 to +21.8
     - +0.0 to +0.0
   * - setup at SS
     - into a tile
     - +105.2 to +189.3
     - top, tile Liberty
     - +105.5 to +222.6
     - -0.3 to +33.3
   * - setup at SS
     - into a tile
     - +105.2 to +189.3
     - tile alone
     - +85.1 to +214.2
     - -73.1 to +106.0
   * - setup at SS
     - out of a tile
     - +26.1 to +59.8
     - top, tile Liberty
     - +24.9 to +58.7
     - -1.2 to -1.1
   * - setup at SS
     - top only
     - +32.7 to +53.2
     - top, tile Liberty
     - +32.7 to +53.2
     - +0.0 to +0.0
   * - hold at SS
     - inside a tile
     - +25.5 to +25.5
     - tile alone
     - +25.5 to +25.5
     - +0.0 to +0.0
   * - hold at SS
     - into a tile
     - +51.7 to +69.2
     - top, tile Liberty
     - +23.7 to +41.1
     - -28.2 to -28.0
   * - hold at SS
     - into a tile
     - +51.7 to +69.2
     - tile alone
     - +38.1 to +57.2
     - -31.1 to +3.0
   * - hold at SS
     - out of a tile
     - +118.6 to +137.0
     - top, tile Liberty
     - +119.2 to +170.4
     - +0.4 to +33.4
   * - hold at SS
     - top only
     - +33.6 to +45.0
     - top, tile Liberty
     - +33.6 to +45.0
     - +0.0 to +0.0
   * - hold at FF
     - inside a tile
     - +10.3 to +10.3
     - tile alone
     - +10.3 to +10.3
     - +0.0 to +0.0
   * - hold at FF
     - into a tile
     - +3.0 to +12.0
     - top, tile Liberty
     - +7.2 to +16.5
     - +4.2 to +4.5
   * - hold at FF
     - into a tile
     - +3.0 to +12.0
     - tile alone
     - +10.3 to +18.9
     - -0.2 to +15.9
   * - hold at FF
     - out of a tile
     - +29.6 to +42.9
     - top, tile Liberty
     - +30.1 to +43.4
     - +0.4 to +0.5
   * - hold at FF
     - top only
     - +7.8 to +12.5
     - top, tile Liberty
     - +7.8 to +17.3
     - +0.0 to +4.8

After, on the layout of top-8:

.. list-table::
   :header-rows: 1

   * - check
     - group
     - flat (ps)
     - hierarchical analysis
     - its slack (ps)
     - difference (ps)
   * - setup at SS
     - inside a tile
     - +40.5 to +40.5
     - tile alone
     - +25.5 to +25.5
     - -15.0 to -15.0
   * - setup at SS
     - into a tile
     - +185.8 to +222.7
     - top, tile Liberty
     - +186.5 to +259.8
     - -1.1 to +62.1
   * - setup at SS
     - into a tile
     - +185.8 to +222.7
     - tile alone
     - +110.6 to +195.8
     - -109.1 to -1.9
   * - setup at SS
     - out of a tile
     - +32.1 to +64.9
     - top, tile Liberty
     - +30.6 to +63.5
     - -1.6 to -1.4
   * - setup at SS
     - top only
     - +28.2 to +41.1
     - top, tile Liberty
     - +28.5 to +89.7
     - +0.0 to +61.5
   * - hold at SS
     - inside a tile
     - +31.8 to +31.8
     - tile alone
     - +30.8 to +30.8
     - -1.0 to -1.0
   * - hold at SS
     - into a tile
     - +113.1 to +125.1
     - top, tile Liberty
     - +62.5 to +120.1
     - -50.6 to -1.1
   * - hold at SS
     - into a tile
     - +113.1 to +125.1
     - tile alone
     - +45.0 to +82.7
     - -80.1 to -38.5
   * - hold at SS
     - out of a tile
     - +90.2 to +116.1
     - top, tile Liberty
     - +152.3 to +178.3
     - +62.1 to +69.5
   * - hold at SS
     - top only
     - +27.4 to +40.5
     - top, tile Liberty
     - +27.4 to +40.5
     - +0.0 to +0.0
   * - hold at FF
     - inside a tile
     - +10.7 to +10.7
     - tile alone
     - +9.7 to +9.7
     - -1.0 to -1.0
   * - hold at FF
     - into a tile
     - +38.5 to +44.9
     - top, tile Liberty
     - +20.3 to +26.3
     - -18.6 to -18.2
   * - hold at FF
     - into a tile
     - +38.5 to +44.9
     - tile alone
     - +15.3 to +21.3
     - -29.5 to -17.1
   * - hold at FF
     - out of a tile
     - +42.1 to +48.0
     - top, tile Liberty
     - +42.9 to +77.0
     - +0.7 to +30.9
   * - hold at FF
     - top only
     - +10.6 to +12.7
     - top, tile Liberty
     - +10.6 to +12.7
     - +0.0 to +0.0

Inside a tile the tile alone now reads 15 ps of setup and 1 ps of hold
below flat timing on the router's extraction, and its sign-off on the
sign-off extraction (+36.8 ps) stays below flat timing inside a tile
(+40.5 ps). On
paths between registers into and out of a tile the views read at most
0.8 ps more slack than flat timing (setup into a tile at SS, hold out of a
tile at FF), which the top's 10 ps hold margin and its setup slack cover.
The larger positive differences, up to 69.5 ps, are all on paths from or
to top-level ports (``scan_in``, ``scan_out`` and the top's own port
paths), where flat timing counts the tiles' registers in the mean clock
arrival of the port budgets, as described above, and so reads less slack
than sign-off. Flat hold at FF rose from +3.0 to
+10.6 ps, and flat setup at SS from +21.8 to +28.2 ps.

Not checked: the shift mode was not compared, and the comparison takes the
worst flat paths of each group, not the worst hierarchical ones.
