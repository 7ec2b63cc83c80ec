010 Clock trees from the controllers
=====================================

The first tree was built straight from the SDC clocks, with the macros off
their nets. It came out wrong in three ways. The builder followed
``scan_clk`` through the clock muxes and built the whole register domain as
part of ``scan_clk`` (482 sinks), leaving ``reg_clk`` with its 9 controller
flops. It also balanced the controllers' own flops against the tree, so
``u_core_occ.pulse_enable`` was clocked at 270 ps and its pulse gate at 23
ps, a skew of 273 ps on one enable. With ``-clk_nets`` naming the controller
outputs and gated nets, every net got a tree of its own and nothing was
balanced across the root gates. The gated flops then sat at up to 433 ps.

The stage now holds two kinds of pin off their nets while the builder
runs: the macro clock pins and ``scan_clk`` at the three mux B1 pins. The
builder then starts at each port, passes the pulse gate and mux, and
balances the gated branches through the 16 root gates, which are moved
beside their mux first. After the tree ``scan_clk`` gets a port buffer. The
register tree (131 ps from its mux) gets six BUFx4 stages behind the mux to
meet the core tree. The macros of each domain get a tree of their own from
a buffer at the mux, built by a second call on that net alone, with delay
stages in front of it so that they lead the registers. A lead of 30 ps took
the core skew to 91 ps, so the stage aims at 15 ps. The write clocks then
get one stage and lead by 14 ps, and the read clocks, whose tree is late
already, lead by 16 ps with none.

For one pass the controllers' own flops were held off too and joined their
pulse gate's clock pin after the tree, which took the 273 ps off the
pulse-gate enable. The project's clock check counts those flops as sinks of
their domain, and read a skew of 250 ps against them (``u_core_occ.armed``
at 23 ps). They are now left to the builder, which balances them with the
tree. Their enable to the pulse gate then launches about 250 ps after the
gate's clock and still has most of a period to settle.

An earlier try hung each macro on the nearest tree net of the right
arrival. Seven macros chose the same net, whose load then slowed it, and
they reached 250 to 346 ps against a target of 221. Hold at the macro
inputs was then 71 ps short at FF.

.. list-table:: Tree figures at SS with derates, before timing repair
   :header-rows: 1

   * - Build
     - core latency (ps)
     - core skew (ps)
     - reg latency (ps)
     - notes
   * - clocks as sources
     - 279 to 293 (builder)
     - 273 (pulse gate)
     - 39 to 135 (builder)
     - reg tree built under scan_clk
   * - ``-clk_nets`` on every net
     - up to 433
     - 419
     - up to 140
     - gated branches not balanced
   * - pins held, macro trees
     - up to 284
     - 75
     - 229 to 267
     - stage 3_cts as committed

Report lines from ``cts_clocks.rpt`` (skew is latest late less earliest
early over a tree's registers and macro pins, without credit for the shared
part of the tree)::

  clock     corner early min  late max    skew
  core_clk  slow      209.6     284.3    74.7
  core_clk  fast      138.2     187.6    49.4
  chan_clk  slow      223.8     283.3    59.5
  chan_clk  fast      151.5     194.4    42.9
  reg_clk   slow      228.6     266.9    38.2
  reg_clk   fast      144.5     171.7    27.2

and from ``cts_macro_clocks.rpt``::

  pin    clock     registers   target     mean   spread stages
  wclk   core_clk     251.1    221.1    229.1     41.6      1
  rclk   chan_clk     263.3    233.3    245.8     44.7      1

Repair behind the tree took setup from -27.4 ps (an enable of a moved root
gate, ``u_ingress3.u_window_gate``) to +21.2 ps at SS, and hold from -41.8
ps (7,601 ends under the 10 ps margin, most of them scan inputs) to +10.0
ps at FF. It added 3,527 hold cells, mostly HB delay cells. The block then
has 71,668 cells, 4.2 % of them SLVT.

Open point: the core skew of 74.7 ps leaves little of the 80 ps, and most
of it is the 5 % derate on the whole 280 ps, which our own figure does not
credit on the shared part of the tree.
