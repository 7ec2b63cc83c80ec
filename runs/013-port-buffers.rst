013 Port buffers, hold-cell slew and scan order
================================================

Sign-off's electrical group failed on the last layout because the flow put
no cell between a port and the logic behind it::

  fail port_buffers: 308 ports meet logic with no buffer or pad between:
  core_rst_n, csr_araddr[2], csr_araddr[3], csr_araddr[4], csr_araddr[5] and 303 more

The placement stage now buffers every port once the floorplan has fixed the
pins, so that global placement puts each buffer beside its pin. Inputs get a
BUFx2 (0.51 fF, against the BUFx4 that drives them in the SDC) and outputs a
BUFx4 for their 10 fF. ``buffer_ports`` left four inputs, because each has
dont-touch loads (the reset synchronizers and the clock gates' SE pins)::

  [WARNING RSZ-0085] Input core_rst_n can't be buffered due to dont-touch fanout RESETN
  [WARNING RSZ-0085] Input test_mode can't be buffered due to dont-touch fanout SE

These four get theirs from ``insert_buffer``. ``scan_en`` is held by no case
analysis in the flow SDC, so ``buffer_ports`` takes it with the rest. The
scan ports drive or read nothing until the chains are stitched, and get
their buffers in the stitch stage, beside the pin. The scan-out AND gates
now take ``test_mode`` behind its buffer. The clock ports are left to the
tree. After it, ``core_clk`` and ``chan_clk`` drive only the root buffer
(BUFx16f), ``reg_clk`` its first delay stage and ``scan_clk`` its port
buffer, and the ECO stage checks that every port meets exactly one buffer.
The nine inputs that nothing reads (``csr_araddr[1:0]``, ``csr_awaddr[1:0]``,
``csr_wdata[31]`` and ``in*_wlast``) have no cell at all.

The first try lost eleven buffers in timing-driven placement, whose repair
swapped them for inverter pairs (``in3_awaddr[19]`` then met
``rebuffer7981``, an INVx1). The net between each pin and its buffer is now
dont-touch from the moment the buffer is in.

The port buffers moved port timing very little. The slowest paths after the
tree are still between registers, and the worst input path
(``u_ingress3.bq_ready[15]`` from an ingress port) keeps 88 ps of its bound.

Hold-cell slew
--------------

With the ports buffered, electrical failed on two pins only::

  fail slew/func/SS: 2 pins over; worst hold13721/Y 0.3741 ns (at most 0.32),
  hold13722/Y 0.3622 ns (at most 0.32)

Both are HB1 cells that the hold repair behind the tree put in front of the
``waddr_in[6]`` and ``raddr_in[1]`` pins of two slice-0 macros a quad apart.
No step checked slew after a hold repair. The three hold repairs (tree,
global route, ECO) now share one procedure. It holds the new delay cells
dont-touch and runs ``repair_design`` with 20 % slew and 10 % capacitance
margin, so that the repair buffers behind a weak hold cell and never swaps it
for a fast one. Behind the tree this added 59 buffers. The route and ECO
reports now list any slew or capacitance violator, and list none.

Scan order by clock leaf
------------------------

A QN drives the next SI with nothing between, and two neighbours on
different leaves need hold cells for the skew between those leaves. The
tree stage now chains the flops of each chain again, leaf by leaf, with the
leaves in the order in which the location walk first reached them. Every
chain keeps its flops, ports and length, so the stitch report keeps its
counts (first and last flops change)::

  scan chains by leaf: 8 chains, leaf changes along the chains 6116 before, 713 after, 10 repair buffers removed

The ten repair buffers had led from a QN to an SI and drove nothing else
once the SI moved to the QN net itself. Hold cells on scan inputs fell from
999 to 144.

Results
-------

The first pass had port buffers alone. The last pass added the slew repair
and the scan order, and was built from a clean ``build/pnr`` with the
netlist synthesized from the current RTL. Flow figures are at SS for setup
and FF for hold, on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - First pass
     - Last pass
   * - ports meeting logic with no buffer
     - 308
     - 0
     - 0
   * - setup after the ECO (ps)
     - 29.0
     - 24.8
     - 20.5
   * - hold after the ECO (ps)
     - 8.0
     - 3.6
     - 5.3
   * - HB delay cells, all
     - 7,673 (first pass)
     - 5,310
     - 4,077
   * - HB delay cells on scan inputs
     - 2,199 (first pass)
     - 999
     - 144
   * - cells after routing, fillers and taps aside
     -
     - 75,842
     - 74,489
   * - derated overflow at global route
     - 129
     - 169
     - 60
   * - router violations
     - 0
     - 0
     - 0

Sign-off's slack group passed all 63 items on both passes. Worst slack by
mode and corner, in ps (capture reads as func):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, first pass
     - Hold, first pass
     - Setup, last pass
     - Hold, last pass
   * - func SS
     - 27.6
     - 21.8
     - 25.5
     - 33.0
   * - func TT
     - 174.6
     - 10.1
     - 176.4
     - 17.6
   * - func FF
     - 249.5
     - 3.5
     - 251.1
     - 7.1
   * - shift SS
     - 140.8
     - 36.4
     - 100.8
     - 34.4
   * - shift TT
     - 419.7
     - 20.5
     - 401.9
     - 19.3
   * - shift FF
     - 571.2
     - 7.6
     - 564.7
     - 7.1

Run 012 had 32.0 ps of setup and 8.8 ps of hold in the same groups.
Electrical failed the first pass on the two hold cells above and passed all
19 items on the last.

The project's clock check on the last pass gives 293.8 ps of insertion
(``chan_clk``, limit 350) and 63.3 ps of skew (``core_clk``, limit 80) at SS.
SLVT cells are 2.3 % of 74,489. Utilization after routing is 58.1 %.
The reset X-check found no unknown in RTL or netlist.

.. list-table:: Project checks on the last pass
   :header-rows: 1

   * - Check
     - Result
     - Limit
     - Verdict
   * - clock insertion
     - 293.8 ps (chan_clk)
     - 350 ps
     - pass
   * - clock skew
     - 63.3 ps (core_clk)
     - 80 ps
     - pass
   * - SLVT share
     - 2.3 %
     - 25 %
     - pass
   * - reset X-check
     - 0 unknown
     - 0
     - pass
   * - idle power
     - 19.8 %
     - 15 %
     - fail
   * - scan shift
     - 0 of 8 chains
     - 8 chains
     - fail

Open points
-----------

The last pass was built with the power grid as it stood in the working tree,
which carried M7 straps that were not committed. The first pass had the
committed grid. The lower overflow and the shift-mode setup change between
the passes may come partly from that grid and not from this run's changes.

The scan-shift check fails every chain with the same finding, such as
"0 scan inputs or ends follow u_csr.hash_select0[27]". Its simulation
shifted the full length of each chain (340 of 340 for chain 7), and its
netlist walk stops at the AND gate with ``test_mode`` in front of each
scan output, which it does not pass. That gate predates this run. The idle
power ratio fails at 19.8 %, and no figure from before this run was at hand
to compare it with. Sign-off's routing group passed all 6 items and placement all 4
on the last pass. Its clocks group was stopped unfinished after 30 minutes.

The leaf order cost no setup that the figures show, but each SI now hangs on
its QN net without a repair buffer between, and the ten removed buffers had
been put there for load. Electrical passed with them gone.
