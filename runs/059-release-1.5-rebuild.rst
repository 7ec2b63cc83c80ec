059 Release build of release 1.5 with a pending row
===================================================

``make release RUN=059-release-1.5 THREADS=4 SIGNOFF_JOBS=5
CHECK_THREADS=3`` ran on a clean clone of commit 832cba0 with an empty
``build/`` link and an empty ``HOME``, from 16:10 to 17:59 UTC on
2026-12-24, beside run 060. Steps from ``build/steps.tsv`` (seconds):
synthesis 36, layout 219, tapeout-check 29, checks 720, handoff 539,
check-sdc 1,403, check-model 33, signoff 6,151, mtbf 95. Every step ended
with status 0.

Since run 056 the commit changed documents, the header comment of the
register slave (synthesis wrote a byte-identical netlist), the reset
bench's core reset pulse at HS, and it added ``signoff/pending`` with one
row of the project's own, ``model_check_hs``, for release 2.2's model
check. The run asked whether sign-off's release bars take such a row as
open. They do not::

  PASS  exceptions   3 of 3 items passed, 6078 s
  PASS  record       28 of 28 items passed, 0 s
  SIGNOFF PASS wdd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt layout equals ``tapeout-1.5/`` (``instances: 359414 in the
record, 359414 in the rebuild, 0 differ``; 47 layers). The project checks,
the SDC check (``PASS: 88 rows within tolerance``), all six model pairs
(``check-model: pass``) and the MTBF check (1.26 x 10^16 years) passed.
Mutants 18 and 94 show as survivors at the release bars, as in run 056.

The exceptions check was the last to end, 6,078 s into the 6,151, after
its audits of the three modes, which sign-off runs two at a time.
