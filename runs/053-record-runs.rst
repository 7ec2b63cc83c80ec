053 Record runs of releases 1.5 and 2.2, and the HS reset synchronizer
=====================================================================

``make signoff THREADS=4 SIGNOFF_JOBS=5 CHECK_THREADS=3`` and ``make
signoff GRADE=hs THREADS=4 SIGNOFF_JOBS=4 CHECK_THREADS=3`` ran side by
side in the working tree at commit dfa7216 (the outline of run 052), on
the layouts that ``make layout`` had built with eight threads, from 03:49
to 05:35 (standard) and 05:51 UTC (HS) on 2026-12-24. Sign-off took 6,231
s at the standard grade, most of it in the exceptions check's audit of the
capture mode at SS (about 43 minutes a grade).

Verdicts
--------

Both ended in ``SIGNOFF PASS`` (28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record), and every project check passed
at both grades:

========================  ==========================  ==========================
Figure                    Standard                    HS (first layout)
========================  ==========================  ==========================
Setup SS / hold FF        +48.7 / +3.8 ps             +33.7 / +10.0 ps
Power, TT                 187.04 mW                   234.31 mW
Insertion, worst domain   277.0 ps (chan)             329.9 ps (chan)
Skew, worst domain        63.5 ps (core)              65.7 ps (chan)
SLVT share                3.7% (2,746 of 75,105)      7.4% (5,737 of 77,790)
Idle to full              11.4%                       11.5%
Instance MTBF at SS       1.26 x 10^16 years, pass    6.63 x 10^7 years, FAIL
========================  ==========================  ==========================

Sign-off's mutants check passed at 90% of all and 80% of the control draw
by the locked bench alone. Two survivors are in the new register logic:
number 18 (``limit_open`` in the channel-reset branch) and number 94 (the
``!hash_pending`` condition that clears the core's copy of the selects).
Two hand edits that read 18 differently are caught by ``select_hold`` and
``select_hold_reset``; sign-off's own mutated build of 18 passes both.

The HS reset synchronizer
-------------------------

The MTBF check failed at HS on the core reset synchronizer:
``reset_release 3 0 2 627.2 46.05 6.64e+07``, against 700.7 ps of settling
in release 2.1. Its two stages hung on two clock leaves
(``clknet_leaf_23`` and ``clknet_leaf_14``), and the hold repair had put
two hold cells between them. On sign-off's parasitics:

=================================  ===============  ===============
Path, ``u_core_reset_sync``        Two leaves,      One leaf, no
                                   two hold cells   hold cell
=================================  ===============  ===============
Clock skew, stage 2 against 1, SS  -34 ps           -40 ps (derate)
Hold cells at SS                   48.3 + 31.4 ps   none
Setup slack at SS                  +597.2 ps        +677.0 ps
Hold slack at FF                   +25.2 ps         +10.1 ps
=================================  ===============  ===============

The second column is the same path in the next layout, on the flow's own
extraction. At HS the flow now moves the second stage of each reset
synchronizer with an SLVT first stage onto the first stage's leaf after the
tree, and makes the net between them dont-touch for the hold repair
(commit 0f1b3da). The standard grade's stages already shared a leaf, and
its flow is unchanged: the release build's layout (run 054) equals
``tapeout-1.5/``. The HS record is run 055.

Not run here: the release builds (runs 054 and 055), and the first HS
layout's tapeout record, which was not kept.
