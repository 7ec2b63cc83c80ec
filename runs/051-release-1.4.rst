051 Release build of release 1.4 (standard grade, threshold swap)
=================================================================

``make release ECO=swap RUN=051-release-1.4 THREADS=4 SIGNOFF_JOBS=4
CHECK_THREADS=3`` ran on a clean clone of commit 8a0e3d9 with an empty
``build/`` link and an empty ``HOME``, from 17:55 to 19:01 UTC on
2026-12-23 (65 minutes), beside run 050 on another clean clone. The first
attempt at commit 39e678c stopped for the reason given in run 050. The
steps, from ``build/steps.tsv`` (seconds; every step ended with status 0):

==============  =======  ==================================================
Step            Seconds  What
==============  =======  ==================================================
synthesis       32       the head's RTL at 1.0 ns
layout          281      the main flow's layout to GDS and views; its
                         comparison with ``tapeout/``; the threshold swap
                         of ``eco/vt_swap-1.4.csv`` on it, with GDS,
                         pictures and views in ``build/pnr-1.4``
tapeout-check   19       beside sign-off: the swapped layout against
                         ``tapeout-1.4/``
checks          347      beside: the project's checks at the grade
handoff         292      beside: the hand-off set ``build/handoff-1.4``
check-sdc       695      beside: 88 rows within tolerance
check-model     18       beside: every model against flat timing, pass
signoff         3,536    whole sign-off of ``wdd_1_4``, release bars
mtbf            64       settling at SS and TT on sign-off's parasitics,
                         and the MTBF check
==============  =======  ==================================================

Sign-off ended in ``SIGNOFF PASS wdd_1_4: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, with the frozen check (25 of 25 items)
and the record check against run 049 (28 of 28 items) among the 30. The
figures line matches run 049's: setup +47.0 ps, hold +4.2 ps (the
``core_clk`` reset synchronizer's stage pair at FF), power 188.72 mW.

Both layouts equal their records: the main flow's layout equals
``tapeout/`` (release 1.3), and the swapped one equals ``tapeout-1.4/`` in
all 328,433 instances and 47 GDS layers, with ``final.def`` the same bytes
as run 049's.

The project's checks at the grade: insertion 275.9 ps and skew 58.1 ps
(both core), SLVT 2.8% (1,838 of 64,598), idle power 12.2%, reset X-check
clean, scan shift 8 of 8 chains, capture 3 of 3 domains, power-up 0 bad of
7,168 beats, spare check 0 faults over 1,345 spares.

The MTBF check on this run's own parasitics: ``sync MTBF 1.88e+17 years
limit 1e+09 years pass`` (TT 9.62 x 10^34 years); the report is identical to
run 049's, line for line.

From the hand-off set's manifest:

==========  =========  ================================
File        Bytes      MD5
==========  =========  ================================
wdd.lef     446,969    d107c08f316149578d3797c7ccd919ab
wdd.v       8,233,839  8cc129cc8d6ba61807fd785fd0fb5ab8
==========  =========  ================================

Not run here: as in run 050.
