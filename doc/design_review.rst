Longyan-WDD design review
=========================

The plan was reviewed twice by engineers who had no part in writing it. The
first review read the architecture against the requirements (rows R1 to
R14), and the second read this plan (rows S1 to S6). Each row is a fault that
a reviewer showed with a concrete case. The plan now carries every fix, and
the last two columns name the test or run that covers it and its result.
Run names are those of the testbench and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 17 8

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
     - pending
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
     - pending
   * - R3
     - One port, no contention. If a window entry is freed only when its
       beat 1 is written, two entries carry two lines every six cycles,
       0.67 beat per cycle.
     - major
     - An entry is freed when its beat 1 is granted. The ID and the written
       flags wait in a separate in-order B queue.
     - workload run, ``ingress_milli``
     - pending
   * - R4
     - With ``LOOKASIDE_DEPTH`` at 1 a new line enters only after beat 1 of
       the old one is granted, one line every three cycles.
     - major
     - The depth is limited to 2 or 3 and chosen at the trial synthesis.
       The plan gives the reason.
     - allocator's cycle model at depths 1, 2 and 3, recorded with the trial
       synthesis
     - pending
   * - R5
     - In a saturated run four ports offer 4 beats per ns against 3.2 of
       drain, so every port is held to 0.8 whatever the design, and the
       ingress figure cannot be met.
     - minor
     - ``ingress_milli`` is counted from empty buffers, with port p writing
       only to channel p.
     - ingress phase of the workload run
     - pending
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
     - pending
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
     - pending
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
     - pending
   * - R9
     - The flow's SDC held the pulse gates' enable at 1. The timer passes no
       rising edge through an ASAP7 clock gate so held, every register
       behind it went unclocked, and the check for unconstrained endpoints
       failed.
     - minor
     - The layout flow's SDC leaves ``test_mode`` and ``scan_en`` free.
     - CI flow's check for unconstrained endpoints at global placement
     - pending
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
     - pending
   * - R11
     - Four 320-bit beats cross every slice boundary, 1,280 horizontal nets.
       A north band of about 43 um offers about 1,100 derated M4 and M6
       tracks, short of the demand before any other wiring.
     - major
     - The band height is derived from the track count, and M6 over the
       upper macro row carries the rest.
     - global-route overflow per layer at the slice boundaries after the
       trial placement
     - pending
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
     - pending
   * - R13
     - Three macros in a 43 um slice row leave pin channels of 9 to 12 um.
       The tap step skips rows shorter than 14 um beside a macro, so the
       channel cells would be out of tap range.
     - major
     - Pin channels have at least 14 um of rows plus halo, which puts the
       macros in five quads across the slices.
     - early sign-off run (``signoff run --early``) on the placed design in
       CI
     - pending
   * - R14
     - A controller that never returns credit stops every port once each
       window holds only lines for its channel.
     - minor, documented
     - None in the design. The specification requires the controller to
       return credits, and the stall counter shows the stuck channel.
     - starve run, one channel without credit for 1,000 channel clocks,
       stall counter and recovery checked
     - pending
   * - S1
     - After a channel reset alone, lines still in the windows are written
       to wrong addresses, because the egress mask copies were cleared and
       nothing loaded them again before granting resumed.
     - critical
     - The core reloads every egress from the masks in use before it
       grants again.
     - chan_reset run with non-zero masks and lines waiting
     - pending
   * - S2
     - A channel reset cleared the buffers but left the allocator's
       free-entry counts as they were, so a buffer's capacity was lost or
       overrun.
     - major
     - The buffer's core side drains the crossbar, clears its write pointer
       and sets the free count to 128 in one step.
     - chan_reset run at full buffers, then traffic using the full depth
     - pending
   * - S3
     - One channel stalls with its buffer full while the other buffers are
       empty. A line for the stalled channel holds up every later B
       response on its port, and an eight-line B queue stops the port after
       seven lines, long before the window can help.
     - major
     - 48 lines per port.
     - workload run, ``isolation_empty_milli``
     - pending
   * - S4
     - Sign-off's mode constants on ``test_mode`` reached the clock gates'
       enables and stopped the clocks there, so whole domains went untimed
       without an error.
     - critical
     - ``test_mode`` is left free in every sign-off SDC. Modes are set by
       case analysis on ``scan_en`` and the clock-mux select pins only.
     - sign-off's constrained check, and a per-mode count of clocked
       registers
     - pending
   * - S5
     - A channel reset forgot the beats that the memory controller still
       held, so the outstanding count no longer matched the controller's
       queue.
     - major
     - The specification requires ``chan_rst_n`` to reset the controller's
       write queue and credit return too. Limits in use reset to 0, so
       nothing is sent until software writes them.
     - chan_reset run with a controller model that resets with the block
     - pending
   * - S6
     - Resets asserted asynchronously fed the synchronous logic of a domain
       that keeps running.
     - critical
     - The assertion is synchronized into the other domain, which stops,
       drains and clears its side of each buffer by handshake.
     - model check of the buffer clear handshake, and the chan_reset and
       core_reset runs
     - pending
