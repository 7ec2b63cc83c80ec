# Longyan-WDD

Longyan-WDD is the HBM3 write data distributor of the training accelerator, one
instance per four pseudo-channels. It takes 64-byte line writes on four AXI4
write ports (`in0_` to `in3_`, 256-bit data, two-beat bursts), hashes each
line to a pseudo-channel with a programmable XOR fold, holds it in a
three-line lookaside window per port (`LOOKASIDE_DEPTH` 3; two lines in
releases 1.1 to 2.1), and moves one 32-byte beat per channel and cycle
through a 4x4 crossbar into four 128-beat buffers, each built from five
two-clock 128x64 register-file macros. The buffers are read on the channel
clock and sent over credit links (`pc0_` to `pc3_`). An AXI4-Lite slave on
the register clock (half the core clock) sets the hash masks and credit
limits and reads stall counters. Each of the three domains has an on-chip
clock controller for scan shift and at-speed capture. The block is one flat
level, `wdd`, in the ASAP7 kit.

The block comes in two speed grades of the same RTL, each with its own
layout and sign-off configuration. The standard grade (release 1.5,
`signoff/wdd.toml`) runs the core at 1.0 GHz, the channel at 800 MHz and the
registers at 500 MHz. The HS grade (release 2.2, `signoff/wdd_hs.toml`) runs
them at 1.25 GHz, 1.0 GHz (an 8.0 Gb/s channel) and 625 MHz. `make ...
GRADE=hs` builds the HS grade in folders of its own (`build/synth-hs`,
`build/pnr-hs` and so on); without `GRADE` every target builds the standard
grade. Earlier releases are rebuilt from their own commits, as their
sections below say.

## Releases 1.5 (standard) and 2.2 (HS): register writes, reset handshakes and near-empty isolation

![Release 1.5 layout, run 053](doc/images/wdd_1_5_layout.png)

![Release 2.2 (HS) layout, run 055](doc/images/wdd_hs_2_2_layout.png)

**Release 1.5 is commit 173857a, and it is signed
off. Release 2.2 is the same commit and passes sign-off at the release
bars; its hand-off model check fails on one pessimistic hold arc, so its
hand-off set is not declared complete.** The release builds ran `make
release` (run 056, `runs/056-release-1.5.rst`) and `make release GRADE=hs`
(run 057, `runs/057-release-2.2.rst`), each on a clean clone of 173857a
with an empty `build/` link and an empty `HOME`, and ended in `SIGNOFF PASS
wdd: 29 passed` and `SIGNOFF PASS wdd_hs: 29 passed` in all three modes at
SS, TT and FF, the record checks against runs 053 and 055 included. In the
same builds the rebuilt layouts equal `tapeout-1.5/` (359,414 instances)
and `tapeout-hs-2.2/` (354,080) in every instance and all 47 layers, and
every project check, the hand-off sets, the SDC checks (88 rows each) and
the MTBF checks pass. The model check passes all six pairs of release 1.5.
For release 2.2 it fails one arc: the model asks 158.30 ps of hold at
`in0_awvalid` (falling, SS) where flat timing gives 155.17 ps, 3.13 ps
pessimistic against the check's 1.5 ps (integration notes, section Model
and constraint checks). Runs 059 and 060 repeated both release builds on a
clean clone of 832cba0, which changes documents, a comment and the reset
bench and lists that miss in `signoff/pending`, with the same results.

Releases 1.5 and 2.2 are new layouts of a changed RTL by the main flow, on a
new outline. The changes:

- **Register writes never wait for a hash change that needs a limit
  write.** A hash-select write that finds a change pending is held, with its
  response, only while the last credit limit written to each channel since
  the last register reset, and since the block saw the end of the last
  channel reset, is other than 0. Otherwise it is answered at once, the select reads
  back its new value, and its change follows the pending one with AW held
  off until it has ended. At power-up with no limit written, and in the
  recovery after a channel reset, the earlier RTL held the write slave's only
  slot and the limit write that the change needed was never taken
  (interface specification, section Hash change; design review, row U1).
- **Handshake outputs fall at a reset's assertion.** `awready`, `wready`,
  `bvalid`, `pcN_valid` and the `csr_` readies and valids are each ANDed with
  their domain's reset pin (open in test mode), so they are 0 from the
  assertion on, not from the next edge (interface specification, section
  Resets; row U2).
- **`LOOKASIDE_DEPTH` 3.** The locked testbench's near-empty isolation now
  streams sequential lines from each port's own base, and depth 2 gives 860
  (850 at HS) against 900. Three entries give 990 at both grades (plan,
  section Lookaside depth; row U3).
- **Outline.** Depth 3 adds about 10,000 cells, so the outline is derived
  again at 54% and 1.5:1: core 209.088 x 139.860 um, die 213.408 x 144.180
  um (30,769 um2, cap 30,900; row U4). Pins keep their edges, layers and
  order, with the slices wider.
- **Synchronizers.** The flow places the SLVT first stages of the 24
  synchronizers into `core_clk` and `chan_clk` from the scan stage on (the
  list of releases 1.4 and 2.1), so no threshold-swap ECO is needed. At HS
  the second stage of each reset synchronizer with an SLVT first stage
  shares the first stage's clock leaf and takes no hold cell (run 053).

New tests, each failing on the earlier RTL: `select_hold` and
`select_hold_reset` in the control bench, `reset_edge` in the reset bench
and `near_empty` in the function bench, with planted faults for each
(`doc/verification.rst`). The interface specification, plan, integration
notes, Throughput model and verification document give what is true of
this RTL, and the plan, interface and integration notes take fourteen
further rules that were left open.

| Figure | Release 1.5 (runs 053, 056) | Release 2.2, HS (runs 055, 057) |
|---|---|---|
| Sign-off | PASS, 28 (record 053); 29 (release builds 054, 056) | PASS, 28 (record 055); 29 (release build 057) |
| Setup func and capture, SS / TT / FF | +48.7 / +188.7 / +249.9 ps | +33.3 / +138.6 / +188.2 ps |
| Hold func and capture, SS / TT / FF | +20.0 / +13.9 / +3.8 ps | +20.9 / +14.2 / +7.7 ps |
| Setup / hold shift, FF | +657.7 / +5.7 ps | +451.3 (SS) / +7.7 ps |
| Synthesized cells | 61,243 | 62,007 |
| Placed standard cells, RVT / LVT / SLVT | 75,105: 69,300 / 3,059 / 2,746 (3.7% SLVT) | 77,994 (8.2% SLVT, 6,431) |
| Utilization at the start / final without and with spares | 54.00% / 57.43% / 58.02% | 54.34% / 58.20% / 58.85% |
| Cell area, wire | 11,350 um2, 636,659 um | 11,591 um2, 660,710 um |
| Insertion SS, core / chan / reg | 276.1 / 277.0 / 251.6 ps | 274.6 / 330.1 / 261.2 ps |
| Skew SS, core / chan / reg | 63.5 / 50.3 / 20.9 ps | 61.9 / 67.3 / 23.3 ps |
| Power on the workload, TT; idle to full | 187.04 mW; 11.4% | 234.49 mW; 11.3% |
| Static drop, worst rail | 1.87% (VSS) | 2.00% (VSS) |
| Instance MTBF at SS | 1.26 x 10^16 years | 2.29 x 10^10 years (reset synchronizers, 708.4 ps settling) |
| Spares | 1,370 in 67 clusters, 0 faults | 1,549, 0 faults |

Open in releases 1.5 and 2.2, each with its reason:

- Release 2.2's model check fails on the one hold arc above. The model
  writer treats two inputs of one AO221 (`_092653_`), reached from
  `in0_awvalid` 40 ps apart and in opposite directions, as switching
  together and shortens the early delay by about 5 ps at
  `u_ingress0.entry_older[2][1]`. Turning that off in the writer makes
  another arc optimistic, so the arc stays a listed miss, in
  `signoff/pending` as `model_check_hs` (integration notes, section Model
  and constraint checks; `tools/README.rst`).
- Sign-off's whole run takes about 100 minutes a grade, most of it the
  exceptions check's audits of the three modes, which it runs two at a
  time (run 056: func 39, capture 37 and shift 32 minutes). CI's time
  lies around the 20-minute target and depends on the machine: 1,719 s on
  the landing of 18f414f and 1,340 s on a clean clone of 235c83d, but
  1,092 s on the landing of 234b942 and 968 s on a clean clone of c8b35d6,
  alone on the machine (12 of 12 steps). The early sign-off is the long
  step (1,242 s of the 1,340, 897 s of the 968), and 1,037 s of the 1,242
  are the audit of the shift mode, against 260 and 276 s for func and
  capture. Trial run 061 clocked the functional ports by `scan_clk` in
  shift in place of their four exceptions, which cut that audit to about
  4 minutes, but the model check then failed a shift setup arc at
  `csr_rready` (3.42 ps pessimistic) and sign-off failed shift output
  setup from the reset pins (-3.34 ns to `in3_bvalid`), so the
  constraints stay as released.
- At the release bars sign-off counts only the locked bench for mutants, so
  its mutants 18 and 94 of the register slave survive in runs 056 and 057
  (the bars still pass). With the project benches both are caught
  (`select_hold` and `reg_then_core`, run 058); 24, 90 and 105 still
  survive there. Control mutant 3 and function mutant 2 of the project's
  own mutant runs still survive, as before.

## Releases 2.1 (HS) and 1.4 (standard): synchronizer reliability

![Release 2.1 (HS): the 107 swapped first stages in red over the routed die, run 049](doc/images/wdd_hs_2_1_swap.png)

**Releases 2.1 and 1.4 are commit 8a0e3d9, and both are signed off.** Their
release builds ran `make release ECO=swap GRADE=hs` (run 050,
`runs/050-release-2.1.rst`) and `make release ECO=swap` (run 051,
`runs/051-release-1.4.rst`), each on a clean clone of that commit with an
empty `build/` link and an empty `HOME`, and ended in `SIGNOFF PASS
wdd_hs_2_1: 30 passed` and `SIGNOFF PASS wdd_1_4: 30 passed` in all three
modes at SS, TT and FF, the record check against run 049 included. Beside
sign-off, in the same builds: the main flow's layout equal to `tapeout-hs/`
and `tapeout/`, the swapped layouts equal to `tapeout-hs-2.1/` (325,805
instances) and `tapeout-1.4/` (328,433 instances) in every instance and all
47 GDS layers, every project check at the grade, the MTBF check, and the
hand-off sets (`build/handoff-hs-2.1`, `build/handoff-1.4`) with their SDC
check (88 rows within tolerance) and model check, all passing. Later
commits are documents, CI's list of unit tests and a picture script; none
changes what the release build writes.

The interface specification now requires the synchronizers of one
instance together to reach 10^9 years at SS (section Synchronizer
reliability). Measured from the kit's extracted cell netlists in the
circuit simulator (`make char`, `char/tau_table.csv`), the released RVT
flops resolve slowly at SS (DFFHQNx1 master tau 22.2 ps and slave 19.5 ps,
SLVT 11.1 and 9.3 ps), and releases 2.0 and 1.3 reach only 0.0047 and 65.2
years an instance. Each die therefore gets a threshold swap of the first
stage of the 24 synchronizers into `core_clk` and `chan_clk` (107 flops to
SLVT, same footprint and pins, every wire kept) as an ECO on its taped-out
layout: `make swap ECO=swap` at that commit (with `GRADE=hs` for 2.1). No RTL, port, pin,
latency or reset sequence changed, and no stage was added. LVT was tried on
trial dies too: it misses at HS (1.65 x 10^7 years) and would meet the
standard grade (5.08 x 10^13 years), which keeps SLVT for the reasons in
the plan (section Synchronizer reliability: releases 2.1 and 1.4).

Per crossing, from the MTBF check (`make mtbf-check`) on sign-off's own
parasitics of the released layouts (a `--only slack` run of each, run 049) and of
the swapped dies (run 049; runs 050 and 051 gave the same reports). Every
synchronizer has two stages; Bits are the bit indices of a bus; the
`reset_release` row is the three reset synchronizers at one release per
microsecond each, of which the `reg_clk` one keeps its RVT flops. HS, 2.0
against 2.1:

| Crossing | Instances | Bits | Stages | Settling SS, 2.0 / 2.1 (ps) | MTBF SS, 2.0 / 2.1 (years) | MTBF TT, 2.0 / 2.1 (years) |
|---|---|---|---|---|---|---|
| `read_pointer` | 4 | 0-7 | 2 | 619.5 / 659.0 | 0.0108 / 2.89e+12 | 1.28e+08 / 2.59e+29 |
| `write_pointer` | 4 | 0-7 | 2 | 811.0 / 849.6 | 64.8 / 8.77e+19 | 1.77e+14 / 6.27e+40 |
| `channel_reset_seen` | 4 | 2 | 2 | 664.2 / 702.6 | 16.4 / 2.45e+16 | 2.14e+11 / 2.03e+33 |
| `channel_state` | 4 | 0-1 | 2 | 664.0 / 701.5 | 0.0171 / 2.5e+13 | 2.17e+08 / 1.98e+30 |
| `core_reset_seen` | 4 | 2 | 2 | 856.5 / 893.7 | 1.4e+05 / 1.21e+24 | 4.76e+17 / 1.07e+45 |
| `core_state` | 4 | 0-1 | 2 | 856.9 / 893.8 | 127 / 1.16e+21 | 4.38e+14 / 1.07e+42 |
| `egress_load_request` | 4 | 2 | 2 | 848.9 / 887.7 | 167 / 1.21e+21 | 6.13e+14 / 1.28e+42 |
| `egress_register_request` | 4 | 0-1 | 2 | 861.2 / 897.5 | 248 / 2.28e+21 | 8.56e+14 / 2.01e+42 |
| `load_acknowledge` | 1 | 0-3 | 2 | 648.3 / 690.7 | 0.0201 / 2.19e+13 | 2.39e+08 / 1.53e+30 |
| `hash_channel_reset_seen` | 1 | 0 | 2 | 666.2 / 704.2 | 64.3 / 9.19e+16 | 8.64e+11 / 7.73e+33 |
| `limit_acknowledge` | 1 | 0-3 | 2 | 1450.1 / 1450.1 | 1.78e+14 / 1.78e+14 | 1.7e+34 / 1.7e+34 |
| `error_acknowledge` | 1 | 0-3 | 2 | 1439.8 / 1439.8 | 1.4e+14 / 1.4e+14 | 1.29e+34 / 1.29e+34 |
| `error_flag` | 1 | 0-3 | 2 | 1465.2 / 1465.2 | 3.24e+14 / 3.24e+14 | 3.31e+34 / 3.31e+34 |
| `stall_count` | 1 | 0-127 | 2 | 1448.0 / 1448.0 | 1.61e+14 / 1.61e+14 | 1.52e+34 / 1.52e+34 |
| `scan_enable` | 3 | 0 | 2 | 689.6 / 689.6 | inf / inf | inf / inf |
| `reset_release` | 3 | 0 | 2 | 658.0 / 700.7 | 0.0894 / 1.46e+10 | 2.34e+08 / 1.8e+24 |
| Instance total | | | | | 0.00472 / 1.45e+10 | 4.79e+07 / 1.8e+24 |

Standard grade, 1.3 against 1.4:

| Crossing | Instances | Bits | Stages | Settling SS, 1.3 / 1.4 (ps) | MTBF SS, 1.3 / 1.4 (years) | MTBF TT, 1.3 / 1.4 (years) |
|---|---|---|---|---|---|---|
| `read_pointer` | 4 | 0-7 | 2 | 850.9 / 888.8 | 291 / 2.28e+21 | 1.02e+15 / 2.23e+42 |
| `write_pointer` | 4 | 0-7 | 2 | 1099.8 / 1137.8 | 2.18e+07 / 1.15e+31 | 9.58e+22 / 1.77e+57 |
| `channel_reset_seen` | 4 | 2 | 2 | 862.7 / 900.7 | 1.77e+05 / 2.05e+24 | 6.69e+17 / 2.27e+45 |
| `channel_state` | 4 | 0-1 | 2 | 858.0 / 896.4 | 176 / 1.73e+21 | 6.62e+14 / 1.94e+42 |
| `core_reset_seen` | 4 | 2 | 2 | 1105.7 / 1142.6 | 1.45e+10 / 1.07e+34 | 6.4e+25 / 1.54e+60 |
| `core_state` | 4 | 0-1 | 2 | 1100.9 / 1138.8 | 1.55e+07 / 1.13e+31 | 6.79e+22 / 1.69e+57 |
| `egress_load_request` | 4 | 2 | 2 | 1097.7 / 1139.2 | 2.2e+07 / 1.48e+31 | 9.36e+22 / 2.05e+57 |
| `egress_register_request` | 4 | 0-1 | 2 | 1085.7 / 1126.3 | 2.33e+07 / 1.25e+31 | 1.06e+23 / 2.08e+57 |
| `load_acknowledge` | 1 | 0-3 | 2 | 834.6 / 873.6 | 209 / 9.56e+20 | 6.14e+14 / 6.33e+41 |
| `hash_channel_reset_seen` | 1 | 0 | 2 | 868.9 / 906.7 | 7.58e+05 / 1.01e+25 | 2.96e+18 / 1.16e+46 |
| `limit_acknowledge` | 1 | 0-3 | 2 | 1861.7 / 1861.7 | 3.2e+22 / 3.2e+22 | 2.95e+47 / 2.95e+47 |
| `error_acknowledge` | 1 | 0-3 | 2 | 1842.4 / 1842.4 | 1.95e+22 / 1.95e+22 | 1.71e+47 / 1.71e+47 |
| `error_flag` | 1 | 0-3 | 2 | 1853.2 / 1853.2 | 2.23e+22 / 2.23e+22 | 1.96e+47 / 1.96e+47 |
| `stall_count` | 1 | 0-127 | 2 | 1837.7 / 1837.7 | 1.24e+22 / 1.24e+22 | 1.02e+47 / 1.02e+47 |
| `scan_enable` | 3 | 0 | 2 | 887.4 / 887.4 | inf / inf | inf / inf |
| `reset_release` | 3 | 0 | 2 | 884.3 / 920.6 | 699 / 1.88e+17 | 5.25e+14 / 9.62e+34 |
| Instance total | | | | | 65.2 / 1.88e+17 | 1.66e+14 / 9.62e+34 |

The weakest crossing is the `u_buffer` read pointers into `core_clk` at HS
before (0.0108 years) and the reset synchronizers after (1.46 x 10^10
years); in the standard grade the channel state into `core_clk` before
(176 years) and the reset synchronizers after (1.88 x 10^17 years).

| Figure | 2.0 (run 047) | 2.1, HS (runs 049, 050) | 1.3 (run 040) | 1.4 (runs 049, 051) |
|---|---|---|---|---|
| Sign-off | PASS, 29 | PASS, 30 (release build) | PASS | PASS, 30 (release build) |
| Setup SS / TT / FF | +25.9 / +132.7 / +186.7 ps | +26.8 / +133.7 / +186.8 ps | +46.5 / +181.1 / +247.1 ps | +47.0 / +181.2 / +247.0 ps |
| Hold SS / TT / FF | +26.4 / +15.1 / +9.4 ps | +13.3 / +8.1 / +2.6 ps | +22.9 / +15.6 / +5.6 ps | +15.5 / +9.7 / +4.2 ps |
| Power on the workload, TT | 236.2 mW | 236.26 mW | 188.7 mW | 188.72 mW |
| Cells RVT / LVT / SLVT | 60,228 / 3,631 / 2,145 | 60,121 / 3,631 / 2,252 | 59,993 / 2,874 / 1,731 | 59,886 / 2,874 / 1,838 |
| SLVT share | 3.2% | 3.4% | 2.7% | 2.8% |
| Insertion SS, core / chan / reg | 258.7 / 291.0 / 251.3 ps | the same | 275.9 / 264.4 / 262.0 ps | the same |
| Skew SS, core / chan / reg | 50.5 / 37.9 / 19.9 ps | the same | 58.1 / 46.7 / 23.0 ps | the same |
| Idle ratio | 11.1% | 11.1% | 12.2% | 12.2% |
| Worst settling into `core_clk` | 619.5 ps | 659.0 ps | 834.6 ps | 873.6 ps |
| Instance MTBF at SS | 0.0047 y | 1.45e10 y | 65.2 y | 1.88e17 y |

The swap costs hold: the worst FF hold is now a reset synchronizer's stage
pair, whose SLVT first stage launches earlier (`chan_clk` at HS, `core_clk`
in the standard grade). The MTBF figures rest on a tau table whose every
cell misses its calibration bound of 5% (+5.6% to +7.9% against the kit's
SS Liberty), which the table records; the decks are slower than the
Liberty, and the schematics without parasitics far faster (40% to 49%), so
the rest lies in the compact model. The 2.1 die keeps the requirement with
every tau up to 5% higher than measured and misses it at 7% higher (4.99 x
10^8 years, `make mtbf-sensitivity`); the 1.4 die keeps it at 7% higher
(2.25 x 10^15 years). Details in
`runs/049-synchronizer-mtbf.rst`, the plan (section Synchronizer
reliability: releases 2.1 and 1.4), the integration notes (section
Synchronizer reliability) and the design review (rows T1 to T4).

Releases 2.0 and 1.3 are rebuilt at commit 8a0e3d9 by `make release
GRADE=hs` and `make release` (no `ECO`): the release builds of 2.1 and 1.4
built the main flow's layout of each grade first and found it equal to
`tapeout-hs/` and `tapeout/`; a whole release build without `ECO` was not
run at that commit. Older releases are rebuilt as the sections below say.

## Release 2.0, speed grade HS

![Release 2.0 (HS) layout, run 047](doc/images/wdd_hs_layout.png)

**Release 2.0 is commit ad9f00c, and it is signed off.** Its release build
(run 048, `runs/048-release-build.rst`) ran `make release GRADE=hs` on a
clean clone of that commit with an empty `build/` link and an empty `HOME`,
and ended in `SIGNOFF PASS wdd_hs` in all three modes at SS, TT and FF (29
passed, record check against run 047 passed), with the comparison against
the HS taped-out record (equal in all 325,805 instances and 47 GDS layers),
the project's checks at the grade, the HS hand-off set, the SDC check and
the model check beside it, all passing. In the same clone the standard
grade's build equalled release 1.3's taped-out record. The record in
`runs/signoff.csv` is that of run 047 for `wdd_hs`, beside run 040's for
`wdd`. Later commits are documents, the directed reset runs at the grade's core
period and a comment in the ECO stage; none changes what the build writes.

Release 2.0 lays out the head's RTL, unchanged, at 0.8, 1.0 and 1.6 ns with
release 1.3's floorplan, outline, pins and pin order, power grid, clock plan,
chains and spare plan (with SLVT copies of the commonest types added). The
threshold plan is LVT where RVT misses and SLVT only where a path needs it,
within 25% of all cells with the clock cells counted. Synthesis maps the HS
netlist for speed, since at its default goal it took 0.8 ns to be out of
reach and the placed netlist missed `core_clk` by 73.9 ps (trial run 046,
`runs/046-hs-trial.rst`). With the speed goal every domain met at
placement, and the layout needed no RTL change, so no level parameter was
added. The ECO stage repairs the HS grade's hold up to 6 ps, because
sign-off read one port path 4.6 ps worse than the stage's own extraction.
What is taped out is recorded in `tapeout-hs/`, apart from release 1.3's
`tapeout/`. Figures below are from the record run 047
(`runs/047-hs-layout.rst`), with slack as the worst over the path groups.

| Figure | Release 1.3 (run 040) | Release 2.0, HS (run 047) |
|---|---|---|
| Clocks core / chan / reg / scan | 1.0 / 1.25 / 2.0 / 10 ns | 0.8 / 1.0 / 1.6 / 10 ns |
| Synthesized cells | 51,805 | 52,236 |
| Placed standard cells | 64,598 | 66,004 |
| RVT / LVT / SLVT | 59,993 / 2,874 / 1,731 (2.7% SLVT) | 60,228 / 3,631 / 2,145 (3.2% SLVT) |
| Utilization at the start / final without and with spares | 54.01% / 57.4% / 58.0% | 54.23% / 57.8% / 58.5% |
| Cell area | 9,579.3 um2 | 9,707.8 um2 |
| Wire | 555,024 um | 566,063 um |
| Setup func and capture, SS / TT / FF | +46.5 / +181.1 / +247.1 ps | +25.9 / +132.7 / +186.7 ps |
| Hold func and capture, SS / TT / FF | +22.9 / +15.6 / +5.6 ps | +26.4 / +15.1 / +9.4 ps |
| Setup shift, SS / TT / FF | +359.3 / +561.0 / +668.3 ps | +174.2 / +369.0 / +472.8 ps |
| Hold shift, SS / TT / FF | +32.0 / +18.5 / +6.3 ps | +26.4 / +15.1 / +9.4 ps |
| Setup SS, core / chan / reg | +46.5 / +261.1 / +402.5 ps | +25.9 / +222.6 / +284.7 ps |
| Hold FF, core / chan / reg | +6.3 / +8.6 / +5.6 ps | +9.4 / +13.8 / +13.2 ps |
| Insertion SS, core / chan / reg | 275.9 / 264.4 / 262.0 ps | 258.7 / 291.0 / 251.3 ps |
| Skew SS, core / chan / reg | 58.1 / 46.7 / 23.0 ps | 50.5 / 37.9 / 19.9 ps |
| Mean arrival SS, core / chan / reg | 240.9 / 237.0 / 241.0 ps | 230.3 / 264.2 / 232.7 ps |
| Power on the workload, TT | 188.7 mW | 236.2 mW |
| Leakage, TT | 2.62 mW | 2.63 mW |
| Idle to full | 12.2% | 11.1% |
| Static drop, VDD | 2.31% | 2.82% |
| Hold delay cells: macro / scan / data (from ports) / total | 1,190 / 119 / 1,860 (1,254) / 3,169 | 1,419 / 281 / 2,360 (1,427) / 4,060 |

What limits the grade now is `core_clk`: its worst path is an ingress
port's beat acceptance, `in0_wvalid` into the window's `wready` decision
within the 360 ps input budget (+25.9 ps). `chan_clk` is limited by the
egress stall counter's increment into its Gray code (+222.6 ps) and
`reg_clk` by the register read mux with the stall counter's Gray decode
(+284.7 ps). The HS layout, timed by sign-off's timing group against the
standard grade's limits (`--only timing`, its own `--out`), passed all
eight timing checks with setup +135.9 ps and hold +9.4 ps, and its power
and drop checks at the standard clocks passed too (189.1 mW, 2.22%), so one
die serves both grades in timing, power and drop. The other check groups
were not run against the standard configuration on it.

Hold delay cells rose to 4,060: 3,532 before the ECO stage, where faster
data cells shortened short paths into the macros, the scan inputs and
between registers, and 528 more from the ECO's 6 ps hold target. The
capture window of the tester is now 13 `reg_clk` periods in both grades,
26 ns standard and 20.8 ns HS (design review H1); the 20 ns that release
1.3's hand-off gave was too short, and its interface specification and
integration notes are corrected here with no layout change.

Releases 1.0 to 1.3 are rebuilt as follows. Release 1.3 is commit 40b74f7.
At this commit the standard grade (no `GRADE`) still builds exactly the
layout that `tapeout/` records, because the constraints, synthesis and flow
take the standard periods and settings by default: in the clean clone of
run 048, `make synth`, `make layout` and `make tapeout-check` gave equal
instances and layers, with `final.def` byte for byte run 040's. A whole
standard-grade `make release` was not run at this commit; release 1.3's own
release build is run 045. Releases 1.2 (808cae4), 1.1 (fb6de23) and 1.0 (a326368) are rebuilt
from their own commits, as the release 1.3 section shows.

Open in release 2.0, each with its reason:

- The synchronizers' MTBF rests on an assumed tau (15 ps) and T0, since the
  kit's Liberty has no metastability data. The weakest crossing, the read
  pointers into `core_clk` at HS, gives about 15,000 years there and falls
  under 1,000 years if tau exceeds 16 ps (`doc/plan.rst`, Speed grade HS).
- Hold delay cells are 4,060 against release 1.3's 3,169. The ECO's 6 ps
  hold target added 528 of them to cover one port path that sign-off read
  4.6 ps worse than the flow; a fix aimed only at the port paths into the
  late ingress leaf was not tried.
- The metal-only ECO stage and its rehearsals are for the standard grade
  (their base is release 1.1's RTL at the standard clocks), and its mapper
  does not yet fall back to the new SLVT spare copies. No HS rehearsal was
  run.
- `make directed` (W behind AW, latency) runs at the standard periods
  only; its benches count in core cycles and no RTL changed. `make
  directed-reset GRADE=hs` passed its three runs at 0.8 ns (8,041, 7,729
  and 33,460 beats checked, none wrong), and inside sign-off of `wdd_hs`
  the reset, function and control benches ran at 0.8 ns for coverage and
  mutants.
- The HS die was judged against the standard grade's configuration only by
  sign-off's timing group and its power and drop checks (all passed); the
  function, logic, layout and deck groups were not rerun for it.
- Carried from release 1.3: random-address drain and isolation 847 and 640,
  W trailing AW, the cycle model's 989, two-state directed reset runs,
  `rumur` outside CI, and mutants at the release bars (26 of 30 and 17 of
  20 by the locked bench alone, at both grades).

## Release 1.3, standard grade

![Release 1.3 layout, run 040](doc/images/wdd_layout.png)

**Release 1.3 is commit 40b74f7, and it is signed off.** Its release build
(run 045, `runs/045-release-build.rst`) ran `make release` on a clean clone
of that commit with an empty `build/` link and an empty `HOME`, and ended in
`SIGNOFF PASS` in all three modes at SS, TT and FF (29 passed, record check
against run 040 passed), with the comparison against the taped-out record
(equal in all 328,433 instances and 47 GDS layers), the project's checks,
the hand-off set, the SDC check and the model check beside it, all passing.
The record in `runs/signoff.csv` is that of run 040 on the same layout.

Release 1.3 is a new layout of release 1.2's RTL (no RTL change) by the main
flow, with spare cells, so that a fix after tape-out can be made in metal
and via masks alone; release 1.2's fix needed 126 new cells and changed
every mask. The spare plan (`doc/spares.rst`) puts 65 clusters on a grid
and at the control units' registers: 1,345 spares of 19 types (RVT gates at
a middle drive, LVT copies of the commonest, the chains' scan flop and the
kit's asynchronous-reset flop) and 130 tie cells, 171.7 um2, 1.8% of the
standard-cell area. The layout keeps release 1.1's outline, pins and pin
order, power grid, clock plan and eight chains, and routes the clock nets
on M5 to M7, which removed the long clock trunk detours behind release
1.1's rise in hold cells (`runs/040-spare-layout.rst`). What is taped out
is recorded in `tapeout/`: every instance with its master, origin and
orientation and a digest of each GDS layer, which the release build must
equal exactly.

![Spare cells over the routed block, run 040](doc/images/wdd_spares.png)

| Figure | Release 1.2 (run 038) | Release 1.3 (run 040) |
|---|---|---|
| Placed standard cells | 63,553 | 64,598, of them 1,475 spares and ties |
| Spares | none | 1,345 in 65 clusters, 1.82% of cell area |
| Utilization, without / with spares | 57.9% / 57.9% | 57.4% / 58.0% |
| Cell area | 9,435.6 um2 | 9,579.3 um2 |
| Wire | 553,872 um | 555,024 um |
| Worst setup SS / hold FF (func) | +65.6 / +5.9 ps | +46.5 / +5.6 ps |
| Worst hold, shift, FF | +8.4 ps | +6.3 ps |
| Insertion SS, core / chan / reg | 260.9 / 273.8 / 243.7 ps | 275.9 / 264.4 / 262.0 ps |
| Skew SS, core / chan / reg | 53.6 / 48.2 / 19.6 ps | 58.1 / 46.7 / 23.0 ps |
| Mean arrival SS, core / chan / reg | 230.4 / 246.2 / 224.2 ps | 240.9 / 237.0 / 241.0 ps |
| Power on the workload, TT | 188.7 mW | 188.7 mW |
| Idle to full | 12.2% | 12.2% |
| Static drop, VDD | 2.33% | 2.31% |
| Hold delay cells: macro / scan / data (from ports) / total | 1,305 / 156 / 2,397 (1,566) / 3,858 | 1,190 / 119 / 1,860 (1,254) / 3,169 |

The metal-only ECO stage (`make meco MECO_PATCH=...`) first rebuilds its
base and stops unless it equals the base's taped-out record, then puts each
gate of a patch written against the base's nets on the nearest free spare
of its type within 40 um (or an LVT copy, or a decomposition), moves pins
between nets only, and routes only the nets whose pins changed with every
other wire held; a clock leaf keeps its wiring and gains a branch. It was
proved on a base that is release 1.1's RTL laid out by this flow and spare
plan, never shipped (runs 041 to 044):

| Rehearsal | Spares used | Masks changed | Nets rerouted | Worst slack change | Result |
|---|---|---|---|---|---|
| V1's fix at its smallest cut | 10 (AOI21, INV, 8 BUF) | 11 (M1-M6, V1-V5) | 21 | under 0.5 ps | sign-off checks pass, equivalent to the head's RTL; power-up 28 of 28 pass (base fails 27 of 28) |
| Planted register with a synchronous reset | 5 (SDFF, NOR2, AOI21, INV, AND2) | 11 | 15 | shift setup -3.0 ps, hold under 0.4 ps | leaf kept, sinks within 3.8 ps; chain 4 at 2,042; scan and capture pass |
| Planted two-flop synchronizer | 4 (2 SDFF, INV, AO22) | 13 (M1-M7, V1-V6) | 14 | under 0.8 ps | crossing and chain checks pass, first stage off the chains |
| 186 AO22 near the hash-mask control | none | none | none | | stops: no free AO22, LVT copy or decomposition within 40 um |
| Release 1.2's functional ECO, for comparison | 126 cells added, 127 removed | every mask | 457 | | |

Release 1.2 is commit 808cae4 (run 039), release 1.1 is commit fb6de23 (run
037) and release 1.0 is commit a326368 (run 033). Each stays buildable from
its commit:

    git worktree add ../wdd-1.2 808cae4      # fb6de23 for 1.1, a326368 for 1.0
    cd ../wdd-1.2 && ln -s /var/cache/wdd-1.2 build   # any empty folder
    make release RUN="release 1.2 rebuild"

Release 1.2's own steps (`make start`, `start-check`, `functional-eco`,
`eco-clocks`) stay in the tree, but at this commit they run this flow, which
adds spares and routes clocks on M5 to M7, so they no longer give release
1.1's layout or release 1.2's patch: rebuild those from their commits as
above. Release 1.1's RTL with this flow and spare plan is the metal-only
ECO's rehearsal base (`make meco-base`).

Open in release 1.3, each with its reason:

- Hold delay cells are 3,169, below release 1.1's 3,858 and above release
  1.0's 2,692. Clocks on M5 to M7 took the count from 3,729 to 2,818 on one
  placement, but the flow's placement moved with the setting, and on the
  released one the count is 3,169 against 3,043 with M4 allowed. What is
  left is the tree's own spread of leaf arrivals around the mean that the
  port budgets count from; four other flow changes were tried and dropped.
- Some hash-control and egress-credit registers that the placer put in the
  macro channels have spares of a few types only beyond the stage's 40 um
  reach (up to 44 um, and 75 um for the control-only types near egress
  credit). The cone tool's form of V1's fix would need 250 spares, 128 more
  than lie within reach; fixes are cut by hand against the base's nets.
- Release 1.2's functional ECO is no longer the release's layout, and its
  make targets at this commit build on this flow, not on release 1.1's
  layout; release 1.2 is rebuilt from its commit. The patches of the rehearsals were written
  against the base's synthesized netlist and moved onto the routed base by
  signature (`flow/meco/rebase.py`), which a later base must repeat.
- The power-up negative run on the rehearsal base failed its own condition:
  27 of 28 runs fail as they should, but the loaded run with all resets
  released together passed by chance with seed 1.
- The directed reset runs are two-state; the model check needs Debian's
  `rumur`; random-address drain and isolation are 847 and 640 against 1.0's
  902 and 880; W trailing its AW and the cycle model's 989 stay as in
  release 1.2. At a release, sign-off counts the locked bench alone (26 of
  30 and 17 of 20 mutants; 28 and 18 with the extra benches).
- CI (`bash .ci/run` on a clean clone of 75c3d57 with an empty `HOME`)
  passed 7 of 7 steps in 648 s on this machine, its placement step with
  the spares; the protocol model and the rehearsals are outside it.

The RTL was frozen at commit f42331d for release 1.0. Release 1.1 changes
it at commit 222cab5 for the area recovery, and nothing else in the function.
Release 1.2 changes it at commit dee85a8 for the hash-select reset only.
Release 1.3 has no RTL change.

The design is one flat level with no hardened partitions, so timing across a
hierarchy (flat timing of a top with its blocks' views) does not apply: the
sign-off timing of the block is already flat.

## Targets and results

Figures come from release 1.5's record run 053 and the project's checks
beside it, at SS (0.63 V, 100 C) with 5% OCV unless stated.
Figures that rest on the macro's typical-only model carry its 10% derate
and are estimates. Release 1.0's figures are in
`runs/033-release-build.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress acceptance (`ingress_milli`) | 1000 | 1000 | bench, workload run |
| Sustained drain (`drain_milli`) | 1000 | 1000 | bench, workload run |
| Stall isolation (`isolation_milli`) | at least 900 | 990 (full buffers 1000, near-empty 990; 860 at `LOOKASIDE_DEPTH` 2) | bench, workload run |
| Random-address drain and isolation | reported | 970 and 1000 | bench, random run |
| Cells (estimate) | about 48,000 | 61,243 synthesized at `LOOKASIDE_DEPTH` 3, 75,105 after layout with 1,504 spares and ties; planned size corrected to about 61,200 | sign-off, run 053; `doc/plan.rst` |
| Starting utilization | 54% | 54.00% (final 57.43% without spares, 58.02% with) | `make check-floorplan`, `scripts/area_report.py`, run 053 |
| Outline | 1.5:1, long edges north and south; die at most 30,900 um2 | frozen core 209.088 x 139.860 um (1.495:1), die 213.408 x 144.180 um (30,769 um2) | sign-off goals, run 053 |
| Setup and hold, three modes, SS, TT and FF | no negative slack | 63 of 63 items pass; worst setup +48.7 ps (SS), hold +3.8 ps (FF) | sign-off, run 053 |
| Clock insertion delay | 350 ps | 276.1 (core), 277.0 (chan), 251.6 (reg) ps | `make checks`, run 053 |
| Clock skew per domain | 80 ps | 63.5 (core), 50.3 (chan), 20.9 (reg) ps | `make checks`, run 053 |
| SLVT share of cells | at most 25% | 3.7% (2,746 of 75,105) | `make checks`, run 053 |
| Idle to full standard-cell power, TT | at most 15% | 11.4% | `make checks`, run 053 |
| Static IR drop per rail | 3% | 1.87% VSS, 1.51% VDD | sign-off, run 053 |
| Capture pulses per controller | exactly two | two, in each of the three domains | `make test-occ` |
| Capture through the stitched chains | two at-speed edges at every scan flop and macro | 3 of 3 domains | `make checks`, run 040 |
| Control outputs known after reset | none unknown | none, RTL and netlist | `make checks`, run 040 |
| Masks and reads at 0 after a functional reset, no select write | every beat on the channel and address of masks 0 | 7,168 of 7,168 beats, RTL and routed netlist, from unknown and scan-loaded state | `make checks` (power-up), run 040 |
| Resets alone under traffic | beats on the channel and address of the masks in use, never a mix | 8,258, 7,919 and 35,542 beats checked (channel, core, register reset), none wrong | `make directed-reset` |
| Handshake outputs at a reset's assertion | 0 from the first edge after it | 52 edges checked, none at 1 (each reset asserted 0.3 ns after an edge) | `make directed-reset` (run `reset_edge`) |
| Register writes during a hash change | no order of legal writes leaves the write channel waiting on a later write | both reported hangs end; the hold with every limit written is kept | `make extra-control` (`select_hold`, `select_hold_reset`) |
| Credit-limit writes in a channel reset | in use after the release; a second write to the same limit held until the first is passed | 6 and then 9 beats under withheld credit; the second write answered 18.0 ns after the release (14.4 ns at 0.8 ns) | `make extra-control` (`limit_reset`) |
| Taped-out record | a clean-clone rebuild equals it | 359,414 instances and 47 GDS layers equal | `make tapeout-check`, runs 054 and 056 |
| Spare cells tied and open | every unused spare | 0 faults over 1,370 spares | `make checks` (spares), run 053 |
| Metal-only patches held to their base | base layers, ports, pins, pin order, outline and clock tree frozen; M8 and M9 unchanged | pass on three patches, 11 to 13 masks changed | sign-off frozen check, runs 041 to 043 |
| Scan shift through every chain | 8 chains | 8 of 8, lengths 407 to 3,416 | `make checks`, run 053 |
| Block SDC against the project's constraints | at most 1 ps | within tolerance on 88 rows (release 1.5 and 2.2) | `make check-sdc`, runs 056 and 057 |
| Timing models against flat timing | 0.5 ps plus interpolation, 1 ps more if pessimistic | release 1.5 pass (six pairs); release 2.2 fails one hold arc, 3.13 ps pessimistic at `in0_awvalid` (SS) | `make check-model`, runs 056 and 057 |
| Synchronizer MTBF of one instance at SS (interface specification) | at least 10^9 years | 1.26 x 10^16 years (release 1.3: 65.2 years, missed; 1.4: 1.88 x 10^17) | `make mtbf-check`, run 053 |
| W beat 0 behind its AW | reported | lag 1 and 2: every figure 1000 but random (715/960/930 and 700/887/800) | `make directed` |
| Latency from the later of AW and W to the buffer | 6 core cycles | 4 in every order | `make directed` |
| CI time on a clean clone | about 20 minutes | 16.1 minutes (968 s, 12 of 12 steps, commit c8b35d6, alone on the machine; its early sign-off took 897 s); 18.2 minutes (1,092 s, the landing CI of 234b942); 22.3 minutes (1,340 s, 12 of 12 steps, commit 235c83d, alone on the machine; its early sign-off took 1,242 s, of which the shift mode's audit 1,037 s), missed; 28.7 minutes (1,719 s, the landing CI of 18f414f), missed; 20.6 minutes (1,237 s, 12 of 12 steps, commit 377b700, beside a three-minute mutants run; its early sign-off took 1,162 s), missed; 23.8 minutes (1,430 s, 12 of 12 steps, commit c0b1ab4, beside two whole sign-off runs; its early sign-off took 1,335 s), missed; 16.5 minutes (992 s, commit bd18a07, alone on the machine; its early sign-off took 924 s); 11.9 minutes (713 s, commit eb49006); 12.5 minutes (747 s, 10 of 10 steps, commit 2cce4bc, beside run 048's sign-off); release 1.3: 648 s, 7 steps; release 1.0: 37.7 minutes on another machine | `bash .ci/run`; `runs/031-ci-time.rst` |

### At the HS grade

Figures from release 2.0's record run 047 and the project's checks beside
it, at the grade's clocks, unless stated; release 2.2's are in its section
above (run 055). The limits are those of the HS limits file,
the same as the standard grade's but for the clocks, budgets and macro
power.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clocks | core 0.8, chan 1.0, reg 1.6, scan 10 ns | met in func, shift and capture at SS, TT and FF; 63 of 63 slack items | sign-off, run 047 |
| Ingress, drain, isolation at the grade's clocks | 1000, 1000, at least 900 | 1000, 1000, 1000 (random addresses: drain 847, isolation 640) | bench with `+period_ns=0.8`, sign-off goals |
| Worst setup and hold | no negative slack | +25.9 ps (func SS, `core_clk`), +9.4 ps (FF) | sign-off, run 047 |
| Port budgets | `in*` 360 and 400 ps, `pc*` 400 and 440 ps, `csr_*` 0.8 ns | closed to them | sign-off sdc and slack, run 047 |
| Clock insertion delay | 350 ps | 258.7 (core), 291.0 (chan), 251.3 (reg) ps | `make checks GRADE=hs` |
| Clock skew per domain | 80 ps | 50.5 (core), 37.9 (chan), 19.9 (reg) ps | `make checks GRADE=hs` |
| SLVT share of cells, clock cells counted | at most 25% | 3.2% (2,145 of 66,004) | `make checks GRADE=hs` |
| Idle to full standard-cell power, TT | at most 15% | 11.1% (the bench's windows at 0.8 ns) | `make checks GRADE=hs` |
| Static IR drop per rail, macros at 3.75 mW | 3% | 2.82% VDD | sign-off, run 047 |
| Outline | 1.5:1 at 54% starting utilization, die at most 30,900 um2 | release 1.3's outline kept (27,630 um2) at 54.23% | floorplan stage, sign-off goals |
| Capture window | stated for both grades, tested at the minimum | 13 `reg_clk` periods (20.8 ns), passes at 0.8/1.0/1.6 ns, fails at 19.2 ns and on a 7-cycle controller | `make test-capture-window`, `-negative` |
| Capture through the stitched chains | 3 domains at the grade's periods | 3 of 3 | `make checks GRADE=hs` |
| Scan shift, reset X, power-up, spares | 8 chains; none unknown; every beat right; 0 faults | 8 of 8; none; 7,168 of 7,168; 0 over 1,549 spares | `make checks GRADE=hs` |
| Taped-out record | a clean-clone rebuild equals it | 325,805 instances and 47 GDS layers equal | `make tapeout-check GRADE=hs`, run 048 |
| Standard build at the same commit | equals release 1.3's record | equal: 328,433 instances and 47 GDS layers | `make tapeout-check`, run 048 |
| Synchronizer MTBF of one instance at SS (interface specification) | at least 10^9 years | release 2.0: 0.0047 years, missed; release 2.1: 1.45 x 10^10 years | `make mtbf-check GRADE=hs`, runs 049 and 050 |

## Building

Every result is rebuilt from the committed files and the installed tools.

| Command | What it does |
|---|---|
| `make bench` | the self-checking testbench, twelve runs |
| `make test-occ` | the clock controller testbench |
| `make model` | the protocol model check (not in CI, about eleven minutes; needs Debian's `rumur` package); `make model-v1` runs release 1.1's behaviour, which must fail on the power-up property |
| `make directed` | directed runs with W behind its AW and the latency test (`directed-negative` must fail) |
| `make directed-reset` | channel, core and register resets under traffic, and each reset asserted between edges, at the grade's core period (design review rows E1, E2, U2; `directed-reset-negative` on planted faults) |
| `make extra-function`, `make extra-control` | the extra benches for mutant survivors (`-mutants` on hand-made mutants) |
| `make model-test` | self-test of the Python reference model |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan flops, placement and chains |
| `make layout` | clock trees, routing, ECO, GDS, pictures (the spares among them) and views |
| `make start` | release 1.2's step: the RTL change reversed in a copy and laid out by this flow, in `build/start` (release 1.1's layout only at release 1.2's commit) |
| `make start-check` | release 1.2's step: sign-off's figures of that start against release 1.1's record (`-negative` on changed figures), which holds only at release 1.2's commit |
| `make functional-eco` | release 1.2's step: the functional patch on that start, in `build/eco` (release 1.2's layout only at its commit) |
| `make eco-clocks` | insertion delay and skew of every domain before and after the patch |
| `make checks` | the project's own checks of the layout (`LAYOUT_DIR=...` for another), the power-up and spare checks among them (`check-powerup-negative` on release 1.1's RTL as the rehearsal base lays it out, at commit 8a0e3d9; `check-spares-negative` on a spare flop clocked from a leaf) |
| `make checks-negative` | each project check on a faulty input, which must fail |
| `make check-floorplan` | the frozen outline, starting utilization, keep-outs, pins and chains (`-negative` on a wider die) |
| `make handoff` | the hand-off set in `build/handoff` with its manifest |
| `make check-sdc` | each handed SDC against the project's constraints in fresh timing sessions (`-negative` with a budget left out) |
| `make check-model` | each Liberty model against flat timing at its ports (`-negative` at the wrong corner and without the false-path arcs) |
| `make signoff` | from a clean checkout: synthesis, the layout, the whole sign-off run with `--record`, and beside it the project's checks, each step timed in `build/steps.tsv` |
| `make tapeout-record`, `make tapeout-check` | write the taped-out record of `build/pnr` into `tapeout-1.5/` (`tapeout-hs-2.2/` with `GRADE=hs`), or compare a rebuild with it (`record-negative` with a spare moved by a site) |
| `make hold-cells` | hold delay cells of a layout by class (`-negative` on a cut layout) |
| `make meco-base` | at commit 8a0e3d9 (its base patch reverses that commit's RTL): the metal-only ECO's rehearsal base, release 1.1's RTL laid out by that flow, in `build/meco/base` (`meco-base-check` against `flow/meco/base-record`, `meco-base-negative` with a spare moved) |
| `make meco MECO_PATCH=FILE` | at commit 8a0e3d9: the metal-only ECO of one patch in `build/meco/NAME`, then `meco-synth`, `meco-leaves`, `meco-signoff`, `meco-checks`, `meco-chains` |
| `make meco-rehearsals` | at commit 8a0e3d9: the four rehearsals of runs 041 to 044 |
| `make spare-test` | unit tests of the spare check |
| `make release RUN=NAME` | the same with sign-off's release bars, the comparison with `tapeout-1.5/`, and the hand-off set with its SDC and model checks |
| `make ... GRADE=hs` | any of the above at the HS grade, in its own folders (`build/synth-hs`, `build/pnr-hs`, `build/checks-hs`, `build/handoff-hs`), signed off by `signoff/wdd_hs.toml` and recorded in `tapeout-hs-2.2/` |
| `make bench-hs` | the locked bench's twelve runs at 0.8 ns |
| `make test-capture-window` | the project's controller bench at both grades with one capture at the stated minimum window (`-negative` with the window one `reg_clk` period shorter and on a controller that waits seven cycles) |
| `make release GRADE=hs RUN=NAME` | release 2.2's build: sign-off of `wdd_hs` with the release bars, the comparison with `tapeout-hs-2.2/`, the project's checks, and the HS hand-off set with its SDC and model checks |
| `make swap ECO=swap [GRADE=hs]` | at commit 8a0e3d9 (the head's Makefile stops on `ECO`): the first-stage threshold swap of release 1.4 (2.1 with `GRADE=hs`) on the grade's taped-out layout, into `build/pnr-1.4` (`build/pnr-hs-2.1`) |
| `make mtbf-timing mtbf-check [GRADE=hs] MTBF_SIGNOFF_DIR=DIR` | settling of every synchronizer stage pair on a sign-off run's parasitics, and the instance MTBF against the specification |
| `make char` | the synchronizer flops' tau and T0 in the circuit simulator (outside CI) |
| `make char-calibration [CHAR_NETLIST=schematic]` | the characterization's calibration decks alone, on the extracted netlists or the kit's schematics |
| `make mtbf-sensitivity [GRADE=hs]` | the instance MTBF with every tau of the table scaled (0.93 to 1.07) |
| `make char-test` | unit tests of the characterization's fit on committed small inputs (in CI) |
| `make mtbf-test` | unit tests of the MTBF check on committed small inputs (in CI) |
| `bash .ci/run` | the CI test: the steps of `make ci`, side by side |

The tools that each step uses, with their versions, are listed in
`tools/README.rst`. Sign-off needs the `signoff` command, which judges the
project and is not part of it. `build/` may be a link to a cache folder.

## Documents

- `doc/plan.rst` is the specification with its floorplan, clocking and derived
  sizes, and in its section Speed grade HS the grade's budgets, bounds,
  threshold plan and synchronizer MTBF.
- `doc/interface.rst` gives every port and register and the outcome wherever
  requests meet.
- `doc/integration.rst` gives the top level its views, pins, clocks and
  budgets, for both grades.
- `doc/spares.rst` derives the spare plan and describes the metal-only ECO stage.
- `doc/design_review.rst` is the review table with the test or run for each
  finding.
- `doc/model_check.rst`, `doc/performance.rst` and `doc/verification.rst`
  cover the protocol models, the cycle model and the testbench.
- `runs/` holds the table of runs and a record of each run that decided
  something.
