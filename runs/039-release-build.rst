039 Release build of release 1.2
================================

``make release RUN="039 release build" SIGNOFF_JOBS=10`` ran on a clean clone
of commit 808cae4 with an empty ``build/`` link and an empty ``HOME``. The
steps, from ``build/steps.tsv`` (seconds; every step ended with status 0):

==============  =======  ==================================================
Step            Seconds  What
==============  =======  ==================================================
synthesis       23       the head's RTL, 51,825 cells with the macros
start           128      release 1.1's layout rebuilt from the checkout
                         with the RTL change reversed, place to views
eco             139      the functional ECO with its GDS, picture, views,
                         wiring comparison and abstract comparison
signoff         1,736    whole sign-off of the patched layout, release bars
layout          286      beside sign-off: the main flow on the new RTL
checks          273      beside: the project's checks, power-up among them
handoff         238      beside: the hand-off set with its manifest
check-sdc       650      beside: 88 rows within 1 ps
check-model     16       beside: every model against flat timing
==============  =======  ==================================================

Sign-off ended in ``SIGNOFF PASS wdd: 30 passed`` (antenna, rebuilt, levels
and faults not applicable), with the record check against run 038 passed
(28 of 28) and the frozen check and equivalence among the passes. The start
and the patched layout came out byte for byte equal to those of run 038
(``final.def`` of each, by checksum), and the wiring comparison again found
204 nets with new wiring, none outside the ECO's nets and no clock net.

The project's checks on the patched layout, all passing:

================  ===================================  ===========
Check             Figure                               Limit
================  ===================================  ===========
clock insertion   273.8 ps (chan_clk)                  350 ps
clock skew        53.6 ps (core_clk)                   80 ps
SLVT share        3.7% (2,378 of 63,553)               25%
idle power        12.2% (4.6 of 37.6 mW)               15%
reset X-check     0 unknown (RTL, netlist)             0
scan shift        8 of 8 chains                        8
scan capture      3 of 3 domains                       3
power-up          0 bad of 7,168 beats                 0
================  ===================================  ===========

Mutants at the release bars, on the locked bench alone: 26 of 30 over all
modules (survivors 1, 13, 21 and 28) and 17 of 20 in control logic
(survivors 90, 98 and 104), the counts of release 1.1. The hand-off set's
manifest names commit 808cae4 and this run; its abstract is the one that
equals release 1.1's pin by pin.
