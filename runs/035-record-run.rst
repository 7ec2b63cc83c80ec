035 Record run of the release 1.1 candidate
===========================================

The whole sign-off run with ``--record`` on the layout of the depth-2 RTL
(commit 222cab5) in the frozen outline of commit 01a1bc7, so that
``runs/signoff.csv`` belongs to this layout (Release 1.1, section Closure).
It ran as::

  make signoff SIGNOFF_FLAGS=--record \
    BESIDE="checks handoff check-sdc check-model check-floorplan check-floorplan-negative"

Run 035 ran on the first machine and wrote the record. The machine was
replaced before the record was committed, so the same command ran again
(run 036) at commit 8feb46a, whose RTL, constraints and flow equal 01a1bc7's,
from an empty ``build/``. Run 036 wrote a ``runs/signoff.csv`` identical to
run 035's, byte for byte, and every figure below is run 036's. The logs of run
035 were lost with the machine.

Steps of run 036
----------------

Synthesis and layout had been built by hand just before (22 s and about 4
minutes), so the two steps only checked that they were up to date.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - project checks, beside sign-off
     - pass
     - 317
   * - hand-off set, beside sign-off
     - pass
     - 236
   * - SDC check, beside sign-off
     - pass, 88 rows within 1 ps
     - 651
   * - model check, beside sign-off
     - pass
     - 15
   * - floorplan check and its negative run
     - pass, and the check failed on release 1.0's die
     - 6
   * - sign-off, ``--record -j 6``
     - SIGNOFF PASS
     - 2,986

Sign-off
--------

::

  PASS  slack        63 of 63 items passed, 564 s
  PASS  bench        18 of 18 items passed, 966 s
  PASS  mutants      2 of 2 items passed, 1270 s
  PASS  exceptions   3 of 3 items passed, 2960 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       26 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS wdd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=51807 die_area_um2=27630 core_area_um2=26183 cell_area_um2=9435.5
    wire_length_um=5.5243e+05 power_mw=188.71 setup_slack_ns=0.065588 hold_slack_ns=0.005934

The bench passed its twelve runs with ingress 1000, drain 1000, isolation
1000 with full buffers and 1000 near empty, and random ingress, drain and
isolation of 690, 847 and 640. Coverage reached 98.2% of lines and 95.9% of
branches. The mutant check caught 26 of 30 over all modules and 17 of 20 in
control logic, against bars of 26 and 14. Release 1.0 caught 28 and 17 with
the same bench (run 033). The seven survivors are listed in the
verification document (section Mutants). The static drop was 2.33% on VDD
(16.3 mV) and 1.75% on VSS, and the workload drew 188.7 mW at TT.

.. list-table:: Worst path per mode, corner and check, run 036 (ps)
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - Startpoint
     - Endpoint
   * - func, SS, setup
     - +65.6
     - ``in2_awvalid``
     - ``u_ingress2.bq_count[5]$_DFF_P_/D``
   * - func, SS, hold
     - +23.2
     - ``pc0_credit``
     - ``u_egress0.credit_seen$_DFF_P_/D``
   * - func, TT, setup
     - +190.5
     - ``in1_bready``
     - ``u_ingress1.awready$_DFF_P_/D``
   * - func, TT, hold
     - +11.3
     - ``pc0_credit``
     - ``u_egress0.credit_seen$_DFF_P_/D``
   * - func, FF, setup
     - +253.1
     - ``in1_bready``
     - ``u_ingress1.awready$_DFF_P_/D``
   * - func, FF, hold
     - +5.9
     - ``pc0_credit``
     - ``u_egress0.credit_seen$_DFF_P_/D``
   * - shift, SS, setup
     - +299.0
     - ``test_mode``
     - ``u_ingress2.entry_received[1][1]$_DFFE_PP_/D``
   * - shift, SS, hold
     - +29.0
     - ``scan_in[0]``
     - ``u_egress0.pc_data[12]$_DFFE_PP_/SI``
   * - shift, TT, setup
     - +515.8
     - ``test_mode``
     - ``u_buffer2.can_grant$_DFF_P_/D``
   * - shift, TT, hold
     - +21.2
     - ``scan_in[0]``
     - ``u_egress0.pc_data[12]$_DFFE_PP_/SI``
   * - shift, FF, setup
     - +630.4
     - ``test_mode``
     - ``u_buffer2.can_grant$_DFF_P_/D``
   * - shift, FF, hold
     - +10.8
     - ``u_ingress3.bq_count[5]$_DFF_P_/QN``
     - ``u_ingress2.entry_strb[1][0][31]$_DFFE_PP_/SI``
   * - capture, SS, setup
     - +65.6
     - ``in2_awvalid``
     - ``u_ingress2.bq_count[5]$_DFF_P_/D``
   * - capture, SS, hold
     - +23.2
     - ``pc0_credit``
     - ``u_egress0.credit_seen$_DFF_P_/D``
   * - capture, TT, setup
     - +190.5
     - ``in1_bready``
     - ``u_ingress1.awready$_DFF_P_/D``
   * - capture, TT, hold
     - +11.3
     - ``pc0_credit``
     - ``u_egress0.credit_seen$_DFF_P_/D``
   * - capture, FF, setup
     - +253.1
     - ``in1_bready``
     - ``u_ingress1.awready$_DFF_P_/D``
   * - capture, FF, hold
     - +5.9
     - ``pc0_credit``
     - ``u_egress0.credit_seen$_DFF_P_/D``

Release 1.0's critical path, ``in0_bready`` to ``u_ingress0.awready`` (+42.6
ps at SS in run 033), is still the worst setup path at TT and FF on port 1
(+190.5 and +253.1 ps). At SS the worst is now ``in2_awvalid`` into the
B-queue count of port 2, +65.6 ps. The thinnest margin is hold at FF on the credit input,
+5.9 ps, against +2.1 ps on an ingress data input in release 1.0.

Project checks
--------------

::

  clock insertion       273.8 ps (chan_clk)  limit 350 ps  pass
  clock skew             53.6 ps (core_clk)  limit 80 ps  pass
  SLVT share          3.7 % (2378 of 63554)  limit 25 %  pass
  idle power                         12.2 %  limit 15 %  pass
  reset X-check    0 unknown (rtl, netlist)  limit 0  pass
  scan shift                  8 of 8 chains  limit 8 chains  pass
  scan capture               3 of 3 domains  limit 3 domains  pass

Insertion was 261.0, 273.8 and 243.8 ps and skew 53.6, 48.2 and 19.7 ps
(core, chan, reg). The floorplan check found the frozen outline (core
198.720 x 131.760 um, die 203.040 x 136.080 um), a starting utilization of
54.00%, 20 macros in 10 mirrored pairs, 2,881 pins on their sides, and eight
scan chains of one domain each (two of 1,708 in ``chan_clk``, five of 2,040
or 2,041 in ``core_clk``, one of 340 in ``reg_clk``).

Layout
------

The final database holds 63,554 standard cells (taps, fillers and decaps
aside), 9,435.5 um2 of them, and 552,426 um of wire. Counted by instance
name in ``build/pnr/final.def``: 3,858 hold buffers, 3,149 repair buffers
(``rebuffer``, ``remap``, ``load_slew``), and 1,461 input and 1,385 output
port buffers.

Not run
-------

``make checks-negative`` was not run on this layout. The extra benches for
the mutant survivors did not exist yet, so the mutant figures are the
locked bench's alone. The record holds no mutant figures.
