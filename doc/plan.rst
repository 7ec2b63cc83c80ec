Longyan-WDD plan
================

Longyan-WDD (top module ``wdd``) spreads 64-byte line writes from four NoC
ports over the four HBM3 pseudo-channels that one instance serves. Each port
hashes a line to a pseudo-channel and parks it in a small lookaside window.
An allocator matches ports to channels every core cycle, and a crossbar
moves one 32-byte beat per matched pair into that channel's buffer. The
buffer is written on the core clock, read on the channel clock, and drained
to the memory controller over a credit link. The chip carries 48 instances,
so area, idle power and clean hand-off views matter as much as the function.

The block is one flat level in the ASAP7 kit. At its size a partition would
add boundary budgets and views without shortening any path. What is seen at
the pins and in the registers is specified in the interface specification,
and this plan does not repeat it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 10 42

   * - Unit
     - Module
     - Count
     - Clock
     - Job
   * - Ingress port
     - ``wdd_ingress``
     - 4
     - core
     - AW, W and B handshakes, burst shape check, lookaside window, in-order
       B queue
   * - Hash
     - ``wdd_hash``
     - 4
     - core
     - XOR fold of the line address to a pseudo-channel
   * - Allocator
     - ``wdd_allocator``
     - 1
     - core
     - One-cycle round-robin matching of ports to channels
   * - Crossbar
     - ``wdd_crossbar``
     - 1
     - core
     - 4x4 beat switch, crossbar and transit registers
   * - Channel buffer
     - ``wdd_channel_buffer``
     - 4
     - core and chan
     - Five macros, free-entry count, Gray pointers, synchronizers, clear
       handshake, read issue and read-data registers
   * - Egress
     - ``wdd_egress``
     - 4
     - chan
     - Credit count and limit, read requests, address rebuild, output
       register, stall counter, egress copy of the masks
   * - Registers
     - ``wdd_csr``
     - 1
     - reg
     - AXI4-Lite slave and register file
   * - Hash control
     - ``wdd_hash_control``
     - 1
     - core
     - Core copy of the masks, hash-change sequence, mask reloads after
       resets
   * - Clock controller
     - ``wdd_occ``
     - 3
     - own domain
     - Capture pulses and shift clock (``u_core_occ``, ``u_chan_occ``,
       ``u_reg_occ``)

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit
behind wrappers: ``wdd_sram_128x64``, ``wdd_clock_gate``, ``wdd_clock_mux``,
``wdd_sync`` and ``wdd_reset_sync``. The macro is the kit's two-clock
``fakeregfile_128x64``. It measures 8.36 x 33.6 um, has all its pins on the west
edge on M4, and comes with a typical Liberty view only. The kit's
behavioral model of it has the wrong ports, and we write our own. Figures
below that rest on that typical view carry a 10% derate and are marked as
estimates.

Data flow and pipeline
----------------------

The line address ``L`` is ``awaddr[38:6]`` and a beat's address is
``{L, beat}``. A window entry holds a whole line: both beats with their
strobes, ``L`` and the pseudo-channel. ``LOOKASIDE_DEPTH`` entries per port
is the one sizing parameter. It is 3 by default (see Lookaside depth
below). The hash fold and the line-shape
check sit on the AW inputs, ahead of the AW register, so an entry knows its
channel at the edge that takes the AW. An entry is freed as soon as its
beat 1 is granted. The AXI ID and the line's written flags wait in a
separate B queue in AW order.

In each core cycle a port requests, for each channel it holds lines for,
the next beat of its oldest line to that channel, beat 0 before beat 1. The
allocator takes these requests (up to 4 x ``LOOKASIDE_DEPTH``) and grants a
matching in one cycle, at most one beat per channel and one per port, with
round-robin priority. We built a separable allocator with two passes. In
each pass every unmatched port offers its oldest eligible request to that
request's channel, and each channel takes one offer in round-robin order.
A channel that grants a line's beat 0 keeps its round-robin turn at that port
until it has granted the line's beat 1 (the line turn), so the two beats of a
line leave close together and the entry turns over quickly. Lines to one
channel leave a port in order, which keeps writes to one address from one
port ordered.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Core edge
     - Step
     - Place
   * - 0
     - W handshake, beat written into its window entry
     - north band, above the port's pins
   * - 1
     - requests and matching, grant registered
     - north band, centre
   * - 2
     - port and crossbar select, crossbar register
     - north band, above the slice
   * - 3
     - transit register
     - pin channel beside the slice's macros
   * - 4
     - macro write, write pointer advances
     - macro band

Without contention a beat is in its buffer four core cycles after the later
of its AW and W handshakes, whichever comes last. A W beat taken before its
AW waits in the entry and requests in the cycle after the AW edge, and one
taken with or after its AW requests in the cycle after its own edge, so the
count is four in every order. The cycle model counts each case (Throughput
model, section Latency) and the directed latency test measures them at the
ports (verification document, section Directed runs beside the locked
bench). The architecture allows six, which leaves two cycles: one is kept
for a repeater stage in case the placed crossbar needs one, and one is
spare. The release 1.0 text counted four cycles from the W handshake alone,
which holds only when AW and W come together. Release 1.0 registered the
hash after the AW, so a beat that came before its AW took five cycles from
the AW edge.

The core side of each buffer keeps a free-entry count and tells the
allocator whether it may grant (``can_grant``). The count takes one for each
grant and gets one back two core edges after the read pointer moves, through
that pointer's synchronizer, so a granted beat always has a place. Because
the count takes a grant from the grant register, one edge after the
allocator decided it, a ``can_grant`` that was high in the cycle before stays
high only with two or more entries free. That keeps one entry back for the
grant still on its way, a case that the model check found (counterexample 3
of the protocol model check).

Each buffer holds 128 beats in four data macros and one side-band macro,
written whole with the mask pins tied high. The side-band word is the
32-bit byte mask and ``{L[32:2], beat}``. ``L[1:0]`` is not stored, because
egress can rebuild it (see the hash below). Pointers are 8 bits, binary on
their side and Gray across, through two-flop synchronizers.

Egress issues a read only when it holds a credit, so a beat read from the
macro never has to wait. Its pipeline is an issue register, a read-data
register beside the macros and an output register at the south pins, which
gives one beat per channel clock.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Clock
     - Period
     - Source
     - Runs
   * - ``core_clk``
     - 1.0 ns
     - chip PLL
     - ingress, allocator, crossbar, buffer writes, hash control
   * - ``chan_clk``
     - 1.25 ns
     - HBM PHY
     - buffer reads, egress, stall counters
   * - ``reg_clk``
     - 2.0 ns
     - core clock's generator
     - register file
   * - ``scan_clk``
     - 10 ns
     - tester
     - every scan flop, in shift only

SDC clock names equal the port names. ``chan_clk`` is asynchronous to the
others. Crossings to and from it are Gray pointers and request and
acknowledge handshakes, bounded by ``set_max_delay -ignore_clock_latency`` of
1.0 ns with ``set_false_path -hold``. ``reg_clk`` is defined on its own port
with its rising edges aligned to ``core_clk``, so the paths between the two
are timed both ways. Their trees are therefore built to the same insertion
delay (see Clock tree below).

Each functional domain has a clock controller. Inside it the
functional clock passes a pulse gate (``wdd_clock_gate``, instance
``u_pulse_gate``, an ``ICGx2_ASAP7_75t_SL`` named ``u_icg``) and then a clock
mux (``wdd_clock_mux``, instance ``u_clock_mux``) whose other input is
``scan_clk``. The mux is built from two kit cells, an
``INVx2_ASAP7_75t_SL`` (``u_select_inv``) on the select and an
``AO22x2_ASAP7_75t_SL`` (``u_mux``) with the functional clock on A1, the
inverted select on A2, ``scan_clk`` on B1 and the select on B2. The select
is ``test_mode & scan_en``.

In shift the mux passes ``scan_clk``. In capture the controller synchronizes
the fall of ``scan_en`` in its functional clock, waits 8 of its cycles,
opens the pulse gate for exactly two functional pulses, and keeps it closed
until ``scan_en`` rises again. With ``test_mode`` low the pulse gate is held
open. The mux never switches while an input is high, because the tester keeps
``scan_clk`` low while ``scan_en`` changes and the pulse gate is closed then.
Below each controller the units' clock gates take ``test_mode`` as their test
enable, which lets capture and shift pulses through.

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 14 38

   * - Mode
     - ``scan_en``
     - Clock-mux select pins
     - ``test_mode``
     - Timed clocks
   * - ``func``
     - 0
     - 0
     - free
     - core, chan, reg
   * - ``shift``
     - 1
     - 1
     - free
     - scan at every scan flop, functional clocks at the controllers' own
       flops
   * - ``capture``
     - free
     - 0
     - free
     - core, chan, reg

The select pins are ``u_select_inv/A`` and ``u_mux/B2`` inside each
controller's ``u_clock_mux``. Because the timer stops constants at
registers, the modes are set only by case analysis on the ``scan_en`` port
and on these pins. In capture the select must read 0 while ``test_mode`` is 1 and
``scan_en`` moves, which only a constant on the pins themselves gives.

``test_mode`` is left free in all sign-off modes. A constant there would
reach the enables of the clock gates. A 0 holds the pulse gates open and a 1
holds the test enables of the unit gates. The timer passes no rising edge
through an ASAP7 clock gate whose enable is held at 1, so the registers
behind it would drop out of timing without a warning. For the same
reason the layout flow's SDC leaves both ``test_mode`` and ``scan_en`` free.

In capture, ``scan_en`` is not a constant, because the controllers count
from its fall. It is bounded to the scan-enable pins by a ``set_max_delay``
of 8 ns with ``set_false_path -hold``. That is the eight ``core_clk`` cycles
the fastest controller waits after its synchronizer, and the controller's
testbench checks the gap.

The scan flops are swapped in after the floorplan and stitched after global
placement into eight chains by location, each inside one clock domain. As
built, one chain holds the 3,416 scan flops of ``chan_clk``, six hold about
2,180 of ``core_clk`` each and one holds the 340 of ``reg_clk``. Each chain
leaves through an AND with ``test_mode``, so ``scan_out`` reads 0 in
functional mode.

Resets
------

Each domain has an active-low reset port. Its ``wdd_reset_sync`` is built
from the kit's non-scan asynchronous-reset flop, asserts asynchronously,
releases after two edges of its clock, stays out of the scan chains, and is
bypassed by ``test_mode`` so that the tester drives reset directly. All
other flops use a synchronous reset from their domain's synchronizer, because
the ASAP7 scan flops have no asynchronous reset. A reset of one datapath
domain reaches the other domain only through a synchronizer, and its
assertion is synchronized there too. The other domain keeps running, and an
asynchronous edge must not reach its logic.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset alone
     - Clears
     - Ports during reset
     - Ports just after release
   * - ``core_rst_n``
     - windows, B queues, allocator, crossbar, and by handshake both sides
       of each buffer. The core copy of the masks is reloaded from the
       selects after release.
     - ``awready``, ``wready``, ``bvalid`` low. Egress sends the beats it
       had already read, then ``pcN_valid`` stays low.
     - ``awready`` stays low while the core reloads the masks from the
       register file into itself and into each egress. Traffic then
       resumes.
   * - ``chan_rst_n``
     - egress pipelines, outstanding counts, limits in use (to 0), stall
       counters, error bits, egress copies of the masks, and by handshake
       both sides of each buffer
     - ``pcN_valid`` low, ``pcN_credit`` ignored. ``awready`` low. Lines
       already in the windows stay there, and B responses of lines already
       written keep coming.
     - The core reloads each egress from its masks in use, then grants and
       accepts AW again. Nothing is sent until software writes the credit
       limits, which it must do at once, without waiting for
       ``HASH_STATUS[0]`` to clear.
   * - ``reg_rst_n``
     - register file and AXI4-Lite slave
     - ``csr_`` ready and valid outputs low. Traffic goes on.
     - Registers read their reset values, the selects 0, except
       ``STALL_COUNTn`` and ``ERROR``, which show the channel domain's counts
       and bits until ``chan_rst_n`` clears them. Masks and limits in use
       are unchanged, so software writes both selects again.

A register reset can strike while a credit-limit write is on its way to the
channel domain, and it must not leave that channel with a limit of 0. The
register that carries the value to the channel (``limit_value``) therefore
has no reset, and the reset drops only the request. If the channel side had
already seen the request, it loads the written value, and otherwise it keeps
the old limit, so the limit in use ends as one of the two and never as 0.
``CREDIT_LIMITn`` reads 0 after the reset until it is written again, although
the value register still holds the last write. The reset lasts at least 16
register cycles, so by its release the channel side has answered or dropped
the request, and a new write to that limit waits until the acknowledge is
seen low. The value therefore never moves while the channel side may sample
it. The same reset left the limit in use at 0 in the message model before
this was built (counterexample 1 of the protocol model check). Loads from
the register file into the core need no such care, because ``reg_clk`` and
``core_clk`` are timed against each other.

At power-up the three resets are asserted together with ``test_mode`` at 0
and released in any order, and the masks in use and what reads show must
then be 0 before any select write. The select registers have no reset (see
Hash and mask changes below), and in releases 1.0 and 1.1 the core reset's
reload took their power-up contents while reads showed 0 (design review, row
V1). From release 1.2 the register block raises ``hash_clear_due`` from
``reg_rst_n`` until it has cleared the selects, which waits until no change
is pending. While it is high, hash control loads its own copy of the masks
again instead of the selects. The core reset has cleared that copy, so the
load gives 0 in every copy, whatever the order of the releases. Shift and
capture leave scan data in the mask flops and no reload fits in two capture
pulses, so a functional reset must follow every scan test before traffic
(design review, row E5).

After a channel reset the limits in use are 0 and a pending hash change
waits at its drain step, which needs credit. Software must therefore write
the limits as soon as the reset has ended, and a driver that first waits for
``HASH_STATUS[0]`` to clear hangs (counterexample 4).

The minimum pulse in the interface specification (section Clocks and
resets) is far longer than the synchronizers need. The other datapath
domain catches the synchronized assertion within three of its cycles, at
most 3.75 ns. The margin lets the chip's reset controller and the tester
skip cycle counting, and the synchronous-reset flops see many edges while
reset is low.

Buffer clear handshake
~~~~~~~~~~~~~~~~~~~~~~

Either datapath reset clears both sides of each buffer. The pointers are
the one place where a domain's reset does not act directly. They have no
reset, and each side clears its own pointers in the handshake below. A side
samples the other side's pointer only while it runs, and it clears its own
only after it sees the other side stopped, so a pointer never jumps while the
other side may be reading it.

Each side is in one of four states: stop, cleared, handshake and run. It
shows the other side a running flag and a cleared flag, which cross through
two-flop synchronizers together with the other domain's reset port. The
core's cleared flag acts as a request and the channel's as the answer.

1. A side enters stop on its own reset, or from run when it sees the other
   domain's reset. It stops sampling the other pointer and drops its
   running flag. The core side drops ``can_grant``, so the allocator grants
   nothing more to that channel, and the channel side stops issuing reads.
2. In stop a side finishes its work in flight. The core side waits three
   cycles, so that a grant registered just before ``can_grant`` fell is
   written into the macros. The channel side waits until its issue register
   is empty, and egress still sends the beats it has already read.
3. Once its own reset has ended and it has drained, a side clears its
   pointers as soon as it sees the other side not running, whether or not
   the other reset is still seen. The core side sets its free count to 128
   in the same cycle and raises its cleared flag.
4. The channel side, once cleared, waits for the core's cleared flag with
   the core out of reset and answers by raising its own cleared flag. The
   core drops its flag when it sees that answer with the channel out of
   reset.
5. The channel side resumes when it sees the core's flag fall, and drops
   its own flag. The core resumes when it sees the channel's flag fall.
   From step 4 on, a new reset of the other domain sends a side back to
   stop.

Beats that the crossbar writes during the core side's drain are lost with the
buffer, and their lines still get their B responses after a channel reset.
Neither side can miss the other's reset, because the minimum pulse is far
longer than the synchronizers. The message model of the protocol model check
runs the handshake as built and passes its core reset and channel reset
scenarios, also with a hash change pending. Its first form, in which the side
without the reset cleared only while it still saw that reset, deadlocked when
a core reset ended while egress was still sending a beat (counterexample 2).

Hash and mask changes
---------------------

The hash (interface specification, section Supported lines) folds
``L[32:2]`` through two 31-bit select masks into ``L[1:0]``. Since
``L[k]`` is always part of bit ``k``, egress can undo the fold from its
channel number, the stored ``L[32:2]`` and the masks. For example, with
``HASH_SELECT0 = 0x1`` and ``HASH_SELECT1 = 0x2`` the fold is
``h0 = L[0] ^ L[2]`` and ``h1 = L[1] ^ L[3]``. Line 4 then goes to channel 1,
and egress on channel 1 rebuilds ``L[0] = h0 ^ L[2] = 1 ^ 1 = 0`` and
``L[1] = h1 ^ L[3] = 0 ^ 0 = 0``. Sequential lines 4 to 7 land on channels
1, 0, 3 and 2. Each aligned run of four lines still covers all four
channels.

The rebuild is only right with the masks that hashed the beat. The masks in
use are therefore two copies, one in hash control for the four hash units
and one in each egress, and a select write changes them in sequence:

1. Hash control sees the write, sets the pending bit and stops AW at all
   ports.
2. It waits until windows, crossbar and buffers are empty and the egress
   pipelines are idle.
3. It latches the new masks and passes them to each egress by request and
   acknowledge. Each egress loads them with its read pipeline empty.
4. After the last acknowledge it loads its copy from the latched value,
   clears the pending bit and lets AW through again.

Hash control latches the masks once, at the end of the drain, and loads both
copies from that latch. The latch takes the selects, or the masks in use
again while ``hash_clear_due`` is high. The register block keeps the selects
steady from the write until the change has ended, also through a register
reset (they then read 0 and are cleared once the change is over), and it
holds a further select write, with no response, until then. Both copies
therefore always get the same masks, and the masks never move while a load
request to an egress is up. A register reset during the drain makes the
change end with the old masks, because the latch then keeps the masks in use
(release 1.1 loaded the written ones). A register reset after the latch lets
the load finish with the new masks, so a cut change ends with one set or the
other and never a mix.

The same load serves after resets. A core reset clears the core copy and
leaves a change pending, so hash control runs steps 2 to 4 and loads both
copies from the register file. If a register reset overlaps the core reset,
``hash_clear_due`` is high at the latch and both copies get the cleared core
copy, 0, which is also what reads show. After ``chan_rst_n`` hash control
drops any egress load in flight and reloads each egress from the masks it has
in use, not from the register file, because the lines still waiting in the
windows were hashed with those. A change that was pending then goes on from
its drain step.

Credits
-------

Egress keeps a count of beats outstanding and sends a beat only while the
count is below the channel's limit in use. A credit pulse takes one off. A
pulse with nothing outstanding is ignored and sets that channel's sticky
error bit, which keeps the count from wrapping. A limit that is lowered below the
count just waits until enough credits come back. The limit in use is a
channel-domain register. Software writes are passed to it by request and
acknowledge, and only ``chan_rst_n`` clears it, so a register reset leaves
alone what the controller's queue can take. A stall counter counts the
channel clocks in which a beat waits with no credit.

A channel sends every cycle only if its limit covers the credit loop. As
built, a credit is held for six channel clocks inside the block (issue, macro
read, read-data register, output register, credit input register and the
count) plus the controller's return time, counted in ``chan_clk`` cycles from
the edge that takes a beat to the edge that samples its credit pulse.
The controller must return a credit for each beat. If it stops doing so,
each port stops once its window holds only lines for that channel, and the stall
counter shows which channel is stuck. ``chan_rst_n`` must also reset the
controller's write queue and its credit return, since the block forgets
the beats it had sent.

B queue depth
-------------

Each port's B queue holds 48 lines. The case that sets this is a stall with
the other buffers empty. Channel 0's buffer is full and its controller has
stopped returning credit, the other three buffers are empty, and each port
holds one line for channel 0 in its window while it streams lines for
channels 1 to 3. That line cannot be written, so its B response and all
responses behind it on that port must wait, and the port takes a new AW only
while its B queue has room.

To keep the other three channels at 0.9 beat per channel clock for a
100-clock stall, the ports must bring in 0.9 x 3 x 100 = 270 beats, which is
34 lines per port queued behind the stuck one, 35 places in all. A port with
room brings in more, and we size the queue so that it does not stop during
the stall. At the default depth of 3 the two free entries of a port turn
over a line every two core cycles, but the three free channels take at most
three beats per core cycle from the four ports. That is 0.375 lines per port
and cycle, or about 47 lines over the 125 ns of the stall, and 48 places with
the stuck line. We use 48. An eight-line queue stops each port after seven
lines, and the empty buffers then run dry within a few dozen channel clocks.

Throughput and the workload
---------------------------

The sustained workload has each port stream sequential lines from a separate
base, a beat offered every core cycle, with non-zero hash masks. The fold
sends each run of four lines to four channels. At the default depth of 3
a port takes 0.8 to 1 beat per core cycle on these streams, depending on
the bases and masks. The buffers fill when the four ports together take
more than the 3.2 beats per ns that the channels drain, as on the
testbench's bases and masks (full window from 1,081 ns), and otherwise the
drain still measures 1000. At depth 2 a port takes 0.72 to 0.92 beat per
core cycle on these streams, so for some bases and masks the four ports take
less than the 3.2 beats per ns that the channels drain, and the drain
measures what they take (902 to 1000 in run 062). The controller model
returns all credits, and its limits are written high enough to cover the
credit loop.
One run of the testbench measures all phases in turn and prints each figure
as a ``FIGURE`` line. Each figure is beats per clock times 1000 on the
clocks named, taken as the least over the ports or channels listed.

.. list-table::
   :header-rows: 1
   :widths: 22 46 22 10

   * - Figure
     - Traffic
     - Counted over
     - Limit
   * - ``ingress_milli``
     - From empty buffers, port p sends only lines that hash to channel p
     - 256 core cycles from 40 cycles after the streams start, least of four
       ports
     - 1000
   * - ``drain_milli``
     - Sustained workload, after all four buffers have filled
     - 400 channel clocks, least of four channels
     - 1000
   * - ``isolation_full_milli``
     - Sustained workload, channel 2 then given no credit for 100 channel
       clocks
     - the 100 clocks of the stall, least of the other three
     - 900, through ``isolation_milli``
   * - ``isolation_empty_milli``
     - Channel 2's buffer full and without credit, the others nearly empty,
       one line per port waiting for channel 2, then each port streams
       sequential lines from its own base, skipping the lines that hash to
       channel 2
     - the 100 clocks of the stall, least of the other three
     - 900, through ``isolation_milli``
   * - ``isolation_milli``
     - The smaller of the two figures above
     -
     - 900
   * - ``random_ingress_milli``
     - Uniformly random line addresses, all ports offering a beat each cycle
     - 200 core cycles from 30 cycles after the streams start
     - reported
   * - ``random_drain_milli``
     - As above
     - 400 channel clocks from 1,000 core cycles after the start
     - reported
   * - ``random_isolation_milli``
     - As above, channel 1 then given no credit for 100 channel clocks
     - the 100 clocks of the stall, least of the other three
     - reported

The ingress phase is counted from empty buffers because in a saturated run
each port is held to the drain rate, whatever the design. Its window ends
well before any buffer fills, since a buffer gains only 0.2 beat per ns in
that phase and takes 640 ns to fill. Sign-off reads ``bench_ingress_milli``,
``bench_drain_milli`` and ``bench_isolation_milli``. Because
``isolation_milli`` is the smaller of the two stall cases, the near-empty
case is held to 900 as well. Random lines leave some cycles with no full
matching, and the random figures are expected below 1000. They are reported
as measured in the verification document (section Workload figures).

Note that the near-empty case of the bench is milder than the one in the
throughput model, where the ports keep sending lines for the stalled
channel and the other channels fall to 13 to 17 percent at any depth. In the
bench each port holds one line for the stalled channel and then avoids it,
which is the case that sets the B queue depth above.

The run ends with 300 core cycles in which the clocks run and all ports are
quiet. That phase and the drain window give the activity for the
idle-to-full power ratio.

Lookaside depth
~~~~~~~~~~~~~~~

``LOOKASIDE_DEPTH`` is 3 by default, and 2 still builds (releases 1.1 to
2.1 used 2). The requirements allow 1 to 3. With one entry a new line can
enter only after the old line's beat 1 is granted. Because ``awready`` and
``wready`` are registered, the entry then turns over every four cycles at
best, and a port takes half a beat per cycle.

Release 1.1 moved the hash fold and the line-shape check onto the AW inputs
and keeps a channel's turn at a port from beat 0 to beat 1 (the line turn,
Data flow and pipeline above). An entry then turns over in three cycles
when nothing else asks for its channel, and at depth 2 the bench's ingress,
drain and full-buffer isolation are 1000. Release 1.0, at depth 3 without
either change, is reproduced by the cycle model too (Throughput model,
section Model).

The near-empty stall sets the depth. One entry of every port holds a line
for the stalled channel, so at depth 2 a single entry carries each port's
stream of sequential lines to the other three channels. The four streams
collide at the allocator, the free entry then turns over in four core
cycles instead of three, and four cycles give at most about 833. The locked
bench measures 860 (850 at 0.8 ns) against the limit of 900, and the
function bench's ``near_empty`` run, with other bases, 770 to 890. With
three entries two stay free, and the bench measures 990 at both grades. At
depth 3 random lines drain at 970 and isolate at 1000 (847 and 640 at depth
2), and with W beat 0 one or two cycles behind its AW the near-empty
isolation stays at 1000 (750 and 620 at depth 2). The schemes that were
tried, with their figures, are in the Throughput model document (section
Results).

The trial syntheses ran the project's synthesis script at the slow corner
with the functional constraints. Cells include the 20 register-file macros
and registers are flip-flops. The baseline rows are release 1.0's RTL (run
034), the third release 1.1's, and the last the RTL of releases 1.5 and 2.2
(commit be837d8, standard grade).

.. list-table::
   :header-rows: 1

   * - RTL, depth
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack at 1 ns (ps)
   * - 1.0, 2
     - 52,640
     - 14,518
     - 13,118
     - +1
   * - 1.0, 3 (release 1.0)
     - 61,792
     - 17,102
     - 14,552
     - +9
   * - 1.1, 2 (release 1.1)
     - 51,827
     - 14,234
     - 13,008
     - +1
   * - 1.5, 3 (releases 1.5 and 2.2)
     - 61,263
     - 16,877
     - 14,467
     - -46, on ``test_mode`` into a clock gate, which layout buffers

The line turn and the hash on the inputs remove 284 registers from release
1.0's depth-2 netlist, because the hash result no longer waits in a register
beside each entry. Against release 1.0 the design is 9,965 cells and 2,868
registers smaller at synthesis.

Sizes and margins
-----------------

The figures in this section were first derived from the kit's views and from
the requirements, and each part then says where the build came out
differently. Those that rest on the macro's typical-only view carry a 10%
derate and say so.

Outline
~~~~~~~

The requirement plans about 48,000 cells, which is about 7,000 um2. Our first
outline was sized from that. The 20 macros take 20 x 8.36 x 33.6 = 5,618 um2,
and at a starting utilization of 54% the core was (7,000 + 5,618) / 0.54 =
23,367 um2, or 187.2 x 124.8 um at 1.5:1. Counting registers already
suggested it was small.

The planned size is now the measured one of releases 1.5 and 2.2, about
61,200 cells and 14,500 um2 at synthesis (61,243 with the macros at the
standard grade, 62,007 at HS, 16,877 registers). Release 1.0 at depth 3 was
about 62,000 cells and 14,500 um2, as the rest of this paragraph derives. At
the default depth of 3, synthesis gave release 1.0 61,956 cells, 17,098 of
them registers, in 14,547 um2. That area includes the macros at their
Liberty area (5,504 um2), which leaves about 9,000 um2 of standard cells
before scan. The registers are 28% more than the 13,400 we first counted,
and the windows take most of the difference, with twelve entries of 611 bits
instead of eight. The locked ceiling of 96,000 cells is far off.

The core was sized from the synthesized netlist of the RTL freeze (run
022). Each register that will be scanned counts at its scan twin, which gives
10,238 um2 of standard cells. Starting utilization is cells and macros over
the whole core, so at 54% the core is (10,238 + 5,618) / 0.54 = 29,363 um2,
or 209.9 x 139.9 um at 1.5:1. The width is rounded to a multiple of 1.728
um, so that every slice starts on the site grid and on the M5 track step,
and the height to the 0.27 um rows. That gives a core of 209.088 x 140.400
um (3,872 sites by 520 rows) at a starting utilization of 54.0%, and with
2.16 um around it a die of 213.408 x 144.720 um (30,884 um2). Outside the
keep-outs the cells fill 52.7% of the 19,423 um2 that is left.

Release 1.1 derives its outline the same way from the depth-2 netlist
(commit 222cab5). Its standard cells come to 8,522 um2 with the scan twins,
so at 54% the core is (8,522 + 5,618) / 0.54 = 26,185 um2. Rounded as above,
that is 198.720 x 131.760 um (3,680 sites by 488 rows, 1.51:1), and with 2.16
um around it the die is 203.040 x 136.080 um (27,630 um2), 3,254 um2 less
than release 1.0's. The macro rows, the data flow from the north ports
through the crossbar to the buffers and the south edge, and the order of
every interface along its side are as before, with the slices narrower.

Releases 1.5 and 2.2 derive the outline again from the depth-3 netlist
(commit dfa7216), since release 1.1's core started at 60.3%. The standard
cells come to 10,173 um2 with the scan twins and the SLVT first stages, so
at 54% the core is (10,173 + 5,618) / 0.54 = 29,243 um2. Rounded as above,
that is 209.088 x 139.860 um (3,872 sites by 518 rows, 1.495:1), and with
2.16 um around it the die is 213.408 x 144.180 um (30,769 um2), under the
specification's goal of 30,900 um2. The HS netlist (10,274 um2) starts at
54.34% in the same core, so both grades share the outline. The slices are
52.272 um wide again.

That outline is frozen. The floorplan stage still runs the derivation above
and reports that core beside the frozen one, so that a netlist that has
grown shows at once. The floorplan check fails on any other die or core and
holds the starting utilization to 54 +- 1%.

Floorplan
~~~~~~~~~

The core is cut into three bands. It is also split into four vertical
slices of 52.3 um, one per pseudo-channel, from ``pc0`` in the west to
``pc3`` in the east, each above its quarter of the south pins and below
its port's stretch of north pins.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Band
     - Height
     - Contains
   * - North
     - 61.6 um
     - ingress windows and B queues above their pins, hash units,
       allocator at the centre, crossbar muxes and registers along the
       band's south edge, register file at the west end
   * - Macro
     - 71.5 um
     - two rows of macros in five quads, transit and read-data registers in
       the pin channels
   * - South
     - 6.5 um
     - egress issue logic, address rebuild and output registers, each
       channel above its quarter of the pins

The macro band is two macros tall: 2 x 33.6 um plus four halos of 1.08 um.
The macros stand in mirrored pairs, a west column turned ``MY`` and an east
column in ``R0``, so that their pins face each other across a shared pin
channel. Each channel has 14.04 um of rows plus a 1.08 um halo on each side,
because the tap step skips rows shorter than 14 um beside a macro. A quad is
two stacked pairs around one channel. We first planned halos of 0.54 um on
the pinless backs, but the rows are cut 1.08 um from every macro side, so a
quad with its halos takes 35.08 um.

Five quads stand at an even pitch of a fifth of the core width, 42.16 um.
Four quads, one per slice, would leave 17.6 um in each slice for its fifth
macro, which needs about 25.6 um with a pin channel and halos of its own.
The side-band macros therefore share two quads, pc0 with pc1 in Q1 and pc2
with pc3 in Q3. Two slices are now 105.4 um wide, so two quads and a facing pair
of side-band macros (3 x 35.08 um) would just fit, but with nothing between
them, and we kept the even pitch. The strips between quads (7.08 um, and
3.52 um at each end) have rows too short for taps. They are blocked for
placement and their rows are removed.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Quad
     - Centre
     - West column (``MY``), upper and lower
     - East column (``R0``), upper and lower
   * - Q0
     - 21.1 um
     - pc0 data 0, pc0 data 2
     - pc0 data 1, pc0 data 3
   * - Q1
     - 63.2 um
     - pc0 side band, pc1 side band
     - pc1 data 0, pc1 data 1
   * - Q2
     - 105.4 um
     - pc1 data 2, pc1 data 3
     - pc2 data 2, pc2 data 3
   * - Q3
     - 147.6 um
     - pc2 data 0, pc2 data 1
     - pc3 side band, pc2 side band
   * - Q4
     - 189.7 um
     - pc3 data 1, pc3 data 3
     - pc3 data 0, pc3 data 2

Centres are measured from the core's west edge. Each slice's macros then
span 50.5 um and lie within 6 um of their quarter of the south pins. Write
nets come down from the crossbar registers into the channels, and read nets
leave the channels for the south band.

The north band is what is left of the height (131.76 - 71.52 - 6.50 =
53.74 um in release 1.1, 62.38 um in release 1.0). The first outline left it at exactly the 46.8 um that the crossbar
needs (see Crossbar wiring). The larger netlist made the core taller, and all
of the extra height went to the north band, where most registers sit. The
floorplan stage fails if the band comes out under 46.8 um. The south band
holds about 560 um2 of cells (an estimate), 41% of its area.

.. figure:: images/place_units.png
   :width: 100%

   Placement of run 033, standard cells coloured by unit

The figure shows how the units fill this floorplan in the placement of run
033, the release build (``2_place.def``, scan chains stitched, no clock trees yet), drawn by
``flow/image_units.tcl``. The 20 macros are the pale green blocks. The
hatched areas are placement blockages, over the macro halos, the strips
between quads and the two ends of the macro band, and the five pin channels
are the cell-filled columns between the two macro columns of each quad.
Ingress fills the north band above its pins, the crossbar gathers along the
band's south edge around the centre and runs down into the middle channels,
the buffers' registers sit in the channels beside their macros, and egress
lines the south band.

After synthesis only the registers and macros carry the name of their unit.
Each remaining gate is coloured and counted with the unit of the cells it
drives, or with that of its drivers where it drives no named cell, so a gate
on a boundary (a crossbar mux fed by ingress registers, for example) goes to
the receiving unit. Buffers from timing repair and at the ports keep their
own names and are left as grey outlines, as are 84 gates that could not be
assigned.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Colour
     - Unit
     - Instances
     - Cells
   * - green
     - ingress ports 0 to 3
     - ``u_ingress0`` to ``u_ingress3``
     - 36,975
   * - yellow
     - allocator and crossbar
     - ``u_allocator``, ``u_crossbar``
     - 8,849
   * - cyan
     - buffers
     - ``u_buffer0`` to ``u_buffer3``
     - 7,079
   * - magenta
     - egress channels 0 to 3
     - ``u_egress0`` to ``u_egress3``
     - 7,154
   * - orange
     - register file
     - ``u_csr``
     - 1,779
   * - red
     - hash control
     - ``u_hash_control``
     - 577
   * - pink
     - clock controllers and reset synchronizers
     - ``u_*_occ``, ``u_*_reset_sync``
     - 118
   * - grey outline
     - none (repair and port buffers, scan-out gates, unassigned gates)
     - other names
     - 7,497

Each macro pin must leave on M4 into its channel. The macro's M4 supply
stripes start 24 nm inside its pin edge, and a via that the router dropped
onto a pin put its M4 enclosure and patch too close to them. The first
detailed route ended with 3,430 violations, nearly all at macro pins. The
route stage therefore blocks M5 over each pin column, from 0.2 um outside
the macro edge to 0.1 um inside, and detailed routing then closes with no
violation (run record Router violations at the macro pins).

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 10 24

   * - Interface
     - Pins
     - Edge
     - Layers
     - Order
   * - Ingress ``in0_`` to ``in3_``
     - 1,460
     - north
     - M5, M7
     - ports 0 to 3 west to east, one slice each
   * - Egress ``pc0_`` to ``pc3_``
     - 1,296
     - south
     - M5, M7
     - channels 0 to 3 west to east, one slice each, in the order
       ``valid``, ``data``, ``mask``, ``addr``, ``credit``
   * - ``csr_``, ``reg_clk``, ``reg_rst_n``, ``core_clk``, ``core_rst_n``
     - 102
     - west, beside the north band
     - M4, M6
     - registers at the north end, ``core_clk`` and ``core_rst_n``
       nearest the macros
   * - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
     - 19
     - west, beside the macro band
     - M4, M6
     -
   * - ``chan_clk``, ``chan_rst_n``
     - 2
     - west, beside the south band
     - M4, M6
     -

A port's 365 pins are spread over its slice less 1 um at each end, one every
0.139 um. Pins alternate between M5 and M7, so neighbours on one layer stand
0.28 um apart, about six M5 or four M7 tracks. The east edge has no pins.

Crossbar wiring
~~~~~~~~~~~~~~~

Each port's selected beat (256 data and 64 side-band bits) runs the length of
the north band, so that the mux of any slice can pick it. All four beats
therefore cross each slice boundary, which is 1,280 horizontal nets. We count
only M4 and M6, the horizontal layers above the cells' own wiring on M2, at
pitches of 0.048 and 0.064 um in the kit's technology LEF. We count 60% of the
M4 tracks as free for these nets, because the via stacks from the M5 straps
down to the rails block about a quarter of them and the local wiring of the
windows takes more. On M6 we count 70%, since the power straps take only a few
percent.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Where
     - Tracks per um
     - Share used
     - Height
     - Tracks
   * - M4, north band
     - 20.8
     - 0.6
     - 46.8 um
     - 585
   * - M6, north band
     - 15.6
     - 0.7
     - 46.8 um
     - 512
   * - M6, over the upper macro row
     - 15.6
     - 0.7
     - 33.6 um
     - 368

The band alone carries 1,097 of the 1,280 nets and would need 54.6 um to
carry all of them. The macros block only M1 to M4, and the other 183 nets
run on M6 over the upper macro row, which uses half of the tracks there.
This was the tightest margin in the plan, and the floorplan stage keeps the
46.8 um as the least north band it accepts.

As built the north band is 61.6 um, which gives 768 M4 and 672 M6 tracks at
the shares above, 1,440 in all, so the band alone can carry every beat net.
The placement stage routes the placed design globally and counts the wires
that cross each slice boundary on each horizontal layer, against the tracks
less the router's 25% reserve:

.. list-table::
   :header-rows: 1

   * - Boundary
     - North band, M2
     - North band, M4
     - North band, M6
     - Macro band, M6
   * - pc0 | pc1
     - 774 (63%)
     - 693 (70%)
     - 294 (40%)
     - 417 (51%)
   * - pc1 | pc2
     - 901 (73%)
     - 839 (85%)
     - 466 (63%)
     - 308 (38%)
   * - pc2 | pc3
     - 705 (57%)
     - 657 (67%)
     - 310 (42%)
     - 440 (54%)

More wires cross than the 1,280 beat nets, and M2, which our count left
out, takes a large share of them. The middle boundary is the busiest. It
also runs through the pin channel of Q2, where M2 and M4 carry about 700
wires each. A later placement of the same netlist put 990 wires on M4 there,
101% of the derated tracks and 76% of the real ones, so this is still the
place to watch.

In the route stage the router's overflow against its derated tracks came
to 223 to 328 tracks, nearly all on M6 over the upper macro row and along
the south edge of the north band between x = 80 and 160 um. No gcell edge
was short of real tracks, and detailed routing closed with no violation (run
record Global route, hold margins and the ECO).

In release 1.1 the north band is 53.74 um high and still above the 46.8 um
that the table asks for, so the budget holds with 15% to spare. The
router's use at each slice boundary is written to
``build/pnr/reports/slice_boundaries.rpt``. After detailed routing of run
036 the north band's busiest crossing, between slices 1 and 2, used 93.6% of
the M4 tracks, 88.9% of M2 and 73.1% of M6, and the other two boundaries
55 to 75%. Global routing left 151 edges over the derated capacity and none
over the real tracks, and detailed routing ended with no violation.

Power grid
~~~~~~~~~~

The static drop is held to 3% of 0.7 V (TT), 21 mV on each rail. We take 3
mW per macro and 35 mW for the standard cells at full load. That estimate is
about 17 mW of clock into 13,400 registers at about 1.3 fJ each per cycle,
12 mW of data switching along the beat path and the crossbar wires, and the
rest for logic and leakage. The block draws 95 mW, or 136 mA. The cells
average 2.8 uA/um2, and we size for 6 uA/um2, since most registers sit in
the north band. A macro draws 4.3 mA through its 44 M4 supply stripes.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 46

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Role
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails on the cell rows
   * - M5
     - vertical
     - 0.216 um
     - 5.4 um
     - straps over the rails, plus two of each net over each macro on its
       M4 supply stripes
   * - M6
     - horizontal
     - 0.288 um
     - 21.6 um
     - ties the M5 straps across, joined to M9 where they cross
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - mesh, joined to M5 by via stacks where they cross
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - mesh and the block's supply pins

Sheet resistance comes from the platform's layer RC settings at minimum
width: 1.27 ohm per square on M1, 0.83 on M2, 0.49 on M4, 0.46 on M5 and
0.38 on M6. For M8 and M9 we use 0.4 ohm per square, which is what sign-off
takes. Vias are 17 ohm a cut from V1 to V3, 12 on V4 and V5, 8 on V6 and V7,
and 6 on V8. Each strip is treated as fed from both ends with an even load,
so its worst drop is ``j r P^2 / 8``. Here ``j`` is the current per um
that it collects, ``r`` its resistance per um and ``P`` the pitch of what
feeds it. The sign-off tool feeds the block over its M9 pins, and the drop
inside M9 is the top level's share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Cell rows (mV)
     - Under a macro (mV)
   * - Rails or macro stripes
     - 0.33
     - 0.13
   * - Rail via stacks (V2 to V4), or V4 onto the macro
     - 0.81
     - 0.57
   * - M5 straps between M8 crossings
     - 1.01
     - 1.99
   * - Via stacks M5 to M8, 8 cuts a layer
     - 1.23
     - 2.43
   * - M8 between M9 crossings
     - 0.94
     - 1.86
   * - V8, 20 cuts
     - 0.44
     - 0.87
   * - Total
     - 4.8 (0.7%)
     - 7.9 (1.1%)

The worst case is a macro sitting midway between two M9 straps, and it
leaves almost two thirds of the 21 mV unused. We keep that margin for a
power estimate that may grow by half and because the block's drop adds to
the top level's. The M5 to M8 stacks are the largest term, so the grid
script must give them at least the 8 cuts a layer assumed here. Rail-to-strap
stacks are needed at each crossing, which is what costs the M4 tracks
above.

The grid is built as in the table, with two M5 straps of each net over every
macro. The stage gives the M5 to M8 stacks a cut pitch of 0.078 um. The
design has 17,100 registers rather than 13,400, which adds about 5 mW of
clock power and brings the block to about 100 mW. Scaling every step above
by that gives at most 8.3 mV, and the larger core spreads the current
further. The cut counts and the drop itself are still to be checked by
sign-off's IR analysis on the routed block.

Clock tree
~~~~~~~~~~

Each domain's tree starts at its pin on the west edge and passes its
controller's pulse gate and clock mux before it fans out. Below the mux sit
the units' clock gates, close to the root, and buffer levels then fan out to
about 20 registers per leaf. We first planned one gate per port window, per
B queue, per slice crossbar stage, per slice write side and per egress
datapath. The RTL first had 16: the window gate and the B-queue gate of
each port and the gate of each crossbar slice on ``core_clk``, and the
output-register gate of each egress on ``chan_clk``. With them the
idle-to-full ratio measured 19.8% on the routed layout of run 013, so
16 more followed after the RTL freeze (run 022): the entry-address gate of
each port on ``core_clk``, and on ``chan_clk`` the read-data gate of each
buffer and the mask-copy and stall-counter gates of each egress. The
register tree has none. ``scan_clk`` is buffered at its pin and
fans out to the three muxes, and below them it shares each functional tree.

The budget below comes from the SS Liberty (0.63 V, 100 C) with SLVT clock
cells. Loads are our estimates of wire and pin capacitance per stage, for
example 57 fF on the core root buffer for its 16 gates and their wires. Wire
resistance adds about 18 ps along the longest branch, and the 5% late derate
is applied on top.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Stage
     - Cell
     - core (ps)
     - chan (ps)
     - reg (ps)
   * - Port and port buffer
     - ``BUFx12f``
     - 25
     - 25
     - 22
   * - Trunk repeater, about 94 um
     - ``BUFx12f``
     - 20
     - 20
     - none
   * - Pulse gate
     - ``ICGx2``
     - 14
     - 14
     - 14
   * - Clock mux
     - ``AO22x2``
     - 26
     - 26
     - 26
   * - Root buffer
     - ``BUFx16f``
     - 36
     - 27
     - 22
   * - Root gate
     - ``ICGx2``
     - 36
     - 34
     - 33
   * - Level 1
     - ``BUFx12f``
     - 28
     - 28
     - 25
   * - Level 2
     - ``BUFx12f``
     - 20
     - 20
     - none
   * - Level 3 (leaf)
     - ``BUFx8``
     - 30
     - 30
     - 32
   * - Wire resistance
     -
     - 18
     - 18
     - 8
   * - Late derate, 5%
     -
     - 13
     - 12
     - 9
   * - Total against 350
     -
     - 266
     - 254
     - 191

The same core tree in LVT cells comes to about 320 ps, which leaves too
little for imbalance. So clock buffers and gates are SLVT. They are about
1,650 cells, under 4% of the design, which leaves most of the 25% SLVT
allowance to timing repair. The register tree is short and gets about 75
ps of delay cells behind its mux to match ``core_clk`` within 30 ps.
Without that, the hold on core-to-register paths would need buffers.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Skew in one domain
     - ps
   * - Leaf imbalance among registers after the tree is built
     - 25
   * - 5% early and late derate on the 115 ps below the root buffer
     - 12
   * - Macro clock pins placed early for hold (estimate)
     - 30
   * - Total against 80
     - 67

The macros need the early clock. Their write and read-address pins need 55
ps of hold in the typical view with the 10% derate (an estimate), and 63 ps
with the hold uncertainty. At FF a transit register delivers in about 34 ps,
and the derate on the clock paths costs about 12 ps more. Clocking each
macro 30 ps ahead of the registers that drive it leaves about 11 ps, which
one delay cell per input (about 16 ps at FF) covers. The mask pins are tied,
so that is 80 inputs per macro and about 1,600 delay cells in the pin
channels. The early clock also helps the read path. The macro's
clock-to-data is 240 ps (218 in the typical view plus the derate, an
estimate), and with the read-data register in the channel the path uses
about 290 ps of the 1,250. Each macro clock pin is 25 fF in the typical view,
so each macro gets a separate leaf.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

Left to itself, the tree builder got three things wrong (run record Clock
trees from the controllers). It followed ``scan_clk`` through the muxes and
built the whole register domain under ``scan_clk``. It balanced the
controllers' own flops against the whole tree, 273 ps away from the pulse
gate that they enable. And it put the macros on a tree of their own, about
150 ps early. The clock stage therefore takes three kinds of pin off their
nets while the builder runs: the macro clock pins, ``scan_clk`` at the mux
``B1`` pins and the controller flops on the port clocks. It also moves the
16 root gates beside their mux, so that every gated branch starts at the
root. The builder then starts at each port, passes the pulse gate and the
mux, and balances the gated branches against the free ones. Afterwards the
controller flops join their pulse gate's clock pin, so that the enable they
drive is timed without skew, and ``scan_clk`` gets its port buffer.

In the layout as built, placement put all three controllers at the west
end, in the pin channel of Q0 and just above it, close to their clock pins. The
trees are routed on M5 to M7 (M4 to M7 up to release 1.2; see run 040), and
the builder gives their upper nets a rule
of double spacing at the normal width. Clock buffers and gates are SLVT, and
SLVT cells came to between 2.3% and 4.2% of all cells over the passes so
far.

The register tree is short, 131 ps from its mux. It gets six ``BUFx4``
stages behind the mux, ahead of everything else in that tree, which brings
its mean register arrival to 247 ps against 252 ps for ``core_clk``. The
stages add about 115 ps, more than the 75 ps we planned, because the
register tree itself came out shorter than its budget.

The macros of each domain get a tree of their own, built from a
``BUFx16f`` beside the mux by a second call of the builder on that net
alone, with one leaf buffer per macro. Delay stages in front of that buffer
bring the macros' mean arrival to the registers' mean less 30 ps. One stage
was enough, and the stage stops within half a stage of the target, so the
write clocks lead the ``core_clk`` registers by 22 ps and the read clocks
lead the ``chan_clk`` registers by 17.5 ps. An earlier try that hung each
macro on the nearest tree net of the right arrival put seven macros on one
net, which then reached 250 to 346 ps.

Measured at SS and FF with derates, over each domain's registers and macro
clock pins, the trees give the figures below. Skew here is the latest late
arrival less the earliest early arrival, with no credit for the shared part
of the tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps), after the tree
     - Insertion at SS (ps), routed
     - Skew at SS (ps), after the tree
     - Skew at SS (ps), routed
     - Skew at FF (ps), after the tree
     - Skew at FF (ps), routed
   * - ``core_clk``
     - 284.3
     - 282.8
     - 74.7
     - 76.9
     - 49.4
     - 51.9
   * - ``chan_clk``
     - 283.3
     - 294.9
     - 59.5
     - 64.8
     - 42.9
     - 42.3
   * - ``reg_clk``
     - 266.9
     - 276.8
     - 38.2
     - 38.8
     - 27.2
     - 24.7

Insertion stays at least 55 ps under the 350 ps limit, although the core
tree is about 18 ps longer than its budget. The core skew leaves only 3 ps of
the 80 ps after routing. The builder's own spread is only 2 to 14 ps, and
most of the rest is the 5% derate, which this measure applies to the whole
path of about 280 ps rather than to the 115 ps below the root buffer, plus
the macros' lead.

Hold repair went well beyond the macro inputs. The first full pass ended with
7,673 delay cells, of which 1,594 sit on macro inputs, close to the 1,600 we
planned. Another 3,880 sit on data paths into logic and 2,199 on scan
inputs, whose flops often hang on leaves up to 45 ps apart at FF. Stitching
the chains in the order of the tree's leaves would need fewer (run record
Global route, hold margins and the ECO).

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so insertion
delay cancels. What is left inside is the period less the outside delay,
the setup uncertainty, the port register's offset from the mean (within 25
ps) and the register's setup (37 ps) or clock-to-output (65 ps, an SS
LVT scan flop).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 12 24

   * - Interface and direction
     - Period (ps)
     - Outside (ps)
     - Uncertainty (ps)
     - Inside (ps)
     - Used by
   * - Ingress inputs
     - 1,000
     - 450
     - 30
     - 458
     - input buffer, wire, entry enable, hash fold
   * - Ingress outputs
     - 1,000
     - 500
     - 30
     - 380
     - wire and output buffer
   * - Egress outputs
     - 1,250
     - 550
     - 35
     - 575
     - wire and output buffer
   * - Egress credit input
     - 1,250
     - 500
     - 35
     - 653
     - input buffer, outstanding count, send decision
   * - ``csr_`` inputs
     - 2,000
     - 1,000
     - 60
     - 878
     - AXI4-Lite decode
   * - ``csr_`` outputs
     - 2,000
     - 1,000
     - 60
     - 850
     - wire and output buffer
   * - Scan in and out (shift)
     - 10,000
     - 4,000
     - 300
     - 5,638 and 5,610
     - chain ends at the west edge

Ingress inputs go straight into registers in the north band above their
pins, with the 31-input hash fold (about five XOR levels) on the way, and
all outputs come from registers. Release 1.0's RTL hashed after the AW
register, so this row held for it only as a budget. From release 1.1 the
fold is on the input path, as the table gives. The tightest budget, the ingress
outputs, therefore holds only a short wire and a buffer. Hold at the inputs is
the closer figure. With a minimum input delay of 0, an input needs 9 ps at
FF (the hold uncertainty and the flop's hold) plus any lateness of its
register. So input port registers are kept at or before the mean, and any
that land later get a delay cell.

Speed grade HS
--------------

Release 2.0 is the HS grade of the same RTL and level: ``core_clk`` 0.8
ns, ``chan_clk`` 1.0 ns (the PHY's 8.0 Gb/s channel), ``reg_clk`` 1.6 ns
(1:2 with ``core_clk``, edge-aligned) and ``scan_clk`` 10 ns. It has its
own sign-off configuration (``signoff/wdd_hs.toml``, with the HS limits)
and its own layout, and the standard grade stays release 1.3. ``make
GRADE=hs`` builds the grade in folders of its own (``build/synth-hs``,
``build/pnr-hs`` and so on), and the constraints take the grade from
``WDD_GRADE``.

Clocks, budgets and bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~

Uncertainties stay in picoseconds (30, 35, 60 and 300 ps setup, 8 ps hold).
Every port budget keeps its share of its clock's period, and every bound in
the constraints follows the grade's periods:

==============================  =========  ========  ========  ===================================
Constraint                      Standard   HS        Share     Reason
==============================  =========  ========  ========  ===================================
``in*`` input, output           450, 500   360, 400  45%, 50%  NoC router's budget
``pc*`` input, output           500, 550   400, 440  40%, 44%  memory controller's budget
``csr_*`` input, output         1,000      800       50%       register bus
``scan_en`` bound               8,000      6,400     8 core    settles within the controllers'
                                                     periods   shortest wait
``test_mode`` bound             1,000      800       1 core    buffered like a wide data net
                                                     period
resets, each                    1,000,     800,      1 own     asynchronous, released through the
                                1,250,     1,000,    period    domain's synchronizer
                                2,000      1,600
``chan_clk`` crossings          1,000      800       1 core    bits of a Gray pointer within the
                                                     period    shortest period of each other
==============================  =========  ========  ========  ===================================

All figures are in ps. The capture window of the tester is 13 ``reg_clk``
periods, 26 ns in the standard grade and 20.8 ns in HS (interface
specification, Test mode).

Thresholds
~~~~~~~~~~

Release 1.3 maps logic to RVT with a few LVT cells and keeps SLVT to the
clock trees. For HS the plan is, cheapest first:

1. Synthesis at the grade's periods with all three thresholds offered,
   LVT where RVT misses and SLVT only where a path needs it (synthesis
   prices the leakier twin of a cell higher). The HS netlist is mapped for
   speed, because at the default goal synthesis took 0.8 ns to be out of
   reach and mapped for a slower clock.
2. Placement and repair swap a cell to a faster threshold only on a
   failing path.
3. SLVT stays within 25% of all cells, clock cells counted. The layout's
   share is measured at each stage, and the synthesis script refuses a
   netlist over the limit.

Leakage rises with every swap and counts in the idle ratio and the static
drop, so both are measured on the trial and on the layout. The trial (run
046) met every domain at placement with the speed goal: ``core_clk``
+16.4 ps, ``chan_clk`` +222.0 ps and ``reg_clk`` +307.6 ps placed at SS,
with 3.9% SLVT. No RTL change was needed, so the level parameter that the
plan keeps for a retimed stage was not introduced.

Synchronizers at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing between the three functional clocks goes through a two-flop
synchronizer, and every reset release through a reset synchronizer. The
first flop has one destination period to settle, less its own clock-to-QN
and the second flop's setup. From the kit's SS Liberty at a 40 ps clock
slew, ``DFFHQNx1_ASAP7_75t_R`` gives 90 ps and 17 ps, so the settling time
is the period less 107 ps; the reset synchronizer's ``DFFASRHQNx1`` gives
the period less 128 ps.

We estimate MTBF = exp(t_r / tau) / (T0 f_clk f_data). The kit's Liberty has
no metastability data, so tau and T0 are assumptions: tau = 15 ps (about
0.6 of an FO4 inverter at SS) and T0 = 50 ps, with tau = 25 ps as a second
column to show how much rests on it. The data rates are upper bounds: one
Gray pointer step per source cycle in each of the four buffers, one stall
count step per ``chan_clk`` cycle in each channel, 10 MHz of egress
requests and one release a millisecond on each reset pin.

============  ============  ==========  ====  ====  ======  ======  ======  ======
Crossing      Destination   Data rate   t_r   t_r   tau 15  tau 15  tau 25  tau 25
                                        std   HS    std     HS      std     HS
============  ============  ==========  ====  ====  ======  ======  ======  ======
core to chan  ``chan_clk``  4 x f_core  1143  893   2.5e17  9.1e9   1.4e4   151 d
chan to core  ``core_clk``  4 x f_chan  893   693   1.4e10  1.5e4   236 d   1.2 h
reg to chan   ``chan_clk``  10 MHz      1143  893   9.8e19  4.5e12  5.7e6   210
chan to reg   ``reg_clk``   4 x f_chan  1893  1493  2.5e39  4.3e27  3.0e17  2.2e10
reset, core   ``core_clk``  1 kHz       872   672   1.1e16  1.5e10  8.9e5   240
reset, chan   ``chan_clk``  1 kHz       1122  872   2.4e23  1.1e16  2.5e10  8.9e5
reset, reg    ``reg_clk``   1 kHz       1872  1472  2.0e45  4.2e33  4.2e23  3.8e16
============  ============  ==========  ====  ====  ======  ======  ======  ======

t_r is in ps and MTBF in years, unless marked d (days) or h (hours). At the
assumed tau every crossing stays above 10,000 years. The weakest is the
read pointers into ``core_clk`` at HS (15,000 years), which falls under
1,000 years once tau exceeds 16 ps (21 ps in the standard grade). Until the
kit's tau at SS is known, that crossing is the one to watch; a third flop
on the read pointers, or a faster synchronizer flop, would restore the
margin, at one more ``core_clk`` cycle of pointer latency for the first.

Outline and hold
~~~~~~~~~~~~~~~~

The HS netlist is 0.7% larger than release 1.3's (8,580.9 um2 of standard
cells with the scan twins) and fills release 1.3's core to 54.23% at the
start, so the grade keeps release 1.3's outline and pin positions and drops
into the same place in the part.

Faster data cells shorten short paths, so the HS layout needs more hold
delay cells than release 1.3. The count by class is given with the layout
(run 047).

Synchronizer reliability: releases 2.1 and 1.4
----------------------------------------------

The synchronizer estimate of release 2.0 (section Speed grade HS) rested on
an assumed tau of 15 ps. The interface specification now sets a requirement
of 10^9 years for all synchronizers of one instance at SS, and this section
gives how the kit's flops were measured, what the released dies reach, and
what was changed.

Measurement
~~~~~~~~~~~

The flops are simulated in the circuit simulator from the kit's extracted
cell netlists and its SS and TT model cards, with the grade's clock (0.8 ns,
falling edge included) and 2.0 fF on QN, which is the next stage's D pin and
the worst first-stage wire on either die. ``char/characterize.py`` writes the
table and runs by ``make char`` outside CI. The master latch is measured by
sweeping the data edge against the rising clock edge, the slave by starting
it at its balance point (found by bisection of its start voltage) with the
clock held low, and the reset synchronizer's flop by sweeping the release of
``SETN`` against the clock. Fits use only points beyond the first few tau.

The swap lists below had to be chosen before the table was complete, from
early figures for ``DFFHQNx1`` RVT at SS: master 21.9 ps (data-edge sweep,
T0 1.7 ps) and slave 19.0 to 20.0 ps (balance runs). The choice used 21.9 ps
for master and slave of every released cell and 1.7 ps for T0
(``eco/provisional_tau_rvt.csv``). The MTBF check itself reads the
generated table, ``char/tau_table.csv`` (``make char``, run 049); its SS
figures, in ps:

==================  =========  ======  ======  ========  =======  ===========
Cell                Threshold  Master  Slave   Recovery  T0       Calibration
==================  =========  ======  ======  ========  =======  ===========
``DFFHQNx1``        RVT        22.15   19.52   --        2.27     +7.0%
``DFFHQNx1``        LVT        12.87   11.16   --        1.10     +6.2%
``DFFHQNx1``        SLVT       11.07    9.25   --        0.58     +5.6%
``SDFHx1``          RVT        22.28   19.52   --        4.14     +7.2%
``SDFHx1``          LVT        13.53   11.18   --        1.13     +6.3%
``SDFHx1``          SLVT       11.23    9.16   --        1.63     +5.7%
``DFFASRHQNx1``     RVT        25.89   19.86   24.72     30.9 *   +7.9%
``DFFASRHQNx1``     LVT        15.32   11.63   15.22     32.4 *   +6.8%
``DFFASRHQNx1``     SLVT       13.62    9.37   13.13     38.1 *   +5.7%
==================  =========  ======  ======  ========  =======  ===========

T0 marked * is the recovery sweep's (release of ``SETN`` against the clock),
which is what the reset synchronizers' first stage uses. Calibration is the
worse edge of clock-to-QN at a large offset against the kit's SS Liberty at
the same slew and load; every cell misses the 5% bound by 0.6 to 2.9 points
and the table is recorded with ``--accept-calibration`` (the installed
compact model is a later version than the one the cards were written for).
At TT (27 C) the taus are 35 to 42% lower. The provisional RVT taus lie
within 2% of the table's for ``DFFHQNx1`` (its T0 is 2.27 ps against the
provisional 1.7 ps); the swap chosen with them holds with the table (below).

The released dies
~~~~~~~~~~~~~~~~~

Settling is the setup slack with the uncertainty put back, for every
stage-to-stage path, in an OpenROAD session on sign-off's own SS parasitics
and the committed constraints (``make mtbf-timing``). The worst settling of
a crossing into ``core_clk`` is 619.5 ps at HS (``u_buffer1`` read pointer,
30 ps of it lost to the first stage's wire) and 834.6 ps in the standard
grade. With the provisional RVT figures the instance total was 0.009 years
at HS and 149 years in the standard grade; with the generated table it is
0.0047 years and 65.2 years, so both dies miss by far. Every crossing into
``core_clk`` or ``chan_clk`` misses on its own. The crossings into
``reg_clk`` reach 4 x 10^14 years or more at HS, and ``scan_en`` has no
events in service.

Fix
~~~

The plan's ladder was taken in order:

1. Placement and clocks. The worst stage pair loses about 40 ps (5% of the
   HS period) to wire and clock branches, which is 2 tau at RVT and closes
   a gap of about 30 tau by far less than needed. Moving cells on a frozen
   die also means routing again, so this step was not taken.
2. A threshold swap of the first stage in place. On a trial die with every
   first stage in SLVT, settling grew by 34 to 43 ps (faster clock-to-QN),
   and the slave's tau falls to 9.5 ps. ``scripts/swap_select.py`` picks
   every synchronizer whose own MTBF with the released cells is under
   10^12 years: 24 synchronizers and 107 first stages on each die, the
   ``reg_clk`` ones and the ``scan_en`` ones kept. Second stages are not
   swapped, since none of them resolves in a two-stage synchronizer.
3. More stages. Not needed once the swap is in. A level parameter for the
   stage counts (``SYNC_PLAN``, default the released RTL) was built and
   tested on its own branch (``stages``): 64 flops for a third stage on the
   pointers, every bench, directed run and model passing, but it is not
   merged, since the dies meet the requirement without it.

LVT was not taken when the swap was chosen, because its master latch was
not yet measured. With the finished table the MTBF check was run again on
the all-LVT trial dies (their own sign-off parasitics): HS reaches
1.65 x 10^7 years, under the requirement, so SLVT is needed there; the
standard grade reaches 5.08 x 10^13 years, so LVT would have served it too.
The standard die keeps SLVT: the difference in the SS Liberty's leakage over
107 first stages is about 6 uW (0.003% of the die's 188.7 mW), the signed-off
die has 3,700 times more margin with it, and its FF hold is +4.2 ps against
+3.6 ps on the all-LVT trial. On the trials, SLVT first stages took the
worst FF hold of the HS die to +2.6 ps (the ``chan_clk`` reset
synchronizer's stage pair) and failed the standard die by 0.8 ps on the
``reg_clk`` reset synchronizer, which the swap list therefore leaves alone.

Result
~~~~~~

With the swap, the MTBF check on the record runs' parasitics gives 1.45 x
10^10 years an instance at HS (limited by the reset synchronizers, 1.46 x
10^10) and 1.88 x 10^17 years in the standard grade. The release builds of
commit 8a0e3d9 (runs 050 and 051) signed off ``wdd_hs_2_1`` and ``wdd_1_4``
with 30 checks passed each, equalled both grades' old and new taped-out
records, and passed every project check, the MTBF check and the hand-off
checks. The table per crossing is in the integration notes (section
Synchronizer reliability).

Two checks bound what the table's calibration miss means. The calibration
decks on the kit's schematics, without parasitics, run 40 to 49% faster than
the Liberty at every cell and corner (``make char-calibration
CHAR_NETLIST=schematic``), so the Liberty follows the extracted cells and
the remaining 3 to 8% lie in the compact model; the cards are written for
version 107 of the model and set ``capmod``, which the installed version
ignores with a warning. The decks are slower than the Liberty, which
suggests that the measured taus are high rather than low, but that was not
shown. With every tau scaled (``make mtbf-sensitivity``), the 2.1 die holds
the requirement up to tau x 1.05 (1.25 x 10^9 years) and misses at x 1.07
(4.99 x 10^8 years), while the 1.4 die holds at x 1.07 (2.25 x 10^15
years). The HS margin is therefore smaller than the calibration's spread; a
third stage on the ``core_clk`` and ``chan_clk`` reset synchronizers, which
set the HS total, is the next step if a better model shows the taus to be
higher (``SYNC_PLAN`` on the branch ``stages``).
