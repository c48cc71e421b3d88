Interface
=========

This document gives what is seen at the ports of ``xtc_top`` and of the
hardened tile ``xtc_tile``, and at the registers behind the AHB-Lite slave.
It is complete enough to verify the block from. The number formats and the
arithmetic are in the specification, section Number formats.

Cycles are counted on ``clk``. A value presented in cycle *n* is set up
before rising edge *n*+1 of ``clk`` and sampled there. A registered output
written at edge *n* is visible during cycle *n*.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz, pin at the west end of the south edge
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tx_valid``
     - in
     - 1
     - clk
     - the symbols of this cycle are valid
   * - ``tx_sym``
     - in
     - 32
     - clk
     - symbol code of pair *p*, phase *f* at bits [8p+4f +: 4]
   * - ``adc_valid``
     - in
     - 1
     - clk
     - the samples of this cycle are valid
   * - ``adc_data``
     - in
     - 80
     - clk
     - ADC sample of pair *p*, phase *f* at bits [20p+10f +: 10]
   * - ``err_valid``
     - in
     - 1
     - clk
     - the error signs of this cycle are valid
   * - ``err_sign``
     - in
     - 8
     - clk
     - error sign of pair *p*, phase *f* at bit [2p+f], 1 means negative
   * - ``out_valid``
     - out
     - 1
     - clk
     - cancelled samples valid
   * - ``out_data``
     - out
     - 96
     - clk
     - cancelled sample of pair *p*, phase *f* at bits [24p+12f +: 12],
       zero while ``out_valid`` is low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 250 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, deasserted on a rising edge of ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, holds both synchronized core resets inactive
   * - ``scan_in``, ``scan_out``
     - in, out
     - 108
     -
     - scan chains; chain 6t+i is chain *i* of tile *t*, chains 96 to 106
       are the top's own on ``clk`` and chain 107 is the top's own on
       ``hclk``

Tile *t* is the tile in row *v* (victim pair) and column *a* (aggressor
pair), with *t* = 4v + a. In functional mode ``scan_en`` and ``test_mode``
are held low, ``scan_in`` is ignored and ``scan_out`` is not defined.

Data path
---------

Pair *p* transmits two symbols per cycle and receives two samples per cycle.
Phase 0 is the earlier of the two. The symbols of pair *p* presented in a
cycle are those transmitted at the same time as the first sample of their
echo, which is presented in the same cycle on ``adc_data``.

A cycle with ``tx_valid`` low puts an invalid slot into every pair's symbol
history, whose product and adaptation term are zero. The symbol histories
advance in every cycle after reset, whatever ``tx_valid`` and ``adc_valid``
are.

``adc_valid`` qualifies the output and the adaptation only. The samples
presented in cycle *n* appear on ``out_data`` in cycle *n* + 9, with
``out_valid`` equal to the ``adc_valid`` of cycle *n*. The latency is 9
cycles in every case, so the output can be checked against the reference
model cycle by cycle. With ``adc_valid`` low, ``out_valid`` and ``out_data``
are zero nine cycles later.

For the samples of pair *v* presented in cycle *n*, sample 2n+f of the pair,
the block computes the residual

  r = 64 x adc - sum over a of P_va(2n+f)

where P_va(j) is the sum over taps k = 0 to TAPS-1 of L_a(j-k) x
c_va,k[15:4], L_a(j) is the line level of symbol *j* of pair *a*, or 0 for
an invalid slot, and c_va,k is coefficient *k* of tile 4v+a as it stands in
cycle *n* + 3. The output is r / 16, rounded to nearest with ties to even
and saturated to -2048 to 2047.

Adaptation
----------

The error signs presented in cycle *d* refer to the cancelled samples that
left on ``out_data`` in cycle *d* - ERR_LAG, where ERR_LAG is the core-side
configuration value (0 to 31). Those samples came from the inputs of cycle
*m* = *d* - ERR_LAG - 9.

When ``err_valid`` is high in cycle *d*, ``adc_valid`` was high in cycle
*m*, and tile *t* is not frozen, every coefficient of the tile is updated as

  c_k = sat16(c_k + 2^STEP x (e_0 x x_0,k + e_1 x x_1,k))

where e_f is -1 for ``err_sign`` bit 1 and +1 for bit 0 of the tile's victim
pair, and x_f,k is the sign of the slot that fed tap *k* for sample 2m+f of
the tile's aggressor pair: +1 for a valid slot with a code of 0 to 7, -1 for
a valid slot with a code of -8 to -1, and 0 for an invalid slot. sat16
limits to -32768 to 32767. The new value is in place from cycle *d* + 5, so
the samples presented in cycle *d* + 2 and later use it. In any other cycle
the coefficients hold.

Adaptation stops at every error that refers to inputs presented before the
last core reset ended, because the reset clears the sign and valid history.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - clears
     - leaves
   * - ``rst_n`` low (core)
     - symbol and sign histories, the valid pipeline, every coefficient,
       STEP and FREEZE of every tile, ERR_LAG, the core side of the mailbox
     - the AHB registers
   * - ``hresetn`` low (fabric)
     - the AHB registers and the fabric side of the mailbox
     - the coefficients and all core-side configuration; the canceller
       goes on cancelling and adapting

``rst_n`` is synchronized to ``clk`` by three flip-flops and then passes
three register levels, so every core register leaves reset at the same
edge. Count the rising edges of ``clk`` after ``rst_n`` rises as 1, 2 and
so on. Inputs sampled at edges 1 to 6 are ignored and inputs sampled from
edge 8 on are accepted. Edge 7 can go either way, because ``rst_n`` can
rise inside the setup window of the first synchronizer flop, so the user
must send no valid transfer at edge 7. Assertion is counted the same way.
Edges 1 to 6 after ``rst_n`` falls still process normally, edge 7 can go
either way, and reset acts from edge 8 at the latest.

``rst_n`` must stay low for at least 12 ns, and ``clk`` must run
throughout that time. The pulse then spans at least 12 rising edges of
``clk``, more than the synchronizer and the reset tree need, and at least
three rising edges of ``hclk``, so the fabric's own copy of ``rst_n``
captures it, CORE_RESET sets and a pending command is withdrawn. A shorter
pulse can reset the core without the fabric seeing it, and a pulse while
``clk`` is stopped leaves the core's registers as they were while the
fabric reports a reset, so neither is allowed. While the core is in reset,
``out_valid`` and ``out_data`` are zero.

``hresetn`` is the fabric domain's synchronous reset. Its effect on AHB
transfers is given in the section AHB-Lite slave.

Reset values:

.. list-table::
   :header-rows: 1

   * - item
     - reset value
   * - every coefficient
     - 0
   * - STEP, FREEZE of every tile
     - 4, 1
   * - ERR_LAG
     - 0
   * - MB_CMD, MB_WDATA, MB_RDATA
     - 0
   * - MB_STATUS
     - BUSY 1 in the three ``hclk`` cycles that follow the first rising
       edge with ``hresetn`` high, and longer until the core's acknowledge
       is seen low (section Mailbox); CORE_NOT_READY as the core is seen,
       which a fabric reset does not change; CORE_RESET as the section
       Mailbox says; otherwise 0

AHB-Lite slave
--------------

The slave answers every transfer with ``hsel``, ``hready`` and
``htrans[1]`` high. A transfer with ``htrans[1]`` low (IDLE or BUSY) gets
OKAY and has no effect. Read data is driven in the data phase. Write data
is taken at the end of the data phase, and a read in the next transfer
returns the new value.

From release 1.1, ``hreadyout``, ``hresp`` and ``hrdata`` are outputs of
``hclk`` registers, or of a multiplexer of such registers that registered
address-phase state selects. No input port reaches them within a cycle,
except ``test_mode``, which reaches CORE_NOT_READY (``hrdata[3]`` of an
MB_STATUS read) because it masks the fabric's copy of ``rst_n``. A write of
MB_CMD is therefore decided in a wait state, once ``hwdata`` is there.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - transfer
     - data phase, ``hreadyout`` and ``hresp`` in each cycle
   * - read of a register, write of MB_WDATA or MB_STATUS
     - OKAY (1, 0)
   * - write of MB_CMD, accepted
     - wait (0, 0), OKAY (1, 0)
   * - write of MB_CMD, refused
     - wait (0, 0), ERROR (0, 1), ERROR (1, 1)
   * - address error
     - ERROR (0, 1), ERROR (1, 1)
   * - IDLE, BUSY or ``hsel`` low
     - OKAY (1, 0), no effect

An address error is any of:

- ``hsize`` is not 3'b010 (word), or ``haddr[1:0]`` is not 0
- ``haddr`` is not one of the four registers below
- the transfer writes MB_RDATA

A write of MB_CMD is refused when BUSY is set, when the core is not ready
or when its TARGET is above 16. The slave decides at the rising edge of
``hclk`` that ends the wait cycle, from ``hwdata`` as the master holds it
through the wait state and from BUSY and CORE_NOT_READY as they stand in
the wait cycle. An
accepted command is taken at that edge, as in release 1.0 at the end of
the first data-phase cycle, and the OKAY cycle follows. In the next
transfer BUSY reads 1, or ABORTED reads 1 if the core became not ready at
that edge, and a write of MB_CMD is refused. A refused transfer and a
transfer with an address error have no effect.

``hrdata`` is zero except in the data phase of a read that gets OKAY.

The slave samples an address phase only at an edge where ``hready`` is
high. Its wait and ERROR cycles follow one another without reading
``hready``, because while they last the slave's own ``hreadyout`` is the
bus's ``hready``. The address phase that the master presents during the
first ERROR cycle, or replaces by IDLE there, is sampled at the end of the
second.

``hresetn`` is sampled at rising edges of ``hclk``. At the first edge with
``hresetn`` low every register of the slave takes its reset value, so from
then on ``hreadyout`` is high, ``hresp`` is OKAY and ``hrdata`` is zero. In
the cycle in which ``hresetn`` falls, the outputs still show that cycle's
response, read data included. A reset at the edge that ends the wait cycle
of an MB_CMD write, or either ERROR cycle, ends that transfer without
effect, and the master, which the same ``hresetn`` resets, abandons it. A
command accepted at the end of its wait cycle is already in flight when a
reset comes at the end of its OKAY cycle, so it is executed as accepted or
not at all, as the section Mailbox says for any command in flight. A write
of MB_WDATA or MB_STATUS whose data phase ends at an edge with ``hresetn``
low has no effect. While ``hresetn`` is low no transfer is accepted. The
first transfer whose address phase is sampled at an edge with ``hresetn``
high is answered normally. The mailbox stays BUSY after a fabric reset,
in the three ``hclk`` cycles that follow the first rising edge with
``hresetn`` high and longer until the core's acknowledge is seen low
(section Mailbox), so a write of MB_CMD is refused until BUSY clears.

Release 1.0 answered every accepted transfer with no wait state. It
decided a write of MB_CMD in its data phase, so ``hreadyout`` and ``hresp``
followed ``hwdata[12:8]``, BUSY and the core's ready level within that
cycle, a refused write of MB_CMD got the two-cycle ERROR response at once,
and ``hrdata`` followed ``hresetn`` within the cycle.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - MB_CMD
     - R/W
     - [4:0] ADDR, [12:8] TARGET, [16] WRITE (1 write, 0 read); other bits
       read 0. A write that is accepted starts a command. A read returns the
       last accepted command.
   * - 0x004
     - MB_WDATA
     - R/W
     - [15:0] write data; other bits read 0
   * - 0x008
     - MB_RDATA
     - R
     - [15:0] read data, loaded when the fabric first sees the core's
       acknowledge of a read command, while BUSY still reads 1, and
       holding that command's data once BUSY reads 0 with DONE; other
       bits read 0
   * - 0x00C
     - MB_STATUS
     - R/W
     - [0] BUSY, [1] DONE, [2] ABORTED, [3] CORE_NOT_READY, [4] CORE_RESET.
       Writing 1 to bit 4 clears CORE_RESET, other bits are read only.

Targets and their addresses:

.. list-table::
   :header-rows: 1

   * - TARGET
     - ADDR
     - item
   * - 0 to 15
     - 0 to TAPS-1
     - coefficient ADDR of tile TARGET, 16 bits
   * - 0 to 15
     - 31
     - control word of tile TARGET: [3:0] STEP, [4] FREEZE; other bits
       read 0
   * - 16
     - 0
     - ERR_LAG, [4:0]; other bits read 0
   * - any other
     -
     - reads return 0, writes have no effect

Mailbox
-------

An accepted command sets BUSY and clears DONE and ABORTED. The command and
the current MB_WDATA are copied into holding registers at that point, so
MB_WDATA can be rewritten at once without changing the command in flight.
When the core has executed the command, BUSY clears and DONE sets. A read
command loads MB_RDATA with the value as it stood after the last completed
update. With ``clk`` running at 1.0 GHz, BUSY clears within 20 cycles of
``hclk`` after the command was accepted.

The core is ready when it is out of reset and has seen the fabric's request
low since its reset ended. CORE_NOT_READY is set while the fabric sees the
core not ready, either from the core's ready level or from its own copy of
``rst_n``. CORE_NOT_READY reads 1 within three ``hclk`` cycles after
``rst_n`` falls, and a pending command is withdrawn at the next rising edge
of ``hclk``; it reads 0 within three ``hclk`` cycles after edge 8 after
``rst_n`` rises (edges as counted in section Resets). CORE_RESET sets
whenever CORE_NOT_READY is set: it reads 1 from the ``hclk`` cycle after
the one in which CORE_NOT_READY first reads 1, so one read can show
CORE_NOT_READY 1 with CORE_RESET 0. Only
software clears it, by writing 1 to it while the core is ready; a write
that clears it while the core is not ready has no effect, and a fabric
reset neither sets nor clears it. It therefore reads 1 after every core
reset, the power-up reset among them, until software clears it, whatever
fabric resets come before, during or after the core reset; and it reads 0
after a fabric reset that follows no core reset since the last clear. Its
register has no reset of its own: the core reset, which spans at least
three ``hclk`` edges (section Resets), sets it.

A command that is pending when the core becomes not ready is withdrawn: BUSY
clears, ABORTED and CORE_RESET set, and the command has no effect after the
reset. After ABORTED the content of MB_RDATA is not defined, because the
read data can have been taken before the withdrawal. With ``clk`` stopped
and ``rst_n`` low, CORE_NOT_READY reads 1 and every write of MB_CMD gets
ERROR.

The holding registers and the core's read data register have no reset, and
no reset enters their clock-gate enables. A reset of one domain therefore
never changes a command or read data that the other domain is about to
capture. A fabric reset cuts short any command in flight. BUSY then reads
1 in the three ``hclk`` cycles that follow the first rising edge with
``hresetn`` high, and longer until the core's acknowledge is seen low. When
that hold ends, BUSY clears and DONE and ABORTED stay 0: a command cut
short is not reported as done. A read command cut short does not load
MB_RDATA, which reads 0 until the next read command completes. The hold
covers a request that the core has already taken while ``clk`` runs at its
functional rate. With ``clk`` stopped or much slower, a command
cut short by a fabric reset can still be executed after BUSY has cleared,
so software must not depend on that case.

Configuration changes
---------------------

A change of ERR_LAG takes effect at once in the sign delay, but the tiles'
sign histories hold signs aligned to the old value for up to TAPS/2 cycles.
Adaptation in the 32 cycles after an ERR_LAG command completes is not
defined, so software sets FREEZE in every tile before it changes ERR_LAG and
clears it afterwards. Every tile is frozen after a core reset, so the
canceller adds nothing but its loaded coefficients until software has
written ERR_LAG and each tile's STEP and then cleared FREEZE. Adapting at
the wrong ERR_LAG would pair errors with the wrong symbols and drive the
later taps toward saturation. A write of STEP or FREEZE can act on updates
already in the tile's pipeline: each update that lands in the three core
cycles before the write is in place uses the old or the new value.

Requests that can meet
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - configuration write to a coefficient in the cycle of an LMS update
       of the same coefficient
     - the write wins, and that update is lost
   * - configuration read in the cycle of an LMS update of the same
       coefficient
     - the read returns the value from before that update
   * - MB_CMD write while BUSY
     - a wait cycle, then ERROR, no effect
   * - two MB_CMD writes back to back
     - the first is accepted after its wait cycle, the second is refused
       because BUSY is set
   * - MB_CMD write in the cycle in which BUSY clears
     - decided by BUSY in the wait cycle: accepted if BUSY reads 0 in that
       cycle, refused otherwise
   * - ``hresetn`` low at the edge that ends the wait cycle of an MB_CMD
       write
     - no command starts, MB_CMD reads 0
   * - ``hresetn`` low at the edge that ends the OKAY cycle of an accepted
       MB_CMD write
     - the command is in flight, so it is executed as accepted or not at
       all, and MB_CMD reads 0
   * - MB_WDATA write while BUSY
     - accepted, the command in flight keeps its data
   * - command pending at a core reset, not yet executed
     - ABORTED, no effect after the reset
   * - command executed just before a core reset
     - DONE or ABORTED, depending on which the fabric sees first; the reset
       clears the effect in either case
   * - command in flight at a fabric reset
     - executed as accepted or not at all; the mailbox is BUSY after the
       reset as the section Mailbox says
   * - write of STEP or FREEZE while updates are in the tile's pipeline
     - each update that lands in the three core cycles before the write is
       in place uses the old or the new value
   * - core reset alone in mid-traffic
     - output invalid and zero from edge 7 or 8 after ``rst_n`` falls until
       the pipeline has refilled; every tile frozen; AHB registers keep
       their values
   * - fabric reset alone in mid-traffic
     - cancelling and adapting go on; AHB registers return to reset values
   * - fabric reset after a core reset that software has not yet cleared,
       or a core reset inside a fabric reset
     - CORE_RESET reads 1 until software clears it with the core ready
   * - AHB transfer in the first cycle after ``hresetn`` rises
     - answered normally; a write of MB_CMD is refused while the mailbox
       is BUSY after the reset
   * - transfer on ``tx``, ``adc`` or ``err`` at edge 7 after ``rst_n``
       rises
     - accepted or ignored, so none may be sent
   * - transfer on ``tx``, ``adc`` or ``err`` at edge 8 after ``rst_n``
       rises
     - accepted

Tile ports
----------

The tile is reached only through the top. Its ports are given for the
integration of the hardened block.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, after the first level of the top's
       reset tree; the tile adds two levels
   * - ``sym_valid``, ``sym_data``
     - in
     - 2, 8
     - valid bit and code of each symbol of the aggressor pair, phase *f* at
       bit *f* and bits [4f +: 4] (west edge)
   * - ``sgn_valid``, ``sgn_data``, ``sgn_sample``
     - in
     - 2, 2, 1
     - the sign history input: valid bits and signs (1 negative) of the
       symbol pair that the error signs of the same cycle refer to, and
       that pair's ``adc_valid`` (west edge)
   * - ``err_valid``, ``err_sign``
     - in
     - 1, 2
     - error signs of the victim pair (east edge)
   * - ``psum``
     - out
     - 42
     - partial sums, phase *f* at [21f +: 21] (east edge)
   * - ``cfg_sel``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 5, 16
     - configuration access, one cycle long (north edge)
   * - ``cfg_rdata``
     - out
     - 16
     - read data, loaded two cycles after a read with ``cfg_sel`` high is
       presented and held until the next read (north edge)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable, test mode (south edge)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - scan chains (south edge)

Symbols presented on ``sym_*`` in cycle *n* enter the tile's input register
at edge *n* + 1. Their products are registered at edge *n* + 2 and the
partial sums leave on ``psum`` in cycle *n* + 4. Error signs presented on
``err_*`` in cycle *d* change the coefficients from cycle *d* + 3. A
configuration write presented in cycle *n* is in place from cycle *n* + 2.
