Trial synthesis and the lookaside depth
=======================================

Run: ``make synth`` at commit ede2019 (depth 3, the default), and the same
script with ``read_rtl -parameter LOOKASIDE_DEPTH=2`` into a scratch folder.
Both at the slow corner with the functional constraints, registers kept, LVT,
RVT and SLVT libraries loaded.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area (um2)
     - SLVT share
     - Estimated slack at 1 ns
   * - 2
     - 52,494
     - 14,514
     - 13,089
     - 0.7 %
     - +3 ps
   * - 3
     - 61,235
     - 17,098
     - 14,490
     - 1.1 %
     - +4 ps

The requirement's 48,000 cells is an estimate. Depth 2 comes nearest it
(9% over), but the cycle model (``python3 model/cycle.py``, see the
performance figures in ``doc/performance.rst``) gives depth 2 a sustained
drain of 733 to 888 beats per 1,000 channel clocks over the hash settings it
tries, against the 1,000 that the specification's limits require. Depth 3
reaches 1,000 with every setting. We therefore build depth 3 and correct the
planned size to about 61,000 cells and 14,500 um2 of cells before scan. The
locked ceiling of 96,000 cells is not approached.

The window registers dominate the difference: each extra entry holds a whole
line (two beats of data and strobes, the line address and the channel), about
640 flops per port.

Both netlists' longest estimated path runs from a window entry's received
flags through the request and allocation logic to the port's ``awready`` or
``wready`` register, which is the one-cycle allocation loop that the
architecture fixes.
