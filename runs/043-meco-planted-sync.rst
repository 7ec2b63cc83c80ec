043 Metal-only ECO rehearsal 3: a planted two-flop synchronizer
================================================================

A planted change, never shipped (``flow/meco/rtl/planted_sync.patch``):
egress 0's ``masks_valid`` (``chan_clk``) is read by the register block
through a two-flop synchronizer on ``reg_clk`` as ``HASH_STATUS`` bit 1.
``make meco meco-synth meco-leaves meco-signoff meco-chains meco-checks
MECO_PATCH=flow/meco/patches/planted_sync.json MECO_CHECKS="scan
capture"``, sign-off ``--out build/signoff/meco_planted_sync``; the patch
carries its own ``[[crossing]]`` entry, which the generated configuration
``signoff/meco_planted_sync.toml`` takes.

Both stages are spare scan flops on the leaf of
``u_csr.u_error_flag_sync.sync_stage2[0]``, a register-domain leaf. The
first stage (``spare_c015_SDFF_0``) stays off every chain with scan enable
and scan input on its tie-low cell; the second (``spare_c007_SDFF_1``)
joined chain 7 after ``u_csr.u_error_flag_sync.sync_stage2[0]``. An
``INV`` and an ``AO22`` put it on the status read; the ``AO22``'s fourth
input takes the cluster's tie-high cell.

Results
-------

- Spares used: 4 (``SDFF`` 2, ``INV``, ``AO22``). No cell added, removed,
  resized or moved; sign-off counts 14 nets rerouted; the leaf
  ``clknet_leaf_4__015515_`` kept its wiring and gained two branches.
- Masks changed: M1 to M7 and V1 to V6 (13). Base layers and V7, M8, V8, M9
  unchanged.
- Sign-off: the crossing check passed (14 of 14 items, the new synchronizer
  among them), and frozen, equivalence against the synthesized patched RTL,
  structure, placement, routing, parasitics, corners, slack, clocks,
  electrical, DRC and LVS passed (13 of 13 checks).
- The project's chain check on the patched layout: 8 chains of one domain
  each, chain 7 at 341 flops, no scan flop outside a chain but the unused
  spares and the first stage. Scan shift 8 of 8 and capture 3 of 3.
- Leaf arrivals at its 25 other sinks: SS mean 252.1 to 254.4 ps, largest
  change 2.5 ps; FF 159.2 to 160.4 ps, largest 1.4 ps. Worst slacks changed
  by 0.7 ps at most (func SS hold +33.6 to +34.4 ps; func FF hold +6.4 to
  +6.5 ps).
