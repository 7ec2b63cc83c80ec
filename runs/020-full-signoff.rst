020 First whole sign-off run
============================

``signoff run signoff/wdd.toml --record`` ran on the layout of run 013 (port
buffers, hold-cell slew repair, scan order by clock leaf) and the power grid
with M7 straps, synthesized from the RTL at commit f42331d. It ran alone
on the machine after an earlier whole run, on the layout of run 012, had
been killed for memory while three other jobs ran beside it. That earlier run
had shown the three faults that this layout mends: 308 unbuffered ports
(electrical), a netlist older than the RTL (equiv and rtl), and via stacks
in the power grid that broke three DRC rules::

  fail rule/M6.W.2: 227 of 'Max. vertical width of M6 : 640nm'
  fail rule/M7.W.2: 32 of 'Max. horizontal width of M7 : 640nm'
  fail rule/V6.S.1-2-3: 333 of 'Min. spacing between V6 : 45nm'

The stacks from M5 to M8 and from M6 to M9 left landing pads of 1.6 um on
M6 and M7, the width of the M8 and M9 straps above them. The grid now joins
each strap layer only to its neighbours, with new M7 straps of 0.544 um
between M6 and the M8/M9 mesh, and DRC passes.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 012 layout (killed)
     - Run 013 layout
   * - function (design, bench, coverage, gatesim, mutants)
     - pass
     - pass
   * - logic (size, structure, equiv, crossings)
     - equiv fails (old netlist)
     - pass
   * - electrical
     - 308 ports unbuffered
     - pass, 19 of 19
   * - slack, 3 modes at SS, TT and FF
     - pass, setup +32.0, hold +8.8 ps
     - pass, 63 of 63
   * - placement, macros, grid, routing, lvs, power
     - pass
     - pass
   * - drc
     - M6.W.2, M7.W.2, V6.S.1-2-3
     - pass
   * - ir
     - pass
     - fail: VDD 22.2 %, VSS 9.6 % at macros

The static drop now fails at the macros::

  fail drop/VDD: 22.242 % (at most 3), 156 mV at u_buffer3.gen_macro[0].u_sram.u_macro (204.196, 62.448)
  fail drop/VSS: 9.624 % (at most 3), 67.4 mV at u_buffer0.gen_macro[3].u_sram.u_macro (35.5, 26.304)

Without the stacks, a macro's 3 mW reached the mesh only through the core's
M6 straps, one of each net every 21.6 um, and then along M6 to the nearest
M7 strap, up to 10.8 um away. The macro grid now carries a stack of its own
over every macro (M6 straps every 5.4 um and M7 straps every 4.18 um,
joined layer by layer up to M8). A layout with that grid routed clean with
setup +15.6 ps and hold +6.6 ps by the flow's own extraction, and
``signoff run --only power,ir,drc,grid`` on it passed::

  PASS  drc          3 of 3 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=190.68 ir_drop_pct=2.00 ir_drop_mv=14.0

That grid is the one committed. The whole run has not been repeated on it,
so the timing, logic and function groups above stand for the layout of run
013, whose netlist and timing the new macro grid does not change.

Not finished
------------

The run's remaining checks (clocks, sdc, constrained, exceptions, rtl,
goals and record) were still running after 95 minutes: the exception audit
of the func and capture modes at SS takes one core each and had not ended,
so no verdict was given and ``runs/signoff.csv`` was not written. The early
run on the placed design of the same constraints (CI, on a clone) passed
sdc (32 of 32), constrained (26 of 26) and exceptions (3 of 3). The clocks
check has not yet finished on any layout, and the project's own clock script
stands for it: insertion 270.9, 293.8 and 254.6 ps and skew 63.3, 56.9 and
22.4 ps at SS, against 350 and 80.
