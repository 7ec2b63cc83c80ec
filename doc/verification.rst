Longyan-WDD verification
========================

The top-level testbench is ``tb/wdd_tb.sv`` (module ``wdd_tb``). We wrote it
from the interface specification, the plan's data flow and throughput
sections and the design review, without reading the RTL. It drives the four
AXI4 write ports, plays the memory controller on each credit link and the
host on the AXI4-Lite port, and scores every pin against its own model of the
block. A run is picked with ``+test=NAME``, prints ``FIGURE`` lines for the
figures it measures, and ends with ``BENCH PASS`` or ``BENCH FAIL``. The clock
controller has a bench of its own, ``tests/occ/wdd_occ_tb.sv``.

How the bench works
-------------------

``core_clk`` runs at 1.0 ns, ``chan_clk`` at 1.25 ns and ``reg_clk`` at
2.0 ns with its rising edges on ``core_clk`` rising edges. ``+period_ns``
scales all three. The channel clock starts at a phase taken from the run's
name, between 0.11 and 1.1 core periods, so every run meets the core clock at
a different phase (``+chan_phase_ps`` overrides it). ``scan_clk``,
``test_mode``, ``scan_en`` and ``scan_in`` stay at 0, and ``scan_out`` must
read 0.

Each port master keeps a queue of AWs and a queue of W beats and offers W as
soon as a beat is queued, which is often before its AW has been taken. Word 0
of every beat holds the port, the line number and the beat, and the other
words are a hash of those, so every beat in a run is unique and a mismatch
names its source at once.

The controller model of each channel takes every beat into a write queue (16
deep unless a run says otherwise) and returns a credit a set number of
channel clocks later (3 by default). A run can tell it to withhold credits or
to send a credit pulse with nothing outstanding. It is cleared by
``chan_rst_n``, as the specification requires. It fails the run when its
queue would overflow or when the beats outstanding exceed the credit limit in
use. After a write that lowers a limit we allow 16 channel clocks from the
write response before the new limit is enforced.

The register master drives ``csr_awaddr`` and ``csr_araddr`` to the offset
with bit 7 flipped as soon as the address has been taken, as AXI allows. That
offset is unmapped for every register, so a slave that reads the address
lines after the handshake answers SLVERR.

The scoreboard hashes each accepted supported line with the masks in use when
its AW was taken. The bench never offers an AW between a hash-select write and
its response, so the masks of every line are known exactly. Both beats of the
line are then expected on that channel with ``addr = {L, beat}``, the beat's
data and ``wstrb`` as the mask. Beats are matched per (channel, port) in
order, so ports may interleave on a channel. B responses are checked per port
in AW order, with ``bid`` and ``bresp``, and no response may come before the
line's W beats have been taken or while more than 48 lines wait. Protocol
checks cover a W beat taken with no accepted AW, a B or register response that
changes or drops before its ready, and any unknown output after reset.

An OKAY response says that both beats of its line are in the channel's
buffer. The scoreboard marks the beats of each answered line, and the
answered beats of a channel that have not yet left may never be more than a
buffer holds (128) plus the 4 that egress may have read ahead. Once a
channel's credit has been withheld and it has sent nothing for 8 channel
clocks, egress has no read in flight and the bound is 128. The starved runs
reach it exactly.

Resets are scored from the pins:

* From the second clock edge after a reset is asserted until it is released,
  ``awready``, ``wready`` and ``bvalid`` (core), ``pcN_valid`` (channel) or
  every register-port ready and valid (register) must be 0. ``awready`` must
  also be 0 from six core clocks into a channel reset. The project's reset
  bench checks the same outputs from the first edge (run reset_edge, under
  Directed reset runs).
* A core reset drops the lines in the windows and the B queues. Beats that
  were already taken may still leave for 40 ns after the assertion, and any
  of them seen later is an error, since it can only come from a stale read.
* A channel reset may lose beats that were taken before it, but only the
  oldest of each (channel, port) queue, and never more per channel than a
  buffer (128 beats) plus the 4 that egress may have read ahead. With the
  channel starved the bound is exactly 128, so lines left in the windows must
  leave later at their own addresses. Every accepted line still gets its B.
* Nothing may be sent after a channel reset until the bench writes the
  limits again, and credit pulses during the reset must leave ``ERROR`` at 0.

Every pin is driven from ``always`` blocks at the rising edge, and tasks only
post requests at a falling edge. Verilator lets a nonblocking write made by a
task at an edge reach the design at that same edge, and this keeps Verilator
and the four-state simulator in step. For the same reason resets move at a
falling edge of their own clock.

Two counts show whether a buffer is whole. When one channel is starved, the
beats owed to it once every port has stopped are a full buffer and the
windows, 140 to 144 at a window depth of 2 and 148 to 152 at 3 (a port's
oldest line may have had only beat 0 granted when the buffer filled). The
depth check after the reset runs is exact. Port p fills channel p alone with
credit withheld and a limit of 16, so the grants stop at a line boundary and
exactly 128 beats plus two per window entry stay owed (132 or 134). A buffer
short by a single entry shows.

Runs
----

The review rows are those of the design review. The last column is the
simulated time of each run. In Verilator the twelve runs take about 2 s of
wall time together, and in the four-state simulator, which compiles for each
run, about 5.5 s (both measured at a machine load of about 15).

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 8

   * - Run
     - What it checks
     - Review rows
     - Sim. µs
   * - workload
     - Port p writes lines for channel p from empty buffers (ingress). Each
       port then streams sequential lines from its own base until the
       buffers fill (drain over 400 channel clocks). Channel 2 gets no
       credit for 100 clocks with full buffers, and again with the other
       buffers nearly empty. There each port holds one line for channel 2
       and streams sequential lines from its own base, skipping those that
       hash to channel 2 (isolation, the smaller of the two). Then an idle
       window with clocks running.
     - R1, R2, R3, R5, S3
     - 2.8
   * - random
     - Uniformly random lines and strobes on all ports, with the same three
       figures. Then repeated addresses from one port and from several, and
       random ``bready``.
     - R2
     - 2.3
   * - core_reset
     - A 20 ns core reset with full buffers and lines waiting, a 200 ns one
       with a starved channel, and a 20 ns one over a busy egress whose
       later credits are held back (a model-check counterexample, with the
       channel side still stopping at release). AW and W are valid in the first cycle
       after each release. Ports must take AW again within 2,000 clocks,
       and the depth check follows.
     - R7, S6
     - 2.4
   * - chan_reset
     - A 20 ns channel reset in flowing traffic with full buffers and a
       200 ns one with channel 3 starved, each with credit pulses during the
       reset. Window lines must leave at their addresses, every line gets
       its B, nothing is sent before the limits are written again, and the
       depth check follows.
     - R7, S1, S2, S5, S6
     - 2.8
   * - reg_reset
     - A 32 ns and a 200 ns register reset in mid-traffic with a 16-entry
       controller queue and limit 16, a write and a read in the first cycle
       after release, registers back at reset while masks and limits in use
       stay. Then a reset 0 to 8 register clocks after a ``CREDIT_LIMIT0``
       write of 1 (a model-check counterexample). The limit in use must be
       1, or the old 2 when the reset cut the write off before its response,
       and never 0.
     - R8
     - 3.6
   * - hash_change
     - Eight hash-select writes at the tail of a stream, each a few cycles
       later than the one before, so ``chan_clk`` meets them at shifting
       phases, one of them to zero masks and one writing both selects. Then
       a second write while the first change is held by a channel without
       credit: its response must wait for the credit, and ``HASH_STATUS``
       reads 1 meanwhile and 0 at the end.
     - R6
     - 1.3
   * - credit
     - A limit lowered from 16 to 3 with 10 or more beats outstanding, two
       writes to one limit back to back (the second one must end in use), a
       zero limit that sends nothing, and a credit pulse with nothing
       outstanding on two channels (``ERROR`` bits, RW1C with other bits
       left alone). Afterwards exactly 16 beats go out before a stall.
     - R8
     - 2.6
   * - shapes
     - ``awlen`` 0, 2, 3 and 255, ``awsize`` 4 and 6, FIXED and WRAP
       bursts, and unaligned addresses, mixed with supported lines: each
       takes ``awlen + 1`` beats and answers SLVERR in its place, and nothing
       reaches egress. W offered before its AW must wait. ``wlast`` wrong on
       supported lines. A port with ``bready`` low stops after exactly 48
       lines. Then every port fills its B queue with ``bready`` low,
       supported lines on even places and unsupported ones on odd places, and
       drains it. This is done twice, the second time one place further on,
       so every place once holds a line whose response differs from that of
       the last line taken. Last come bursts of three lines of random shape,
       each answered in full before the next, until each port's queue has
       stood empty at every one of its 48 places.
     - S3
     - 2.5
   * - starve
     - Each channel in turn, from 0 to 3, gets no credit for 1,000 channel
       clocks. The others keep sending until every window holds only lines
       for the starved channel. Its ``STALL_COUNTn`` must rise by the
       stalled clocks (within 8) and the other three by 2 at most, and
       every port takes lines again when credit returns.
     - R14
     - 8.0
   * - registers
     - Reset values, field widths, byte strobes, read-only registers,
       address bits 1:0 ignored, unmapped addresses (SLVERR, data 0), the
       ID, ``ERROR`` set and cleared, AW before W and W before AW, delayed
       ``bready`` and ``rready``, a read during a write. The limits written
       are then checked in use.
     - R8
     - 1.9
   * - reference
     - The reference model's case in ``tests/cases`` (configuration,
       stimulus, egress beats and B responses, read with ``$readmemh``).
       Each port issues its AWs in file order as fast as the block takes
       them, and beats are checked per (channel, port) against the file and
       the bench's own scoreboard.
     -
     - 0.7
   * - counterexamples
     - Two parts in one run, because the bench may have twelve runs. The
       first part (``credit_trickle``): port 0 alone fills channel 0 with its credit withheld at a limit of
       16, one W beat every eight cycles, until the buffer holds 128 beats
       and two more lines wait in the window. Credits then come back one at
       a time, and after each exactly one beat leaves and one enters, so
       128 and 127 answered beats stay unsent in turn. At 127 beats with the
       window empty, two new lines get exactly one beat in, and a 20 ns
       channel reset then loses exactly 128 beats of channel 0 and none of
       the window lines. In every run the bench also checks, each core
       cycle, that the answered beats of a channel not yet sent exceed 128
       by no more than the credits egress can still hold.
       The second part (``chan_reset_hash``): channel 1 is starved with a full buffer and two of its lines in every
       window when a hash-select write arrives, so the change waits at its
       drain step. New lines are offered and a 20 ns channel reset follows.
       The limits are written at once after the release, and the change
       must then end within 2,000 core cycles, channel 1 must lose exactly
       its 128 buffered beats, and the window lines must leave at the
       addresses of the old masks and later lines at those of the new. The
       same follows on channel 2 with the limits written only after 2,000
       core cycles of waiting for ``HASH_STATUS[0]``. The run prints that the
       change is still pending, as documented, and fails if the change ends
       with no limit written. Once the limits are written it must end.
     - C3, C4
     - 5.3

Workload figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - ``ingress_milli``
     - 1000
     - 1000
   * - ``drain_milli``
     - 1000
     - 1000
   * - ``isolation_milli``
     - 900 or more
     - 990
   * - ``random_ingress_milli``
     - reported
     - 710
   * - ``random_drain_milli``
     - reported
     - 970
   * - ``random_isolation_milli``
     - reported
     - 1000

A figure is beats per clock times 1000, the smallest over the ports or
channels measured, so one beat in a 100-clock window moves it by 10.
``isolation_milli`` is the smaller of ``isolation_full_milli`` (1000) and
``isolation_empty_milli`` (990). The figures are those that ``make bench``
prints at commit be837d8 with ``LOOKASIDE_DEPTH`` 3, and ``make bench-hs``
prints the same at 0.8 ns. The random run draws from the bench's own
generator, so it sees the same traffic in every simulator and netlist, and
``+seed=N`` draws another. The workload also prints ``full_start_ns``,
``full_end_ns``, ``idle_start_ns`` and ``idle_end_ns`` for the power script,
and every run prints ``cycles``.

Directed runs beside the locked bench
-------------------------------------

The locked bench offers W as soon as a beat is queued, so beat 0 of a line
nearly always reaches the port with its AW or before it. Three files in
``tests/directed`` look at the other case, where W trails its AW, and at the
latency of a single beat.

``wdd_beat_check.sv`` is bound into every instance of ``wdd``. It watches the
ingress pins and the buffer write port (``wr_valid`` and ``wr_word``) on the
core clock, pairs every W beat with its line and counts the core cycles from
the later of the beat's AW and W handshakes to the edge at which the beat is
written into its buffer. Lines are sorted by when beat 0 was taken against its
AW: before it, with it, or one, two, or three or more cycles after. The module
also checks that AW, W and B keep valid and payload until ready, that every
buffer word holds the line, beat, data and mask of a beat taken for that
channel, and that an OKAY response comes only once both beats of its line are
in the buffer. With ``+latency_limit=N`` every beat written more than N cycles
after its later handshake is an error, and without it no latency is checked.

``wdd_lag.sv`` wraps the locked bench without changing it. With ``+w_lag=N``
it clears the bench's ``w_enable`` of a port until beat 0 of the next line can
be taken N core cycles after that line's AW handshake, and then checks every
beat 0 against N. ``+w_hold=M`` holds for M cycles while still checking for N,
which is how the check is made to fail. The lag is kept for the workload and
random runs only, where every line has two beats. At lag 0 the wrapper leaves
the bench alone, so every locked run can go through it with the beat checker
bound. The wrapper prints, per port, how many cycles after its AW each beat 0
was taken, and ends with ``LAG PASS`` or ``LAG FAIL`` after the bench's own
verdict.

``wdd_latency_tb.sv`` is a small bench of its own. It sends one line at a time
into an empty buffer with the hash masks at reset and a credit limit of 16, so
nothing contends for the crossbar or the buffer. There are four cases of 16
lines (four per port), with beat 0 taken two cycles before its AW, with it, and
one and two cycles after it. The exact offset of every line is checked, as are
the beats at egress and the B response. ``+drop_w_valid`` lowers ``wvalid``
once while a beat waits for ``wready``, which the beat checker must report.
The run ends with ``LATENCY PASS`` or ``LATENCY FAIL``.

Running
~~~~~~~

``make directed`` builds both benches under ``build/directed`` as ``make bench``
builds the locked one,
runs all twelve locked runs at lag 0, the workload and random runs at lags 1
and 2, and the latency bench with a limit of 6 core cycles, and prints one
line per run. A lag run passes only when the log holds ``BENCH PASS`` and its
last line is ``LAG PASS``. A failing bench stops with ``$fatal``, which skips
the wrapper's verdict, so such a run counts as failed. ``make
directed-negative`` runs the cases below and fails unless each one ends in its
bench's ``FAIL`` verdict together with the error it was built to provoke.
``make directed`` takes about 4 s of wall time with both builds, and every run
takes under 0.5 s.

Results
~~~~~~~

The bench's figures with W beat 0 held back, from ``make directed`` at
commit be837d8 with ``LOOKASIDE_DEPTH`` 3. Lag 0 is the locked bench's own
timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Lag 0
     - Lag 1
     - Lag 2
   * - ``ingress_milli``
     - 1000
     - 1000
     - 1000
     - 1000
   * - ``drain_milli``
     - 1000
     - 1000
     - 1000
     - 1000
   * - ``isolation_full_milli``
     - 900 or more
     - 1000
     - 1000
     - 1000
   * - ``isolation_empty_milli``
     - 900 or more
     - 990
     - 1000
     - 1000
   * - ``random_ingress_milli``
     - reported
     - 710
     - 715
     - 700
   * - ``random_drain_milli``
     - reported
     - 970
     - 960
     - 887
   * - ``random_isolation_milli``
     - reported
     - 1000
     - 930
     - 800

Every target holds at all three lags, and random drain and isolation fall
as the lag grows. Each figure equals the one that the cycle model gives for
the same lag. No beat 0 was taken sooner than the lag, but some were taken
later. In the workload run at lag 1, 870 of port 0's 1,063 lines took beat 0
one cycle after the AW, 32 two cycles after and 161 three cycles after. At
lag 2, 1,426 of 2,061 took it two cycles after, 631 three and 4 four. At
lag 2 the drain phase of the workload run ends without full buffers, and the
bench notes this and measures drain anyway.
All 16 runs passed, so the beat checker found no handshake, routing or
response error in any locked run.

Latency of a beat in the latency bench, in core cycles from the later of its
AW and W handshakes to the buffer write:

.. list-table::
   :header-rows: 1

   * - Beat 0 against AW
     - Lines
     - Worst, beat 0
     - Worst, beat 1
     - Limit
   * - 2 cycles before
     - 16
     - 4
     - 4
     - 6
   * - With AW
     - 16
     - 4
     - 4
     - 6
   * - 1 cycle after
     - 16
     - 4
     - 4
     - 6
   * - 2 cycles after
     - 16
     - 4
     - 4
     - 6

All 128 beats took exactly 4 cycles. Under the contention of the workload run
beats wait far longer (up to 172 cycles at lag 0 with the buffers full), and
the limit is not applied there.

Negative runs
^^^^^^~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Outcome
   * - ``hold1_lag2``
     - workload, ``+w_lag=2 +w_hold=1``
     - ``LAG FAIL``, beat 0 taken 1 cycle after its AW on 3,480 lines
   * - ``hold0_lag1``
     - random, ``+w_lag=1 +w_hold=0``
     - ``LAG FAIL`` on 2,602 lines
   * - ``latency_limit3``
     - latency bench, ``+latency_limit=3``
     - ``LATENCY FAIL``, all 128 beats written 4 cycles after, limit 3
   * - ``drop_w_valid``
     - latency bench, ``+drop_w_valid``
     - ``LATENCY FAIL``, W dropped before ``wready`` (beat 1 of the first line
       of the case 2 cycles before, waiting for its AW)
   * - ``no_limit``
     - latency bench without ``+latency_limit``
     - ``LATENCY FAIL``, no latency checked

Once, by hand, both benches were also built with a copy of the crossbar that
delays ``wr_valid`` and ``wr_word`` by three more core cycles. All 17 runs of
``make directed`` failed. Every beat in the latency bench took 7 cycles, and
the beat checker also reported OKAY responses given before the beats were in
the buffer.

Open points
^^^^~~~~~~~

The lag is not applied to the other ten locked runs. On a copy of the wrapper
with that restriction lifted, reg_reset, hash_change, credit, starve and
registers passed at lags 1 and 2. core_reset, chan_reset and counterexamples
failed, since they require AW and W valid in the first cycle after a reset is
released, and shapes and reference stalled, since the wrapper counts beat 0 as
every second W beat. These runs were made in the two-state build only,
not in the four-state simulator.

Clock controller bench
----------------------

Three controllers run side by side at 1.0, 1.25 and 2.0 ns. The bench checks
that the functional clock passes in functional mode, also while ``scan_en``
moves, that in shift every output edge is a ``scan_clk`` edge, and that each
fall of ``scan_en`` gives exactly two pulses of a full functional period, the
first no sooner than 8 functional cycles after the fall, and none after. The
capture constraint relies on that gap. ``make test-occ`` runs it from zero
flop states and from three random ones. Edge times are checked against the
generators' known edges, so no check depends on the order of events in one
time step.

Running
-------

``make bench`` builds the bench in Verilator and runs every run, failing if
any run's last line is not ``BENCH PASS`` (Verilator's own closing lines,
which start with ``-``, are skipped). ``make bench-sim`` runs the same in the
four-state simulator and ``make test-occ`` runs the clock controller bench.
Logs are in ``build/tb``. Each tool's command is set in ``tools/tools.mk``.

We saw each check fail at least once: against a behavioural stand-in of the
block with a fault planted in turn (a limit exceeded by one, a wrong address
rebuild, a credit pulse that wraps the count, window lines dropped at a
channel reset, limits cleared by a register reset, a buffer one entry short,
a hash-select write answered while a change is pending, an unsupported size
taken as supported, an eight-line B queue, a stall counter that never counts,
``ERROR`` cleared by any write, stale buffer reads after a core reset), on a
reference file with one mask and one response changed, and on clock
controllers with a short gap, three pulses, an open gate, a mux that ignores
``test_mode`` and a shift that passes the functional clock. The checks added
later were seen to fail on a copy of the RTL with a fault planted in turn: an
OKAY given once both beats are in the window, a B-queue place marked ready
by another line's drop, one place's SLVERR flag rewritten by every later AW,
a register address taken again after its handshake and a 40-line B queue,
and in egress 3 a stall-count bit held at 0 and a bit of the next count
held at 1.

Status
------

At commit be837d8 all twelve runs pass in Verilator at 1.0 and 0.8 ns and
in the four-state simulator at 1.0 ns. Both simulators print the same
figures, and four runs (hash_change, credit, registers and counterexamples)
end one or two core cycles later in the four-state one. A port may take the
first W beat of a line ahead of its AW, as the specification allows, and
each run ends with a note of how many beats came early. The figures above are
measured in these runs.

In reg_reset, a register reset in the cycle after a ``CREDIT_LIMIT0`` write
was taken, before its response, leaves the old limit in use, and the bench
accepts that because the write was never answered. Every later reset leaves
the new limit in use.

Sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic, with bars of 26 and 14. On release 1.1 the locked bench alone
catches 26 and 17 (run 036), which is what binds at a release. Release 1.0's
locked bench caught 28 and 17. Two extra benches answer the seven survivors
(next section), and with them sign-off's check catches 28 of 30 and 18 of 20
(``signoff run signoff/wdd.toml --only bench,coverage,mutants``, which also
gave 98.8% of lines and 97.6% of branches). Four survive:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no run sees it
   * - The allocator's age filter in its second pass is lost
     - With two window entries the first pass already offers each port's
       oldest eligible line and marks that channel matched, so at most one
       candidate per port is left for the second pass and the filter there
       never removes one. This is a reading of the RTL, not a proof. At
       ``LOOKASIDE_DEPTH`` 3 the function bench's near_empty run catches the
       hand-made copy (Extra benches).
   * - Egress of channel 0 issues reads before it has loaded its masks
     - After a core or channel reset the core accepts no AW and grants no
       beat until every egress has acknowledged its mask load, so no buffer
       holds a beat to read before the masks are in.
   * - Egress of channel 2 loads its limit in every cycle of a request
     - The register block holds the limit value from the rise of its request
       until it has seen the acknowledge fall, so every extra load writes
       the same value. Only a register reset that cuts a handshake short,
       followed by a new write before the channel sees the request fall,
       could show it, and that cannot happen within the specified clocks and
       16-cycle resets.
   * - Egress of channel 1 drops its limit acknowledge while the request is
       high
     - A second write to that limit can then start before egress has seen
       the request fall, but egress keeps loading while it sees a request
       and ends with the newest value. Only the delay before the second
       write is answered changes, and the specification gives no bound for
       it.

The inverted ``ENTRY_EARLY`` constant in the ingress, the core clock mux
with its select stuck at 0, and the lost read-pipeline reset of buffer 1 are
caught by the extra benches. The third was listed in release 1.0 as
unobservable, because it changes only ``pc1_data``, ``pc1_mask`` and
``pc1_addr`` while ``pc1_valid`` is 0. The sign-off mutant rules count every
output in every cycle, so the control bench checks that those pins hold
while valid is low.

Scan shift and capture at the top level, gate-level runs and power are not
covered by these benches. The project's checks shift and capture through the
stitched chains of the routed netlist (runs/030). Sign-off repeats the bench on both netlists.

Extra benches
-------------

Both benches drive the pins of ``wdd`` alone and are listed in the sign-off
configuration as extra benches, so sign-off counts them for coverage and
mutants and not at a release. Each writes both hash selects after reset
(design review, row V1), to 0 in every run but near_empty. ``make
extra-function`` and ``make extra-control`` run them, and ``make
extra-function-mutants`` and ``make extra-control-mutants`` build each on a
hand-made mutated copy of the RTL file and fail while a mutant survives. One
of the four function mutants and one of the nine control mutants survive,
so both targets fail. The hand-made copies approximate sign-off's mutants,
so sign-off's own count above is the one that stands.

Function bench
~~~~~~~~~~~~~~

The extra bench (``wdd_function_tb``) drives the pins alone and has four runs. The ``early`` run offers beat 0 ahead of its AW on each idle port in turn and then on all four ports together. It requires the beat to be taken within 32 core cycles and every beat and B response to come out in order. The ``order`` run has port 0 alternate lines to channels 0 and 1 while ports 1 to 3 load channel 0, and it checks the address, mask and data of all 192 beats against the AW order of each port. The ``scan`` run sets ``test_mode`` and ``scan_en`` and holds ``core_rst_n`` low. ``awready`` must stay high while ``scan_clk`` is low and fall after three ``scan_clk`` pulses.

The ``near_empty`` run holds the requirement on near-empty stall isolation to the sustained workload. It writes ``HASH_SELECT0`` = 1, ``HASH_SELECT1`` = 2 and every limit 64, and the controller returns each credit one channel clock after its beat. Channel 2 gets no credit, so it sends 64 beats and then holds 128 in its buffer, and each port parks one more line for it in its window. Each port then streams sequential lines from its own base, one W beat a cycle with beat 0 beside its AW, and skips the lines that hash to channel 2. Over 100 channel clocks the least of channels 0, 1 and 3 must reach 900 milli-beats per channel clock. This is done with three sets of bases (``(p+1)<<20 + p``, ``(p+1)<<20`` and four scattered ones), every beat is checked at egress, and the run prints the least as ``near_empty_milli``. At commit be837d8 it prints 990 at 1.0 ns and at 0.8 ns (990, 990 and 1000 for the three sets). A copy of the RTL with ``LOOKASIDE_DEPTH`` 2 gives 770 and fails.

Every run passes in the two-state build and in the four-state simulator, in under 0.2 s each. Of the four mutants that survived the locked bench, ``early`` catches the inverted ``ENTRY_EARLY`` constant in the ingress, ``scan`` catches the core clock mux with ``B2`` stuck at 0, and ``near_empty`` catches the allocator's second pass without its age filter, since beats then leave channel 0 out of order. The egress 0 mutant survives. ``masks_valid`` of egress 0 only gates reads, and after a channel reset the buffer's read side runs again only once its write side has been cleared, while the core grants nothing until every egress has loaded its masks. We found no way to make the two differ without stopping ``core_clk`` during a channel reset, which the interface does not allow.

Control-logic bench
~~~~~~~~~~~~~~~~~~~

``tests/extra/wdd_control_tb.sv`` drives port 0 and returns each credit 3 channel clocks after its beat unless a run withholds it. The hash selects are written to 0 after reset. A line's channel comes from the masks in use at its AW handshake, which take a select write's value at that write's response, and every beat is checked against its line. ``pcN_addr``, ``_mask`` and ``_data`` must hold while ``pcN_valid`` is low, except at the first two edges of a channel reset. The register master offers the next write as soon as the last one has been taken, so several writes can wait for their responses and a slave that holds one is offered the next. Reads go on beside the writes.

``+test=limit`` withholds channel 1's credits and requires exactly 5, 9 and then 10 beats as its limit is set to 5, to 9 and to 3 (with 7 credits returned). Channel 2 must stop at 7 beats after two back-to-back limit writes (4, then 7). The run catches the ``u_egress1`` mutant whose limit load request is stuck at 0.

``+test=chan_reset`` holds ``chan_rst_n`` low for 20 channel clocks while channel 1 streams out of a full buffer. Nothing may leave until new lines are posted, and then exactly their 12 beats must leave. The run catches the lost read-pipeline reset in ``u_buffer1`` because ``pc1_data`` and ``pc1_addr`` change during the reset.

``+test=limit_reset`` holds the interface specification to its section Credit limits: a limit write answered while ``chan_rst_n`` is low is in use after the release, and a second write to the same limit while the first is still being passed is held. Channel 1's credits are withheld while beats are counted. A ``CREDIT_LIMIT1`` write of 6 is answered 8 channel clocks into a channel reset, the reset is held 40 channel clocks more, and after the release exactly 6 of 10 beats must leave and the register must read 6. In a second channel reset a write of 3 is answered, and a write of 9 behind it must not be answered within 30 register clocks of being taken, while the reset is still held. It must be answered OKAY within 100 register clocks of the release (18.0 ns after it at 1.0 ns and 14.4 ns at 0.8 ns in ``make extra-control`` on the commit that added the run), and then exactly 9 beats must leave and the register must read 9. The run catches planted fault 9, whose limit request falls in the cycle after its write whatever the acknowledge: the channel, held in reset, misses the one-cycle request, so no beat leaves after the first release. A probe copy of the bench without the first reset fails the same fault at the second: the write of 9 is answered in the reset and no beat leaves after the release.

``+test=select_hold`` starts with no limit written. One line for channel 1 is answered and waits in the buffer, and a ``HASH_SELECT0`` write starts a change that waits for it. A ``HASH_SELECT1`` write must then be answered OKAY within 16 register clocks of being taken and read back its new value at once, with ``HASH_STATUS`` at 1, and no AW may be taken while either change is pending. A ``CREDIT_LIMIT1`` write of 8 must be answered and both changes must end. With channel 1 starved and limits written on channels 1 and 3 only, three more select writes that find a change pending, two of them with partial strobes, must each be answered at once, as must a limit write and an ``ERROR`` write after them. With every limit written, a select write must be held until the change before it has drained channel 1. With channel 0's limit set to 0 it must again be answered at once. Last, with limits of 8 on channel 0 and of 0 on channel 3 and two lines for channel 3 waiting in the buffer, a select write that finds a change pending must be answered at once, and the ``CREDIT_LIMIT3`` write after it must be answered and end both changes. The lines after each step are chosen so that every wrong set of masks would send them to another channel.

``+test=select_hold_reset`` writes every limit to 16 and withholds channel 2's credit until port 0 stops with lines for channel 2 in its window (3 lines in the run). A ``HASH_SELECT0`` write starts a change that waits for them and a ``HASH_SELECT1`` write is held. A channel reset of 20 channel clocks follows, with the controller reset with it, and the limits are written again at once after the release. Every limit write and the held select write must be answered, both changes must end, and later lines must leave on the new masks. Beats of lines answered before the reset may be lost, but the lines still in the window must leave. The held write is answered 7 ns after the reset is asserted.

In both runs a write still unanswered, or ``HASH_STATUS`` still 1, after 20,000 core cycles counts as a hang. All five runs pass in the two-state build and in the four-state simulator at 1.0 and 0.8 ns, and each takes under 0.1 s in the two-state build.

``make extra-control-mutants`` runs all five runs on mutants 1 to 3 and counts one as caught when a run fails. Mutant 1 fails every run and mutant 2 fails chan_reset. The faults from 4 on are planted for named runs, and each is caught only if every run named for it ends in ``BENCH FAIL`` with its error.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Planted fault
     - Runs
     - Fails with
   * - 4, a select write is held whenever a change is pending
     - select_hold, select_hold_reset
     - hang, the ``CREDIT_LIMIT1`` and ``CREDIT_LIMIT0`` writes not answered
   * - 5, a channel reset leaves the limits counted as written
     - select_hold_reset
     - hang, the ``CREDIT_LIMIT0`` write not answered
   * - 6, ports take AW while a select write waits for its change
     - select_hold
     - ``HASH_STATUS`` still 1 after 20,000 core cycles
   * - 7, a select write is never held
     - select_hold
     - the ``HASH_SELECT1`` write answered while the change before it waits
       for credit, with every limit written
   * - 8, channel 3 counts as having a limit from the first edge after any
       reset (sign-off's mutant 18, which the synthesis unrolled to channel
       3 alone)
     - select_hold
     - hang, the ``CREDIT_LIMIT3`` write not answered
   * - 9, a limit request falls in the cycle after its write whatever the
       acknowledge (``rtl/wdd_csr.sv``, the request's clear condition
       inverted)
     - limit_reset
     - channel 1 sends 0 beats where 6 are expected after the first channel
       reset

Mutant 3, in ``u_egress2``, which reloads the limit while the request is held, survives. It shows only if a register reset cuts a handshake short and the next limit write fires before the channel has seen the request fall. That cannot happen within the specified clocks and 16-cycle resets.

Hash masks and resets
---------------------

Release 1.2 fixes design review row V1, and three pieces of verification
hold it to the interface specification (sections Hash change and Resets).
The power-up check covers review rows E3 and E5, the directed reset runs rows
E1 and E2, and the reference model gives the masks in use that both expect.
The locked bench writes both selects in every run, so it cannot see V1.

Power-up check
~~~~~~~~~~~~~~

The check runs the block in the four-state simulator with no hash-select
write (``scripts/powerup_tb.sv``, judged by ``scripts/powerup_check.py``).
Each design gets 14 runs. Seven start from X, with the three resets asserted
together and released in each of the six orders 150 ns apart, and once all
at the same time. The other seven take the same orders from a loaded state.
On the layout netlist random data is first shifted into all eight chains
(2,105 ``scan_clk`` cycles with the functional clocks quiet). The RTL and a
netlist without chains instead start with a random two-state value in every
flop, set by the simulator. Every loaded run has a seed of its own.

After the resets each port sends 32 lines, 256 beats in all. Every beat must
leave on channel ``L[1:0]``, which masks of 0 give, with address
``{L, beat}`` and its own data and mask, in order. B responses must come in
AW order and OKAY, no handshake or beat output may be X, and
``HASH_SELECT0`` and ``HASH_SELECT1`` must read 0 before and after the
traffic.

``make check-powerup`` runs the RTL and a netlist (rules in
``scripts/powerup.mk``). It is one of the project's checks that run beside
sign-off in the release build. ``make check-powerup-negative`` runs the same
check on release 1.1's RTL and routed netlist, rebuilt by ``make start``, and
passes only if no run passes and every loaded run fails with beats on the
wrong channel or at the wrong address.

.. list-table::
   :header-rows: 1

   * - Design
     - Start
     - Runs
     - Result
   * - Head, RTL
     - X
     - 7
     - pass
   * - Head, RTL
     - random flops
     - 7
     - pass
   * - Head, synthesized netlist
     - X
     - 7
     - pass
   * - Head, synthesized netlist
     - random flops
     - 7
     - pass
   * - Release 1.1, RTL
     - X
     - 7
     - fail, no beat leaves (lines wait behind unknown masks)
   * - Release 1.1, RTL
     - random flops
     - 7
     - fail, wrong channel on 172 to 206 of 256 beats
   * - Release 1.1, routed netlist
     - X
     - 7
     - fail, no beat leaves, and ``awready``, ``wready``, ``bvalid`` and
       ``pcN_valid`` are X from about 409 ns
   * - Release 1.1, routed netlist
     - scan chains loaded
     - 7
     - fail, wrong channel on 178 to 198 of 256 beats

The head's 28 runs checked 7,168 beats and found none wrong. On release 1.1
no address was ever wrong, only channels. The core copy and the egress copies
took the same power-up values, so egress rebuilt ``L[1:0]`` with the masks
that had hashed the line. A check of addresses alone would pass release 1.1,
and this one therefore judges the channel too.

A loaded start can miss the fault by chance. When the random
``hash_clear_due`` starts at 1 with no change pending, the first ``reg_clk``
edge under reset clears the selects before the core loads them. That
happened with one seed of seven on release 1.1's synthesized netlist, and a
wrong fix that cleared only select 1 escaped with one seed and was caught by
the others. For this reason the check makes seven loaded runs, each with a
different seed. The random starts are two-state, so X is judged only in the
runs from X.

The head's netlist above is the synthesis output, which has no chains. The
figures for the patched layout netlist, loaded through its chains, are in the
run records of the release 1.2 build.

Directed reset runs
~~~~~~~~~~~~~~~~~~~

``tests/directed/wdd_reset_tb.sv`` resets one domain at a time under full
traffic on every port, with non-zero masks written (review rows E1 and E2).
Every beat that leaves is traced to its line by its data. Its channel must be
the hash with the masks in use when its AW was accepted, its address
``{L, beat}``, and its data, mask and order per port and channel those of the
line. The bench takes AWs up to the third core edge after the edge that takes
a select write as hashed with the old masks, and moving that boundary by one
cycle makes the bench fail. Beats that were taken before a datapath reset and
not yet sent when it was asserted may be lost, but they are checked if they
leave.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Resets
     - Result
   * - chan_reset
     - Two channel resets of 20 and 120 ``chan_clk`` cycles, the second
       with the buffers full. The limits are written again at once.
     - 4,548 lines and 4,548 B responses, 8,258 beats checked, 42 beats in
       flight sent and 838 lost as allowed
   * - core_reset
     - Two core resets, one of the shortest legal pulse (20 ``core_clk``
       cycles, 25 at HS, so at least 20 ns) and one of 200 cycles
     - 4,363 lines and 4,331 B responses (32 lines lost without a B, as the
       interface specification says), 7,919 beats checked, 56 beats in
       flight sent and 807 lost
   * - reg_reset
     - Nine cases, a register reset 0 to 8 ``reg_clk`` edges after the edge
       that takes a select write, with full buffers draining
     - 17,771 lines, 35,542 beats checked, the old set in use in all nine
       cases
   * - reset_edge
     - Each reset alone, held for at least 16 cycles of its clock and
       20 ns, and asserted 0.3 ns after a rising edge of that clock. The
       core reset comes while port 0 holds AW and W with ``awready`` and
       ``wready`` high, the channel reset while every channel sends, and the
       register reset while a write and a read are offered with every ready
       high.
     - 52 edges checked, every ready and valid of the domain 0 from the
       first edge, the register write cut by the reset left without a
       response, 5,233 lines and 5,220 B responses, 9,643 beats checked, 49
       beats in flight sent and 823 lost
   * - reg_then_core
     - A register reset alone with no change pending, 400 core cycles, then
       a core reset alone
     - the selects read 0 after both, every line after the core reset on
       the channel and address of masks of 0 (1,148 lines told them apart
       from the selects written before), 5,794 beats checked

In reg_reset each case starts with a register reset alone, after which the
selects must read 0 while the masks in use stay. One select is then written
and the second reset cuts into its change. ``HASH_STATUS`` must read 1 while
the cut change drains (0 when the reset comes at the edge of the write),
then fall, and both selects must read 0. Both selects are written again.
No limit has been written since the register reset, so the second write must
be answered within two register clocks of being taken while the first change
still drains, and ``HASH_STATUS`` must read 1 after its response. The lines
after it are checked against the new masks. The old and new sets differ in
both selects, and in each case 908 to 986 beats told them apart.

.. list-table::
   :header-rows: 1

   * - ``reg_clk`` edges from the write to the reset
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Set in use
     - old
     - old
     - old
     - old
     - old
     - old
     - old
     - old
     - old
   * - Beats that told the sets apart
     - 924
     - 920
     - 952
     - 918
     - 908
     - 920
     - 922
     - 986
     - 986

``make directed-reset`` builds the bench in the two-state simulator (rules in
``tests/directed/reset.mk``) and runs all four, and each passes. The figures
above are from that target at commit be837d8. Outside the target, all four
also pass at five ``chan_clk`` phases from 110 to 1,100 ps
(``+chan_phase_ps``), with ``+period_ns`` of 0.8, 1.1 and 1.6, and in the
four-state simulator, whose counts differ slightly. The runs were not made
on a netlist.

``make directed-reset-negative`` plants one fault at a time by a ``sed`` edit
on a copy of the RTL, and passes only if the named run ends in ``BENCH FAIL``
with the error that the fault provokes. Each edit must change exactly the
number of lines given with it in the rules. An edit that no longer applies as
written, a failed build, a crash, a time-out or a pass fails the target.
Each fault fails for its own reason.

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - Planted fault
     - Run
     - Fails with
   * - The reload after a channel reset takes 0
     - chan_reset
     - wrong address
   * - A core reset reloads its cleared copy instead of the selects
     - core_reset
     - wrong channel
   * - The selects are loaded while ``hash_clear_due`` is high (release
       1.1)
     - reg_reset
     - the new set in use, in 8 of 9 cases (at k = 0 the core never sees
       the write)
   * - Only select 0 keeps the masks in use
     - reg_reset
     - beats that match neither set, in 8 of 9 cases
   * - A select write is held while a change is pending, also with no
       limit written
     - reg_reset
     - the second select write held, in 9 of 9 cases
   * - ``HASH_STATUS`` reads 0
     - reg_reset
     - ``HASH_STATUS`` 0 while the cut change drains, in 8 of 9 cases, and
       after the second select write's response
   * - The pending bit never falls after a register reset
     - reg_reset
     - ``HASH_STATUS`` still 1
   * - The ingress handshake outputs follow their registers into a core
       reset
     - reset_edge
     - ``awready`` and ``wready`` 1 on every port at the first
       ``core_clk`` edge
   * - ``pcN_valid`` follows its register into a channel reset
     - reset_edge
     - ``pcN_valid`` 1 on every channel at the first ``chan_clk`` edge
   * - The register port's handshake outputs follow their registers into a
       register reset
     - reset_edge
     - ``csr_awready``, ``csr_wready`` and ``csr_arready`` 1 at the first
       ``reg_clk`` edge
   * - The core's copy of the selects is cleared only while a change is
       pending (sign-off's mutant 94)
     - reg_then_core
     - wrong channel, from the first lines after the core reset

A core reset that clears the egress copy was not planted. Egress has no core
reset, so that fault would need a port change.

One point is open. The bench requires the old set whenever the reset finds
the change still draining. That is what release 1.2 does, and it is stricter
than the interface specification, which allows the old or the new set.

Reference model
~~~~~~~~~~~~~~~

The reference model now holds the masks in use of release 1.2
(``HashMasks``, with ``register_reset_outcome`` for a register reset at each
stage of a change). Fourteen new unit tests cover power-up, each reset alone,
a register reset during the drain and the load, and a random sequence of
writes and resets in which the masks are never mixed. With them there are 30
tests in all (``python3 -m unittest model.model_test``), and all pass. Three
broken copies of the model each failed 3 or 4 of the new tests.

Protocol model
~~~~~~~~~~~~~~

The protocol model now starts with the selects free, as the flops are at
power-up, and has a power-up scenario. Its release 1.1 variant (``make
model-v1``) must find V1, and the model must pass on release 1.2. The runs
and their results are recorded in the Models README.
