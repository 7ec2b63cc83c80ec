Runs
====

One row per run that reached a stage. Slack is the worst over the clocks at
SS for setup and at FF for hold (at SS before the clock tree), in ps.
Overflow is global-route overflow in derated tracks, with the tracks short of
real capacity after the slash. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001 trial synthesis, depth 2
     - synthesis
     - +3 (estimate)
     - 0
     - -
     - -
     - -
     - 7,585
   * - 001 trial synthesis, depth 3
     - synthesis
     - +4 (estimate)
     - 0
     - -
     - -
     - -
     - 8,986
   * - 002 first placement
     - global placement
     - +19.6
     - 0
     - +15.2 (SS)
     - 156
     - -
     - 10,650
   * - 012 first routed pass
     - ECO after detailed route
     - +29.0
     - 0
     - +8.0
     - 129 / 0
     - 0 (router)
     - 11,312

   * - 013 port buffers, scan order by leaf
     - ECO, whole sign-off (020)
     - +25.5
     - 0
     - +7.1
     - 60 / 0
     - 0 (router and deck)
     - 58.1% of core (cells and macros)
   * - 020 macro power grid
     - ECO, sign-off power, drop, DRC
     - +15.6 (flow's extraction)
     - 0
     - +6.6
     - -
     - 0 (router and deck)
     - -
   * - 021 clock gates from synthesis (dropped)
     - views, project checks
     - +17.6 (flow's extraction)
     - 0
     - +5.1
     - -
     - 0 (router)
     - -
   * - 022 clock gates in the RTL
     - views, whole sign-off (023)
     - +38.9
     - 0
     - +2.8
     - 62 / 0
     - 0 (router)
     - 58.3% of core (cells and macros)
   * - 032 no full adders, setup repaired to 20 ps in hand
     - slack, placement and routing sign-off; project checks
     - +42.6
     - 0
     - +2.1
     - -
     - 0 (router)
     - 11,254 um2 of cells
   * - 033 release build, clean clone of a326368
     - whole sign-off with the release bars, project checks, hand-off set
     - +42.6
     - 0
     - +2.1
     - -
     - 0 (router and deck)
     - 57.9% of core (cells and macros)
   * - 034 depth-2 baseline, depth 2
     - synthesis (bench 12 of 12 in both simulators)
     - +1 (estimate)
     - -
     - -
     - -
     - -
     - 7,614
   * - 034 depth-2 baseline, depth 3
     - synthesis (bench 12 of 12 in both simulators)
     - +9 (estimate)
     - -
     - -
     - -
     - -
     - 9,048
   * - 035 record run of the release 1.1 candidate (repeated as 036)
     - whole sign-off with --record, project checks, hand-off set
     - +65.6
     - 0
     - +5.9
     - -
     - 0 (router and deck)
     - 9,435
   * - 037 release build of release 1.1, clean clone of fb6de23
     - whole sign-off with the release bars, project checks, hand-off set
     - +65.6
     - 0
     - +5.9
     - -
     - 0 (router and deck)
     - 9,435
   * - 038 functional ECO of release 1.2 on release 1.1's layout, and its
       record run
     - whole sign-off with --record, project checks
     - +65.6
     - 0
     - +5.9
     - -
     - 0 (router and deck)
     - 9,436
   * - 039 release build of release 1.2, clean clone of 808cae4
     - whole sign-off with the release bars, project checks, hand-off set
     - +65.6
     - 0
     - +5.9
     - -
     - 0 (router and deck)
     - 9,436
   * - 040 record run of release 1.3, layout with spare cells
     - whole sign-off, ``--record``, project checks
     - +46.5
     - 0
     - +5.6
     - -
     - 0 (router and deck)
     - 9,579
   * - 041 to 043 metal-only ECO rehearsals on release 1.1's base
     - patched layouts, partial sign-off (frozen, equivalence, timing,
       crossings, DRC, LVS) and project checks
     - +47.5
     - 0
     - +6.5
     - -
     - 0 (router and deck)
     - -
   * - 044 AO22 over-ask
     - the stage's stop for want of spares
     - -
     - -
     - -
     - -
     - -
     - -
   * - 045 release build of release 1.3, clean clone of 40b74f7
     - whole sign-off with the release bars, taped-out record, project
       checks, hand-off set
     - +46.5
     - 0
     - +5.6
     - -
     - 0 (router and deck)
     - 9,579
   * - 046 HS trial, step A (release 1.3's synthesis at 0.8 ns)
     - placement
     - -73.9
     - -847.2
     - +27.4 (SS)
     - -
     - -
     - 9,255
   * - 046 HS trial, step B (synthesis mapped for speed)
     - placement
     - +16.4
     - 0
     - +28.3 (SS)
     - -
     - -
     - 9,252
   * - 046 HS trial, step C (speed, highest effort)
     - placement
     - -18.4
     - -37.2
     - +27.7 (SS)
     - -
     - -
     - 9,207
   * - 047 HS layout, record run of ``wdd_hs``
     - whole sign-off with ``--record``
     - +25.9
     - 0
     - +9.4
     - -
     - 0 (router and deck)
     - 9,708
   * - 048 release build of release 2.0, clean clone of ad9f00c
     - whole sign-off of ``wdd_hs`` with the release bars, HS taped-out
       record, project checks, hand-off set
     - +25.9
     - 0
     - +9.4
     - -
     - 0 (router and deck)
     - 9,708
   * - 049 threshold swap, record runs of ``wdd_hs_2_1`` and ``wdd_1_4``
     - whole sign-off with ``--record`` of each swapped die
     - +26.8 (HS), +47.0
     - 0
     - +2.6 (HS), +4.2
     - -
     - 0 (router and deck)
     - 9,708 (HS), 9,579
   * - 050 release build of release 2.1, clean clone of 8a0e3d9
     - whole sign-off of ``wdd_hs_2_1`` with the release bars, both HS
       taped-out records, project checks, MTBF check, hand-off set
     - +26.8
     - 0
     - +2.6
     - -
     - 0 (router and deck)
     - 9,708
   * - 051 release build of release 1.4, clean clone of 8a0e3d9
     - whole sign-off of ``wdd_1_4`` with the release bars, both standard
       taped-out records, project checks, MTBF check, hand-off set
     - +47.0
     - 0
     - +4.2
     - -
     - 0 (router and deck)
     - 9,579
   * - 052 depth-3 trials and layouts on release 1.1's outline (d3m HS,
       d3m standard)
     - final layout, own extraction; sign-off slack and electrical on the
       be837d8 layouts
     - +29.6 (HS), +34.0; sign-off +39.9 (HS), +54.3
     - 0
     - +0.9 (HS), +7.7; sign-off +9.8 (HS), +4.4
     - 102 (HS), 138 / 0
     - 0 (router)
     - 11,062 (HS), 10,986 at placement
   * - 053 record runs of ``wdd`` and ``wdd_hs`` on the new outline
     - whole sign-off with ``--record``; the HS MTBF check failed (6.63e7
       years)
     - +48.7, +33.7 (HS)
     - 0
     - +3.8, +10.0 (HS)
     - 190, 56 (HS) / 0
     - 0 (router and deck)
     - 11,350, 11,562 (HS)
   * - 054 release build of release 1.5, clean clone of 0f1b3da
     - whole sign-off of ``wdd`` with the release bars, taped-out record,
       project checks, MTBF check, hand-off set; the model check failed
     - +48.7
     - 0
     - +3.8
     - -
     - 0 (router and deck)
     - 11,350
   * - 055 record run of ``wdd_hs``, clean clone of 0f1b3da
     - whole sign-off with ``--record``, project checks, MTBF check
     - +33.3
     - 0
     - +7.7
     - -
     - 0 (router and deck)
     - 11,591
   * - 056 release build of release 1.5, clean clone of 173857a
     - whole sign-off with ``--release``, tapeout, checks, hand-off, SDC, model and MTBF checks
     - +48.7
     - 0
     - +3.8
     - -
     - 0 (router and deck)
     - 11,350
   * - 057 release build of release 2.2, clean clone of 173857a
     - whole sign-off with ``--release``, tapeout, checks, hand-off, SDC, model (one arc fails) and MTBF checks
     - +33.3
     - 0
     - +7.7
     - -
     - 0 (router and deck)
     - 11,591
   * - 058 sign-off's mutants only, working tree at 173857a
     - ``--only mutants`` with the project benches: mutants 18 and 94 caught
     - -
     - -
     - -
     - -
     - -
     - -
   * - 059 release build of release 1.5, clean clone of 832cba0
     - whole sign-off with ``--release`` and a project row in ``signoff/pending``, tapeout, checks, hand-off, SDC, model and MTBF checks
     - +48.7
     - 0
     - +3.8
     - -
     - 0 (router and deck)
     - 11,350
   * - 060 release build of release 2.2, clean clone of 832cba0
     - as 059: sign-off passes, model check fails the one arc of 057
     - +33.3
     - 0
     - +7.7
     - -
     - 0 (router and deck)
     - 11,591
   * - 061 trial, functional ports clocked by ``scan_clk`` in shift (not taken)
     - early sign-off passes, shift audit 1,037 to about 230 s; model check fails ``csr_rready`` setup in shift; whole sign-off fails shift output setup from the reset pins
     - -3,336
     - -
     - -
     - -
     - -
     - -

The records in this folder give the cause and fix behind each run.
``signoff.csv`` is written by ``signoff run CONFIG --record`` and holds the
figures of the last recorded whole run of each configuration: ``wdd`` rows
from 053 on release 1.5's layout (before it 040 on release 1.3's, 038 on
release 1.2's patched layout, and 035, repeated as 036 with the same file),
and ``wdd_hs`` rows from 055 on release 2.2's layout (before it 047 on
release 2.0's), against which later runs are compared. A release run compares with it and may not write it.

RTL freeze
----------

The RTL is frozen at commit f42331d. By then the bench passed all eleven
runs, sign-off's coverage (90% of lines and branches) and mutant bars were
met, and the two RTL changes that the first layouts called for were in: the
buffer's ``core_running`` flag driven from a flop before it crosses to
``chan_clk`` (crossing check) and a reset on ``bresp`` (four-state reset
check).

One RTL change came after the freeze, at commit 314ac6e, for the idle-power
check (19.8% against the limit of 15% on the layout of run 013): clock gates
on the buffers' read-data registers, the ports' entry addresses and the
egress mask copies and stall counters (run 022). The bench, coverage and
mutant checks were run again on it.

After the freeze synthesis also changed, with no RTL change: it bars the
kit's full adder, whose carry-to-sum arc the timing-model writer drops
(run 032).
