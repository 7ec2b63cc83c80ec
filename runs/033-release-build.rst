033 Release build
=================

``make release RUN="033 release build"`` ran on a clean clone of commit
a326368, with ``build/`` an empty link to a cache folder and an empty
``HOME``, as one command with no manual step. It synthesized the RTL, laid
out the block to GDS and views, and ran the whole sign-off run with the
release bars (``--release -j 6``). Beside it, one after another, ran the
project's checks, the hand-off set, the SDC check and the model check.

This build is also the release's clean build: every result made again from
the committed files alone, in an empty build folder.
Sign-off refuses ``--record`` in a release run::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the first attempt stopped at once, and the release target now runs
sign-off with ``--release`` alone (commit a326368). Its record check holds
the figures to ``runs/signoff.csv`` of run 023, which stays the record.

Steps
-----

The step times come from ``build/steps.tsv`` (end time, exit code, seconds).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
     - Time (s)
   * - synthesis
     - 01:08:08
     - pass
     - 95
   * - layout (to GDS and views)
     - 01:15:54
     - pass
     - 466
   * - project checks, beside sign-off
     - 01:31:45
     - pass
     - 951
   * - hand-off set, beside sign-off
     - 01:45:07
     - pass
     - 802
   * - SDC check, beside sign-off
     - 02:22:26
     - pass
     - 2,239
   * - model check, beside sign-off
     - 02:23:38
     - pass
     - 72
   * - sign-off, ``--release -j 6``
     - 04:20:22
     - SIGNOFF PASS
     - 11,068

Sign-off
--------

Sign-off took 184 minutes, most of it in the exception audits at SS, two
at a time (the capture audit ended last). The verdict was
``SIGNOFF PASS wdd: 29 passed``, with frozen, antenna, rebuilt, levels and
faults not applicable. The record check compared every figure with
``runs/signoff.csv`` (run 023) and passed, and the goals check held the die
to the outline goal::

  PASS  slack        63 of 63 items passed, 2276 s
  PASS  ir           2 of 2 items passed, 2797 s
  PASS  mutants      2 of 2 items passed, 3385 s
  PASS  clocks       27 of 27 items passed, 10983 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS wdd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: synth_cells=61772 die_area_um2=30884 core_area_um2=29356 cell_area_um2=11254
    wire_length_um=6.5468e+05 power_mw=188.95 setup_slack_ns=0.042628 hold_slack_ns=0.002061


.. list-table:: Worst slack per mode and corner (ps), run 023 and run 033
   :header-rows: 1

   * - Mode, corner
     - Setup 023
     - Setup 033
     - Hold 023
     - Hold 033
   * - func, SS
     - +38.9
     - +42.6
     - +25.5
     - +29.2
   * - func, TT
     - +194.3
     - +178.8
     - +12.6
     - +14.5
   * - func, FF
     - +268.1
     - +252.1
     - +2.8
     - +2.1
   * - shift, SS
     - +163.5
     - +174.4
     - +16.1
     - +29.2
   * - shift, TT
     - +432.1
     - +439.8
     - +10.2
     - +17.1
   * - shift, FF
     - +579.7
     - +584.4
     - +6.7
     - +7.2
   * - capture, SS
     - +38.9
     - +42.6
     - +25.5
     - +29.2
   * - capture, TT
     - +194.3
     - +178.8
     - +12.6
     - +14.5
   * - capture, FF
     - +268.1
     - +252.1
     - +2.8
     - +2.1

.. list-table:: Worst path per mode and corner, run 033
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - func, SS, setup
     - +42.6
     - ``in0_bready``
     - ``u_ingress0.awready$_DFF_P_``
   * - func, SS, hold
     - +29.2
     - ``u_ingress2.word_entry[1]$_DFFE_PP_``
     - ``u_ingress2.word_entry[2]$_DFFE_PP_``
   * - func, TT, setup
     - +178.8
     - ``in0_bready``
     - ``u_ingress0.awready$_DFF_P_``
   * - func, TT, hold
     - +14.5
     - ``in3_wdata[204]``
     - ``u_ingress3.entry_data[1][0][204]$_DFFE_PP_``
   * - func, FF, setup
     - +252.1
     - ``in0_bready``
     - ``u_ingress0.awready$_DFF_P_``
   * - func, FF, hold
     - +2.1
     - ``in3_wdata[170]``
     - ``u_ingress3.entry_data[2][0][170]$_DFFE_PP_``
   * - shift, SS, setup
     - +174.4
     - ``test_mode``
     - ``u_ingress2.bq_ready[11]$_DFFE_PP_``
   * - shift, SS, hold
     - +29.2
     - ``u_ingress2.word_entry[1]$_DFFE_PP_``
     - ``u_ingress2.word_entry[2]$_DFFE_PP_``
   * - shift, TT, setup
     - +439.8
     - ``test_mode``
     - ``u_ingress3.bq_ready[2]$_DFFE_PP_``
   * - shift, TT, hold
     - +17.1
     - ``u_ingress2.word_entry[1]$_DFFE_PP_``
     - ``u_ingress2.word_entry[2]$_DFFE_PP_``
   * - shift, FF, setup
     - +584.4
     - ``test_mode``
     - ``u_ingress3.bq_ready[2]$_DFFE_PP_``
   * - shift, FF, hold
     - +7.2
     - ``u_buffer0.rd_word[38]$_DFFE_PP_``
     - ``u_buffer0.released_ptr[3]$_DFF_P_``
   * - capture, SS, setup
     - +42.6
     - ``in0_bready``
     - ``u_ingress0.awready$_DFF_P_``
   * - capture, SS, hold
     - +29.2
     - ``u_ingress2.word_entry[1]$_DFFE_PP_``
     - ``u_ingress2.word_entry[2]$_DFFE_PP_``
   * - capture, TT, setup
     - +178.8
     - ``in0_bready``
     - ``u_ingress0.awready$_DFF_P_``
   * - capture, TT, hold
     - +14.5
     - ``in3_wdata[204]``
     - ``u_ingress3.entry_data[1][0][204]$_DFFE_PP_``
   * - capture, FF, setup
     - +252.1
     - ``in0_bready``
     - ``u_ingress0.awready$_DFF_P_``
   * - capture, FF, hold
     - +2.1
     - ``in3_wdata[170]``
     - ``u_ingress3.entry_data[2][0][170]$_DFFE_PP_``

The worst setup path is now ``in0_bready`` to ``u_ingress0.awready``
through the gates that replaced the full adders, and the worst hold path an
ingress data bit, as before::

  func, SS, setup
  Startpoint: in0_bready (input port clocked by core_clk)
  Endpoint: u_ingress0.awready$_DFF_P_
                     0.0287    0.0013    0.2664 ^ u_ingress1.entry_strb[1][1][8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               0.4500    0.7164 v input external delay
                     0.0153    0.0000    1.1254 ^ u_ingress0.awready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                     0.0270    0.0007    1.2210 ^ u_ingress0.awready$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              -0.0230    1.1680   library setup time
                                         0.0426   slack (MET)

  func, FF, hold
  Startpoint: in3_wdata[170] (input port clocked by core_clk)
  Endpoint: u_ingress3.entry_data[2][0][170]$_DFFE_PP_
                     0.0141    0.0008    0.1465 ^ u_crossbar.gen_slice[1].slice_word[253]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               0.0000    0.1465 v input external delay
                     0.0071    0.0000    0.1920 v u_ingress3.entry_data[2][0][170]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                     0.0233    0.0031    0.1743 ^ u_ingress3.entry_data[2][0][170]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               0.0076    0.1899   library hold time
                                         0.0021   slack (MET)


Project checks
--------------

::

  clock insertion       304.1 ps (chan_clk)  limit 350 ps  pass
  clock skew             70.0 ps (core_clk)  limit 80 ps  pass
  SLVT share          2.3 % (1726 of 73692)  limit 25 %  pass
  idle power                         13.5 %  limit 15 %  pass
  reset X-check    0 unknown (rtl, netlist)  limit 0  pass
  scan shift                  8 of 8 chains  limit 8 chains  pass
  scan capture               3 of 3 domains  limit 3 domains  pass

Insertion was 279.7, 304.1 and 277.0 ps and skew 70.0, 54.4 and 21.0 ps
(core, chan, reg). The capture simulation gave two edges one period apart at
all 13,091, 3,436 and 340 clock pins of the core, channel and register
domains, and the unloaded state equalled the forced-pulse reference on every
compared bit (1,494, 1,386 and 87 flops changed). ``make checks-negative``
ran on the identical layout of run 032 (same netlist, scripts and database)
and saw every check fail on its faulty input, the capture check on a
controller that gives one pulse.

Hand-off and its checks
-----------------------

``build/handoff`` holds the GDS, the LEF abstract, the routed netlist, SPEF
for both corners, six Liberty models and six block SDCs, listed with their
sizes and checksums in ``MANIFEST.txt`` (commit a326368, run 033). The two
SPEF files are identical (one set of extraction rules).

The SDC check read each handed SDC and the project's mode file into fresh
timing sessions of the handed netlist and SPEF, one corner a session. All
88 rows (worst setup and hold slack per path group, endpoint counts)
agreed, with a worst difference of 0.0000 ps against a tolerance of 1 ps.

The model check compared each model with flat timing at the ports. The
worst differences of the judged arcs were:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, hold
     - Clock to output
     - Insertion
   * - ``in*``
     - +0.27 ps
     - -0.51 ps
     - -
   * - ``pc*``
     - 0.00 ps
     - +0.76 ps (pessimistic)
     - -
   * - ``csr_*``
     - -0.01 ps
     - -0.65 ps (pessimistic)
     - -
   * - scan
     - +0.01 ps
     - +0.75 ps (pessimistic)
     - -
   * - clock ports
     - -
     - -
     - 0.01 ps

The most optimistic judged arc was 0.50 ps, the clock-to-output arc of
``in2_bid[3]`` at SS (model 507.76 ps, flat 508.26 ps, bound 2.12 ps). Arcs bounded only by a
max delay that ignores clock latency were reported and not judged. They
differ by up to +12.05 ps (``in3_wvalid`` in shift at FF) and +9.19 ps
(``test_mode`` in capture at FF), both pessimistic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 033
   * - Synthesized cells
     - 61,460
     - 61,772
   * - Placed cells
     - 74,674
     - 73,692
   * - Standard-cell area (um2)
     - 11,315
     - 11,254
   * - Die (um2)
     - 30,884
     - 30,884 (goal at most 30,900)
   * - Wire (um)
     - 648,977
     - 654,685
   * - Worst setup, SS (ps)
     - +38.9
     - +42.6
   * - Worst hold, FF (ps)
     - +2.8
     - +2.1
   * - Power on the workload, TT (mW)
     - 188.9
     - 189.0
   * - Static drop, VDD and VSS
     - 1.6%, 1.84%
     - 1.56%, 1.76%
   * - Mean clock arrival at SS, core, chan, reg (ps)
     - 242.8, 250.7, 248.2
     - 245.4, 269.6, 256.9
   * - Insertion, project check (ps)
     - 279.3, 278.7, 269.1
     - 279.7, 304.1, 277.0
   * - Skew, project check (ps)
     - 70.2, 56.3, 21.8
     - 70.0, 54.4, 21.0
   * - SLVT share
     - 2.3%
     - 2.3%
   * - Idle to full power
     - 13.5%
     - 13.5%
   * - Mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Sign-off time
     - 148 minutes
     - 184 minutes

The differences come from the netlist without full adders and the setup
repair to 20 ps in hand (run 032). Hold at FF is the thinnest margin, 2.1 ps
on an ingress data input.

Not run
-------

The record in ``runs/signoff.csv`` was not rewritten, since a release run
may not write it and a whole run of its own was not made. ``make
checks-negative`` and ``make check-floorplan`` were not part of this build
and ran on the identical layout of run 032. The capture simulation has no
delays, so it shows the pulses and not their timing.
