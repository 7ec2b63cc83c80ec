# Longyan-WDD

Longyan-WDD is the HBM3 write data distributor of the training accelerator, one
instance per four pseudo-channels. It takes 64-byte line writes on four AXI4
write ports (`in0_` to `in3_`, 256-bit data, two-beat bursts, core clock
1.0 GHz), hashes each line to a pseudo-channel with a programmable XOR fold,
holds it in a three-line lookaside window per port, and moves one 32-byte beat
per channel and cycle through a 4x4 crossbar into four 128-beat buffers, each
built from five two-clock 128x64 register-file macros. The buffers are read on
the 800 MHz channel clock and sent over credit links (`pc0_` to `pc3_`). An
AXI4-Lite slave on a 500 MHz register clock sets the hash masks and credit
limits and reads stall counters. Each of the three domains has an on-chip clock
controller for scan shift and at-speed capture. The block is one flat level,
`wdd`, in the ASAP7 kit.

![Routed layout, run 033](doc/images/wdd_layout.png)

**Release 1.0 is commit a326368, and it is signed off.** The release build
(run 033, `runs/033-release-build.rst`) ran `make release` on a clean clone
of that commit as one command: synthesis, layout to GDS and views, the whole
sign-off run with the release bars, which ended in `SIGNOFF PASS wdd: 29
passed` in all three modes at SS, TT and FF, and beside it the project's
checks, the hand-off set, the SDC check and the model check, all of which
passed. The hand-off set is described in `doc/integration.rst`, and the tools
that run each step are listed in `tools/README.rst`.

Closed in this release: the outline is frozen at the RTL-freeze die (30,884
um2, goal at most 30,900), the bench has directed runs for the protocol
counterexamples C3 and C4, a capture simulation of the routed netlist shows
two at-speed pulses at every scan flop and macro of each domain, each handed
SDC gives the same slack as the project's constraints (0.0 ps on 88 rows),
and each timing model agrees with flat timing (0.27 ps on setup and hold).
To get correct models, synthesis now bars the kit's full adder
(`runs/032-model-arcs.rst`).

Open: the sign-off record in `runs/signoff.csv` is still that of run 023,
because a release run may not write it, and the release run's own record
check held every figure within 2% of it. CI takes 38 to 43 minutes against
an aim of 20, and the early check's exception audits take 33 of them
(`runs/031-ci-time.rst`). Hold at FF is thin (+2.1 ps on an ingress input).

The RTL was frozen at commit f42331d. One change followed, at commit 314ac6e,
for the idle-power check (`runs/021-clock-gates.rst`). Later RTL changes
need a reason from a report, a review or a failing test.

The design is one flat level with no hardened partitions, so timing across a
hierarchy (flat timing of a top with its blocks' views) does not apply: the
sign-off timing of the block is already flat.

## Targets and results

Figures come from the release build, run 033 (commit a326368), at SS
(0.63 V, 100 C) with 5% OCV unless stated. Figures that rest on the macro's
typical-only model carry its 10% derate and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress acceptance (`ingress_milli`) | 1000 | 1000 | bench, workload run |
| Sustained drain (`drain_milli`) | 1000 | 1000 | bench, workload run |
| Stall isolation (`isolation_milli`) | at least 900 | 950 (full buffers 1000, near-empty 950) | bench, workload run |
| Random-address drain and isolation | reported | 902 and 880 | bench, random run |
| Cells (estimate) | about 48,000 | 61,772 synthesized at `LOOKASIDE_DEPTH` 3 (52,494 at 2), 73,692 after layout; planned size corrected to about 62,000 | `runs/001-trial-synthesis.rst`, `runs/032-model-arcs.rst` |
| Starting utilization | 54% | 54.0% | `make check-floorplan` |
| Outline | 1.5:1, long edges north and south; die at most 30,900 um2 | frozen core 209.1 x 140.4 um (1.49:1), die 213.4 x 144.7 um (30,884 um2) | sign-off goals, run 033 |
| Setup and hold, three modes, SS, TT and FF | no negative slack | 63 of 63 items pass; worst setup +42.6 ps (SS), hold +2.1 ps (FF) | sign-off, run 033 |
| Clock insertion delay | 350 ps | 279.7 (core), 304.1 (chan), 277.0 (reg) ps | `make checks`, run 033 |
| Clock skew per domain | 80 ps | 70.0 (core), 54.4 (chan), 21.0 (reg) ps | `make checks`, run 033 |
| SLVT share of cells | at most 25% | 2.3% (1,726 of 73,692) | `make checks`, run 033 |
| Idle to full standard-cell power, TT | at most 15% | 13.5% (5.6 of 41.5 mW) | `make checks`, run 033 |
| Static IR drop per rail | 3% | 1.56% VDD, 1.76% VSS (12.3 mV) with 3 mW per macro | sign-off, run 033 |
| Capture pulses per controller | exactly two | two, in each of the three domains | `make test-occ` |
| Capture through the stitched chains | two at-speed edges at every scan flop and macro | 3 of 3 domains, unloaded state equal to the reference | `make checks`, run 033 |
| Control outputs known after reset | none unknown | none, RTL and netlist | `make checks`, run 033 |
| Scan shift through every chain | 8 chains | 8 of 8, lengths 340 to 3,416 | `make checks`, run 033 |
| Block SDC against the project's constraints | at most 1 ps | 0.0 ps on 88 rows | `make check-sdc`, run 033 |
| Timing models against flat timing | 0.5 ps plus interpolation, 1 ps more if pessimistic | setup and hold 0.27 ps, clock to output 0.76 ps, insertion 0.01 ps | `make check-model`, run 033 |
| CI time on a clean clone | about 20 minutes | 37.7 minutes (6 of 6 steps) | `runs/031-ci-time.rst` |

## Building

Every result is rebuilt from the committed files and the installed tools.

| Command | What it does |
|---|---|
| `make bench` | the self-checking testbench, twelve runs |
| `make test-occ` | the clock controller testbench |
| `make model` | the protocol model check (not in CI, about ten minutes) |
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
