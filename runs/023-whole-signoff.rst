023 Whole sign-off on the layout of run 022
============================================

``signoff run signoff/wdd.toml --record -j 6`` ran on the routed layout of
run 022 (RTL clock gates for idle power, macro power grid of run 020),
synthesized from the RTL at commit 314ac6e, with the bench of commit
ae6110d. Beside it, in its first 100 minutes, ran a CI run on a clone, the
equivalence proof of the placed netlist and the project's negative checks.
The run took 148 minutes, most of it in the exception audits at SS, which
take one core for each mode and ran two at a time (func 71, shift 54 and
capture 67 minutes).

The verdict was ``SIGNOFF PASS wdd: 28 passed``, with frozen, antenna,
rebuilt, levels, faults and record not applicable (nothing frozen, no antenna
rules in the kit, no committed views named for rebuilding, no hardened
block, no planted fault listed, and no earlier record to compare). It wrote
``runs/signoff.csv``, the figures that later runs are held to within 2%.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function (design, bench, coverage, gatesim, mutants)
     - pass; mutants 28 of 30 and 17 of 20
   * - logic (size, structure, equiv, rtl, crossings)
     - pass, crossings 13 of 13
   * - placement, macros, grid, routing, lvs
     - pass
   * - drc
     - pass, 3 of 3
   * - electrical
     - pass, 19 of 19
   * - slack, 3 modes at SS, TT and FF; corners
     - pass, 63 of 63; setup +38.9 ps (SS), hold +2.8 ps (FF)
   * - power and static drop
     - pass; 188.9 mW on the workload at TT, drop 1.6% (VDD) and 1.84% (VSS)
   * - clocks, sdc, constrained, exceptions
     - pass; clocks 27 of 27, sdc 32 of 32, constrained 26 of 26, exceptions 3 of 3
   * - goals, record
     - goals 3 of 3; record written, not compared

Report lines::

  PASS  slack        63 of 63 items passed, 1654 s
  PASS  ir           2 of 2 items passed, 2538 s
  PASS  mutants      2 of 2 items passed, 3210 s
  PASS  clocks       27 of 27 items passed, 8808 s
  SIGNOFF PASS wdd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: synth_cells=61460 die_area_um2=30884 core_area_um2=29356 cell_area_um2=11315
    power_mw=188.87 setup_slack_ns=0.03889 hold_slack_ns=0.00277 exceptions=26

The worst setup path starts at ``in3_awvalid`` and the worst hold path at
``in0_wdata[71]``. Both port budgets count from the clock's arrival at a
register of the tree::

  func, SS, setup
  Startpoint: in3_awvalid (input port clocked by core_clk)
  Endpoint: u_ingress3.entry_rx_count[1][0]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
                                0.0000    0.0000   clock core_clk (rise edge)
       1    2.7746    0.0204    0.0062    0.0062 ^ core_clk (in)
                      0.0357    0.0008    0.2640 ^ u_ingress2.entry_data[0][0][108]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.4500    0.7140 v input external delay
       1    0.8704    0.0155    0.0018    0.7158 v in3_awvalid (in)
                      0.0195    0.0001    1.1191 ^ u_ingress3.entry_rx_count[1][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                          1.1191   data arrival time
                                1.0000    1.0000   clock core_clk (rise edge)
       1    2.1812    0.0183    0.0044    1.0044 ^ core_clk (in)
                      0.0240    0.0008    1.2221 ^ u_ingress3.entry_rx_count[1][0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0341    1.1580   library setup time
                                         -1.1191   data arrival time
                                          0.0389   slack (MET)

  func, FF, hold
  Startpoint: in0_wdata[71] (input port clocked by core_clk)
  Endpoint: u_ingress0.entry_data[1][1][71]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by core_clk)
                                0.0000    0.0000   clock core_clk (rise edge)
       1    2.6717    0.0095    0.0025    0.0025 ^ core_clk (in)
                      0.0129    0.0010    0.1451 ^ u_buffer2.u_read_ptr_sync.sync_stage1[3]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_R)
                                0.0000    0.1451 v input external delay
       1    0.8846    0.0069    0.0008    0.1459 v in0_wdata[71] (in)
                      0.0070    0.0000    0.1879 v u_ingress0.entry_data[1][1][71]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                          0.1879   data arrival time
                                0.0000    0.0000   clock core_clk (rise edge)
       1    3.2656    0.0104    0.0034    0.0034 ^ core_clk (in)
                      0.0203    0.0019    0.1696 ^ u_ingress0.entry_data[1][1][71]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0076    0.1852   library hold time
                                         -0.1879   data arrival time
                                          0.0028   slack (MET)

The project's own checks ran on the same layout (``make checks``): clock
insertion 279.3, 278.7 and 269.1 ps and skew 70.2, 56.3 and 21.8 ps (core,
chan, reg) against 350 and 80, SLVT 2.3%, idle to full power 13.5%, no
unknown control output after reset, and 8 of 8 chains shifted. On this
layout ``make checks-negative`` saw each of these checks fail on its faulty
input.

Hold at FF is the thinnest margin, 2.8 ps, on the fast corner's extraction.
The flow's own extraction read 1.8 ps, so the two agree to 1 ps here.

Not run
-------

A capture simulation at the top level, with the controllers' pulses through
the stitched chains, is not part of this run or of the project's checks.
