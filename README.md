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

![Patched layout of release 1.2, run 038](doc/images/wdd_layout_eco.png)

**Release 1.2 is commit 808cae4, and it is signed off.** Its release build
(run 039, `runs/039-release-build.rst`) ran `make release` on a clean clone
of that commit with an empty `build/` link and an empty `HOME`, and ended in
`SIGNOFF PASS` in all three modes at SS, TT and FF, with the project's
checks (the power-up check among them), the hand-off set, the SDC check and
the model check beside it, all passing. The record in `runs/signoff.csv` is
that of run 038 on the same patched layout.

Release 1.2 is release 1.1's signed-off layout with one functional ECO that
fixes the hash-select reset (design review row V1). The two hash-select
registers have no reset, and in releases 1.0 and 1.1 the core's first mask
load after power-up took their power-up values while reads showed 0. Now
the register block tells the core while a register reset still has to
clear the selects (`hash_clear_due`), and the core's load sequence then
loads its own masks in use again instead of the selects. A functional reset
of all three domains, released in any order, therefore leaves the masks in
use and what reads show at 0, with no software rule after power-up; a
register reset alone leaves the masks in use as they were. The RTL change
is commit dee85a8. The ECO (`make functional-eco`, `runs/038-functional-eco.rst`)
starts from release 1.1's layout, rebuilt by the unchanged flow from this
checkout with the RTL change reversed (`make start`), copies in the new
cones of the changed registers, holds every start cell and every other
wire, and routes only the nets whose pins changed.

| ECO figure | Before (release 1.1) | After (release 1.2) |
|---|---|---|
| Cells added, removed, resized, moved | | 126, 127, 0, 0 (2 new cells sized up) |
| Nets rerouted | | 204 with new wiring (195 with changed pins, 9 neighbours released to the router), 126 added, 127 removed; sign-off counts 457 |
| Clock nets touched | | none |
| Placed standard cells | 63,554 | 63,553 |
| Wire | 552,426 um | 553,872 um |
| Insertion delay, core / chan / reg (SS) | 261.0 / 273.8 / 243.8 ps | 260.9 / 273.8 / 243.7 ps |
| Skew, core / chan / reg | 53.6 / 48.2 / 19.7 ps | 53.6 / 48.2 / 19.6 ps |
| Core against register tree, mean arrival | +4.0 ps | +4.7 ps |
| Worst setup, SS / TT / FF (func) | +65.6 / +190.5 / +253.1 ps | +65.6 / +190.1 / +252.8 ps |
| Worst hold, SS / TT / FF (func) | +23.2 / +11.3 / +5.9 ps | +22.6 / +11.3 / +5.9 ps |
| Worst hold, shift, FF | +10.8 ps | +8.4 ps |
| Run time on this machine (run 039) | synthesis and whole layout of the start, to views: 128 s | ECO with views, GDS and comparisons: 139 s |

The ECO's run time is about that of a whole layout of this block; what it
buys is a layout that stays release 1.1's outside the patch. Every slack per
mode and corner is in `runs/038-functional-eco.rst`. The start equals
release 1.1 in cells, area, wire and slack (`make start-check`), and the
release build reproduced both the start and the patched layout byte for
byte. The power-up check (`make check-powerup`, among the project's checks)
passes on the new RTL and on the patched netlist and fails on release 1.1's
RTL and netlist; the directed reset runs (`make directed-reset`) and the
protocol model (`make model`, `make model-v1`) cover the reset rules
(design review rows E1 to E5).

Release 1.1 is commit fb6de23 (run 037) and release 1.0 is commit a326368
(run 033). Each stays buildable from its commit:

    git worktree add ../wdd-1.1 fb6de23      # or a326368 for release 1.0
    cd ../wdd-1.1 && ln -s /var/cache/wdd-1.1 build   # any empty folder
    make release RUN="release 1.1 rebuild"

Release 1.1's layout is also rebuilt from this checkout alone, without the
repository's history, by `make start` (in `build/start`), which the ECO
uses as its start. Synthesis and layout of release 1.0's worktree ran again
on 2026-12-22 and gave 61,792 synthesized cells and 17,102 registers, as in
runs 033 and 034.

| Figure | Release 1.0 (run 033) | Release 1.1 (run 037) | Release 1.2 (run 038) |
|---|---|---|---|
| Synthesized cells | 61,772 | 51,807 | 51,805 |
| Placed standard cells | 73,692 | 63,554 | 63,553 |
| Standard-cell area | 11,254 um2 | 9,435.5 um2 | 9,435.6 um2 |
| Die | 30,884 um2 | 27,630 um2 | 27,630 um2 |
| Wire | 654,685 um | 552,426 um | 553,872 um |
| Worst setup (SS) and hold (FF) | +42.6 ps, +2.1 ps | +65.6 ps, +5.9 ps | +65.6 ps, +5.9 ps |
| Power on the workload, TT | 189.0 mW | 188.7 mW | 188.7 mW |
| Random drain and isolation | 902, 880 | 847, 640 | 847, 640 |

The main flow also runs from the new RTL to GDS (`make layout`), so that the
next full layout takes the fix. It is not signed off: 63,054 placed cells,
setup +34.0 ps and hold +5.4 ps by the flow's own extraction.

Open in release 1.2, each with its reason:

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
- The ECO router released 76 held signal nets beside 10 end-of-line
  violations at new cells' pins, and 9 of them came out with new wiring;
  no clock net moved. The ECO scripts take no register into or out of the
  scan chains or clock trees and stop if a patch needs that.
- The power-up check's loaded starts can escape the fault by chance (a
  random `hash_clear_due` of 1 clears the selects at the first edge), so it
  runs seven seeds; random-start runs are two-state, and X is judged in the
  runs from unknown state.
- The protocol model lets a pending credit-limit request finish through a
  register reset, which the RTL drops; `make model` and `make model-v1`
  need Debian's `rumur`, which CI does not install.
- At a release sign-off counts the locked bench alone, which catches 26 of
  30 mutants over all modules and 17 of 20 in control logic (release 1.0: 28
  and 17). With the extra benches (`tests/extra/` and the directed reset
  runs) sign-off's check catches 28 and 18.
- Hold at FF is +5.9 ps on the credit input. CI (`bash .ci/run` on a clean
  clone with an empty `HOME`) took 703 s, 6 of 6 steps, on this machine at
  commit 173cd07, against an aim of 20 minutes; release 1.0 took 37.7
  minutes on the machine of `runs/031-ci-time.rst`.

The RTL was frozen at commit f42331d for release 1.0. Release 1.1 changes
it at commit 222cab5 for the area recovery, and nothing else in the function.
Release 1.2 changes it at commit dee85a8 for the hash-select reset only.

The design is one flat level with no hardened partitions, so timing across a
hierarchy (flat timing of a top with its blocks' views) does not apply: the
sign-off timing of the block is already flat.

## Targets and results

Figures come from release 1.2's record run 038 on the patched layout and the
project's checks of its release build 039, at SS (0.63 V, 100 C) with 5% OCV
unless stated. Rows marked run 036 are release 1.1's and hold for release
1.2, whose ECO keeps that layout outside the patch. Figures that rest on the macro's typical-only model carry its
10% derate and are estimates. Release 1.0's figures are in
`runs/033-release-build.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Ingress acceptance (`ingress_milli`) | 1000 | 1000 | bench, workload run |
| Sustained drain (`drain_milli`) | 1000 | 1000 | bench, workload run |
| Stall isolation (`isolation_milli`) | at least 900 | 1000 (full buffers 1000, near-empty 1000) | bench, workload run |
| Random-address drain and isolation | reported | 847 and 640 (release 1.0: 902 and 880) | bench, random run |
| Cells (estimate) | about 48,000 | 51,805 synthesized at `LOOKASIDE_DEPTH` 2, 63,553 after layout; planned size corrected to about 51,800 | sign-off, run 038; `doc/plan.rst` |
| Starting utilization | 54% | 54.0% | `make check-floorplan`, run 036 |
| Outline | 1.5:1, long edges north and south; die at most 30,900 um2 | frozen core 198.7 x 131.8 um (1.51:1), die 203.0 x 136.1 um (27,630 um2) | sign-off goals, run 036 |
| Setup and hold, three modes, SS, TT and FF | no negative slack | 63 of 63 items pass; worst setup +65.6 ps (SS), hold +5.9 ps (FF) | sign-off, run 038 |
| Clock insertion delay | 350 ps | 260.9 (core), 273.8 (chan), 243.7 (reg) ps | `make checks`, runs 038 and 039 |
| Clock skew per domain | 80 ps | 53.6 (core), 48.2 (chan), 19.6 (reg) ps | `make checks`, runs 038 and 039 |
| SLVT share of cells | at most 25% | 3.7% (2,378 of 63,553) | `make checks`, run 039 |
| Idle to full standard-cell power, TT | at most 15% | 12.2% | `make checks`, run 039 |
| Static IR drop per rail | 3% | 2.33% VDD (16.3 mV), 1.75% VSS | sign-off, runs 036 and 038 |
| Capture pulses per controller | exactly two | two, in each of the three domains | `make test-occ` |
| Capture through the stitched chains | two at-speed edges at every scan flop and macro | 3 of 3 domains | `make checks`, run 039 |
| Control outputs known after reset | none unknown | none, RTL and netlist | `make checks`, run 039 |
| Masks and reads at 0 after a functional reset, no select write | every beat on the channel and address of masks 0 | 7,168 of 7,168 beats, RTL and patched netlist, from unknown and scan-loaded state; release 1.1 fails all 28 runs | `make checks` (power-up), run 039 |
| Resets alone under traffic | beats on the channel and address of the masks in use, never a mix | 8,041, 7,729 and 33,460 beats checked (channel, core, register reset), none wrong | `make directed-reset` |
| Patch held to release 1.1's layout | ports, pins, pin order, outline, placement and clock tree frozen | pass; 126 cells added, 127 removed (listed), no clock net moved, abstract equal | sign-off frozen check, run 038; `make functional-eco` |
| Scan shift through every chain | 8 chains | 8 of 8, lengths 340 to 2,041 | `make checks`, run 039 |
| Block SDC against the project's constraints | at most 1 ps | within 1 ps on 88 rows | `make check-sdc`, run 039 |
| Timing models against flat timing | 0.5 ps plus interpolation, 1 ps more if pessimistic | pass | `make check-model`, run 039 |
| W beat 0 behind its AW | reported | lag 1: near-empty isolation 830; lag 2: ingress 800, drain 920 | `make directed` |
| Latency from the later of AW and W to the buffer | 6 core cycles | 4 in every order | `make directed` |
| CI time on a clean clone | about 20 minutes | 11.7 minutes (703 s, 6 of 6 steps, commit 173cd07; release 1.0: 37.7 minutes on another machine) | `bash .ci/run`; `runs/031-ci-time.rst` |

## Building

Every result is rebuilt from the committed files and the installed tools.

| Command | What it does |
|---|---|
| `make bench` | the self-checking testbench, twelve runs |
| `make test-occ` | the clock controller testbench |
| `make model` | the protocol model check (not in CI, about eleven minutes; needs Debian's `rumur` package); `make model-v1` runs release 1.1's behaviour, which must fail on the power-up property |
| `make directed` | directed runs with W behind its AW and the latency test (`directed-negative` must fail) |
| `make directed-reset` | channel, core and register resets under traffic (design review rows E1, E2; `directed-reset-negative` on planted faults) |
| `make extra-function`, `make extra-control` | the extra benches for mutant survivors (`-mutants` on hand-made mutants) |
| `make model-test` | self-test of the Python reference model |
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan flops, placement and chains |
| `make layout` | clock trees, routing, ECO, GDS and views |
| `make start` | release 1.1's layout rebuilt from this checkout with the RTL change reversed, in `build/start` |
| `make start-check` | sign-off's figures of that start against release 1.1's record (`-negative` on changed figures) |
| `make functional-eco` | release 1.2's patch on the start, placed and routed with all else held, with its GDS, views and wiring comparison, in `build/eco` |
| `make eco-clocks` | insertion delay and skew of every domain before and after the patch |
| `make checks` | the project's own checks of the layout (`LAYOUT_DIR=build/eco LAYOUT_VIEWS=build/eco/views` for the patched one), the power-up check among them (`check-powerup-negative` on release 1.1) |
| `make checks-negative` | each project check on a faulty input, which must fail |
| `make check-floorplan` | the frozen outline, starting utilization, keep-outs, pins and chains (`-negative` on a wider die) |
| `make handoff` | the hand-off set in `build/handoff` with its manifest |
| `make check-sdc` | each handed SDC against the project's constraints in fresh timing sessions (`-negative` with a budget left out) |
| `make check-model` | each Liberty model against flat timing at its ports (`-negative` at the wrong corner) |
| `make signoff` | from a clean checkout: synthesis, the start, the ECO, the whole sign-off run of the patched layout with `--record`, and beside it the main flow's layout of the new RTL and the project's checks, each step timed in `build/steps.tsv` |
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
