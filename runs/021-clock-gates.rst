021 and 022 Clock gates for idle power
======================================

The project's idle-power check failed on the layout of run 013: 19.8% of
full-load standard-cell power at TT (8.6 of 43.5 mW), against the limit of
15%. A per-instance power report of the idle window (OpenROAD's
``report_power -instances`` on that layout, with the window's dump) gave
the consumers behind the figure. The macros are left out of the ratio.

.. list-table::
   :header-rows: 1

   * - Idle consumer, run 013 layout
     - mW
   * - leaf clock buffers (register and macro trees)
     - 3.0
   * - ``u_buffer*.rd_word``, read-data registers (1,280 flops)
     - 1.24
   * - ``u_ingress*.entry_line``, entry addresses (372 flops)
     - 0.45
   * - ``u_egress*.select*``, mask copies (248 flops)
     - 0.24
   * - ``u_ingress*.bq_ready`` (192 flops)
     - 0.23
   * - ``u_egress*.stall_count`` and its Gray copy (256 flops)
     - 0.25
   * - other flops outside the unit clock gates
     - about 2.4

Each flop on a running clock costs about 1 uW at TT in idle, whatever its
data do, and its leaf buffers come on top.

021: clock gates inferred by synthesis
--------------------------------------

Synthesis was first asked to turn register enables of 8 bits or more into
``ICGx2`` gates (395 gates for 4,728 bits, 55,074 cells), with the gates'
test enable joined to ``scan_en`` after the floorplan. It gated the
read-data and entry-address registers, but kept the multiplexers of 7,388
bits whose enables it took as late or untimed, among them the mask copies
and the stall counters. On the routed layout:

- setup +17.6 ps at SS, hold +5.1 ps at FF (flow's extraction);
- clock insertion 328.6 ps (``chan_clk``), skew 67.1 ps (``core_clk``);
- idle power 15.5% (6.6 of 42.5 mW): still over the limit.

Sign-off's ``rtl`` and ``equiv`` checks passed that netlist, but the
project's own equivalence step did not: with ``clock_gates: as_enables``
and synthesis's hints (first its stages, then the folder that
``write_hints`` gives), the checker gave no answer within 3,600 s, naming
256 clock gates among 408 registers without a partner. Since the step runs
in CI on the placed netlist, inferred gates were dropped.

022: clock gates in the RTL
---------------------------

The two largest consumers that synthesis had gated, and the two that it
had not, got gates of the RTL's own kind (``wdd_clock_gate``, test enable
on ``test_mode``), 16 in all. This is a change after the RTL freeze, made
for the idle-power report above:

- ``u_buffer*.u_read_gate``: the read-data register, enabled by
  ``macro_valid``; the buffer gains a ``test_mode`` input;
- ``u_ingress*.u_entry_gate``: the entry-address fields, enabled by
  ``aw_valid``;
- ``u_egress*.u_mask_gate``: the mask copy, enabled by a load or the channel
  reset;
- ``u_egress*.u_stall_gate``: the stall counter and its Gray copy, enabled
  by a stall or the channel reset. The saturating increment is now written
  as a choice between the count and the count plus one; written as a sum
  with the comparison folded in, synthesis built it as a ripple chain of
  OR gates that missed the clock by 43 ps in its estimate.

All eleven bench runs passed on the new RTL, and the project's equivalence
step proved the synthesized netlist equal to it (61,480 cells, clock met by
2 ps in synthesis's estimate). On the routed layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 013
     - Run 022
   * - setup at SS / hold at FF, flow's extraction (ps)
     - +25.5 / +7.1
     - +33.8 / +1.8
   * - global-route overflow, derated / real
     - 60 / 0
     - 62 / 0
   * - router violations
     - 0
     - 0
   * - cells after the ECO
     - 74,489
     - 74,674
   * - utilization after detailed placement
     - 58.1%
     - 58.3%
   * - clock insertion, worst domain (limit 350 ps)
     - 293.8 ps (``chan_clk``)
     - 279.3 ps (``core_clk``)
   * - clock skew, worst domain (limit 80 ps)
     - 63.3 ps (``core_clk``)
     - 70.2 ps (``core_clk``)
   * - SLVT share (limit 25%)
     - 2.3%
     - 2.3%
   * - idle to full power at TT (limit 15%)
     - 19.8% (8.6 of 43.5 mW)
     - 13.5% (5.6 of 41.5 mW)
   * - four-state reset check, scan shift
     - pass, 8 of 8
     - pass, 8 of 8

The hold figure of the flow is thin at 1.8 ps. Sign-off's own slack check
on this layout is recorded in runs/023.
