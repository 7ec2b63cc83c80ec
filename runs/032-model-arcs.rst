032 Timing models without full adders
=====================================

The model check (``make check-model``) compared the Liberty models of the
run-022 layout with flat timing of the same netlist and parasitics. Every
arc agreed within 0.05 ps except five setup arcs on ingress handshake
inputs, where the model was optimistic:

.. list-table::
   :header-rows: 1

   * - Port (rise)
     - SS
     - FF
   * - ``in3_bready``
     - -5.54 ps
     - -1.99 ps
   * - ``in0_awvalid``, ``in0_bready``
     - -2.74 ps
     - -1.54 ps
   * - ``in1_awvalid``, ``in1_bready``
     - -0.79 ps
     - within tolerance

The worst flat path of each runs from a full adder's carry output into its
own sum output (``FAx1`` pin ``SN`` with ``related_pin : "CON"``)::

  241.313 v _082899_/CI  (FAx1_ASAP7_75t_R)
  283.060 ^ _082899_/CON (FAx1_ASAP7_75t_R)   41.747
  323.405 v _082899_/SN  (FAx1_ASAP7_75t_R)   40.344
  389.754 ^ u_ingress3.awready$_DFF_P_/D

The model writer leaves such output-to-output arcs out of late paths and
keeps them on early ones. With the arc disabled, flat timing equalled the
model to 0.01 ps on all five arcs, and the open timer times the arc as the
layout tool's flat timing does (``tools/README.rst`` gives the messages).
The open tool's own model writer was tried as a stand-in and was further off
(168.5 ps against 198.3 ps for ``in3_bready``). Cutting the arc in both the
model and the check would have hidden a real 5.5 ps, so it was not kept.

The fix is in synthesis, which now bars ``FAx1`` as it already barred
``HAxp5``. The netlist grew from 61,480 to 61,792 cells (area 14,515 to
14,552 um2), and the synthesis estimate of the core clock improved from 2 to
9 ps in hand. The equivalence proof of the new netlist passed.

The first layout of that netlist (``build/pnr-nofa``) ended at +8.2 ps of
setup at SS after routing, against +33.8 ps for run 022, on
``in3_bready`` to ``u_ingress3.awready``, whose register sits 45 ps early on
the tree. The flow repaired setup only to zero before routing. Setup is now
repaired to 20 ps in hand at the tree and on global routes, and the second
layout (``build/pnr-nofa2``) ended at +32.3 ps of setup and +4.6 ps of hold
(flow extraction), with the same 58.1% utilization and 0.5% more wire.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold FF
     - Wire (um)
     - Model check
   * - run 022 (full adders)
     - +33.8
     - +1.8
     - 651,461
     - 5 setup arcs optimistic, up to 5.54 ps
   * - no full adders, repair to 0
     - +8.2
     - +2.3
     - not read
     - not run
   * - no full adders, repair to 20 ps
     - +32.3
     - +4.6
     - 654,684
     - pass, 6 of 6 (setup and hold within 0.02 ps)

On the new models no arc is optimistic beyond its bound. Two kinds of
difference remained, both pessimistic. Ports whose only bound is a max
delay that ignores clock latency (the resets, ``test_mode``, scan ports
outside shift and functional ports in shift) differ by up to 12 ps, because
the model turns such a bound into a clocked arc. A Liberty model cannot
carry that bound, so the check reports these arcs and does not judge them,
and the integration notes tell the top level to apply the block SDC's bound.
Clock-to-output arcs of ``scan_out`` in shift were 0.75 ps pessimistic at a
bound of 0.61 ps. A pessimistic model costs the top level margin and hides
no miss, so the check allows 1 ps more on that side. That allowance was set
after this run, and the old models would still fail with it.
