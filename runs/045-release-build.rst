045 Release build of release 1.3
================================

``make release RUN="release 1.3 build 045" SIGNOFF_JOBS=10`` ran on a clean
clone of commit 40b74f7 with an empty ``build/`` link and an empty ``HOME``,
in 27 minutes 57 seconds. The steps, from ``build/steps.tsv`` (seconds;
every step ended with status 0):

==============  =======  ==================================================
Step            Seconds  What
==============  =======  ==================================================
synthesis       22       the head's RTL
layout          122      floorplan to views with the spare cells, GDS and
                         pictures
signoff         1,532    whole sign-off, release bars
tapeout-check   13       beside sign-off: the layout against ``tapeout/``
checks          241      beside: the project's checks, spares among them
handoff         234      beside: the hand-off set with its manifest
check-sdc       639      beside: 88 rows within tolerance
check-model     15       beside: every model against flat timing, pass
==============  =======  ==================================================

Sign-off ended in ``SIGNOFF PASS wdd: 29 passed`` (frozen, antenna,
rebuilt, levels and faults not applicable), with the record check against
run 040 passed (28 of 28 items).

The rebuilt layout equals the taped-out record exactly: 328,433 instances
with their masters, origins and orientations, and all 47 GDS layers by
digest (``PASS  the rebuild equals the record``). ``final.def`` is byte for
byte run 040's; the GDS file differs in its header's time stamps only, which
the layer digests leave out.

The project's checks: insertion 275.9 ps and skew 58.1 ps (core), SLVT
2.7%, idle power 12.2%, reset X-check clean, scan shift 8 of 8 chains,
capture 3 of 3 domains, power-up 0 bad of 7,168 beats, spare check 0 faults
over 1,345 spares.

In the same clone, ``make meco-base meco-base-check`` rebuilt the metal-only
ECO's rehearsal base from the checkout alone: release 1.1's RTL
laid out by this flow in 3 minutes, and its comparison with
``flow/meco/base-record`` passed (327,913 instances, 47 layers), so the
rehearsals' base is reproducible without the history.

Not run in this build: the rehearsals' sign-off runs (runs 041 to 043 ran
on the working machine's build of the same base) and ``make
checks-negative`` (run on run 040's identical layout, see its record). CI
ran on a clean clone of 75c3d57 and passed 7 of 7 steps in 648 s.
