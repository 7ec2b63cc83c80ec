034 Depth-2 baseline of release 1.0
===================================

Baseline for the planned release that recovers area at lookaside depth 2
(design review, record A2). Nothing in ``rtl/``, ``tb/`` or the tools was
changed.

What was run
------------

At commit 8f8d1fa, whose RTL is release 1.0's (``git diff a326368 HEAD --
rtl`` is empty). Depth 3 is ``rtl/`` as it is. Depth 2 is a copy of it in
``build/base/rtl-d2/`` with the default of ``LOOKASIDE_DEPTH`` in ``wdd.sv``
set to 2 (the one line that differs); ``D2`` below is that copy's file list
in ``design.json``'s order::

  make bench     BENCH_RTL="$D2" BENCH_DIR=build/base/tb-d2
  make bench     BENCH_DIR=build/base/tb-d3
  make bench-sim BENCH_RTL="$D2" BENCH_DIR=build/base/tb-d2
  make bench-sim BENCH_DIR=build/base/tb-d3
  make synth SYNTH_DIR=build/base/synth-d2 RTL_FILES="$D2" THREADS=6
  make synth SYNTH_DIR=build/base/synth-d3 THREADS=6

The bench is the locked ``tb/wdd_tb.sv`` with its twelve runs at a 1 ns core
period. ``bench`` runs the simulator's compiled two-state build and
``bench-sim`` its four-state event mode. The steps ran one after another. ``build/base/figures.txt``
holds every figure line and each run's last line.

Bench
-----

All twelve runs pass at both depths in both simulators (48 of 48), so there
are no failure messages. At depth 2 the starve run reports ``window depth 2``
in its four stall-counter lines, and ``core_reset`` and ``chan_reset`` starved
a channel with 144 and 143 beats owed (151 and 152 at depth 3). The bench's
``starved_depth`` and ``check_depth`` accept either depth.

.. list-table::
   :header-rows: 1

   * - Figure (per 1,000)
     - Depth 2, two-state
     - Depth 2, four-state
     - Depth 3, two-state
     - Depth 3, four-state
   * - ``ingress_milli``
     - 1000
     - 1000
     - 1000
     - 1000
   * - ``drain_milli``
     - 922 (see below)
     - 922 (see below)
     - 1000
     - 1000
   * - ``isolation_full_milli``
     - 910
     - 910
     - 1000
     - 1000
   * - ``isolation_empty_milli``
     - 470
     - 470
     - 950
     - 950
   * - ``isolation_milli``
     - 470
     - 470
     - 950
     - 950
   * - ``random_ingress_milli``
     - 625
     - 625
     - 700
     - 700
   * - ``random_drain_milli``
     - 802
     - 802
     - 902
     - 902
   * - ``random_isolation_milli``
     - 720
     - 720
     - 880
     - 880
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12

At depth 2 the workload run's buffers never filled in its 4,000 ns wait, and
the bench measured the drain anyway (both simulators)::

  NOTE  at 4464.000 ns: buffers did not fill, drain measured anyway; port 0:
  4 AW unsent, 8 W unsent, 0 lines open, 4 B owed; ... channel 3: 14 beats
  owed, 2 at the controller;

So depth 2's ``drain_milli`` is not a full-buffer drain, and its window
(``full_start_ns`` 4526 to ``full_end_ns`` 5027) starts 3,130 ns later than
at depth 3 (1396 to 1897). The ``cycles`` figures are in
``figures.txt``; the two simulators agree on them except ``hash_change``,
``credit`` and ``registers``, which end one cycle later in the team
simulator at both depths.

Synthesis
---------

The project's synthesis script by the ``synth`` rule: slow corner, functional
constraints, registers kept, LVT, RVT and SLVT loaded. Cells and area include
the 20 register-file macros (5,503.8 um2), as in run 001; registers are
flip-flops. Slack is the synthesis estimate at 1 ns. The SLVT share is the
synthesis report's, and ``scripts/vt_share.py`` gives the same on the
netlists.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area (um2)
     - Without macros (um2)
     - SLVT share
     - Estimated slack at 1 ns
   * - 2
     - 52,640
     - 14,518
     - 13,118
     - 7,614
     - 0.9 %
     - +1 ps
   * - 3
     - 61,792
     - 17,102
     - 14,552
     - 9,048
     - 1.4 %
     - +9 ps

Depth 3 matches the release netlist in ``build/synth`` exactly. The figures
differ from run 001's (52,494 and 61,235 cells, +3 and +4 ps) because
synthesis now bars ``FAx1`` (run 032) and because the RTL changed after
run 001 (``core_running`` flop, ``bresp`` reset, and the clock gates of
314ac6e). Both estimated worst paths now run through an egress stall
counter into its Gray copy (``u_egress0`` at depth 2, ``u_egress2`` at depth
3), not the allocation loop that run 001 found.

Depth 2 saves 9,152 cells, 2,584 registers and 1,434 um2 (16% of the
standard-cell area), with 8 ps less estimated slack.
