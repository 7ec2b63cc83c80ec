054 Release build of release 1.5
================================

``make release RUN=054-release-1.5 THREADS=4 SIGNOFF_JOBS=5
CHECK_THREADS=3`` ran on a clean clone of commit 0f1b3da with an empty
``build/`` link and an empty ``HOME``, from 05:58 to 07:38 UTC on
2026-12-24, beside run 055. Steps from ``build/steps.tsv`` (seconds):
synthesis 40, layout 252, tapeout-check 33, checks 674, handoff 498,
check-sdc 1,239, check-model 27 (status 2), signoff 5,599, mtbf 77.

Sign-off ended in ``SIGNOFF PASS wdd: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, the record check against run 053
among the 29, with the same figures (setup +48.7 ps, hold +3.8 ps, 187.04
mW). The rebuilt layout equals ``tapeout-1.5/`` (``instances: 359414 in the
record, 359414 in the rebuild, 0 differ``; 47 layers), so the HS-only
change of 0f1b3da left the standard flow as it was. Every project check
passed, the MTBF check passed (1.26 x 10^16 years), and the SDC check gave
``PASS: 88 rows within tolerance``.

The model check failed::

  in     through_min       0        -   0.00            0      24      24        0    FAIL
  pc     through_max       0        -   0.00     8 (+0.2)       0       8        0    FAIL
  csr    through_max       0        -   0.00    10 (+0.4)       0      10        0    FAIL

Flat timing now has paths from the reset pins through the new AND gates to
the handshake outputs (24 ingress, 8 egress, 10 register outputs), which
the Liberty models written by ``flow/views.tcl`` do not match. The views
were not changed in this session, so the hand-off set is open and release
1.5 is not declared.
