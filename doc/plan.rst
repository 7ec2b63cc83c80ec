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
     - One-cycle round-robin matching of ports to channels, free-entry
       count per buffer
   * - Crossbar
     - ``wdd_crossbar``
     - 1
     - core
     - 4x4 beat switch, crossbar and transit registers
   * - Channel buffer
     - ``wdd_channel_buffer``
     - 4
     - core and chan
     - Five macros, Gray pointers, synchronizers, clear handshake
   * - Egress
     - ``wdd_egress``
     - 4
     - chan
     - Credit count and limit, read pipeline, address rebuild, output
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

Data path
---------

The line address ``L`` is ``awaddr[38:6]`` and a beat's address is
``{L, beat}``. A window entry holds a whole line: both beats with their
strobes, ``L`` and the pseudo-channel. ``LOOKASIDE_DEPTH`` entries per port
is the one sizing parameter (planned 2). An entry is freed as soon as its
beat 1 is granted. The AXI ID and the line's written flags wait in a
separate B queue in AW order.

In each core cycle a port requests, for each channel it holds lines for,
the next beat of its oldest line to that channel, beat 0 before beat 1. The
allocator takes these requests (up to 4 x ``LOOKASIDE_DEPTH``) and grants a
matching in one cycle, at most one beat per channel and one per port, with
round-robin priority. A two-pass separable allocator or a wavefront
allocator both serve. Lines to one channel leave a port in order, which keeps
writes to one address from one port ordered.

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

A beat is in its buffer four cycles after its handshake, two inside the six
that the requirements allow. One of the two is kept for a repeater stage in
case the placed crossbar needs one. The allocator keeps a free-entry count
per buffer. It takes one at a grant and gets one back when the synchronized
read pointer moves, so a granted beat always has a place.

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
     - windows, B queues, allocator, crossbar, core copy of the masks, and
       by handshake both sides of each buffer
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
       limits.
   * - ``reg_rst_n``
     - register file and AXI4-Lite slave
     - ``csr_`` ready and valid outputs low. Traffic goes on.
     - Registers read their reset values. Masks and limits in use are
       unchanged.

A register reset must not cut a load that is on its way to the channel
domain. The request and its data are held until the acknowledge returns, and
only then cleared, so the channel side takes either the old limit or the
written one. Loads from the register file into the core need no such care,
because ``reg_clk`` and ``core_clk`` are timed against each other.

The minimum pulse in the interface specification (section Clocks and
resets) is far longer than the synchronizers need. The other datapath
domain catches the synchronized assertion within three of its cycles, at
most 3.75 ns. The margin lets the chip's reset controller and the tester
skip cycle counting, and the synchronous-reset flops see many edges while
reset is low.

Buffer clear handshake
~~~~~~~~~~~~~~~~~~~~~~

Either datapath reset clears both sides of each buffer. The pointers are
the one place where a domain's reset does not act directly. Their reset is
the clear in step 3 below, so a pointer never jumps while the other side may
be reading it. Each buffer runs this handshake on both sides:

1. A side enters the clear on its own reset, or when it sees the other
   side's stopped flag rise. It raises its stopped flag at once (its
   reset sets it), and the flag reaches the other domain through a
   synchronizer.
2. It stops using the other side's pointer and finishes its work in
   flight. The core side holds grants and AW and lets the crossbar drain.
   The channel side stops issuing and sends the beats it has already read.
3. Once its own reset is released, its work has drained and it sees the
   other side's stopped flag, it clears its own pointer and raises its
   cleared flag. The core side sets the allocator's free count for that
   buffer to 128 in the same cycle.
4. When it sees the other side's cleared flag, it lowers its stopped flag,
   samples the other pointer afresh and resumes.
5. It lowers its cleared flag once it sees the other side's stopped flag
   fall. Until then it does not take the other side's stopped flag as a new
   reset.

Neither side can miss the other's reset, because the stopped flag stays up
after a short reset pulse. The handshake is model-checked before its RTL is
written.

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

Hash control latches the masks once, so the two copies match even if the
register file is written or reset during the sequence. The same load serves
after resets. After ``core_rst_n``, hash control takes the masks from the
register file and runs steps 3 and 4. After ``chan_rst_n``, it reloads each
egress from the masks it has in use, not from the register file, because the
lines still waiting in the windows were hashed with those. A change that was
pending goes on after that reload.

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

A channel sends every cycle only if its limit covers the credit loop, which
is three registers inside the block plus the controller's return time.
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
34 lines per port queued behind the stuck one, 35 places in all. With one
window entry stuck a port still takes a line every third core cycle. Over
the 125 ns of the stall it therefore accepts about 42 lines and needs 43 places so as
not to stop. With a depth of 3 two lines can be stuck, which makes 44. We use
48. An eight-line queue stops each port after seven lines, and the empty
buffers then run dry within a few dozen channel clocks.

Throughput and the workload
---------------------------

The sustained workload has each port stream sequential lines from a separate
base, a beat offered every core cycle, with non-zero hash masks. The fold
sends each run of four lines to four channels, the allocator then matches
four beats per core cycle, and since that exceeds the 3.2 beats per ns that
the channels drain, the buffers fill. The controller model returns all
credits, and its limits are written high enough to cover the credit loop.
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
     - 400 core cycles from each port's first beat, least of four ports
     - 1000
   * - ``drain_milli``
     - Sustained workload, after all four buffers have filled
     - 1,000 channel clocks, least of four channels
     - 1000
   * - ``isolation_milli``
     - Sustained workload, one channel then given no credit for 100 channel
       clocks
     - the 100 clocks of the stall, least of the other three
     - 900
   * - ``isolation_empty_milli``
     - One channel's buffer full and without credit, the others empty, one
       line per port waiting for the stalled channel, then lines for the
       other three only
     - 100 channel clocks, least of the other three
     - 900
   * - ``random_drain_milli``
     - Uniformly random line addresses, all ports offering a beat each cycle
     - 1,000 channel clocks after 2,000 core cycles of warm-up
     - reported
   * - ``random_isolation_milli``
     - As above, one channel then given no credit for 100 channel clocks
     - the 100 clocks of the stall, least of the other three
     - reported

The ingress phase is counted from empty buffers because in a saturated run
each port is held to the drain rate, whatever the design. Its window ends
well before any buffer fills, since a buffer gains only 0.2 beat per ns in
that phase and takes 640 ns to fill. Sign-off reads the first three figures
as ``bench_ingress_milli``, ``bench_drain_milli`` and
``bench_isolation_milli``, and the project's own scripts check the
isolation of the empty case. Random lines leave some cycles with no full
matching, and the random drain is expected below 1000. Its figures are
reported in the README as measured.

The run ends with 1,000 core cycles in which the clocks run and all ports
are quiet. That phase and the drain phase give the activity for
the idle-to-full power ratio.

Lookaside depth
~~~~~~~~~~~~~~~

``LOOKASIDE_DEPTH`` is limited to 2 or 3, although the requirements allow 1
to 3. With one entry a new line can enter only after the old line's beat 1
is granted, so a port takes two beats every three cycles and cannot
reach ``ingress_milli``. Depth 2 hides that, and depth 3 helps the random
case at the cost of about 600 registers per port. The trial synthesis picks
the depth whose cell count comes nearest the requirement's estimate.

Sizes and margins
-----------------

The figures in this section are estimates from the kit's views and from
the requirements. Those that rest on the macro's typical-only view carry a
10% derate and say so.

Outline
~~~~~~~

The requirement plans about 48,000 cells, which is about 7,000 um2. The 20
macros take 20 x 8.36 x 33.6 = 5,618 um2. At a starting utilization of 54%
the core is (7,000 + 5,618) / 0.54 = 23,367 um2, and at 1.5:1 that is
187.2 x 124.8 um (3,467 sites by 462 rows, rounded to the grid by the
floorplan script).

This outline is an estimate and will be redone from the synthesized cell
count. Counting registers already suggests it is small. The windows
take about 4,900 registers, the B queues 2,100, the crossbar and transit
registers 2,560, egress 3,100 and the rest about 700. As scan flops the
13,400 registers alone take about 4,900 um2, which puts the cell area
nearer 7,700 um2 and the core at about 192 x 128 um.

Floorplan
~~~~~~~~~

The core is cut into three bands. The die is also split into four vertical
slices of 46.8 um, one per pseudo-channel, from ``pc0`` in the west to
``pc3`` in the east, each above its quarter of the south pins and below
its port's stretch of north pins.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Band
     - Height
     - Contains
   * - North
     - 46.8 um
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
two stacked pairs around one channel, 34.0 um wide with 0.54 um halos on
the pinless backs.

Five quads fit the width and four do not, because a quad per slice leaves
12.8 um for the fifth macro of each slice, and two side-band macros facing
each other across a slice boundary would need 102 um in two slices of
93.6 um. So the quads sit at a pitch of 37.44 um, centred at 18.7, 56.2,
93.6, 131.0 and 168.5 um, and the outer two slices' side-band macros share
a quad with their neighbours. The 3.4 um strips between quads have rows too
short for taps and are blocked for placement.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Quad
     - Centre
     - West column (``MY``), upper and lower
     - East column (``R0``), upper and lower
   * - Q0
     - 18.7 um
     - pc0 data 0, pc0 data 2
     - pc0 data 1, pc0 data 3
   * - Q1
     - 56.2 um
     - pc0 side band, pc1 side band
     - pc1 data 0, pc1 data 1
   * - Q2
     - 93.6 um
     - pc1 data 2, pc1 data 3
     - pc2 data 2, pc2 data 3
   * - Q3
     - 131.0 um
     - pc2 data 0, pc2 data 1
     - pc3 side band, pc2 side band
   * - Q4
     - 168.5 um
     - pc3 data 1, pc3 data 3
     - pc3 data 0, pc3 data 2

Each slice's macros then span about 47 um and lie within 7 um of their
quarter of the south pins. Write nets come down from the crossbar registers
into the channels, and read nets leave the channels for the south band.
The 46.8 um north band is what is left of the height (124.8 - 71.5 -
6.5). The south
band holds about 560 um2 of cells, 46% of its area.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 14 24

   * - Interface
     - Pins
     - Edge
     - Layers
     - Order
   * - Ingress ``in0_`` to ``in3_``
     - 1,460
     - north
     - M5, M7
     - ports 0 to 3 west to east, 46.8 um each
   * - Egress ``pc0_`` to ``pc3_``
     - 1,296
     - south
     - M5, M7
     - the controller's pin order, one quarter per channel
   * - ``csr_``, clocks, resets, ``test_mode``, ``scan_en``, scan data
     - 123
     - west
     - M4, M6
     - registers and ``reg_clk`` at the north end, ``core_clk`` beside the
       north band, ``chan_clk`` beside the south band

A port's 365 pins take 43% of the slots in its stretch when pins alternate
between M5 and M7 and use alternate tracks. The east edge has no pins.

Crossbar wiring
~~~~~~~~~~~~~~~

Each port's selected beat (256 data and 64 side-band bits) runs the length
of the north band, so that the mux of any slice can pick it. All four beats
therefore cross each slice boundary, which is 1,280 horizontal nets. The
horizontal signal layers are M4 and M6, at pitches of 0.048 and 0.064 um in
the kit's technology LEF. We count 60% of the M4 tracks as free for these
nets, because the via stacks from the M5 straps down to the rails block
about a quarter of them and the local wiring of the windows takes more. On
M6 we count 70%, since the power straps take only a few percent.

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
This is the tightest margin in the plan. The global-route overflow per layer
at the slice boundaries after the trial placement is what decides it.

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

Clock tree
~~~~~~~~~~

Each domain's tree starts at its pin on the west edge and reaches its
controller, placed near the centre of its sinks, through a trunk on M6 and
M7 with a double-width rule. Below the controller a root buffer drives one
clock gate per unit close to the root (per port window, per B queue, per
slice crossbar stage, per slice write side, per egress datapath). These
gates are what hold idle power under 15% of full load. Three levels of
buffers then fan out to about 20 registers per leaf. ``scan_clk`` is
buffered at its pin and fans out to the three muxes, and below them it
shares each functional tree.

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
ps of delay cells ahead of its root gate to match ``core_clk`` within 30 ps.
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
all outputs come from registers. The tightest budget, the ingress
outputs, therefore holds only a short wire and a buffer. Hold at the inputs is
the closer figure. With a minimum input delay of 0, an input needs 9 ps at
FF (the hold uncertainty and the flop's hold) plus any lateness of its
register. So input port registers are kept at or before the mean, and any
that land later get a delay cell.
