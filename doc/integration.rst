Longyan-WDD integration notes
=============================

Longyan-WDD (module ``wdd``) is the HBM3 write data distributor of the
accelerator, one instance for every four pseudo-channels. It takes line
writes from the NoC on four AXI4 write ports along its north edge and sends
32-byte beats to the memory controller over four credit links along its south
edge. Registers, clocks and test sit on the west edge. The block is one flat
hard macro in the ASAP7 kit with signals up to M7 and its supply pins on M9.

These notes describe release 1.5, the standard grade, and the section on
the HS grade gives what differs in release 2.2. Releases 1.5 and 2.2 are
new layouts by the main flow of an RTL that changes the register slave's
hold of select writes, gates the handshake outputs with the reset pins and
sets ``LOOKASIDE_DEPTH`` to 3, on a new outline, with 1,370 spare cells for
later metal-only fixes and the clock nets on M5 to M7. Its record run 053
ended in ``SIGNOFF PASS`` in the func, shift and capture modes at SS, TT and
FF, and the release build 056 reproduced the layout exactly
(``tapeout-1.5/``) and passed every hand-off check. Figures below name their run; those of runs 036 to 049
describe earlier releases and are kept where a section says so. The ports
and registers themselves are specified in the interface specification.

Changes for the top level in releases 1.5 and 2.2
-------------------------------------------------

- New outline: die 213.408 x 144.180 um (30,769 um2), core 209.088 x
  139.860 um, against release 1.1's 203.040 x 136.080 um. Use the new
  abstract and place the block again. Every interface keeps its edge,
  layers and order, but the slices are 52.272 um wide again, so every north
  and south pin has moved.
- New GDS, netlist, SPEF, six Liberty models and six block SDCs. Replace
  them together, merge the new GDS, and run the top level's LVS, flat timing
  and scan patterns again.
- Function: a hash-select write is answered at once when a change is
  pending and the last limit written to a channel since the last register
  or channel reset is 0 or none has been written, and a select write issued while the limits are
  being written after a channel reset no longer keeps them out (interface
  specification, section Hash change). ``awready``, ``wready``, ``bvalid``,
  ``pcN_valid`` and the ``csr_`` readies and valids are 0 from a reset's
  assertion on. Each reset pin reaches these outputs through one AND gate,
  timed to one period of its domain less the output budget.
- Throughput: three window entries per port give near-empty isolation 990
  on sequential streams and keep every bench figure at 1000 with W beat 0
  one or two cycles behind its AW.
- The chains keep their ports and domains with new lengths: one channel
  chain of 3,416 flops (chain 0), six core chains of 2,129 or 2,130 (chains
  1 to 6) and the register chain of 407. The longest loads in 34.2 us at 10
  ns. Patterns must be generated again from the new netlist.
- Mean clock arrivals at the port registers, release 1.5 (sign-off, run
  053), in ps at SS / TT / FF: ``core_clk`` 241.5 / 185.9 / 156.8,
  ``chan_clk`` 247.1 / 187.6 / 156.0, ``reg_clk`` 232.7 / 177.2 / 146.9.
  The top balances its trees to them again.
- Worst slacks, release 1.5: setup +48.7 ps (SS), hold +3.8 ps (FF), shift
  hold at FF +5.7 ps. Power on the workload 187.0 mW, idle 11.4% of full,
  static drop 1.87% (VSS). Instance MTBF of the synchronizers at SS 1.26 x
  10^16 years.

Speed grade HS (release 2.2)
----------------------------

Release 2.2 is the HS grade of the same RTL for the part's faster product,
a layout of its own by the same flow with the clocks below. Its record run
055 ended in ``SIGNOFF PASS wdd_hs`` in the func, shift and capture modes at
SS, TT and FF, and ``tapeout-hs-2.2/`` records what it tapes out. Everything
in the rest of these notes holds for HS too, except what this section gives.
The hand-off set is built by ``make handoff GRADE=hs`` into
``build/handoff-hs``, with the same file names as the standard grade's.

============  =======  ========  ===========  ===========
Clock         HS       Standard  Setup        Hold
                                 uncertainty  uncertainty
============  =======  ========  ===========  ===========
``core_clk``  0.8 ns   1.0 ns    30 ps        8 ps
``chan_clk``  1.0 ns   1.25 ns   35 ps        8 ps
``reg_clk``   1.6 ns   2.0 ns    60 ps        8 ps
``scan_clk``  10 ns    10 ns     300 ps       8 ps
============  =======  ========  ===========  ===========

``chan_clk`` comes from the PHY at 1.0 GHz (an 8.0 Gb/s channel), and
``reg_clk`` stays at half the core clock, edge-aligned. The neighbours'
budgets keep their share of each period, and the top level closes its side
of each interface to these:

===============================  ============  ==============  =========  ==========
Interface                        Clock         Modes           Input,     Output,
                                                               max (ps)   max (ps)
===============================  ============  ==============  =========  ==========
Ingress ``in0_`` to ``in3_``     ``core_clk``  func, capture   360        400
Egress ``pc0_`` to ``pc3_``      ``chan_clk``  func, capture   400        440
Registers ``csr_``               ``reg_clk``   func, capture   800        800
``scan_in``, ``scan_out``        ``scan_clk``  shift           4,000      4,000
===============================  ============  ==============  =========  ==========

As in the standard grade, each delay counts from the block's mean clock
arrival, minimum delays are 0, inputs are driven by ``BUFx4_ASAP7_75t_R``
and outputs drive 10 fF. The arrivals at the reference registers that
sign-off picked at the mean (run 055) and the project's clock check at SS
(run 055) are these:

=============  =====  =====  =====  ======  ========  =====
Clock          Mean   Mean   Mean   Latest  Earliest  Skew
               SS     TT     FF     SS      SS        SS
=============  =====  =====  =====  ======  ========  =====
``core_clk``   240.2  185.2  156.3  274.6   203.1     61.9
``chan_clk``   292.9  222.9  186.1  330.1   257.3     67.3
``reg_clk``    240.4  184.0  153.2  261.2   222.6     23.3
``scan_clk``   235.0  181.1  152.6
=============  =====  =====  =====  ======  ========  =====

Times are in ps, ``scan_clk`` in shift. The latest and earliest arrivals
include the macros' clock pins, and the ``core_clk`` and ``reg_clk`` means
over their registers differ by 0.8 ps at SS. A NoC register on ``core_clk``
should therefore see its edge about 240 ps after the edge at the block's
``core_clk`` pin at SS and 156 ps at FF.

The outline, the pins and their order are release 1.5's exactly, so the
grade drops into the same place in the part. The HS netlist fills the core
to 54.34% at the start (54.00% for release 1.5). The eight chains have
release 1.5's lengths and domains, but their flops are stitched in the HS
layout's own order:

=====  ======  ======  ===========================================================
Chain  Domain  Flops   First and last flop
=====  ======  ======  ===========================================================
0      chan    3,416   ``u_egress0.pc_data[8]``, ``u_buffer0.read_gray[2]``
1      core    2,130   ``u_crossbar.gen_slice[3].transit_word[200]``,
                       ``u_crossbar.gen_slice[0].slice_word[272]``
2      core    2,130   ``u_crossbar.gen_slice[1].slice_word[178]``,
                       ``u_ingress3.entry_data[0][0][231]``
3      core    2,130   ``u_ingress3.entry_data[1][1][174]``,
                       ``u_ingress0.entry_data[2][0][250]``
4      core    2,129   ``u_ingress0.entry_strb[2][0][3]``,
                       ``u_ingress0.entry_data[0][1][88]``
5      core    2,130   ``u_ingress0.entry_data[1][1][119]``, ``u_ingress1.bq_id[18][2]``
6      core    2,130   ``u_ingress1.bq_id[18][3]``, ``u_ingress2.bvalid``
7      reg     407     ``u_csr.u_stall_count_sync.sync_stage2[81]``,
                       ``u_csr.hash_select0[15]``
=====  ======  ======  ===========================================================

The tester's capture window at HS is 13 ``reg_clk`` periods, 20.8 ns, and
``scan_en`` must settle at every scan-enable pin within 6.4 ns (eight core
periods). Scan shift stays at 10 ns.

The HS layout has 67 spare clusters with 1,549 spares and 134 tie cells
(run 055's spare check), 179 more than the standard grade's 1,370. The
extra cells are SLVT copies of ``INV`` (81, in every cluster), ``NAND2`` (70,
in 56 clusters), ``BUF`` and ``NOR2`` (14 each, in the control clusters),
since the grade's critical paths run partly in SLVT and a metal-only fix
cannot change a cell's threshold.

At HS the flow puts the second stage of each reset synchronizer of
``core_clk`` and ``chan_clk`` on the first stage's clock leaf and keeps
hold cells off the net between them, which gives the core reset
synchronizer 708.4 ps to settle at SS (run 055).

Changes for the top level in release 1.3
----------------------------------------

- New GDS, netlist, SPEF, six Liberty models and six block SDCs, all from
  the new layout. Replace them together, merge the new GDS, and run the top
  level's LVS, flat timing and scan patterns again.
- Pins, pin order, LEF abstract and outline are release 1.1's: the new
  abstract equals release 1.1's pin by pin (2,881 pins, no other line
  differs), die 203.040 x 136.080 um. Supply straps, port budgets and the
  function are release 1.2's.
- Each domain's mean clock arrival moved, so the top balances its trees
  again. At SS the means are now 240.9 ps (``core_clk``, was 229.8), 237.0
  ps (``chan_clk``, was 246.2) and 241.0 ps (``reg_clk``, was 224.2); the
  table under Clocks gives every corner.
- The chains keep their ports, domains and lengths, with a new order of
  flops. Patterns must be generated again from the new netlist:

  =====  ======  =====  ==============================================
  Chain  Domain  Flops  First / last
  =====  ======  =====  ==============================================
  0      chan    1,708  ``u_egress0.pc_data[4]`` / ``u_buffer3.rd_word[296]``
  1      chan    1,708  ``u_egress2.pc_addr[32]`` / ``u_egress3.u_request_sync.sync_stage2[1]``
  2      core    2,041  ``u_crossbar.gen_slice[2].transit_word[204]`` / ``u_crossbar.gen_slice[0].slice_word[132]``
  3      core    2,040  ``u_buffer3.u_read_ptr_sync.sync_stage2[4]`` / ``u_ingress3.entry_data[0][0][116]``
  4      core    2,041  ``u_ingress3.entry_data[0][1][105]`` / ``u_ingress0.entry_data[0][0][39]``
  5      core    2,040  ``u_ingress0.entry_data[0][0][1]`` / ``u_ingress1.bq_error[19]``
  6      core    2,041  ``u_ingress1.bq_id[22][1]`` / ``u_ingress1.bresp[0]``
  7      reg     340    ``u_csr.u_stall_count_sync.sync_stage2[27]`` / ``u_csr.w_data[13]``
  =====  ======  =====  ==============================================

  Register names carry synthesis's ``$_DFF_P_`` or ``$_DFFE_PP_`` suffix in
  the netlist. The full order is in the handed netlist and
  ``build/pnr/reports/scan_chains.rpt``.
- The block holds 65 clusters of spare cells (``spare_<cluster>_<type>_<n>``,
  with ``spare_<cluster>_TIELO`` and ``_TIEHI``), listed with their types
  and places in ``doc/spares.rst``. Every input is tied and every output is
  open. They are in the netlist, GDS and SPEF, and count in power; the
  top's LVS and equivalence see them as cells that drive nothing.
- Worst slacks: setup +46.5 ps (SS), hold +5.6 ps (FF), shift hold at FF
  +6.3 ps. Power on the workload 188.7 mW, idle 12.2% of full, static drop
  2.31% (VDD).

After a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix on this release changes metal and via masks only, with every
base layer, M8 and M9, the pins, outline and clock tree held. The top level
then takes the new GDS, netlist, SPEF, models and SDCs, merges the GDS, and
reruns LVS, DRC on the block's window, flat timing at every corner, and its
scan patterns if the fix joined a chain (the new stitch record comes with
it). The mean clock arrivals move by well under 1 ps (runs 041 to 043), so
the trees need no new balancing unless the fix's record says so.

Changes for the top level in release 1.2
----------------------------------------

- New GDS, netlist, SPEF, six Liberty models and six block SDCs. Replace
  them together, merge the new GDS, and run the top level's LVS and flat
  timing again: the patched cells and wires lie inside the block, in the
  hash-mask control north of the centre, and change no pin.
- Pins, pin order, LEF abstract, outline, supply straps, scan chains and
  port budgets are those of release 1.1. The abstract of the patched block
  equals release 1.1's pin by pin (2,881 pins), sign-off's frozen check
  holds ports, pins, pin order, outline, placement and clock tree against
  release 1.1's layout, and no clock net was rerouted.
- Clock insertion at SS moves by 0.1 ps at most (core 260.9, channel
  273.8, register 243.7 ps), and the mean arrival of the core tree by
  +0.6 ps, from the coupling of new wires beside unchanged clock wires.
  Worst slacks: setup +65.6 ps (SS), hold +5.9 ps (FF), as in release 1.1.
- No software rule after power-up any more: with ``test_mode`` at 0, the
  clocks running and all three resets asserted together, then released in
  any order, the masks in use and what ``HASH_SELECT0`` and
  ``HASH_SELECT1`` read are 0 before any select write. Releases 1.0 and 1.1
  needed both selects written after power-up.
- A functional reset of all three domains with ``test_mode`` at 0 must follow
  every scan test before traffic. Shift leaves scan data in every mask flop
  and capture gives each domain only two pulses, so nothing holds the masks
  with ``test_mode`` high (design review, row E5).
- After a register reset alone, software writes both selects again: the
  selects read 0 while the masks in use stay as they were. A register reset
  that interrupts a select change now ends with the old masks (release 1.1:
  the new ones), and ``HASH_STATUS`` stays up until that change has ended.

Changes for the top level in release 1.1, against release 1.0
--------------------------------------------------------------

- The die is 203.040 x 136.080 um (27,630 um2) instead of 213.408 x 144.720
  um. Use the new abstract and place the block again. ``VDD`` now has nine
  M9 pin straps and ``VSS`` ten, all ending at y = 133.929 um.
- Every interface keeps its edge, layers and order, but the slices are
  narrower (49.680 um instead of 52.272 um), so every north and south pin
  has moved. Ingress pins now stand 0.131 um apart on average (0.138 um in
  release 1.0) and egress pins 0.147 um (0.155 um). The register group on
  the west edge now ends at y = 132.7 um instead of 141.3 um.
- The scan chains have new lengths. Release 1.0 had one channel chain of
  3,416 flops (chain 0) and six core chains of 2,178 or 2,179 (chains 1 to
  6). Release 1.1 has two channel chains of 1,708 (chains 0 and 1) and five
  core chains of 2,040 or 2,041 (chains 2 to 6). Chain 7 keeps its 340
  register flops. The inverted outputs move to chains 2, 4 and 6, and the
  longest chain loads in 20.4 us instead of 34.2 us.
- The netlist, the SPEF, the six Liberty models and the six block SDCs are
  new and must all be replaced together.
- A master gets full rate only when it offers W beat 0 of a line together
  with its AW. With beat 0 one or two cycles late the port stays correct but
  loses rate (interface specification, section Ingress ports). Estimates
  and weak points below gives the figures.
- Release 1.1 only: software had to write ``HASH_SELECT0`` and
  ``HASH_SELECT1`` after power-up before traffic, because the core's first
  mask load could take the registers' power-up contents (design review, row
  V1). Release 1.2 removes that rule.

Hand-off views
--------------

``make handoff`` builds the views from the final database and collects them
in one folder with a ``MANIFEST.txt`` that lists its files, as the
requirements ask (exit criterion 4).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - Files
     - Content
   * - Layout
     - GDS
     - The routed design merged with the kit's cell GDS.
   * - Abstract
     - ``wdd.lef``
     - ``CLASS BLOCK``, 203.04 x 136.08 um, 2,879 signal pins, ``VDD`` and
       ``VSS`` as nine and ten M9 straps, obstructions over the whole outline.
   * - Netlist
     - ``wdd.v``
     - The final netlist with scan flops, the eight stitched chains, clock
       trees and hold cells (63,554 standard cells without taps, fillers and
       decaps, run 036).
   * - Parasitics
     - ``wdd_slow.spef``, ``wdd_fast.spef``
     - One extraction, written once under each corner's name.
   * - Timing models
     - ``wdd_MODE_CORNER.lib``
     - Six Liberty models, for ``func``, ``shift`` and ``capture`` at
       ``slow`` (SS, 0.63 V, 100 C) and ``fast`` (FF, 0.77 V, 0 C).
   * - Constraints
     - ``wdd_MODE_CORNER.sdc``
     - Clocks, uncertainties, case analysis, derates, port budgets and
       exceptions of the mode, written from the final database, one file
       for each mode at each corner.

The kit has one set of extraction rules. Both SPEF files therefore hold the
same parasitics, and sign-off reads 87.5 pF of wire capacitance at the slow
corner and at the fast one (run 036). The two corners differ only in their
cells (1.98 times slower at SS), so any figure that depends on wires is an
estimate at either corner.

Each Liberty model is written in a session of its own with only its corner
loaded, so that no other corner's delays reach it. The session reads the
mode's constraints with ``set_driving_cell`` removed. A driving cell at the
clock ports would be counted into every arc (about 25 ps) and make hold at
the top look better than flat timing gives, so the top level's own drivers
are what count at the block's inputs. Pick the model of the mode that the top
level is timing (``func`` for normal operation, ``shift`` and ``capture`` on
the tester).

The models' setup and hold arcs already hold the block's 5% on-chip
variation and the macro's 10%. Their delay arcs (clock to output, input to
output and the clock tree's insertion) do not, so the top level must derate
the block's cell delays as the block's constraints do (0.95 early, 1.05
late, ``-cell_delay``) and put no ``-cell_check`` derate on it. Synthesis
keeps the kit's full adder out of the netlist. Its sum has a timing arc from
its own carry output, which the model writer drops from setup arcs, and with
it the models were up to 5.5 ps optimistic at the ingress handshake inputs
(release 1.0, run 032).

The block SDCs read no other file. Each exception keeps the reason that the
project's constraints give for it, as a comment above it. The port delays
are written against the register clock pin of their domain whose arrival is
nearest the domain's mean arrival at that corner (``-reference_pin``), so the
budgets count from the mean arrival. That pin differs between SS and FF, so
there is one file for each mode at each corner, and the slow and fast files
of a mode differ only in those reference pins (the hand-off step compares
them and stops on any other difference). Use the file of the corner being
timed. For example, ``wdd_func_slow.sdc`` with ``wdd_func_slow.lib`` and
``wdd_slow.spef`` at SS.

The buffers are built from the kit's ``fakeregfile_128x64``, 20 instances,
which has a typical Liberty view only. The constraints derate its cell delays
by 10% (0.90 early, 1.10 late) on top of the 5% on-chip variation. Every
figure that rests on the macro (its timing paths, the power and the static
drop) is an estimate. No port path passes a macro, since every input enters a
register and every output leaves one.

Outline and pins
----------------

====================  ==================================================
Die                   203.040 x 136.080 um (27,630 um2, goal at most 30,900)
Core                  198.720 x 131.760 um from (2.16, 2.16), aspect 1.508
Bands                 south 6.50 um, macros 71.52 um, north 53.74 um
Macros                20, in five quads at a pitch of 39.744 um
Starting utilization  54.00% of the core (cells and macros)
====================  ==================================================

The floorplan stage keeps the outline frozen at these figures, so a later
netlist cannot move the footprint at the top level. The long edges face
north and south, where the NoC router and the memory controller abut
(requirements, Targets). The east edge has no pins.

===============================  =======  =====  ======  ==================
Interface                        Pins     Edge   Layers  Place
===============================  =======  =====  ======  ==================
``in0_`` to ``in3_``             4 x 365  north  M5, M7  port p over slice p
``pc0_`` to ``pc3_``             4 x 324  south  M5, M7  channel p under
                                                         slice p
registers, core and reg clocks   102      west   M4, M6  y = 80.5 to 132.7
test and scan                    19       west   M4, M6  y = 10.5 to 78.3
``chan_clk``, ``chan_rst_n``     2        west   M4, M6  y = 4.5 and 7.3
===============================  =======  =====  ======  ==================

Slice p spans a quarter of the core (49.680 um), and its pins leave about 1
um free at each end, so ``in0_`` runs from x = 3.228 to 50.796 um. Consecutive
pins alternate between the two layers of their edge and sit on that layer's
tracks. Ingress pins stand 0.131 um apart on average (0.261 um on one layer)
and egress pins 0.147 um (0.294 um). On the west edge the register group has
a mean pitch of 0.517 um and the test group 3.77 um. Pin shapes lie on the
die edge and measure 0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7,
0.084 x 0.024 um on M4 and 0.070 x 0.032 um on M6.

Within a stretch the order runs west to east, or north to south on the west
edge, with bit 0 first in every bus:

* Ingress port: ``awvalid awready awid awaddr awlen awsize awburst wvalid
  wready wdata wstrb wlast bvalid bready bid bresp``.
* Egress channel: ``valid data mask addr credit``, the controller's order.
* West, north band: the ``csr_`` signals from ``csr_awvalid`` to
  ``csr_rresp``, then ``reg_clk``, ``reg_rst_n``, ``core_clk`` and
  ``core_rst_n``, the last nearest the macros.
* West, macro band: ``test_mode``, ``scan_en``, ``scan_clk``,
  ``scan_in[0]`` to ``[7]``, then ``scan_out[0]`` to ``[7]``.
* West, south band: ``chan_rst_n`` above ``chan_clk``.

Signals are routed on M2 to M7, and the sign-off routing check found no net
above M7 (run 036). M8 and M9 carry only the supply mesh. No layer stays free
over the block, because the abstract obstructs M1 to M9 over the whole
outline, and top-level signals route around it. All halos lie inside the
core (1.08 um around each macro, the blocked strips between the quads and M5
over each macro pin column). Between the die edge and the core there is a
2.16 um margin without cells.

Power
-----

The grid runs from the M1 and M2 rails through M5, M6 and M7 straps to an
M8 and M9 mesh. The M9 straps are the block's supply pins.

======  ==========  ============  ===========  ===============================
Layer   Direction   Width (um)    Pitch (um)   Role
======  ==========  ============  ===========  ===============================
M1, M2  horizontal  0.018         rows         rails
M5      vertical    0.216         5.4          straps, two of each net over
                                               every macro
M6      horizontal  0.288         21.6         ties the straps across
M7      vertical    0.544         21.6         joins M6 to the mesh
M8      horizontal  1.6           10.8         mesh
M9      vertical    1.6           21.6         mesh and supply pins
======  ==========  ============  ===========  ===============================

Pitches are per net, and over each macro M6 and M7 are denser (5.4 and 4.18
um). ``VSS`` has ten M9 pin straps and ``VDD`` nine, from y = 2.151 to 133.929 um. ``VSS`` straps
start at x = 3.36 um and ``VDD`` straps at x = 14.16 um, each 21.6 um from
the next. The top-level M9 grid must land on all nineteen (ten VSS, nine VDD), because the drop
below was measured with ideal supplies on exactly those shapes. Top-level M8
cannot enter the outline, since the abstract obstructs it.

=============================  ==========================  ==========================
Static drop (run 036)          ``VDD``                     ``VSS``
=============================  ==========================  ==========================
Block, measured                2.33%, 16.3 mV              1.75%, 12.3 mV
Worst point (um)               (107.838, 50.49)            (107.541, 63.18)
Left for the top level         4.7 mV                      8.7 mV
=============================  ==========================  ==========================

The requirements hold the static drop to 3% per rail (21 mV at 0.7 V) and
share that limit out between the levels, because their drops add
(requirements, Targets and Deliverable). The drop was analysed with
3 mW per macro, the figure that the requirements take and that the limits
hold as ``power.macro_mw``. Sign-off's power check gives 188.7 mW for the
block on the workload at TT, and 159.7 mW of that for the macros from their
typical view (run 036). That is about 8 mW a macro, so the macro current is
the least certain input to the drop. ``VDD`` now leaves the top level 4.7
mV against 10.1 mV in release 1.0, because the smaller outline carries one
``VDD`` strap fewer for the same macros.

Clocks
------

============  =======  ============================  ===========  ==========
Clock         Period   Source                        Setup        Hold
                                                     uncertainty  uncertainty
============  =======  ============================  ===========  ==========
``core_clk``  1.0 ns   chip PLL                      30 ps        8 ps
``chan_clk``  1.25 ns  HBM PHY, asynchronous         35 ps        8 ps
``reg_clk``   2.0 ns   the core clock's generator    60 ps        8 ps
``scan_clk``  10 ns    tester, shift only            300 ps       8 ps
============  =======  ============================  ===========  ==========

Each clock passes its domain's clock controller before it fans out. The
table gives the delay from each pin to the registers, as sign-off's mean
arrival at the port registers (run 040) and as the project's clock check at
SS (run 040), which includes the macro clock pins (clocked early on
purpose).

=============  =====  =====  =====  ============  ==============  ============
Clock          Mean   Mean   Mean   Latest        Earliest        Skew
               SS     TT     FF     SS            SS              SS
=============  =====  =====  =====  ============  ==============  ============
``core_clk``   240.9  184.2  154.2  275.9         205.7           58.1
``chan_clk``   237.0  179.8  149.7  264.4         206.7           46.7
``reg_clk``    241.0  183.0  151.3  262.0         220.6           23.0
``scan_clk``   219.8  169.1  142.1
=============  =====  =====  =====  ============  ==============  ============

Times are in ps, and ``scan_clk`` is measured in shift. The limits are 350
ps of insertion and 80 ps of skew per domain (requirements, Targets). The
registers at the ports sit within 15.0 ps of the mean (sign-off's clock
check, run 040).

The top level balances its own registers at each interface against the
block's mean. For example, a NoC register on ``core_clk`` should see its edge
when the block's port registers do, about 241 ps after the edge at the
block's ``core_clk`` pin at SS and 154 ps at FF.

``reg_clk`` runs at half the rate of ``core_clk`` from the same generator,
with its rising edges on rising edges of ``core_clk``. The block defines it
as a clock of its own on its own pin with the same zero phase, so paths
between the two domains are timed both ways, and the trees were built to the
same insertion (mean 240.9 and 241.0 ps at SS, run 040). The top level must bring both
edges to the two pins aligned. Any offset between the pins comes straight off
the margins of the paths between the two domains.

``chan_clk`` has no phase relation to the other clocks, and every crossing
inside the block goes through a two-flop synchronizer. The top level only
balances it between the block and the memory controller.

Port budgets
------------

The block was closed to the budgets below (``wdd_interfaces.sdc``). Each
delay counts from the mean clock arrival at the block's registers, so the
insertion delay cancels. Minimum input and output delays are 0, inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF.

===============================  ============  ==============  =========  ==========
Interface                        Clock         Modes           Input,     Output,
                                                               max (ps)   max (ps)
===============================  ============  ==============  =========  ==========
Ingress ``in0_`` to ``in3_``     ``core_clk``  func, capture   450        500
Egress ``pc0_`` to ``pc3_``      ``chan_clk``  func, capture   500        550
Registers ``csr_``               ``reg_clk``   func, capture   1,000      1,000
``scan_in``, ``scan_out``        ``scan_clk``  shift           4,000      4,000
===============================  ============  ==============  =========  ==========

With its own registers balanced to the block's mean arrival as above, the
top level must therefore deliver each input at the block's pin within the
input delay after the clock edge, and not before that edge. For example, an
ingress ``wdata`` bit launched by the NoC router on a ``core_clk`` edge must
reach ``in0_wdata`` within 450 ps of that edge, wire and buffers included.
For an output, the top level has the output delay for its path from the
block's pin to its capturing register, setup included (500 ps from
``in0_awready`` to the NoC router). The only egress input is ``pcN_credit``.

The block was closed with a minimum output delay of 0, so the hold of each
capturing register outside must be met by the top level's own path. The
worst port paths at sign-off are these (run 036):

=======================  ==========  ===============================================
Check                    Slack (ps)  Path
=======================  ==========  ===============================================
Setup, func, SS          +65.6       ``in2_awvalid`` to
                                     ``u_ingress2.bq_count[5]``
Hold, func, FF           +5.9        ``pc0_credit`` to
                                     ``u_egress0.credit_seen``
Output setup, func, SS   +189.4      ``u_ingress1.bvalid`` to ``in1_bvalid``
Output hold, func, FF    +54.5       ``u_egress0.pc_data[19]`` to ``pc0_data[19]``
Hold, shift, SS          +29.0       ``scan_in[0]`` to ``u_egress0.pc_data[12]/SI``
=======================  ==========  ===============================================

The worst hold in shift at FF, +10.8 ps, lies inside a chain
(``u_ingress3.bq_count[5]`` to ``u_ingress2.entry_strb[1][0][31]/SI``), so
it does not concern the top level. Sign-off lists the ``scan_in`` port
path at FF only below that worst path, and it was not read separately.

Resets
------

Each domain has an active-low reset that is asserted asynchronously and
released inside the block after two edges of its own clock. A reset must be
held low for at least 16 cycles of its own clock and at least 20 ns, with all
three functional clocks running (interface specification, section Clocks and
resets). Each reset pin is bounded to one period of its domain (1,000,
1,250 and 2,000 ps) and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What the top level sees
   * - ``core_rst_n``
     - ``awready``, ``wready`` and ``bvalid`` are low from the assertion
       on, and lines in the windows are lost without a B response. Egress sends the beats it has
       already read, then ``pcN_valid`` stays low. After release the core
       reloads the hash masks into itself and every egress, and only then
       accepts AW.
   * - ``chan_rst_n``
     - ``pcN_valid`` is low from the assertion on and ``pcN_credit`` is
       ignored. Outstanding
       counts, limits in use (to 0), stall counters and ``ERROR`` clear, and
       beats in the buffers are lost. Lines in the windows are kept and
       every accepted line still gets its B response. ``awready`` stays low
       until the core has reloaded every egress.
   * - ``reg_rst_n``
     - The ``csr_`` ready and valid outputs are low from the assertion on,
       and the registers return to their reset values, the hash selects 0,
       except ``STALL_COUNTn`` and ``ERROR``, which show the channel domain's
       counts and bits until ``chan_rst_n`` clears them. Masks and limits in
       use do not change, and traffic goes on. Software writes both selects
       and the credit limits again afterwards.
   * - all three together
     - A functional reset, with ``test_mode`` at 0 and the clocks running:
       after release in any order the masks in use are 0 and the selects
       read 0, and traffic may start without a select write (release 1.2;
       releases 1.0 and 1.1 needed both selects written first).

The block forgets the beats it has sent when ``chan_rst_n`` is asserted, so
the memory controller's write queue and its credit return must be reset with
``chan_rst_n``. A credit pulse after that reset would find nothing
outstanding and set the channel's ``ERROR`` bit.

After a channel reset every limit in use is 0 and nothing is sent. Software
must write the credit limits as soon as the reset has ended. A hash change
that was pending holds at its drain step, which needs credit, so a driver
that first waits for ``HASH_STATUS[0]`` to clear hangs (protocol model check,
counterexample 4). The sequence is:

.. code-block:: text

   release chan_rst_n
   write CREDIT_LIMIT0..3 (0x10, 0x14, 0x18, 0x1C)    at once
   poll HASH_STATUS (0x0C) until bit 0 reads 0        only after the limits

A select write issued in this window does not keep the limit writes out. Once
the channel reset has been seen, every limit in use counts as 0 until it is
written again, and a select write that finds a change pending is then
answered at once, with its own change following the pending one (interface
specification, section Hash change).

Each limit must cover the credit loop, which is six channel clocks inside
the block plus the controller's return time (plan, section Credits). The
return time is counted in ``chan_clk`` cycles from the edge that takes a beat
to the edge that samples its credit pulse.


Synchronizer reliability
------------------------

The top level must release each reset at most once per microsecond
(interface specification, section Synchronizer reliability), because the
reset synchronizers' failure rate follows the release rate.

Releases 2.0 and 1.3 miss the specification's 10^9 years an instance at SS
(0.0047 and 65.2 years with the generated tau table). Releases 2.1 and 1.4
swap the first stage of every synchronizer into ``core_clk`` and
``chan_clk`` to SLVT on the same layouts (107 flops a die, same footprint,
pins and wires), with no change to ports, pins, outline, latency, reset
sequence or function, and reach 1.45 x 10^10 years (HS) and 1.88 x 10^17
years (standard). The tables below are the project's MTBF check on the
record runs' own SS and TT parasitics (run 049): every synchronizer has two
stages, Bits gives the bit indices of a bus, Inst. the instances in the
block, Settling the worst interval at SS after the swap, and MTBF is in
years. ``reset_release`` is the three reset synchronizers at one release per
microsecond each; ``scan_enable`` sees no events in service.

HS, release 2.0 to 2.1, periods 0.8, 1.0 and 1.6 ns:

===========================  =====  =====  ===========  ============  ============  ============
Crossing                     Inst.  Bits   Settling SS  MTBF SS, 2.0  MTBF SS, 2.1  MTBF TT, 2.1
===========================  =====  =====  ===========  ============  ============  ============
``read_pointer``             4      0-7    659.0 ps     0.0108        2.89e12       2.59e29
``write_pointer``            4      0-7    849.6 ps     64.8          8.77e19       6.27e40
``channel_reset_seen``       4      2      702.6 ps     16.4          2.45e16       2.03e33
``channel_state``            4      0-1    701.5 ps     0.0171        2.50e13       1.98e30
``core_reset_seen``          4      2      893.7 ps     1.40e5        1.21e24       1.07e45
``core_state``               4      0-1    893.8 ps     127           1.16e21       1.07e42
``egress_load_request``      4      2      887.7 ps     167           1.21e21       1.28e42
``egress_register_request``  4      0-1    897.5 ps     248           2.28e21       2.01e42
``load_acknowledge``         1      0-3    690.7 ps     0.0201        2.19e13       1.53e30
``hash_channel_reset_seen``  1      0      704.2 ps     64.3          9.19e16       7.73e33
``limit_acknowledge``        1      0-3    1450.1 ps    1.78e14       1.78e14       1.70e34
``error_acknowledge``        1      0-3    1439.8 ps    1.40e14       1.40e14       1.29e34
``error_flag``               1      0-3    1465.2 ps    3.24e14       3.24e14       3.31e34
``stall_count``              1      0-127  1448.0 ps    1.61e14       1.61e14       1.52e34
``scan_enable``              3      0      689.6 ps     no events     no events     no events
``reset_release``            3      0      700.7 ps     0.0894        1.46e10       1.80e24
Instance total                                          0.00472       1.45e10       1.80e24
===========================  =====  =====  ===========  ============  ============  ============

Standard grade, release 1.3 to 1.4, periods 1.0, 1.25 and 2.0 ns:

===========================  =====  =====  ===========  ============  ============  ============
Crossing                     Inst.  Bits   Settling SS  MTBF SS, 1.3  MTBF SS, 1.4  MTBF TT, 1.4
===========================  =====  =====  ===========  ============  ============  ============
``read_pointer``             4      0-7    888.8 ps     291           2.28e21       2.23e42
``write_pointer``            4      0-7    1137.8 ps    2.18e7        1.15e31       1.77e57
``channel_reset_seen``       4      2      900.7 ps     1.77e5        2.05e24       2.27e45
``channel_state``            4      0-1    896.4 ps     176           1.73e21       1.94e42
``core_reset_seen``          4      2      1142.6 ps    1.45e10       1.07e34       1.54e60
``core_state``               4      0-1    1138.8 ps    1.55e7        1.13e31       1.69e57
``egress_load_request``      4      2      1139.2 ps    2.20e7        1.48e31       2.05e57
``egress_register_request``  4      0-1    1126.3 ps    2.33e7        1.25e31       2.08e57
``load_acknowledge``         1      0-3    873.6 ps     209           9.56e20       6.33e41
``hash_channel_reset_seen``  1      0      906.7 ps     7.58e5        1.01e25       1.16e46
``limit_acknowledge``        1      0-3    1861.7 ps    3.20e22       3.20e22       2.95e47
``error_acknowledge``        1      0-3    1842.4 ps    1.95e22       1.95e22       1.71e47
``error_flag``               1      0-3    1853.2 ps    2.23e22       2.23e22       1.96e47
``stall_count``              1      0-127  1837.7 ps    1.24e22       1.24e22       1.02e47
``scan_enable``              3      0      887.4 ps     no events     no events     no events
``reset_release``            3      0      920.6 ps     699           1.88e17       9.62e34
Instance total                                          65.2          1.88e17       9.62e34
===========================  =====  =====  ===========  ============  ============  ============

What the top takes for release 2.1 or 1.4: the new GDS, LEF (unchanged in
pins and outline), netlist, parasitics and the Liberty models of the three
modes at the slow and fast corners, from the hand-off set of its release
build (``make release ECO=swap [GRADE=hs]``, written to
``build/handoff-hs-2.1`` or ``build/handoff-1.4``), and the block SDC of
each mode; the release builds (runs 050 and 051) wrote both sets, and their
SDC check (88 rows within tolerance) and model check passed. The top reruns
its own timing with them; hold at the fast corner
is the figure to watch, since the swapped first stages launch earlier (the
block's own worst FF hold is +2.6 ps at HS and +4.2 ps in the standard
grade, at a ``chan_clk`` and a ``core_clk`` reset synchronizer). No latency,
port budget, exception or test procedure changes.

Test
----

``test_mode`` is 0 in functional operation. The tester sets it before any
clock starts and never moves it in a session. It is bounded to one core
period (1,000 ps, and 5,000 ps to ``scan_out``, which passes an AND with
``test_mode``), and it has no hold check. With ``test_mode`` high each reset
pin drives its domain's synchronous resets directly, and the tester moves a
reset only with the clocks stopped.

After every scan test, and before any traffic, the tester or the chip
applies a functional reset: ``test_mode`` at 0, the three functional clocks
running, all three resets asserted together for the minimum pulse and then
released. Only that reset brings the hash masks to 0, since shift and
capture leave scan data in the mask flops.

In shift, ``scan_en`` and ``test_mode`` are high, and every clock mux passes
``scan_clk`` at 100 MHz. The tester keeps ``scan_clk`` low while ``scan_en``
changes. In capture, each clock controller synchronizes the fall of
``scan_en`` in its own clock, waits 8 of its cycles and then passes exactly
two at-speed pulses, and none after until ``scan_en`` has risen and fallen
again. On ``reg_clk`` the second pulse ends at most 12.5 periods after the
fall, which is up to one period until an edge samples it, one more through the
synchronizer, 8 with the gate closed, 2 pulses and the half period of the last
one. The tester therefore holds ``scan_en`` low for at least 13 ``reg_clk``
periods and applies the next ``scan_clk`` edge after ``scan_en`` has risen.
That is 26 ns at the standard periods (1.0, 1.25 and 2.0 ns for ``core_clk``,
``chan_clk`` and ``reg_clk``) and 20.8 ns at the HS periods (0.8, 1.0 and 1.6
ns), with half a ``reg_clk`` period of margin for the synchronizer's setup
time and the clock tree. The shortest wait is 8 ``core_clk`` cycles, so
``scan_en`` must settle at every scan-enable pin within 8 ns of its port in
the standard grade and 6.4 ns in HS (``set_max_delay`` of 8 core periods in
capture, no hold check).

The eight chains never mix clock domains, and chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Every scan flop passes its data on from
``QN``, so a chain of odd length delivers the complement of what was shifted
in.

=====  ============  =========  ============  ======================
Chain  Ports         Domain     Scan flops    ``scan_out`` inverted
=====  ============  =========  ============  ======================
0      ``[0]``       chan       1,708         no
1      ``[1]``       chan       1,708         no
2      ``[2]``       core       2,041         yes
3      ``[3]``       core       2,040         no
4      ``[4]``       core       2,041         yes
5      ``[5]``       core       2,040         no
6      ``[6]``       core       2,041         yes
7      ``[7]``       reg        340           no
=====  ============  =========  ============  ======================

The project's shift simulation passed through all eight chains on the
routed netlist (run 036). At 10 ns per cycle the longest chain loads in
20.4 us. The reset synchronizers stay out of the chains, and so do the clock
controllers' own flops, which run on the functional clocks in shift.

What the timing models do not carry
-----------------------------------

A Liberty model holds arcs between the block's pins and its clocks. The
exceptions below bound paths without a clock at one end, or between clocks
that the model does not relate, and have no place in it.

.. list-table::
   :header-rows: 1
   :widths: 32 28 40

   * - Paths
     - Bound
     - Reason
   * - Between ``chan_clk`` and ``core_clk`` or ``reg_clk``, both ways
     - 1,000 ps, ``-ignore_clock_latency``, no hold
     - Gray pointers and handshakes into synchronizers. The bound keeps the
       bits of a pointer within a core period of each other.
   * - From ``core_rst_n``, ``chan_rst_n``, ``reg_rst_n``
     - 1,000, 1,250, 2,000 ps, no hold
     - Asynchronous assertion, one period of the domain.
   * - From ``test_mode``
     - 1,000 ps, and 5,000 ps to ``scan_out``, no hold
     - Static, bounded so that its wide net is buffered.
   * - From ``test_mode`` to ``awready``, ``wready``, ``bvalid``,
       ``pcN_valid`` and the ``csr_`` readies and valids
     - False path
     - Static. The reset pins time the same gates. The models do carry
       these arcs, since a model holds no exceptions.
   * - From ``scan_en``
     - 8,000 ps in capture, no hold
     - The controllers' shortest wait after the fall.
   * - ``scan_in`` and ``scan_out`` outside shift, the functional ports in
       shift
     - 4,000 ps, no hold
     - The tester holds these inputs still and does not read these outputs
       in that mode.

The crossings lie wholly inside the block and were closed there (run 036),
so timing with the models neither sees them nor needs them. The other bounds
run from a top-level source through the block's pin to registers inside, and
the model cannot split them. The top level must either apply the block SDC's
exceptions at the top, on the block's pins and with the instance path in
front of each internal name, or time the block flat from its netlist and
SPEF. In flat timing the crossing exceptions must come along too, or the
timer will treat ``chan_clk`` as related to the core clocks, or drop the
1 ns bound if the clocks are declared asynchronous.

Model and constraint checks
---------------------------

Two checks compare the hand-off views with flat timing of the final netlist
and its parasitics. ``make check-sdc`` holds the block SDC of each mode
against the timing that the project's constraints give, and
``make check-model`` holds each Liberty model against flat timing of the
block at the same mode and corner. Each check writes a report with the
tolerances it applies. Both passed on the release 1.1 layout (run 036),
whose figures the first three items give, and on release 1.5 (run 056). On
release 2.2 (run 057) the SDC check passed and the model check failed on
one arc, as the last item says.

* ``make check-sdc`` read each handed SDC and the project's mode file into
  fresh timing sessions of the handed netlist and SPEF, one corner a
  session, and compared the worst setup and hold slack of every path group
  and the endpoint counts. All 88 rows agreed exactly (0.0000 ps, against
  a tolerance of 1 ps).
* ``make check-model`` compared each model with flat timing at the ports,
  at zero input slew and 10 fF plus the pin's own capacitance. A judged arc
  may differ by 0.5 ps plus its table-interpolation bound, and by 1 ps more
  where the model is pessimistic. The worst differences were 0.01 ps on
  setup and hold, 0.68 ps on clock to output (pessimistic,
  ``pc2_data[116]`` at SS), and 0.01 ps on insertion. The most optimistic
  arc was 0.13 ps (``in1_bid[4]`` at SS, within its bound of 0.72 ps).
* Ports whose only bound is a max delay that ignores clock latency get a
  clocked arc in the model, which cannot carry such a bound. Those arcs are
  reported and not judged. They differ by up to 10.1 ps, and none is
  optimistic beyond the report's 0.1 ps rounding. The top level applies
  the block SDC's bound to them as described above.
* The arcs from ``test_mode`` to the reset gates of the handshake outputs
  are a false path in every mode SDC, so flat timing finds them only with
  that exception taken off. They are reported apart and not judged, since
  the block SDC keeps the false path at the top. In runs 056 and 057 they
  differ by up to 0.4 ps.
* Release 2.2's model asks 158.30 ps of hold at ``in0_awvalid`` (falling,
  SS, func and capture) where flat timing gives 155.17 ps at
  ``u_ingress0.entry_older[0][1]``. The arc is pessimistic by 3.13 ps,
  beyond the check's 1.5 ps on that side, and costs the top level that much
  hold margin at this input at SS. The arc comes from ``u_ingress0.entry_older[2][1]``, where flat timing
  gives 153.40 ps: the model writer treats inputs A2 and B1 of the AO221
  gate ``_092653_``, both reached from ``in0_awvalid``, as switching together
  and shortens the early A2 delay by about 5 ps, although the two edges
  arrive 40 ps apart and in opposite directions. Turning that off in the
  writer would also remove the real joint switching at
  ``entry_older[0][1]``, whose AO32 has two inputs on one net, and make that
  model optimistic, so the views are written as before and the arc stays a
  listed miss of the check.

Estimates and weak points
-------------------------

=========================  ==================================================
Item                       Status
=========================  ==================================================
Macro model                Typical view only, derated by 10%. Paths through
                           the macros, the power and the drop are estimates.
Extraction                 One set of rules for both corners. The SPEF files
                           are identical, and the wire part of every figure
                           is an estimate.
Hold at the inputs         +5.6 ps at FF worst over the block (run 040;
                           release 1.1: +5.9 ps at ``pc0_credit``). Any lateness of the block's clock
                           against the launching registers outside comes
                           off it.
Isolation, nearly empty    Bench figure ``isolation_empty`` 990 at both
                           grades (limit 900) on sequential streams from
                           each port's own base, and 1000 with W beat 0
                           one or two cycles behind its AW (directed lag
                           runs). At ``LOOKASIDE_DEPTH`` 2 it is 860 (850
                           at HS), which is why the depth is 3.
W behind its AW            With W beat 0 one or two cycles late, every
                           bench figure stays at 1000 (directed lag runs,
                           design review, row A4). An AW one cycle behind
                           its W beat 0 gives ingress 664 and drain 830 in
                           the cycle model. A master should offer beat 0
                           with its AW or after it.
Starved controller         A channel without credit keeps its beats. Once
                           every window holds only its lines, no port
                           accepts anything, and ``STALL_COUNTn`` shows the
                           channel.
Random traffic             Reported, not limited: ingress 710, drain 970,
                           isolation 1000 on the locked bench at both
                           grades.
Capture at the top level   Simulated on the routed netlist without delays,
                           one domain at a time (``make checks``). It shows
                           two pulses at every flop and macro of a domain,
                           not that the paths meet timing.
Supply pin access          The M9 pin straps stop 2.151 um inside the north
                           and south die edges, and the abstract obstructs
                           all of M9 over the outline. The top's M9 straps
                           must lie over the pin shapes on their 21.6 um
                           pitch, since they cannot run into them along M9
                           from outside the outline.
=========================  ==================================================
