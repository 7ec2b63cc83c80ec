002 First placement on the designed floorplan
=============================================

The first full-size netlist (depth 3, 61,235 cells) went through floorplan,
power grid, scan flop swap, global placement and chain stitching in about
90 s on 8 threads. Timing was read at SS with the uncertainties, 5% OCV and
placement parasitics, clocks ideal.

The floorplan first sized the core for 54% of standard cells over the area
left outside the macro keep-outs. The plan derives the outline from cells
plus macros over the whole core, as the requirements' figure does, so the
stage now sizes it that way. The core grew from 207.4 x 138.5 um to
209.1 x 140.1 um, and the cells' share of the free area fell from 54% to
52.5%.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup before (ps)
     - Setup after (ps)
     - Hold after (ps)
   * - core_clk
     - +43.3
     - +19.6
     - +15.2
   * - chan_clk
     - +179.4
     - +145.4
     - +48.7
   * - reg_clk
     - +467.2
     - +500.0
     - +22.0

Every clock's worst slack is positive at placement, with ideal clocks,
which is the bar that the project set for a first placement (a miss of up
to 5% of the period would still have passed it). The worst core path runs from a window entry's received
flags through the request logic and the two allocator passes to a port's
``awready``, the one-cycle allocation loop.

Global routing on the placed design overflowed by 156 derated tracks (M2 5,
M4 25, M6 126), nearly all on M6 over the macro band between x = 110 and
135 um, where only M6 crosses the macros horizontally. In the north band
every slice boundary stays at or below 79% of the usable tracks, so the
crossbar's 1,280 nets fit the band as the plan derives it. Detailed routing
later closed without violations (run 011).

The chains' output now passes an AND with ``test_mode``, so that
``scan_out`` stays 0 in functional mode as the interface says; the bench
checks that on every netlist.
