050 Release build of release 2.1 (speed grade HS, threshold swap)
=================================================================

``make release ECO=swap GRADE=hs RUN=050-release-2.1 THREADS=4
SIGNOFF_JOBS=5 CHECK_THREADS=3`` ran on a clean clone of commit 8a0e3d9
with an empty ``build/`` link and an empty ``HOME``, from 17:55 to 19:05
UTC on 2026-12-23 (69 minutes), beside run 051 on another clean clone. A
first attempt at commit 39e678c stopped at once, because make ran the main
layout, its record check and the swap side by side; 8a0e3d9 runs them one
after another. The steps, from ``build/steps.tsv`` (seconds; every step
ended with status 0):

==============  =======  ==================================================
Step            Seconds  What
==============  =======  ==================================================
synthesis       75       the head's RTL at 0.8 ns, mapped for speed
layout          290      the main flow's layout to GDS and views; its
                         comparison with ``tapeout-hs/``; the threshold
                         swap of ``eco/vt_swap-2.1.csv`` on it, with GDS,
                         pictures and views in ``build/pnr-hs-2.1``
tapeout-check   16       beside sign-off: the swapped layout against
                         ``tapeout-hs-2.1/``
checks          382      beside: the project's checks at the grade
handoff         271      beside: the hand-off set ``build/handoff-hs-2.1``
check-sdc       748      beside: 88 rows within tolerance
check-model     23       beside: every model against flat timing, pass
signoff         3,730    whole sign-off of ``wdd_hs_2_1``, release bars
mtbf            72       settling at SS and TT on sign-off's parasitics,
                         and the MTBF check
==============  =======  ==================================================

Sign-off ended in ``SIGNOFF PASS wdd_hs_2_1: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, with the frozen check (25 of 25 items)
and the record check against run 049 (28 of 28 items) among the 30. The
figures line matches run 049's: setup +26.8 ps, hold +2.6 ps, power 236.26
mW, 107,720 timed endpoints.

Both layouts equal their records: the main flow's layout equals
``tapeout-hs/`` (release 2.0), and the swapped one equals
``tapeout-hs-2.1/`` in all 325,805 instances and 47 GDS layers, with
``final.def`` the same bytes as run 049's.

The project's checks at the grade: insertion 291.0 ps (chan) and skew 50.5
ps (core), SLVT 3.4% (2,252 of 66,004), idle power 11.1%, reset X-check
clean, scan shift 8 of 8 chains, capture 3 of 3 domains, power-up 0 bad of
7,168 beats, spare check 0 faults over 1,549 spares.

The MTBF check on this run's own parasitics: ``sync MTBF 1.45e+10 years
limit 1e+09 years pass`` (TT 1.80 x 10^24 years); the report is identical to
run 049's, line for line.

The hand-off set holds the GDS, LEF, netlist, both SPEF files, the six
Liberty models and the six block SDC files. From its manifest:

==========  =========  ================================
File        Bytes      MD5
==========  =========  ================================
wdd.lef     446,969    d107c08f316149578d3797c7ccd919ab
wdd.v       8,347,547  5d332f124c18063c0d5e833de4ef5971
==========  =========  ================================

The GDS file's digest changes from build to build with its header's time
stamps, which the layer digests of the record leave out.

Not run here: the metal-only ECO's rehearsals and the protocol model
check, as in run 048. The RTL is release 2.0's, so the benches, coverage
and mutants that sign-off runs are those of release 2.0's RTL; the
survivors it lists are the ones that the verification plan already names.
