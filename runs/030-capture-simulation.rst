030 Capture simulation at the top level
=======================================

The scan check shows that the eight chains shift, but not that a capture
works through the clock controllers. ``make check-capture`` now simulates the
routed netlist (``build/pnr/final.v``) with the kit's cell models, once for
each domain. All eight chains are loaded through ``scan_in`` with random
words (seed 11) over 3,416 scan cycles at 10 ns, with ``test_mode`` and
``scan_en`` high. Only the capturing domain's functional clock runs, from
eight scan cycles before the end of the load to eight into the unload. Then
``scan_en`` falls with ``scan_clk`` low, the controller gives its two pulses,
and ``scan_en`` rises again 30 functional cycles after it fell. The domain's
own chains are unloaded in full, and the other chains as far as the longest
chain of the domain.

The domain of each clock pin comes from the netlist. The net on every scan
flop's ``CLK`` and every macro's ``wclk`` and ``rclk`` is walked back through
the tree buffers, inverters and the units' clock gates until it reaches the
``u_mux`` of one controller's clock mux. The 16,867 pins sit on 698 nets, and
every flop's domain agrees with the domain that the stitch report gives its
chain. Each macro has its write clock in ``core_clk`` and its read clock in
``chan_clk``, and ``reg_clk`` clocks no macro.

Rising edges are counted per net, which in a zero-delay simulation is the
same as counting at each pin. The simulator's build ignores the cells'
specify blocks, so every edge reaches its pins in the time step of the edge that
caused it. In shift, each pin must see one edge per scan cycle and each edge
must fall in the time step of a ``scan_clk`` rise. In capture, each pin of the
domain must see exactly two edges, one functional period apart and each on a
rising edge of the functional clock, to within 1 ps. Pins of the other two
domains must see none. Their clocks are stopped, which is how a single domain
captures, because the design has no capture select of its own. With all three
clocks running, every controller captures on the same fall of ``scan_en``.

The expected state comes from a second run from the same load. In that run
the controller's output net is forced low when ``scan_en`` falls and given
two ideal pulses of the functional period six cycles later, so the
controller's own pulses never reach the tree. Both runs must unload the same
bits. In the capture run, the flops of the other domains must unload their
loaded values, and at least 5% of the domain's own flops must have changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Macro clock pins
     - Pins with 2 edges
     - First edge after ``scan_en`` fall (cycles)
     - Flops changed
     - Bits compared
     - Bits differing
   * - ``core_clk`` (1.0 ns)
     - 13,071
     - 20
     - 13,091
     - 10.1
     - 1,529
     - 15,590
     - 0
   * - ``chan_clk`` (1.25 ns)
     - 3,416
     - 20
     - 3,436
     - 10.3
     - 1,571
     - 16,827
     - 0
   * - ``reg_clk`` (2.0 ns)
     - 340
     - 0
     - 340
     - 10.9
     - 78
     - 2,720
     - 0

The pulses were 1.000, 1.250 and 2.000 ns apart at every pin. Few core
flops change (11.7%), because the 7,000 or so flops of the ingress entries
load only on a write, and the bench holds every input other than clocks,
resets and scan ports at 0. The crossbar words changed in 1,260 of 2,560
bits. The whole check took 3 min 19 s on four threads. Most of that is the
six runs, four at a time, of about 90 s each, because ``scan_en`` is not a
constant here and the simulator evaluates the functional logic on every
shift.

The release build (run 033) ran the check on its own netlist, which has no
full adders (run 032). Every pin again saw two edges one period apart, and
no compared bit differed. There 1,494 core, 1,386 channel and 87 register
flops changed between load and unload.

Negative test
-------------

``bad_inputs.py one-pulse`` ANDs the enable of ``u_core_occ``'s pulse gate
with bit 0 of its wait counter, which toggles every cycle, so that only one
of the two pulses passes. The check fails on that netlist for both reasons::

  core       1.00  13071     20        0      -         -     1560     15590    1101  FAIL
    core: 13091 clock pins: capture gave 1 of 2 edges (first u_allocator.grant_port[0]$_DFF_P_/CLK)
    core: chain 1: 805 flops differ from the reference capture, first u_crossbar.gen_slice[3].slice_word[45]$_DFF_P_

The ``chan`` and ``reg`` rows still pass. ``checks-negative`` requires the
first of these messages.

Not covered
-----------

- Timing of the capture paths. The simulation has no delays, so the
  at-speed paths are only shown to be clocked twice. Their timing is in the
  capture mode of sign-off.
- All three domains capturing together, and more than one capture per
  load.
- The macros' contents and the first stages of the synchronizers, which are
  not scanned and start at 0 in the two-state simulation.
- Unknown values, reset, and any input other than the clocks and the scan
  ports.
- Whether the netlist's capture equals the RTL's. The reference run uses the
  same netlist, and equivalence covers that step.
- The other domains' chains beyond the first 2,179 words in the core run and
  340 in the reg run.
