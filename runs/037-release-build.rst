037 Release build of release 1.1
================================

``make release RUN="037 release build" SIGNOFF_JOBS=10`` ran on a clean
clone of commit fb6de23, with ``build/`` an empty link to a cache folder and
an empty ``HOME``, as one command with no manual step. It synthesized the
RTL, laid out the block to GDS and views, and ran the whole sign-off run
with the release bars (``--release``). Beside it, one after another, ran the
project's checks, the hand-off set, the SDC check and the model check. The
record check held every figure to ``runs/signoff.csv`` of run 035.

Steps
-----

The step times come from ``build/steps.tsv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
     - Time (s)
   * - synthesis
     - 18:56:35
     - pass
     - 22
   * - layout (to GDS and views)
     - 18:58:46
     - pass
     - 131
   * - project checks, beside sign-off
     - 19:03:33
     - pass
     - 287
   * - hand-off set, beside sign-off
     - 19:07:17
     - pass
     - 224
   * - SDC check, beside sign-off
     - 19:18:53
     - pass, 88 rows within 1 ps
     - 696
   * - model check, beside sign-off
     - 19:19:10
     - pass
     - 17
   * - sign-off, ``--release -j 10``
     - 19:28:36
     - SIGNOFF PASS
     - 1,790

Sign-off
--------

Sign-off took 30 minutes (release 1.0's release build took 184 minutes on
the earlier machine with ``-j 6``). The verdict was ``SIGNOFF PASS wdd: 29
passed``, with frozen, antenna, rebuilt, levels and faults not applicable.
The record check compared every figure with run 035's and passed, and every
figure equals run 036's::

  PASS  exceptions   3 of 3 items passed, 1765 s
  PASS  clocks       27 of 27 items passed, 1765 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS wdd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: synth_cells=51807 die_area_um2=27630 cell_area_um2=9435.5
    wire_length_um=5.5243e+05 power_mw=188.71 setup_slack_ns=0.065588 hold_slack_ns=0.005934

At a release sign-off runs the locked bench alone, which caught 26 of 30
mutants over all modules and 17 of 20 in control logic (bars 26 and 14).
The extra benches, which sign-off leaves out at a release, raise that to 28
and 18 (verification document, section Status).

The project checks gave the figures of run 036::

  clock insertion       273.8 ps (chan_clk)  limit 350 ps  pass
  clock skew             53.6 ps (core_clk)  limit 80 ps  pass
  SLVT share          3.7 % (2378 of 63554)  limit 25 %  pass
  idle power                         12.2 %  limit 15 %  pass
  reset X-check    0 unknown (rtl, netlist)  limit 0  pass
  scan shift                  8 of 8 chains  limit 8 chains  pass
  scan capture               3 of 3 domains  limit 3 domains  pass

.. list-table:: Worst slack per mode and corner (ps), release 1.0 (run 033) and release 1.1 (run 037)
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func, SS
     - +42.6
     - +65.6
     - +29.2
     - +23.2
   * - func, TT
     - +178.8
     - +190.5
     - +14.5
     - +11.3
   * - func, FF
     - +252.1
     - +253.1
     - +2.1
     - +5.9
   * - shift, SS
     - +174.4
     - +299.0
     - +29.2
     - +29.0
   * - shift, TT
     - +439.8
     - +515.8
     - +17.1
     - +21.2
   * - shift, FF
     - +584.4
     - +630.4
     - +7.2
     - +10.8
   * - capture, SS
     - +42.6
     - +65.6
     - +29.2
     - +23.2
   * - capture, TT
     - +178.8
     - +190.5
     - +14.5
     - +11.3
   * - capture, FF
     - +252.1
     - +253.1
     - +2.1
     - +5.9

Before and after
----------------

Release 1.0 is run 033 (commit a326368). Register counts come from
synthesis (runs 034 and 037). Hold, repair and port buffers are counted by
instance name in the final database, of release 1.0 rebuilt from its commit
on 2026-12-22 (same synthesized netlist as run 033) and of this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Synthesized cells (sign-off count)
     - 61,772
     - 51,807
   * - Registers at synthesis
     - 17,102
     - 14,234
   * - Placed standard cells
     - 73,692
     - 63,554
   * - Hold buffers
     - 2,692
     - 3,858
   * - Repair buffers (rebuffer, remap, load_slew)
     - 4,985
     - 3,149
   * - Port buffers (input and output)
     - 2,846
     - 2,846
   * - Standard-cell area (um2)
     - 11,254
     - 9,435.5
   * - Die (um2)
     - 30,884
     - 27,630
   * - Wire (um)
     - 654,685
     - 552,426
   * - Power on the workload, TT (mW)
     - 189.0
     - 188.7
   * - Idle to full power
     - 13.5%
     - 12.2%
   * - Insertion, core, chan, reg (ps)
     - 279.7, 304.1, 277.0
     - 261.0, 273.8, 243.8
   * - Skew, core, chan, reg (ps)
     - 70.0, 54.4, 21.0
     - 53.6, 48.2, 19.7
   * - Static drop, VDD and VSS
     - 1.56%, 1.76%
     - 2.33%, 1.75%
   * - Bench ingress, drain
     - 1000, 1000
     - 1000, 1000
   * - Bench isolation, full and near empty
     - 1000, 950
     - 1000, 1000
   * - Bench random ingress, drain, isolation
     - 700, 902, 880
     - 690, 847, 640
   * - Mutants caught, locked bench
     - 28 of 30, 17 of 20
     - 26 of 30, 17 of 20 (28 and 18 with the extra benches)
   * - Sign-off time
     - 184 minutes (``-j 6``)
     - 30 minutes (``-j 10``, another machine)

Area fell by 16% in standard cells and 11% in die, at the same power. Hold
buffers rose by 1,166 while repair buffers fell by 1,836. Setup slack at SS
grew from +42.6 to +65.6 ps and hold at FF from +2.1 to +5.9 ps. The random
bench figures fell, a listed weakness of the two-entry window, and the
static drop on VDD rose to 2.33% in the smaller grid.

Not run
-------

``make checks-negative`` and the floorplan check were not part of this
build. The floorplan check and its negative run passed on the same layout in
run 036. The extra benches and the directed runs are not part of a release
run, and ran on the same RTL (verification document). The macros' share of
the power was not read. After this build the integration notes took their
model-check and clock figures from run 036, with no change to the design.
