Longyan-WDD interface
=====================

Longyan-WDD (top module ``wdd``) takes 64-byte line writes on four AXI4 write
ports and sends each 32-byte beat to one of four HBM3 pseudo-channels over a
credit link. This page gives what is seen at the pins and in the registers, to
the level that a testbench can check. The plan explains how the block is
built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 1.0 GHz. Ingress ports, allocator, crossbar, buffer writes.
   * - ``chan_clk``
     - in
     - 800 MHz, asynchronous to ``core_clk``. Buffer reads, egress ports.
   * - ``reg_clk``
     - in
     - 500 MHz, divided from the core clock's source, rising edges aligned
       with ``core_clk``. AXI4-Lite registers.
   * - ``scan_clk``
     - in
     - 100 MHz tester clock, used in scan shift only. Held low in functional
       mode.
   * - ``core_rst_n``, ``chan_rst_n``, ``reg_rst_n``
     - in
     - Active-low resets of the three domains. Asynchronous assertion,
       released inside the block after two edges of the domain's clock.
   * - ``test_mode``
     - in
     - 0 in functional operation. 1 on the tester.
   * - ``scan_en``
     - in
     - Scan enable. 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains. ``scan_out`` is 0 in functional mode.

Each reset must be held low for at least 16 cycles of its own clock and at
least 20 ns, with all three functional clocks running. Shorter pulses are not
supported.

The frequencies above are those of the standard grade (release 1.5). The
same RTL also comes as the HS grade (release 2.2), a layout of its own for
the faster part, with the clocks below. The core to channel ratio is 1.25 in
both grades, so every figure given here in cycles holds for both, and the
throughput per channel rises with the clocks (32 GB/s per pseudo-channel in
HS).

.. list-table::
   :header-rows: 1

   * - Clock
     - Standard
     - HS
   * - ``core_clk``
     - 1.0 ns (1.0 GHz)
     - 0.8 ns (1.25 GHz)
   * - ``chan_clk``
     - 1.25 ns (800 MHz)
     - 1.0 ns (1.0 GHz, 8.0 Gb/s channel)
   * - ``reg_clk``
     - 2.0 ns (500 MHz)
     - 1.6 ns (625 MHz)
   * - ``scan_clk``
     - 10 ns
     - 10 ns

Ingress ports
-------------

There are four identical AXI4 write ports, prefixed ``in0_`` to ``in3_``, on
``core_clk``. Every output is driven from a register, and ``awready``,
``wready`` and ``bvalid`` also pass an AND with ``core_rst_n`` (section
Resets).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``awvalid``, ``awready``
     - in, out
     - 1
     - Write address handshake.
   * - ``awid``
     - in
     - 8
     - Returned on ``bid``.
   * - ``awaddr``
     - in
     - 39
     - Byte address. The line address is ``L = awaddr[38:6]``.
   * - ``awlen``, ``awsize``, ``awburst``
     - in
     - 8, 3, 2
     - Burst shape. Supported: ``awlen = 1``, ``awsize = 5``,
       ``awburst = 1`` (INCR) and ``awaddr[5:0] = 0``.
   * - ``wvalid``, ``wready``
     - in, out
     - 1
     - Write data handshake.
   * - ``wdata``
     - in
     - 256
     - Beat data. Beat 0 holds bytes 0 to 31 of the line.
   * - ``wstrb``
     - in
     - 32
     - Byte enables, passed through as the egress mask.
   * - ``wlast``
     - in
     - 1
     - Not checked. Beats are counted from ``awlen``.
   * - ``bvalid``, ``bready``
     - out, in
     - 1
     - Write response handshake.
   * - ``bid``
     - out
     - 8
     - ``awid`` of the line.
   * - ``bresp``
     - out
     - 2
     - 0 (OKAY) or 2 (SLVERR).

A port can take the first W beat of a line in the same cycle as its AW, or
before it, into a free window entry. Further beats wait with ``wready`` low
until that AW has been accepted. An AW whose W beat 0 already holds a window
entry takes that entry and needs no other. A port accepts AW
while its lookaside window and its B queue each have a free place, the core
domain is out of reset, and no hash-mask load is in progress. With space in
the target channel's buffer a port takes one W beat every core cycle.

Each port has three window entries (``LOOKASIDE_DEPTH`` 3). An entry turns
over in three core cycles when beat 0 of its line comes in the same cycle
as its AW, and with three entries a W beat 0 one or two cycles behind its AW
still gives full rate. An AW behind its W beat 0 loses rate. AXI4 allows
either order, and the port stays correct in every order. The figures below
are thousandths of a beat per clock on the testbench's workloads
(verification document, section Directed runs beside the locked bench;
Throughput model, section W lag).

.. list-table::
   :header-rows: 1

   * - Beat 0 against its AW
     - Ingress
     - Drain
     - Isolation, full buffers
     - Isolation, near empty
   * - same cycle
     - 1000
     - 1000
     - 1000
     - 990
   * - one cycle later
     - 1000
     - 1000
     - 1000
     - 1000
   * - two cycles later
     - 1000
     - 1000
     - 1000
     - 1000
   * - AW one cycle later (model only)
     - 664
     - 830
     - 830
     - 990

Supported lines
~~~~~~~~~~~~~~~

A supported line is hashed to pseudo-channel ``pc = {h1, h0}`` with

.. code-block:: text

   hk = L[k] ^ ^(L[32:2] & HASH_SELECTk[30:0])      for k = 0, 1

using the masks in use when its AW was accepted. Each of its two beats leaves
on that channel's egress port as one transfer with

.. code-block:: text

   pcN_addr = {L, beat}        (34 bits, beat = 0 or 1)
   pcN_data = wdata of the beat
   pcN_mask = wstrb of the beat

A beat with ``wstrb = 0`` is still sent. The B response (OKAY) is returned
once both beats are in the channel's buffer, before they leave on egress.

Unsupported lines
~~~~~~~~~~~~~~~~~

An AW of any other shape (``awlen`` other than 1, ``awsize`` other than 5,
``awburst`` other than INCR, or ``awaddr[5:0]`` not zero) is accepted, its
``awlen + 1`` beats are taken and dropped, and its B response is SLVERR in
its place in AW order. Nothing reaches egress.

B responses
~~~~~~~~~~~

Every accepted AW gets exactly one B response, in AW order on its port. Up to
48 lines per port can wait for their B responses. A port whose B queue is full
stops accepting AW until ``bready`` takes a response.

Egress ports
------------

There are four identical credit links, prefixed ``pc0_`` to ``pc3_``, on
``chan_clk``. Every output is driven from a register, and ``pcN_valid``
also passes an AND with ``chan_rst_n`` (section Resets).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``valid``
     - out
     - 1
     - One beat this cycle. There is no ready: the controller must take it.
   * - ``data``
     - out
     - 256
     - Beat data.
   * - ``mask``
     - out
     - 32
     - Byte mask (``wstrb``).
   * - ``addr``
     - out
     - 34
     - ``{L, beat}``, the 32-byte beat address.
   * - ``credit``
     - in
     - 1
     - One-cycle pulse that returns one credit.

Egress keeps a count of beats outstanding. A beat is sent only while that
count is below the channel's credit limit in use, and each beat sent adds one.
A ``credit`` pulse takes one away. A beat and a credit in the same cycle leave
the count as it was. A ``credit`` pulse while the count is zero is ignored
and sets the channel's bit in ``ERROR``. Lowering the limit below the count
sends nothing until the count falls below the new limit. With credit and data,
a channel sends one beat every ``chan_clk`` cycle.

The controller must return a credit for every beat. A channel that gets no
credit keeps its beats, and once every port's window holds only lines for that
channel, no port accepts anything. ``STALL_COUNTn`` shows such a channel.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lines to one address from one port
     - Both hash to one channel. Their beats leave that channel in AW order.
   * - Two lines to one address from two ports
     - The order between the ports is free. Both lines are written.
   * - Two ports with lines for one channel
     - Beats from the two ports may interleave on the channel. Each port's
       beats to the channel keep their order, beat 0 before beat 1.
   * - Lines from one port to different channels
     - Free. A line for a channel without credit does not hold back lines to
       other channels, as long as the port's lookaside window has a free
       entry.
   * - B responses
     - In AW order on each port, whatever order the lines leave in.
   * - ``credit`` with nothing outstanding
     - Ignored. The channel's ``ERROR`` bit is set.
   * - Hash-select write under traffic
     - See the hash change below. No beat is sent with an address rebuilt from
       other masks than those that hashed it.
   * - Credit-limit write under traffic
     - The new limit takes effect at most 8 ``chan_clk`` cycles after the
       write response. Beats already sent stay outstanding.

Registers
---------

The AXI4-Lite slave (``csr_``) runs on ``reg_clk``. It has an 8-bit byte
address and 32-bit data. Address bits [1:0] are ignored, and ``wstrb``
selects the bytes written. An unmapped address answers SLVERR, and a read of
it returns 0. Read and write channels are independent, and each has one
transfer in flight.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
   * - ``csr_awvalid``, ``csr_awready``, ``csr_awaddr``
     - in, out, in
     - 1, 1, 8
   * - ``csr_wvalid``, ``csr_wready``, ``csr_wdata``, ``csr_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
   * - ``csr_bvalid``, ``csr_bready``, ``csr_bresp``
     - out, in, out
     - 1, 1, 2
   * - ``csr_arvalid``, ``csr_arready``, ``csr_araddr``
     - in, out, in
     - 1, 1, 8
   * - ``csr_rvalid``, ``csr_rready``, ``csr_rdata``, ``csr_rresp``
     - out, in, out, out
     - 1, 1, 32, 2

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x57440100
     - Block identifier and version 1.0.
   * - 0x04
     - ``HASH_SELECT0``
     - RW
     - 0
     - [30:0] mask of ``L[32:2]`` folded into hash bit 0.
   * - 0x08
     - ``HASH_SELECT1``
     - RW
     - 0
     - [30:0] mask of ``L[32:2]`` folded into hash bit 1.
   * - 0x0C
     - ``HASH_STATUS``
     - RO
     - 0
     - [0] change pending: 1 from a hash-select write until its masks are
       in use everywhere, while a core or channel reset is asserted and
       while the mask reload after it runs, and after a register reset until
       a change that it cut into has ended.
   * - 0x10, 0x14, 0x18, 0x1C
     - ``CREDIT_LIMIT0`` .. ``CREDIT_LIMIT3``
     - RW
     - 0
     - [7:0] credit limit of channel 0 to 3.
   * - 0x20, 0x24, 0x28, 0x2C
     - ``STALL_COUNT0`` .. ``STALL_COUNT3``
     - RO
     - 0
     - [31:0] ``chan_clk`` cycles in which the channel held a beat and had
       no credit for it. Saturates at its maximum.
   * - 0x30
     - ``ERROR``
     - RW1C
     - 0
     - [3:0] a credit pulse arrived on channel 0 to 3 with nothing outstanding.

Unused bits read 0. A write to a read-only register answers OKAY and changes
nothing. ``STALL_COUNTn`` and ``ERROR`` are copied from the channel domain
and lag it by at most 8 ``chan_clk`` cycles. ``HASH_SELECT0`` and
``HASH_SELECT1`` read 0 from a register reset on, but the masks in use follow
their own rules (section Resets, Hash masks after a reset).

Credit limits
~~~~~~~~~~~~~

Each channel's limit in use is a register of the channel domain. A write to
``CREDIT_LIMITn`` is passed to it by a handshake. A second write to the same
register while the first is still being passed is held, and its write
response waits. The limit in use is cleared to 0 by ``chan_rst_n`` only, so
no channel sends anything until software writes its limit, and a register
reset does not change it. A ``CREDIT_LIMITn`` write answered while
``chan_rst_n`` is low is in use after its release.

Hash change
~~~~~~~~~~~

A write to ``HASH_SELECT0`` or ``HASH_SELECT1`` with at least one ``wstrb``
bit set sets ``HASH_STATUS[0]`` and starts this sequence (a write with
``wstrb`` 0 changes nothing and starts no change):

1. Every port stops accepting AW. Lines already accepted still take their
   W beats and are sent as usual.
2. Windows, crossbar and buffers drain, and each egress finishes the beats
   it has read.
3. Each egress loads the new masks.
4. The core loads the new masks and the ports accept AW again.
   ``HASH_STATUS[0]`` clears.

Every AW accepted after the write response is hashed with the new masks,
unless a reset cuts the change (below). A channel that has no credit holds the sequence at step 2 until it gets
credit.

A hash-select write that finds a change pending is held, and its write
response waits, until the earlier change ends, as long as the last credit
limit written to each channel since the last register reset, and since the
block saw the end of the last channel reset, is other than 0. A held write
then
waits only for credit that the controller owes. Otherwise the write is
answered at once and the select reads back its new value. ``HASH_STATUS[0]``
stays 1, the change that the write asks for follows the earlier one, and no
port accepts an AW until it has ended, so software can go on to write the
credit limits that the earlier change needs. Several such writes give one
further change, with the last values.

A select write that a core reset meets before its change has begun takes
effect once the reset's mask reload has ended, as a change of its own if the
write was still held. Lines taken after the release and before the response
of such a held write use the old masks.

A reset that cuts into a change ends it with the old masks or with the new
ones, never with a mix of the two, with one exception: a core reset before a
change that a register reset cut has ended leaves masks of 0 in every copy,
as reads show. Software may rely on no more than that. A core or channel
reset alone lets the change go on from step 2, and it ends with the written
masks. A register reset after the edge that does a select write, while the
change is still at step 1 or 2, ends it with the old masks in use.
``HASH_STATUS[0]`` stays 1 until that change has ended, and both selects
read 0. A register reset also drops a change that waits behind a pending
one, and the old masks stay in use. A register reset that finds the change at step 3 or 4 lets it end
with the new masks. One that is asserted after the edge that takes the
write's address and data but before the next ``reg_clk`` edge, which does
the write, drops it: the old masks stay, no change is pending and no
response comes. Release 1.1 ended a change cut at step 1 or 2 with the new
masks.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``core_rst_n``
     - Clears windows, B queues, allocator, crossbar and the write side of
       every buffer. Lines that were in the windows are lost without a B
       response. From the assertion on, ``awready``, ``wready`` and
       ``bvalid`` are 0.
       Egress stops reading the buffers, sends the beats it had already read,
       and clears the read side. After release the core reloads its own copy
       of the masks and every egress copy from ``HASH_SELECTn`` as in a hash
       change, and then accepts AW.
   * - ``chan_rst_n``
     - Clears egress pipelines, outstanding counts, limits in use (to 0),
       stall counters, ``ERROR`` and the egress copies of the masks. From the
       assertion on, the ``pcN_valid`` outputs are 0, and ``pcN_credit`` is
       ignored. The core
       stops granting and accepting AW, lets the crossbar drain, and clears
       the write side of every buffer, so beats in the buffers are lost.
       Lines in the windows are kept. After release the core loads its masks
       in use into every egress and then grants and accepts AW again. Every
       accepted line still gets exactly one B response. The controller's write
       queue and its credit return must be reset with ``chan_rst_n``, and
       software then writes the credit limits again at once. It must not
       wait for ``HASH_STATUS[0]`` to clear first: a hash change that was
       pending drains the buffers, which needs credit.
   * - ``reg_rst_n``
     - Clears the register file and the AXI4-Lite slave. From the assertion
       on, ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``
       and ``csr_rvalid`` are 0. Masks and limits in use are not changed,
       and traffic goes on. ``HASH_SELECT0`` and ``HASH_SELECT1`` read 0
       afterwards, so software writes both again. ``STALL_COUNTn`` and
       ``ERROR`` copy the channel domain, which only ``chan_rst_n`` clears,
       so right after the release they show its counts and bits.

Beats that were in flight when a datapath reset struck are undefined in
memory: they may or may not have been sent. Every beat that is sent carries
its own address and mask, so it is a complete 32-byte write.

Functional reset
~~~~~~~~~~~~~~~~

At power-up, and after every scan test, the block gets a functional reset.
With ``test_mode`` at 0 and the three functional clocks running,
``core_rst_n``, ``chan_rst_n`` and ``reg_rst_n`` are asserted together for
at least the minimum pulse. They may then be released in any order. Before
any select write, the masks in use (the core copy and every egress copy) are
0 and both selects read 0, so lines are hashed with masks of 0 and software
needs no select write to keep them. ``awready`` stays low until the core
reset's mask reload has ended.

Hash masks after a reset
~~~~~~~~~~~~~~~~~~~~~~~~

"Selects" are the ``HASH_SELECTn`` registers
that a change loads from, and "reads" is what software sees in them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Selects
     - Reads
     - Masks in use
   * - Functional reset (all three)
     - 0
     - 0
     - 0 in the core and in every egress
   * - ``core_rst_n`` alone
     - kept
     - kept
     - both copies reloaded from the selects
   * - ``chan_rst_n`` alone
     - kept
     - kept
     - every egress copy reloaded from the core copy, which is kept
   * - ``reg_rst_n`` alone
     - cleared to 0 once no change is pending
     - 0
     - kept (a change that it cuts into ends as in Hash change above)
   * - ``core_rst_n`` and ``reg_rst_n`` overlapping, ``chan_rst_n`` not
     - 0
     - 0
     - 0, as reads show
   * - ``chan_rst_n`` and ``reg_rst_n`` overlapping, ``core_rst_n`` not
     - 0
     - 0
     - kept (every egress copy reloaded from the core copy)
   * - ``core_rst_n`` and ``chan_rst_n`` overlapping, ``reg_rst_n`` not
     - kept
     - kept
     - both copies reloaded from the selects

Releases 1.0 and 1.1 differ in the first row. There the masks in use took the
power-up contents of the selects, which have no reset, while reads showed 0,
so software had to write both selects after power-up before it sent traffic
(design review, row V1). That rule applied to releases 1.0 and 1.1 only.

Test mode
---------

With ``test_mode = 1`` each domain's clock controller passes ``scan_clk``
while ``scan_en = 1``. When ``scan_en`` falls, it waits 8 cycles of its own
functional clock and then passes exactly two functional-clock pulses, and none
after until ``scan_en`` has risen and fallen again. The tester must keep
``scan_clk`` low while ``scan_en`` changes, and it must hold ``scan_en`` low
for a capture window of at least 13 ``reg_clk`` periods, with the next
``scan_clk`` edge after ``scan_en`` has risen. That is 26 ns for the standard
grade (``core_clk``, ``chan_clk`` and ``reg_clk`` at 1.0, 1.25 and 2.0 ns) and
20.8 ns for the HS grade (0.8, 1.0 and 1.6 ns). The ``reg_clk`` controller
finishes last, and its second pulse ends up to 12.5 periods after the fall.
That is up to one period until an edge samples the fall (a fall at an edge can
leave the first synchronizer flop at its old value), one more for the second
flop, 8 with the gate closed, 2 pulses and the half period of the last one.
The remaining half period covers the synchronizer's setup time and the clock
tree. With ``test_mode = 1`` the resets come straight from the reset ports.

Nothing holds the hash masks while ``test_mode`` is 1. Shift leaves scan
data in every mask flop, and capture gives each domain two pulses, far too
few for a mask reload. A functional reset of all three domains with
``test_mode`` at 0 must therefore follow every scan test before any traffic
(design review, row E5).

Synchronizer reliability
------------------------

Every signal that crosses between ``core_clk``, ``chan_clk`` and
``reg_clk`` goes through a synchronizer of two or more flops in the
destination domain, and every reset is released through a reset
synchronizer. A synchronizer fails when its first flop is still unresolved
at the next stage's capture, and the rate of such failures falls
exponentially with the settling time between the stages.

The synchronizers of one instance together must reach a mean time between
failures of at least 10^9 years, at SS (0.63 V, 100 C), at the grade's
clock periods and at the data rates in the table below, which are upper
bounds. The total counts every synchronized bus, every synchronized bit and
every reset synchronizer, as the sum of their failure rates (1/MTBF). The
figure comes from the fleet that the part is planned for: 48 instances a
part, 100,000 parts and 10 years in service make 4.8 x 10^7
instance-years, so at 10^9 years an instance the fleet expects about 0.05
failures in its life.

Each reset input may be released at most once per microsecond. A release
is the only event on which a reset synchronizer can go metastable, and its
failure rate scales with the release rate, so the system's reset controller
must not release a reset more often than that. Resets are given at
power-up, after a scan test and by software recovery, and each of these
takes far longer than a microsecond.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Synchronizers
     - Bits
     - From, to
     - Data rate
   * - Read pointer
     - ``u_buffer*.u_read_ptr_sync``
     - 4 x 8, Gray
     - ``chan_clk``, ``core_clk``
     - one step per ``chan_clk`` cycle
   * - Write pointer
     - ``u_buffer*.u_write_ptr_sync``
     - 4 x 8, Gray
     - ``core_clk``, ``chan_clk``
     - one step per ``core_clk`` cycle
   * - Channel state (running, cleared)
     - ``u_buffer*.u_chan_state_sync`` [1:0]
     - 4 x 2
     - ``chan_clk``, ``core_clk``
     - each bit once per ``chan_clk`` cycle
   * - Channel reset as seen by the core
     - ``u_buffer*.u_chan_state_sync`` [2], ``u_hash_control.u_chan_rst_sync``
     - 4 + 1
     - ``chan_clk``, ``core_clk``
     - 2 MHz, one assertion and one release per reset
   * - Core state (running, cleared)
     - ``u_buffer*.u_core_state_sync`` [1:0]
     - 4 x 2
     - ``core_clk``, ``chan_clk``
     - each bit once per ``core_clk`` cycle
   * - Core reset as seen by the channel side
     - ``u_buffer*.u_core_state_sync`` [2]
     - 4
     - ``core_clk``, ``chan_clk``
     - 2 MHz, one assertion and one release per reset
   * - Mask load request
     - ``u_egress*.u_request_sync`` [2]
     - 4
     - ``core_clk``, ``chan_clk``
     - once per ``core_clk`` cycle
   * - Limit and error-clear requests
     - ``u_egress*.u_request_sync`` [1:0]
     - 4 x 2
     - ``reg_clk``, ``chan_clk``
     - each bit once per ``reg_clk`` cycle
   * - Mask load acknowledge
     - ``u_hash_control.u_load_ack_sync``
     - 4
     - ``chan_clk``, ``core_clk``
     - each bit once per ``chan_clk`` cycle
   * - Limit and error-clear acknowledges, error flags
     - ``u_csr.u_limit_ack_sync``, ``u_error_ack_sync``, ``u_error_flag_sync``
     - 3 x 4
     - ``chan_clk``, ``reg_clk``
     - each bit once per ``chan_clk`` cycle
   * - Stall counters
     - ``u_csr.u_stall_count_sync``
     - 4 x 32, Gray
     - ``chan_clk``, ``reg_clk``
     - one step per ``chan_clk`` cycle
   * - Scan enable
     - ``u_core_occ``, ``u_chan_occ``, ``u_reg_occ`` (``u_scan_en_sync``)
     - 3
     - ``scan_en``, each functional clock
     - none in service, since ``scan_en`` is 0 in functional operation
   * - Reset release
     - ``u_core_reset_sync``, ``u_chan_reset_sync``, ``u_reg_reset_sync``
     - 3
     - reset pin, its domain's clock
     - one release per microsecond

A Gray bus counts once, at its worst bit, because only one of its bits
changes per step. A bit that changes at most once per source cycle is a
flop's output in the source domain. The two reset rows that are seen
through the state synchronizers count each reset's assertion and release,
which both reach those synchronizers as data edges.
