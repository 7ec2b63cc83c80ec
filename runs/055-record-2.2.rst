055 Record run of release 2.2 (HS), clean clone
===============================================

``make signoff GRADE=hs THREADS=4 SIGNOFF_JOBS=4 CHECK_THREADS=3`` ran on
a clean clone of commit 0f1b3da with an empty ``build/`` link and an empty
``HOME``, from 06:09 to 07:58 UTC on 2026-12-24, beside run 054 (signoff
6,073 s). Its layout equals the working tree's (354,080 instances, 47
layers), which ``tapeout-hs-2.2/`` records.

Sign-off ended in ``SIGNOFF PASS wdd_hs: 28 passed``: setup +33.3 ps (SS),
hold +7.7 ps (FF), 234.49 mW, static drop 2.00% (VSS). Every project check
passed: insertion 330.1 ps (chan), skew 67.3 ps (chan), SLVT 8.2% (6,431
of 77,994), idle 11.3%, reset X-check, scan 8 of 8, capture 3 of 3,
power-up, spares (1,549).

With the second stage on the first stage's leaf and no hold cell between
them, the core reset synchronizer settles for 708.4 ps at SS (627.2 in run
053), and the MTBF check passes: ``sync MTBF 2.29e+10 years limit 1e+09
years pass``.

Not run: the HS release build and the HS model check.
