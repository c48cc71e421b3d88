Registered AHB-Lite responses
=============================

Release 1.1 drives ``hreadyout`` and ``hresp`` from registers of ``hclk``
and decides a write of MB_CMD in a wait cycle, so that no input port of the
macro reaches ``hreadyout``, ``hresp`` or ``hrdata`` within a cycle, except
``test_mode``, which masks CORE_NOT_READY (``hrdata[3]``). The
interface, section AHB-Lite slave, gives the behaviour at the ports. This
document gives the change inside the slave ``xtc_top_ahb``, how it is
applied to the routed top of release 1.0, and how the result is checked.
Nothing else in the top and nothing in the tile changes.

From release 1.2 the slave of this document is part of the RTL, and the
mainline builds and signs off the top from its sources. The patches, the
ECO stage, its sign-off configuration and its scripts (``eco/``,
``flow/xtc_top_eco.mk``, ``signoff/xtc_top_eco.toml``,
``scripts/eco_patch.py``, ``scripts/eco_frozen.py``) stay at release 1.1's
commit a78cf48, where they rebuild release 1.1. The sections below are the
method for the next functional ECO on a routed top.

Slave
-----

The address-phase registers stay as they are. Three response registers
take the place of the second-ERROR-cycle flag.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - register
     - reset
     - meaning
   * - ``data_valid``, ``data_write``, ``data_address``,
       ``data_address_error``
     - 0
     - the transfer whose address phase was sampled last, loaded at an edge
       with ``hready`` high (unchanged)
   * - ``response_ready``
     - 1
     - drives ``hreadyout``
   * - ``response_error``
     - 0
     - drives ``hresp``
   * - ``command_wait``
     - 0
     - a write of MB_CMD is in its wait cycle
   * - ``error_second``
     -
     - removed; the second ERROR cycle is ``response_ready`` and
       ``response_error`` both high

At each rising edge of ``hclk`` the first case that holds sets the
response registers:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - next ``response_ready``, ``response_error``, ``command_wait``
   * - ``hresetn`` low
     - 1, 0, 0
   * - ``command_wait``: the write of MB_CMD is refused (BUSY,
       CORE_NOT_READY, or TARGET above 16 in ``hwdata``)
     - 0, 1, 0 (first ERROR cycle)
   * - ``command_wait``: the write is accepted
     - 1, 0, 0, and the command starts
   * - ``response_ready`` low (first ERROR cycle)
     - 1, 1, 0
   * - ``hready`` high and a transfer with an address error
     - 0, 1, 0
   * - ``hready`` high and a write of MB_CMD
     - 0, 0, 1
   * - otherwise
     - 1, 0, 0

A command starts, as in release 1.0, at the edge that ends the first
cycle of the data phase, now the wait cycle, so the mailbox fabric sees
``command_start`` at the same edge as before for an accepted write. Writes
of MB_WDATA and MB_STATUS are taken at the end of their one-cycle data
phase as before. The read data multiplexer is selected by ``data_valid``,
``data_write``, ``data_address_error`` and ``data_address`` alone, so
``hresetn`` no longer reaches ``hrdata`` within a cycle.

Change as an ECO
----------------

The RTL, bench and scripts of release 1.0 stay as they are, so ``make``
still builds the release 1.0 database. ``eco/`` holds the change as
patches: ``eco/rtl.patch`` for the slave and ``eco/bench.patch`` for the
bench, the reference model and the bench's list of runs. ``make eco-source``
applies them to a copy of the sources in ``build/eco/src``.

The ECO stage takes the routed and filled top of release 1.0, after its
hold repair (``6_final.odb``), and changes it as follows.

1. The patched RTL is synthesized with the same script and constraints as
   release 1.0, once flat for sign-off and once with the slave kept as a
   module, and the release 1.0 RTL is synthesized with the slave kept as
   well. ``scripts/eco_patch.py`` compares these with the netlist of the
   routed database by function, on the registers and ports that they share.
2. Each output of the slave whose function changes (``command_start`` to
   the mailbox fabric, for one) is found in the routed netlist by its
   release 1.0 function, and that net gets a new driver. The cells that it
   feeds outside the slave, such as the holding registers' multiplexers
   and the buffers that the flow gave the net, stay as they are.
3. Every other register D pin, clock-gate enable and output port whose
   function has changed gets its new fan-in cone from the synthesized
   netlist, down to nets that the routed netlist already holds with the
   same function. An output port's cone ends at the input of its port
   buffer, and inputs from ports start at their input buffers, so every
   port keeps its buffer. Cells left with no load are removed.
4. New cells are placed at the centre of the pins they connect and
   legalized with every other cell locked, so only new cells move. They
   fall in the north strip next to the slave. Slew, capacitance and fanout
   are repaired on the new nets alone, and the stage fails on a remaining
   violation.
5. Every new register is a scan flop and joins chain 107, the chain of
   ``hclk``, next to the slave's own flops. A removed register leaves the
   chain and its neighbours are joined. The chain stays within 250 flops
   (90 in release 1.0).
6. Only the nets whose pins changed lose their wires; incremental global
   routing and the detailed router wire them again. The stage fails on a
   router marker.
7. The release 1.0 hold ECO runs on the result with its margin of 10 ps,
   and fails on a router marker or a negative slack at either corner.
8. Fill, the final report and the GDS follow as for release 1.0.

The clock tree of ``clk``, the tiles and every cell outside the change
stay in place. The ``hclk`` tree gains the new registers as sinks on the
leaf that clocks the slave's other registers.

Besides the interface, the change alters the specification (section
Timing budgets, the AHB-Lite arcs), the integration notes (the arcs of the
timing views and the response timing) and the per-stage slack table, which
are brought to release 1.1 with it.

Sign-off configuration
----------------------

``signoff/xtc_top_eco.toml`` includes the locked limits of ``xtc_top`` and
uses the release 1.0 modes, constraints and tile views. Its design is the
patched RTL and its bench the patched bench, so equivalence, the RTL match,
gate-level simulation, coverage and mutants judge the change. Its
``files.synth`` is the synthesized patched RTL.

The ``[frozen]`` table starts from the release 1.0 routed database and
keeps the ports, the pin shapes, the pin order and the outline. It also
keeps placement, except for the cells that the patch removes, with that
reason, and the clock tree, except for the new registers on the ``hclk``
tree. The netlist and the logic are not kept, because the change is
functional.

Goals bound the cells added, removed, resized and moved and the nets
rerouted. They were set from this plan before the first run of the stage,
and a dry run of ``scripts/eco_patch.py`` on the netlists, which needs no
layout, was checked against them before the layout run (78 gates and 3
registers added, 61 gates and 1 register removed).

.. list-table::
   :header-rows: 1

   * - figure
     - bound
   * - cells added
     - at most 120
   * - cells removed
     - at most 120
   * - cells moved
     - 0, every cell of release 1.0 is locked
   * - cells resized
     - at most 10
   * - nets rerouted
     - at most 400

The figures of the change are in the run record Top: release 1.1 ECO,
registered AHB-Lite responses.

Checks
------

The patched bench runs the twelve runs of release 1.0 with the new response
timing, and new runs for each case of the review in ``design_review``,
each reset alone in mid-transfer, and an access in the first cycle after
``hresetn`` ends. It is seen to pass on the patched RTL and to fail on the
unpatched one. The own checks of release 1.0 (flat timing, clock array,
fan-out, SLVT, scan shift through every chain, floorplan and the per-stage
slack table) run on the routed database of the ECO, and the hand-off views
are built from it. The Liberty views show no arc from an input port to
``hreadyout``, ``hresp`` or ``hrdata`` other than the ``test_mode`` arc
that the interface gives.
