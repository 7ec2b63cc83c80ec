# Longyan-WDD

Longyan-WDD is the HBM3 write data distributor of the training accelerator, one
instance per four pseudo-channels. It takes 64-byte line writes on four AXI4
write ports (`in0_` to `in3_`, 256-bit data, two-beat bursts, core clock
1.0 GHz), hashes each line to a pseudo-channel with a programmable XOR fold,
holds it in a two-line lookaside window per port (three lines in release
1.0), and moves one 32-byte beat
per channel and cycle through a 4x4 crossbar into four 128-beat buffers, each
built from five two-clock 128x64 register-file macros. The buffers are read on
the 800 MHz channel clock and sent over credit links (`pc0_` to `pc3_`). An
AXI4-Lite slave on a 500 MHz register clock sets the hash masks and credit
limits and reads stall counters. Each of the three domains has an on-chip clock
controller for scan shift and at-speed capture. The block is one flat level,
`wdd`, in the ASAP7 kit.

![Routed layout, run 036](doc/images/wdd_layout.png)

**Release 1.1 is commit fb6de23, and it is signed off.** Its release build
(run 037, `runs/037-release-build.rst`) ran `make release` on a clean clone
of that commit with an empty `build/` link and an empty `HOME`, and ended in
`SIGNOFF PASS` in all three modes at SS, TT and FF, with the project's
checks, the hand-off set, the SDC check and the model check beside it, all
passing. Release 1.1 recovers area with a two-entry lookaside window
(`LOOKASIDE_DEPTH` 2): the hash fold and line check sit on the AW inputs,
and a channel keeps its turn at a port from a line's beat 0 to its beat 1,
so a window entry turns over in three core cycles (`doc/performance.rst`,
design review rows A1 to A5). The record in `runs/signoff.csv` is that of
run 035 on the same layout (`runs/035-record-run.rst`).

| Figure | Release 1.0 (run 033) | Release 1.1 (run 037) |
|---|---|---|
| Synthesized cells | 61,772 | 51,807 |
| Placed standard cells | 73,692 | 63,554 |
| Standard-cell area | 11,254 um2 | 9,435.5 um2 |
| Die | 30,884 um2 | 27,630 um2 |
| Wire | 654,685 um | 552,426 um |
| Worst setup (SS) and hold (FF) | +42.6 ps, +2.1 ps | +65.6 ps, +5.9 ps |
| Power on the workload, TT | 189.0 mW | 188.7 mW |
| Random drain and isolation | 902, 880 | 847, 640 |

The whole before-and-after table, per mode and corner, is in
`runs/037-release-build.rst`.

Release 1.0 is commit a326368 (run 033) and stays buildable from its
commit:

    git worktree add ../wdd-1.0 a326368
    cd ../wdd-1.0 && ln -s /var/cache/wdd-1.0 build   # any empty folder
    make release RUN="release 1.0 rebuild"

Synthesis and layout of that worktree ran again on 2026-12-22 and gave
61,792 synthesized cells and 17,102 registers, as in runs 033 and 034.

Open in release 1.1, each with its reason:

- Random-address drain and isolation are 847 and 640 against release 1.0's
  902 and 880, a listed weakness. The cycle model's sure-free variant
  reaches 937 and 890 but frees an entry before the registered grant of
  its last beat, which needs proofs that this release does not carry.
- With W beat 0 one cycle behind its AW, near-empty isolation falls to 830,
  and at two cycles ingress falls to 800 (directed runs, `make directed`).
  The interface specification asks the master for beat 0 with its AW.
- In the cycle model the sustained drain reaches 989 on one of its eight
  hash-select sets and 991 after a stall, short of 1000. The locked bench's
  set gives 1000. The max-match and sure-free variants reach 1000 on every
  set and are left for a later release.
- The hash-select registers have no reset, so the core's first mask load
  after power-up can take their power-up contents (design review row V1,
  found by the extra benches in the four-state simulator). Software must
  write both selects after power-up. Release 1.0 has the same fault.
- At a release sign-off counts the locked bench alone, which catches 26 of
  30 mutants over all modules and 17 of 20 in control logic (release 1.0: 28
  and 17). With the two extra benches in `tests/extra/` sign-off's check
  catches 28 and 18.
- CI takes about 38 minutes against an aim of 20 (`runs/031-ci-time.rst`,
  release 1.0). Hold at FF is +5.9 ps on the credit input.

The RTL was frozen at commit f42331d for release 1.0. Release 1.1 changes
it at commit 222cab5 for the area recovery, and nothing else in the function.

The design is one flat level with no hardened partitions, so timing across a
hierarchy (flat timing of a top with its blocks' views) does not apply: the
sign-off timing of the block is already flat.

## Targets and results

Figures come from release 1.1's sign-off run 036 (commit 8feb46a, whose
layout the release build reproduced) at SS (0.63 V, 100 C) with 5% OCV
unless stated. Figures that rest on the macro's typical-only model carry its
10% derate and are estimates. Release 1.0's figures are in
`runs/033-release-build.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress acceptance (`ingress_milli`) | 1000 | 1000 | bench, workload run |
| Sustained drain (`drain_milli`) | 1000 | 1000 | bench, workload run |
| Stall isolation (`isolation_milli`) | at least 900 | 1000 (full buffers 1000, near-empty 1000) | bench, workload run |
| Random-address drain and isolation | reported | 847 and 640 (release 1.0: 902 and 880) | bench, random run |
| Cells (estimate) | about 48,000 | 51,807 synthesized at `LOOKASIDE_DEPTH` 2, 63,554 after layout; planned size corrected to about 51,800 | sign-off, run 036; `doc/plan.rst` |
| Starting utilization | 54% | 54.0% | `make check-floorplan`, run 036 |
| Outline | 1.5:1, long edges north and south; die at most 30,900 um2 | frozen core 198.7 x 131.8 um (1.51:1), die 203.0 x 136.1 um (27,630 um2) | sign-off goals, run 036 |
| Setup and hold, three modes, SS, TT and FF | no negative slack | 63 of 63 items pass; worst setup +65.6 ps (SS), hold +5.9 ps (FF) | sign-off, run 036 |
| Clock insertion delay | 350 ps | 261.0 (core), 273.8 (chan), 243.8 (reg) ps | `make checks`, run 036 |
| Clock skew per domain | 80 ps | 53.6 (core), 48.2 (chan), 19.7 (reg) ps | `make checks`, run 036 |
| SLVT share of cells | at most 25% | 3.7% (2,378 of 63,554) | `make checks`, run 036 |
| Idle to full standard-cell power, TT | at most 15% | 12.2% (4.6 of 37.6 mW) | `make checks`, run 036 |
| Static IR drop per rail | 3% | 2.33% VDD (16.3 mV), 1.75% VSS | sign-off, run 036 |
| Capture pulses per controller | exactly two | two, in each of the three domains | `make test-occ` |
| Capture through the stitched chains | two at-speed edges at every scan flop and macro | 3 of 3 domains | `make checks`, run 036 |
| Control outputs known after reset | none unknown | none, RTL and netlist | `make checks`, run 036 |
| Scan shift through every chain | 8 chains | 8 of 8, lengths 340 to 2,041 | `make checks`, run 036 |
| Block SDC against the project's constraints | at most 1 ps | within 1 ps on 88 rows | `make check-sdc`, run 036 |
| Timing models against flat timing | 0.5 ps plus interpolation, 1 ps more if pessimistic | pass | `make check-model`, run 036 |
| W beat 0 behind its AW | reported | lag 1: near-empty isolation 830; lag 2: ingress 800, drain 920 | `make directed` |
| Latency from the later of AW and W to the buffer | 6 core cycles | 4 in every order | `make directed` |
| CI time on a clean clone | about 20 minutes | 37.7 minutes (6 of 6 steps, release 1.0) | `runs/031-ci-time.rst` |

## Building

Every result is rebuilt from the committed files and the installed tools.

| Command | What it does |
|---|---|
| `make bench` | the self-checking testbench, twelve runs |
| `make test-occ` | the clock controller testbench |
| `make model` | the protocol model check (not in CI, about six minutes; needs Debian's `rumur` package) |
| `make directed` | directed runs with W behind its AW and the latency test (`directed-negative` must fail) |
| `make extra-function`, `make extra-control` | the extra benches for mutant survivors (`-mutants` on hand-made mutants) |
| `make model-test` | self-test of the Python reference model |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan flops, placement and chains |
| `make layout` | clock trees, routing, ECO, GDS and views |
| `make checks` | the project's own checks of the layout |
| `make checks-negative` | each project check on a faulty input, which must fail |
| `make check-floorplan` | the frozen outline, starting utilization, keep-outs, pins and chains (`-negative` on a wider die) |
| `make handoff` | the hand-off set in `build/handoff` with its manifest |
| `make check-sdc` | each handed SDC against the project's constraints in fresh timing sessions (`-negative` with a budget left out) |
| `make check-model` | each Liberty model against flat timing at its ports (`-negative` at the wrong corner) |
| `make signoff` | from a clean checkout: synthesis, layout, the whole sign-off run with `--record` and the project's checks beside it, each step timed in `build/steps.tsv` |
| `make release RUN=NAME` | the same with sign-off's release bars, and the hand-off set with its SDC and model checks |
| `bash .ci/run` | the CI test: the steps of `make ci`, side by side |

The tools that each step uses, with their versions, are listed in
`tools/README.rst`. Sign-off needs the `signoff` command, which judges the
project and is not part of it. `build/` may be a link to a cache folder.

## Documents

- `doc/plan.rst` is the specification with its floorplan, clocking and derived
  sizes.
- `doc/interface.rst` gives every port and register and the outcome wherever
  requests meet.
- `doc/integration.rst` gives the top level its views, pins, clocks and budgets.
- `doc/design_review.rst` is the review table with the test or run for each
  finding.
- `doc/model_check.rst`, `doc/performance.rst` and `doc/verification.rst`
  cover the protocol models, the cycle model and the testbench.
- `runs/` holds the table of runs and a record of each run that decided
  something.
