Longyan-WDD design review
=========================

Two reviews read the plan against the requirements. The first read the
architecture (rows R1 to R14), and the second read this plan (rows S1 to
S6). Rows C1 to C4 are the counterexamples that the protocol model check
found later (Protocol model check, section Counterexamples). Each row is a
fault shown with a concrete case. The plan now carries every fix, and the
last two columns name the test or run that covers it and its result. Run
names are those of the testbench and the project's own scripts. "Both
simulators" means Verilator and the four-state simulator, in which all
twelve bench runs pass against the RTL as committed.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 15 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - Four ports stream hashed lines and each offers only the beat of its
       oldest line. A port that loses arbitration then idles even when the
       channel of its next line is free. This head-of-line blocking holds a
       4x4 switch near 0.65 beat per port per core cycle, below the 0.8 that
       the drain needs, and streams that start in step lock at 0.5.
     - critical
     - Each port requests, per channel, the next beat of its oldest line to
       that channel. A one-cycle round-robin matching allocator grants at
       most one beat per port and per channel.
     - workload run, ``drain_milli``, and the allocator's cycle model
     - Pass. ``drain_milli`` 1000 in the workload run. The cycle model gives
       1000 at depth 3 with all eight hash settings.
   * - R2
     - One channel stalls for 100 clocks while the buffers are nearly
       empty. The windows soon hold only lines for the stalled channel and
       the other three fall far below 0.9. Under random lines the ingress
       barely outruns the drain, so buffers that a stall emptied never
       refill.
     - critical
     - The sustained workload is defined (sequential lines per port,
       non-zero masks, a beat offered every cycle), the matching allocator
       lets it fill the buffers, and the stall starts once they are full.
       Random-address figures are measured and reported.
     - workload run, ``isolation_milli``, ``random_drain_milli`` and
       ``random_isolation_milli``
     - Pass. ``isolation_milli`` 950 against 900 (1000 with full buffers, 950
       in the near-empty case). Random drain 902 and random isolation 880,
       reported.
   * - R3
     - One port, no contention. If a window entry is freed only when its
       beat 1 is written, two entries carry two lines every six cycles,
       0.67 beat per cycle.
     - major
     - An entry is freed when its beat 1 is granted. The ID and the written
       flags wait in a separate in-order B queue.
     - workload run, ``ingress_milli``
     - Pass. ``ingress_milli`` 1000.
   * - R4
     - With ``LOOKASIDE_DEPTH`` at 1 a new line enters only after beat 1 of
       the old one is granted, one line every four cycles (the release 1.0
       text said three, and the cycle model, which follows the RTL edge by
       edge, gives four).
     - major
     - The depth is limited to 2 or 3 and chosen at the trial synthesis.
       The plan gives the reason.
     - allocator's cycle model at depths 1, 2 and 3, recorded with the trial
       synthesis
     - Done. Release 1.0 built depth 3, and release 1.1 builds depth 2 with
       the hash on the AW inputs and the line turn (rows A1 to A5). Depth 1
       still turns an entry over every four cycles, half a beat per cycle,
       and stays ruled out.
   * - R5
     - In a saturated run four ports offer 4 beats per ns against 3.2 of
       drain, so every port is held to 0.8 whatever the design, and the
       ingress figure cannot be met.
     - minor
     - ``ingress_milli`` is counted from empty buffers, with port p writing
       only to channel p.
     - ingress phase of the workload run
     - Pass. ``ingress_milli`` 1000, counted over 256 core cycles from
       empty buffers.
   * - R6
     - Software writes a hash select as a stream ends. The core saw the
       buffers empty once the last read pointer crossed and switched its
       masks, while egress rebuilt that beat's ``L[1:0]`` up to 3.75 ns
       later with the new masks, so the beat went to the wrong line. The
       masks also reached egress with no synchronizer.
     - major
     - Separate core and egress copies, switched in sequence. AW stops, the
       datapath drains, each egress loads by handshake with its pipeline
       empty, and then the core loads. A status bit shows the change
       pending.
     - hash_change run at several phases of ``chan_clk`` against
       ``core_clk``, every egress address checked against the model
     - Pass in both simulators. The message model's hash-change scenario
       and its channel reset during a change also pass.
   * - R7
     - A core reset alone cleared egress beats that had already taken
       credits, so those credits never came back, and four resets in
       traffic left a channel with none. A 1 ns pulse could reach the core
       side and miss the channel side, which then read 169 stale entries,
       and the Gray write pointer jumped six bits at once.
     - critical
     - Reset synchronizers assert asynchronously. Either datapath reset
       clears both sides of every buffer, now by the handshake of S6.
       Egress pipelines and credit counts are cleared by ``chan_rst_n``
       only. The reset pulse has a minimum, and every beat is a complete
       32-byte write.
     - core_reset, chan_reset and reg_reset runs, each in traffic with a
       short and a long pulse and an access in the first cycle after
       release, with credit balance checked in the controller model
     - Pass. All three runs pass in both simulators. The message model's
       core, channel and register reset scenarios pass, with the credit
       balance checked.
   * - R8
     - Software sets a credit limit of 16 for a 16-entry controller queue
       and ``reg_rst_n`` then returns it to a default. A larger default
       overflows the queue, a smaller one slows the channel and zero stops
       every port. Lowering a limit below the outstanding count broke the
       limit, and a spurious credit wrapped the count.
     - major
     - The limit in use is a channel-domain register loaded by handshake
       and cleared only by ``chan_rst_n``. A beat is sent only while the
       outstanding count is below it. A credit with nothing outstanding is
       ignored and sets a sticky error bit. The mask copies also survive
       ``reg_rst_n``.
     - reg_reset run with a 16-entry controller model, a lowered limit and a
       spurious credit
     - Pass. reg_reset, credit and registers runs pass in both simulators,
       and so do the message model's credit-limit and register reset
       scenarios.
   * - R9
     - The flow's SDC held the pulse gates' enable at 1. The timer passes no
       rising edge through an ASAP7 clock gate so held, every register
       behind it went unclocked, and the check for unconstrained endpoints
       failed.
     - minor
     - The layout flow's SDC leaves ``test_mode`` and ``scan_en`` free.
     - CI flow's check for unconstrained endpoints at global placement
     - Pass. The placement stage finds no open endpoint under the flow SDC
       (scan-enable pins are passed by name, since only the ``scan_en``
       bound times them), and sign-off's early run finds every register
       clocked in each mode.
   * - R10
     - The locked planned size of 96,000 cells is twice the requirement's
       48,000, so a netlist of three times the estimate still passes the
       size check.
     - major, no change
     - The locked value is a ceiling, set at twice the estimate because
       synthesis settings alone move the count by half. The 48,000 is
       tracked in the README's target table from the first synthesis on,
       ``LOOKASIDE_DEPTH`` is chosen to come nearest it, and the outline is
       sized from the synthesized count.
     - first synthesis's cell count against 48,000, recorded in the run
       table
     - 61,235 cells at depth 3 in the trial synthesis, 28% over 48,000, and
       61,480 in the netlist of run 022, so the planned size is now about
       62,000, and the README's target table carries it. Depth 3 was chosen
       for throughput (R4), although depth 2 comes nearer the estimate.
   * - R11
     - Four 320-bit beats cross every slice boundary, 1,280 horizontal nets.
       A north band of about 43 um offers about 1,100 derated M4 and M6
       tracks, short of the demand before any other wiring.
     - major
     - The band height is derived from the track count, and M6 over the
       upper macro row carries the rest.
     - global-route overflow per layer at the slice boundaries after the
       trial placement
     - Pass. After placement the busiest boundary (pc1 to pc2) uses 85% of
       the derated M4 tracks and 63% on M6 in the 61.6 um north band, and
       38% on M6 over the macros. The router's derated overflow of 223 to
       328 tracks sits on M6, no gcell edge is short of real tracks, and
       detailed routing ends with no violation. A later placement reached
       101% of the derated M4 tracks at that boundary.
   * - R12
     - Port buffer, trunk, pulse gate, clock mux, root gate and three buffer
       levels add to about 330 ps at SS with LVT cells, 348 ps with the
       derate, against the 350 ps cap. The locked limits do not bound
       insertion delay.
     - major
     - SLVT clock buffers and gates and a budget per stage in the plan.
       Insertion delay and skew are measured per domain by the project's
       clock script, since sign-off's clock figures leave out the macros'
       clock pins.
     - clock script after clock tree synthesis, per domain
     - Insertion at SS with derates is 284, 283 and 267 ps after the tree
       and 283, 295 and 277 ps routed (core, chan, reg), under 350. Skew is
       74.7, 59.5 and 38.2 ps after the tree and 76.9, 64.8 and 38.8 ps
       routed, under 80, with 3 ps left on the core. SLVT cells are 2.3% to
       4.2% of all cells. These come from the clock stage's report, which
       includes the macro clock pins. On the routed layout of run 022 the
       project's clock check reads insertion of 279, 279 and 269 ps and skew
       of 70.2, 56.3 and 21.8 ps (core, chan, reg), with SLVT at 2.3%.
   * - R13
     - Three macros in a 43 um slice row leave pin channels of 9 to 12 um.
       The tap step skips rows shorter than 14 um beside a macro, so the
       channel cells would be out of tap range.
     - major
     - Pin channels have at least 14 um of rows plus halo, which puts the
       macros in five quads across the slices.
     - early sign-off run (``signoff run --early``) on the placed design in
       CI
     - Pass. Sign-off's early placement check finds no cell over 30 um
       from a tap, and the floorplan check finds ten mirrored pairs 16.20 um
       apart (14.04 um of rows) with a tap in every channel row.
   * - R14
     - A controller that never returns credit stops every port once each
       window holds only lines for its channel.
     - minor, documented
     - None in the design. The specification requires the controller to
       return credits, and the stall counter shows the stuck channel.
     - starve run, one channel without credit for 1,000 channel clocks,
       stall counter and recovery checked
     - Pass. ``STALL_COUNT2`` rises by the stalled clocks within 8, the
       other counters stay, and every port takes lines again.
   * - S1
     - After a channel reset alone, lines still in the windows are written
       to wrong addresses, because the egress mask copies were cleared and
       nothing loaded them again before granting resumed.
     - critical
     - The core reloads every egress from the masks in use before it
       grants again.
     - chan_reset run with non-zero masks and lines waiting
     - Pass in both simulators. Window lines leave at their own addresses
       after a short and a long channel reset. The message model's channel
       reset scenarios pass.
   * - S2
     - A channel reset cleared the buffers but left the allocator's
       free-entry counts as they were, so a buffer's capacity was lost or
       overrun.
     - major
     - The buffer's core side drains the crossbar, clears its write pointer
       and sets the free count to 128 in one step.
     - chan_reset run at full buffers, then traffic using the full depth
     - Pass. The exact depth check after both channel resets finds a full
       buffer of 128 beats in every channel.
   * - S3
     - One channel stalls with its buffer full while the other buffers are
       empty. A line for the stalled channel holds up every later B
       response on its port, and an eight-line B queue stops the port after
       seven lines, long before the window can help.
     - major
     - 48 lines per port.
     - workload run, ``isolation_empty_milli``
     - Pass. ``isolation_empty_milli`` 950, and a port with ``bready`` low
       stops after exactly 48 lines in the shapes run. The throughput
       model's harder case, in which the ports keep sending lines for the
       stalled channel, gives 127 at every depth.
   * - S4
     - Sign-off's mode constants on ``test_mode`` reached the clock gates'
       enables and stopped the clocks there, so whole domains went untimed
       without an error.
     - critical
     - ``test_mode`` is left free in every sign-off SDC. Modes are set by
       case analysis on ``scan_en`` and the clock-mux select pins only.
     - sign-off's constrained check, and a per-mode count of clocked
       registers
     - Pass. Sign-off's early run finds no register clock pin without a
       clock, no unconstrained endpoint and no register left unclocked in
       func, shift or capture.
   * - S5
     - A channel reset forgot the beats that the memory controller still
       held, so the outstanding count no longer matched the controller's
       queue.
     - major
     - The specification requires ``chan_rst_n`` to reset the controller's
       write queue and credit return too. Limits in use reset to 0, so
       nothing is sent until software writes them.
     - chan_reset run with a controller model that resets with the block
     - Pass in both simulators. Nothing is sent before the limits are
       written again, and credit pulses during the reset leave ``ERROR``
       at 0.
   * - S6
     - Resets asserted asynchronously fed the synchronous logic of a domain
       that keeps running.
     - critical
     - The assertion is synchronized into the other domain, which stops,
       drains and clears its side of each buffer by handshake.
     - model check of the buffer clear handshake, and the chan_reset and
       core_reset runs
     - Pass. The message model passes its core and channel reset
       scenarios with the handshake as built, after counterexample C2. The
       core_reset and chan_reset runs pass in both simulators.
   * - C1
     - Software writes ``CREDIT_LIMIT0`` and ``reg_rst_n`` strikes while the
       request is on its way. The reset cleared the value, the channel side
       still saw the request, and it loaded 0 as its limit in use.
     - major
     - The value register has no reset, and the reset drops only the
       request. The channel keeps the old limit or takes the written one.
       ``CREDIT_LIMITn`` reads 0 until it is written again.
     - message model, register reset scenario, and the reg_reset run with a
       reset 0 to 8 register clocks after a write of 1
     - Pass. The limit in use ends at 1, or at the old 2 when the reset
       came before the write response, and never at 0.
   * - C2
     - A core reset ends while egress is still sending a beat it had read.
       The channel side cleared its pointer only while it still saw the
       reset, so it stayed stopped, and the core waited for it for good.
     - critical
     - A stopped side drains and clears once it sees the other side not
       running, whether or not the reset is still seen.
     - message model, core and channel reset scenarios, and the core_reset
       run's short reset over a busy egress
     - Pass in the model and in both simulators.
   * - C3
     - The free count takes a grant from the grant register, one edge after
       the allocator decided it. With ``can_grant`` set while one entry was
       free, one port with two lines for a channel got three grants into a
       two-beat buffer.
     - critical
     - A ``can_grant`` that was high in the cycle before stays high only
       with two or more entries free.
     - pipeline model, and the counterexamples run (its credit_trickle
       part), which returns credits
       one at a time into a full buffer while one port holds two lines for
       it
     - Pass in the pipeline model, and credit_trickle passes in both
       simulators (2.2 µs simulated, 0.1 s in Verilator and about 1.2 s in
       the four-state simulator). Each credit lets exactly one beat in, a
       buffer at 127 beats takes exactly one more, and a channel reset then
       loses exactly 128. On an RTL copy without the entry kept back, the
       bench's bound on answered beats, checked every core cycle, fails
       after the first credit (129 answered beats unsent with no credit
       left). A copy that grants only with two entries free fails the reset
       count (127), although the twelve other runs pass on it.
   * - C4
     - After ``chan_rst_n`` every limit in use is 0. A hash change pending
       at the reset waits for the buffers to drain, which needs credit, so
       software that writes the limits only after ``HASH_STATUS[0]``
       clears hangs.
     - major, documented
     - None in the design. The interface specification tells software to
       write the limits at once after a channel reset.
     - message model, channel reset during a hash change, and the
       counterexamples run (its chan_reset_hash part), with the limits
       written at once and then late
     - Pass in the model with the limits written first, and chan_reset_hash
       passes in both simulators (3.2 µs simulated, 0.1 s in Verilator and
       about 1.3 s in the four-state simulator). With the limits written at
       once, the change ends 30 core cycles after the last limit write, the
       channel loses exactly its 128 buffered beats and every window line
       leaves at its own address. With the limits held back,
       ``HASH_STATUS[0]`` still reads 1 after 2,000 core cycles, as
       documented, and the change ends once they are written. The run fails
       on RTL copies whose pending change skips its drain after a channel
       reset or drains without waiting for the windows.

Release 1.1
-----------

A third review read the plan for release 1.1, which recovers area with a
two-entry window, against the requirements and release 1.0's RTL. Rows A1 to
A5 are its faults. Row V1 is a fault that the extra benches for mutant
survivors found in the register block.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 15 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - A1
     - In the bench's near-empty case one entry per port is pinned by a line
       for the stalled channel, so the other entry alone must carry a beat
       every cycle. It must turn over in three core cycles or less, and four
       give at most about 833.
     - critical
     - The hash fold and shape check move onto the AW inputs, and a channel
       keeps its turn at a port from a line's beat 0 to its beat 1. An entry
       then turns over in three cycles.
     - cycle model with the bench's near-empty case, locked bench workload
       run
     - Pass. Near-empty isolation is 1000 on the locked bench (run 036) and
       in the model, against 470 for release 1.0's RTL at depth 2. With W
       beat 0 one cycle behind its AW the turnover is four cycles and the
       directed lag run gives 830 (row A4).
   * - A2
     - The plan judged depth 2 with a model that did not follow the RTL, and
       no baseline of release 1.0's RTL at depth 2 existed.
     - major
     - Baseline run on release 1.0's RTL at depth 2 and 3, and a cycle model
       that follows the RTL edge by edge.
     - runs/034 (locked bench in both simulators, trial synthesis), the
       model's comparison with the bench's figures
     - Done. Depth 2 of release 1.0 gave drain 922, isolation 910 and 470,
       random 802 and 720, and 52,640 cells against 61,792. The model
       reproduces every bench figure of both depths and of release 1.1
       (Throughput model, section Model).
   * - A3
     - A scheme with an AW holding register or a W skid register holds a
       third line or an extra beat at a stall, which the locked bench's
       depth check counts as beats owed per channel.
     - major
     - Each scheme is held to the bench's check_depth and run_starve
       formulas in the model before any RTL.
     - cycle model, depth and starve checks per scheme and W lag; locked
       starve run
     - Early-aw and beat-skid fail the starve check in the model and were
       rejected without RTL. Line-turn owes 132 beats per channel and 143 to
       144 to a starved channel, 0 to the others, at every lag, and the
       locked starve run passes.
   * - A4
     - W may trail its AW. With beat 0 one or two cycles late the window
       entry waits and the targets may not hold.
     - major
     - Model workloads and a directed bench with W beat 0 one and two cycles
       behind its AW. The targets are not met there, so the interface
       specification states that a master must offer beat 0 with its AW
       for full rate, and the README lists the loss.
     - cycle model at W lag 1 and 2, directed lag runs (make directed)
     - Open as a listed loss. Lag 1 gives 1000, 1000 and 1000 but 830 near
       empty, and lag 2 gives ingress 800, drain 920, isolation 890 and 650,
       in the model and on the bench alike.
   * - A5
     - The plan's four-cycle latency holds only when AW and W come together.
       The architecture counts from the later of the two handshakes.
     - minor
     - Latency counted per case in the model and in a directed test, and the
       plan's spare corrected.
     - cycle model latency per W lag, directed latency bench (make directed)
     - Pass. Four core cycles with W two cycles before, with, and one and two
       cycles after its AW, against the limit of six. Release 1.0 took five
       when W came first. The plan now keeps one of the two spare cycles for
       a repeater stage.
   * - V1
     - The hash-select registers have no reset. After power-up, the core's
       first mask load after reset copies their power-up values while reads
       already show 0, so lines are hashed with unknown masks until software
       writes both selects.
     - major, closed in release 1.2
     - Release 1.1 had none, since it changed nothing else in the function.
       Release 1.2 fixes it in the RTL (commit dee85a8): while the register
       side has a reset to finish, the core's load sequence loads the masks
       in use again instead of the selects, so a functional reset of all
       three domains leaves them at 0 (rows E1 to E5). The fix is taken into
       release 1.1's routed layout by a functional ECO.
     - power-up check (``make check-powerup``, among the project's checks of
       the release build), protocol model scenario 7 and ``make model-v1``
     - Closed. The power-up check passes on the head's RTL and on the
       patched layout's netlist (28 runs, 7,168 beats, none bad; run 038)
       and fails on every one of release 1.1's 28 runs. The protocol model
       finds V1 on release 1.1's behaviour and passes on the fix.

Sign-off's mutant check catches 28 of the 30 mutants drawn over all modules
and 17 of the 20 drawn in control logic, against bars of 26 and 14. The five
that survive cannot be seen at the pins, and the verification document
(section Status) gives the reason for each. The clock gates added after the
RTL freeze changed the draw, and two mutants in the stall counter of egress 3
survived it at first. The starve run now stalls every channel in turn and
catches both.

Gate-level simulation, idle power, static IR drop and the whole sign-off run
with the release bars have been run on the routed layout of the release
build (runs/033). A capture simulation of that routed netlist, with the
controllers' pulses through the stitched chains, is one of the project's
checks (runs/030). It has no delays, so it shows the pulses and not their
timing.


Release 1.2
-----------

A fourth review read the plan for release 1.2, which fixes V1 by a
functional ECO on release 1.1's routed layout (Longyan-WDD architecture,
section Release 1.2). Rows E1 to E5 are its faults. The figures come from
the patched layout's record run 038 and the directed runs, unless named.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 15 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - E1
     - With written selects and traffic running, a channel reset alone that
       cleared the egress copies would rebuild ``L[1:0]`` wrongly for lines
       still in the windows, and lines hashed with 0 could overtake older
       ones to the same address. A core reset alone that cleared an egress
       copy would give a wrong address to a beat already read.
     - critical
     - Masks go to 0 only at power-up, with all three resets together. A
       channel reset alone reloads every egress from the core copy, and a
       core reset alone reloads both copies from the selects, as in release
       1.1.
     - directed runs ``chan_reset`` and ``core_reset`` (``make
       directed-reset``), each with planted faults
       (``directed-reset-negative``)
     - Pass. Two channel resets under traffic: 8,041 beats checked, none
       wrong. Two core resets: 7,729 beats checked, none wrong. A reload
       after a channel reset that takes 0 fails on a wrong address, and a
       core reset that reloads its cleared copy fails on a wrong channel.
   * - E2
     - A register reset that struck while a change waited to load could only
       reach 0 by moving the masks under a raised request, or by a second
       drain that stops AW, and its result would depend on when it struck.
     - major
     - A register reset alone clears what reads show and leaves the masks in
       use. A change that it interrupts ends with the old masks (release
       1.1: the new ones), never a mix, and software writes both selects
       again after it (interface specification, section Resets).
     - directed run ``reg_reset``, nine cases 0 to 8 ``reg_clk`` cycles
       after a select write; protocol model scenario 5
     - Pass. 33,460 beats checked in the nine cases, the old set in use in
       each, the pending bit up while the interrupted change drains and down
       after it. Planted faults (release 1.1's load of the selects, a mix of
       old and new, the pending bit held or never raised) each fail. The
       model reaches both outcomes of scenario 5 and no mix.
   * - E3
     - The locked bench writes both selects in every run, the reset check
       judges outputs just after reset, and the extra benches that found V1
       do not count at a release, so a wrong fix passed every planned check.
     - major
     - A power-up check with no select write, in the four-state simulator on
       the RTL and on the layout's netlist, runs among the project's checks
       beside sign-off. The protocol model starts with the selects free.
     - ``make check-powerup`` (release build), ``check-powerup-negative``,
       ``make model``, ``make model-v1``
     - Pass. On the head's RTL and on the patched netlist all 28 runs pass
       (7,168 beats, none bad). On release 1.1's RTL and routed netlist all
       28 fail: from unknown state no beat leaves, and from a loaded state
       172 to 206 of 256 beats leave on the wrong channel. The model finds
       V1 on release 1.1's behaviour after 190,849 states and passes all
       seven scenarios on the fix.
   * - E4
     - The router also moves neighbouring nets and clock trunks, and
       sign-off's frozen clock-tree item compares cells, places and sinks
       only, so a moved trunk would shift the core-to-register skew and the
       handed latencies unseen.
     - major
     - Only nets whose pins changed are routed, with every other wire held
       as a fixed shape. A held signal net next to a violation that the
       router cannot clear is released and listed; clock nets are never
       released. Each domain's insertion delay and skew and the spread
       between the core and register trees are measured before and after.
     - the ECO's wiring comparison (``build/eco/reports/wire_diff.txt``),
       ``make eco-clocks``, run record 038
     - Pass. 321 nets with changed pins were routed; 76 held signal nets
       were released beside 10 end-of-line violations at new cells' pins,
       and 9 of them came out with changed wiring. No clock net moved.
       Insertion 261.0 to 260.9 ps (core), 273.8 (channel, equal), 243.8 to
       243.7 (register); skew 53.6, 48.2 and 19.7 to 19.6 ps; the mean
       core-to-register difference went from +4.0 to +4.7 ps, by the
       coupling of new wires beside unchanged clock wires.
   * - E5
     - In shift every mask flop takes scan data and a reset pin does nothing;
       in capture each domain has two pulses and no reload can run. Holding
       the claim there would need non-scan asynchronous-reset flops, which
       the frozen chains and tree cannot take.
     - major
     - The claim is for a functional reset with ``test_mode`` at 0, which
       follows every scan test before traffic; the integration notes say so.
     - power-up check from a loaded state (random data shifted into all
       eight chains of the layout's netlist)
     - Pass. All seven loaded runs pass on the patched netlist and all seven
       fail on release 1.1's routed netlist.

The review's less serious points are each handled in the release 1.2 work:
the integration notes ask the top level to merge the new GDS and run its LVS
and flat timing again; the ECO takes clock-gate enables as well as register
inputs into its comparison (none changed); the ECO stops if the patch adds
or removes a register, since it carries no chain or tree edit (none did);
the protocol model's start state holds free selects; and the start database
is rebuilt from the checkout by reversing the committed RTL change
(``make start``).


Release 1.3
-----------

A fifth review read the plan for release 1.3, a new layout of the head's
RTL with spare cells and a metal-only ECO stage (Longyan-WDD architecture,
section Release 1.3). Rows S1 to S5 are its faults. The figures come from
the record run 040, the rehearsals 041 to 044 and the release build 045.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 15 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - A spare scan flop with every input tied is an unclocked register to
       the placement report's gap check, a scan flop in no chain to the
       chain and capture checks, and a flop with no clock controller to the
       stitch step, so the first layout with spares fails CI.
     - major
     - Spares are made after stitching. The gap, chain and capture checks
       leave ``spare_*`` out, and the spare check takes their place: every
       unused spare has each input on its own cluster's tie cells and
       nothing on its outputs.
     - CI's placement and floorplan check, the capture check on the layout
       with spares, ``make check-spares`` and its negative
     - Pass. The floorplan check (chains 8 of 8, starting utilization
       54.00%) and the capture check (3 of 3 domains) pass on the layout
       with spares; the spare check passes (0 faults over 1,345 spares) and
       fails on a copy with a spare flop's clock on a leaf net.
   * - S2
     - A register added to the hash-mask control would take the nearest
       spare beside a port window and the nearest leaf, under that window's
       clock gate or a macro clock; its chain hop between leaves would need
       a hold cell that a metal-only change cannot add; and the joined
       leaf's wiring would be routed again, moving every other sink.
     - major
     - The patch names the leaf that the resynthesized netlist gives the
       register (same root gate, or ungated), and a macro clock is refused.
       The flop joins its chain after a flop on the same leaf whose next
       stage hangs on its output directly. The leaf keeps its wiring and
       gains one branch; the stitch record is written again.
     - run 042: equivalence, shift hold at FF, scan shift and capture, leaf
       arrivals before and after
     - Pass. The flop beside port 0's window took the hash-mask control's
       ungated leaf and joined chain 4 after a flop on it (2,042 flops,
       shifted). The leaf kept its 59 segments and 60 vias. Its 26 other
       sinks moved by 3.8 ps at most at SS and 2.2 ps at FF; shift hold at
       FF +9.6 ps; equivalence against the patched RTL passed.
   * - S3
     - A rehearsal on V1's fix alone never uses a spare flop, joins a leaf or
       chain, lists a clock-tree exception, runs shift or capture with an
       added flop, or reaches the stop for a missing spare.
     - major
     - Two more patches on the same base, a planted register with a
       synchronous reset and an ``AO22`` over-ask; the spare share is
       checked against V1's fix at its smallest cut and as the cone tool
       gives it.
     - runs 041 to 044
     - Pass. V1's fix took 10 spares and 11 masks and passed sign-off and
       the power-up check; the planted register passed as in S2 with its
       clock-tree exception listed; the over-ask stopped with its message.
       The cone tool's form of V1's fix (126 cells) would need 250 spares,
       128 more than lie within reach, so fixes are cut by hand.
   * - S4
     - A metal-only fix on release 1.3 would start from a rebuild; a spare
       legalized one site over or a changed tool moves none of the start
       check's figures beyond its tolerance, so the patch is proved against
       the wrong placement.
     - major
     - The release commits every instance with master, origin and
       orientation and a digest of each GDS layer (``tapeout/``). The stage
       compares its rebuilt base with the base's record exactly before
       patching, and the patched GDS with the record on every layer.
     - the release build 045 (``make tapeout-check``), ``make
       meco-base-negative``, ``make record-negative``
     - Pass. The clean-clone build equals the record (328,433 instances,
       47 layers). The stage stopped on a base with a spare moved by one
       site, and the record comparison failed naming that spare.
   * - S5
     - A fix that needs a synchronizer stage would take a spare flop on its
       domain's chain, so its output also drives the next scan input and
       the crossing check fails; the resettable spare cannot join a chain.
     - major
     - Ordinary registers join their chain; a synchronizer's first stage
       and a reset synchronizer stage stay off every chain with scan enable
       and scan input tied low; the asynchronous-reset spare serves reset
       synchronizers only and synchronous resets are built from gates.
     - run 043: sign-off's crossing check, the project's chain check
     - Pass. The first stage stayed off the chains with its scan pins on
       the tie-low cell; the crossing check passed with the new synchronizer
       among its items, and the chain check found 8 chains of one domain
       (chain 7 at 341 with the second stage).

The review's less serious points are each handled in the release 1.3 work:
the integration notes hand the top level the new mean clock arrivals and
chain order; LVT copies of ``INV``, ``BUF``, ``NAND2``, ``NOR2`` and ``AO22``
stand in the clusters; each rehearsal is measured against its own base;
a fix that the spares cannot carry goes to a functional ECO or a new
layout (``doc/spares.rst``); and the spare density follows the placement's
wire demand, with light sets over the north band.

Release 2.0 (speed grade HS)
----------------------------

A sixth review read the plan for the HS grade (Longyan-WDD architecture,
section Speed grade HS: release 2.0) and its locked limits. Rows H1 to H4
are its faults. The figures come from the trial run 046, the record run
047 and the release build 048.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 24 15 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - H1
     - After ``scan_en`` falls, ``reg_clk``'s second capture pulse ends
       up to 12.5 of its periods later (25 ns at 2.0 ns), but the interface
       specification and the integration notes let the tester shift again
       after 20 ns. Release 1.3 too.
     - major
     - The capture window is 13 ``reg_clk`` periods, derived from one
       period to sample the fall, one through the synchronizer, 8 waiting,
       2 pulses and half a period of margin: 26 ns in the standard grade,
       20.8 ns in HS. Both documents state it for both grades. Release
       1.3's hand-off is corrected with no layout change.
     - ``make test-capture-window``, ``make
       test-capture-window-negative`` (both in CI)
     - Pass. One capture at exactly 26.0 ns (1.0, 1.25, 2.0 ns) and 20.8
       ns (0.8, 1.0, 1.6 ns) passes in every phase tried; 24 ns and 19.2
       ns fail on ``reg_clk``.
   * - H2
     - The locked controller bench fixes its periods at 1.0, 1.25 and 2.0
       ns, so nothing simulates the controllers at the HS clocks; the
       ``scan_en`` bound of 8,000 ps rests on eight 1.0 ns cycles, which
       are 6.4 ns at HS.
     - major
     - The locked bench stays and runs as it is. A controller bench of the
       project's own takes the three periods and the window. The
       constraints bound ``scan_en`` to 8 core periods, ``test_mode`` to
       one, each reset to one period of its domain and the ``chan_clk``
       crossings to one core period, each with its reason.
     - the same targets, with a controller that waits 7 cycles;
       sign-off of ``wdd_hs`` (run 047)
     - Pass. The new bench passes at both grades and fails on the
       seven-cycle controller in all three domains (the locked bench
       passes it). Sign-off of ``wdd_hs`` reads the 6,400 ps bound.
   * - H3
     - A fallback to the highest core clock that closes at the 1.25 ratio
       would pair the core with a channel rate that the PHY does not have,
       and that pair is never timed or measured.
     - major
     - ``chan_clk`` stays at 1.0 ns and ``reg_clk`` at twice the core
       period in every attempt. A miss records the shortest core period
       that closes, the limiting path class, whether ``chan_clk`` closes,
       and ingress, drain and isolation at that pair.
     - only on a miss
     - Not needed. The grade closed at 0.8, 1.0 and 1.6 ns (run 047), so
       no fallback pair was timed.
   * - H4
     - A pipeline stage added for HS in the shared RTL would change the
       standard grade's netlist and its taped-out layout, and the pipeline
       model would step the old stages.
     - major
     - A retimed stage goes first into the plan with the report that calls
       for it, is reviewed as an architecture change and sits behind one
       level parameter whose default is release 1.3's RTL.
     - standard build at the head against ``tapeout/``; the locked bench
       at 0.8 ns (``make bench-hs``, in CI)
     - Pass. Thresholds and the speed goal of synthesis closed the grade,
       so no RTL changed and no parameter was added. At the head the
       standard build equals release 1.3's taped-out record (328,433
       instances, 47 layers), and the locked bench passes its twelve runs
       at 0.8 ns.

The review's less serious points are handled as follows. The integration
notes give the neighbours the HS port budgets. The static drop was
estimated at the trial (2.8%) and measured at sign-off. Release 1.3's
outline holds, since the HS netlist grew by 0.7%. The plan gives the
synchronizers' settling time and MTBF at both grades. The HS spare
clusters add SLVT copies of ``INV``, ``BUF``, ``NAND2`` and ``NOR2``.

Synchronizer reliability (releases 2.1 and 1.4)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - T1
     - A sweep of the data edge that ends a few tau above the nominal delay
       measures only the master latch, while about half of the settling at
       HS happens in the slave.
     - major
     - The deck runs the grade's clock with its falling edge. The master is
       swept against the rising edge and the slave is started at its
       balance point with the clock held low, each fitted beyond its first
       few tau. The MTBF check takes the larger of the two throughout.
     - ``make char`` (table ``char/tau_table.csv``); ``make mtbf-check``
     - Pass, with a weakness. The table gives master and slave for nine
       cells at SS and TT (``DFFHQNx1`` RVT 22.2 and 19.5 ps, SLVT 11.1 and
       9.3 ps at SS), and the check uses the larger. Every cell's
       calibration is 5.6% to 7.9% off the Liberty at SS, over the 5%
       bound; the schematics without parasitics are 40 to 49% off
       (``make char-calibration CHAR_NETLIST=schematic``), so the
       extracted cells are the Liberty's reference and the rest lies in
       the compact model. The HS die meets the requirement with every tau
       up to 5% higher, not 7% (``make mtbf-sensitivity``).
   * - T2
     - A third stage at tau 25 ps still leaves the die 50 times short, and
       the check credited only the first stage pair.
     - major
     - The stage count per crossing is chosen from the measured tau before
       any change; the check sums every stage-to-stage interval with the
       cell of each stage.
     - ``make mtbf-test`` (in CI), ``make mtbf-check-negative``
     - Pass. A three-stage synchronizer is credited with both intervals in
       the unit tests, and the check fails on the die's report with one
       interval cut out and on a missing report (run on all four dies'
       SS reports with the generated table). At the measured tau the
       first-stage swap meets the requirement, so every crossing keeps two
       stages.
   * - T3
     - The reset synchronizers were judged on a data edge, not on the
       release of their reset, at a release rate given without a reason.
     - major
     - The reset flop is swept on the release of ``SETN`` against the
       clock (event recovery). The specification allows one release per
       microsecond and says why; the other domain's reset seen through the
       state synchronizers is its own crossing (2 MHz).
     - ``make char``; crossing table; ``make directed-reset``
     - Pass. Recovery tau of ``DFFASRHQNx1`` at SS: 24.7 ps RVT, 15.2 ps
       LVT; the swapped HS die is limited by the reset synchronizers
       (1.46 x 10^10 years). No reset synchronizer got a third stage, so
       the reset section and the reset runs are unchanged.
   * - T4
     - A drive swap is not in place, and an SLVT second stage takes shift
       hold margin for nothing.
     - major
     - Threshold swap of the first stage only; drive variants are no
       candidate; no second stage is swapped.
     - ``flow/vt_swap.tcl`` (refuses another footprint or pin shape);
       sign-off of the swapped dies with FF shift hold
     - Pass. The swap lists name first stages only (107 a die), each the
       same footprint and pins. Sign-off of the swapped dies passed FF
       hold in every mode (runs 049, 050 and 051). The worst FF hold of
       each mode, shift included, is a reset synchronizer's first stage
       into its second: +2.6 ps at HS (``chan_clk``) and +4.2 ps in the
       standard grade (``core_clk``).

Register writes, reset handshakes and isolation (releases 1.5 and 2.2)
-----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - U1
     - A select write that finds a change pending holds the register
       slave's only write slot, and the change waits for credit that only a
       limit write can give: at power-up with no limit written, and in the
       recovery after a channel reset. The write channel hangs until a
       register reset.
     - critical
     - The slave holds such a write only while the last limit written to
       each channel since the last register reset, and since the core saw
       the end of the last channel reset, is other than 0. Otherwise it answers
       at once, the select reads back, and the change follows the earlier
       one with AW held off until it ends.
     - control bench ``select_hold`` and ``select_hold_reset`` (planted
       faults 4 to 7); locked bench ``hash_change``
     - Pass. Both hangs end on the fixed RTL and both runs fail on the
       released one (a limit write not answered after 20,000 core cycles).
       The locked bench's hold with credit withheld and limits of 16 is
       kept.
   * - U2
     - The handshake outputs come from registers with a synchronous reset,
       so after an asynchronous assertion between edges ``awready``,
       ``wready``, ``pcN_valid`` and the ``csr_`` readies are still 1 at
       the next edge, and a master completes a handshake that the logic,
       already in reset, drops.
     - major
     - Each of those outputs and ``bvalid``, ``csr_bvalid`` and
       ``csr_rvalid`` is ANDed with its domain's reset pin, open in test
       mode, so it is 0 from the assertion on.
     - reset bench ``reset_edge`` (each reset asserted 0.3 ns after an
       edge; three planted faults); sign-off timing of the reset pins
     - Pass. Every output is 0 at the first edge in the fixed RTL, and the
       run fails on the released one (11 outputs at 1 at edge 1).
   * - U3
     - The locked bench's near-empty phase gave every port a fixed
       rotation of channels, the best case. Sequential streams collide at
       the allocator, and at depth 2 the one free entry of each port turns
       over in four core cycles: 770 to 890 against 900.
     - major
     - ``LOOKASIDE_DEPTH`` 3 by default, which the requirements allow.
     - locked bench ``workload``; function bench ``near_empty``
     - Pass. 990 at both grades on the locked bench; ``near_empty`` gives
       770 at depth 2 (fails) and 990 at depth 3.
   * - U4
     - Depth 3 adds about 10,000 cells, and release 1.1's outline then
       starts at 60.3% against the required 54%.
     - major
     - The outline is derived again from the depth-3 netlist at 54% and
       1.5:1 and frozen for releases 1.5 and 2.2.
     - ``make check-floorplan`` (in CI), sign-off goal ``die_area_um2``
     - Pass. Core 209.088 x 139.860 um, die 213.408 x 144.180 um (30,769
       um2, cap 30,900); 54.00% standard and 54.34% HS.
