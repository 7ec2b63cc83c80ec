060 Release build of release 2.2 with a pending row
===================================================

``make release GRADE=hs RUN=060-release-2.2 THREADS=4 SIGNOFF_JOBS=4
CHECK_THREADS=3`` ran on a clean clone of commit 832cba0 with an empty
``build/`` link and an empty ``HOME``, from 16:10 to 18:20 UTC on
2026-12-24, beside run 059. Steps from ``build/steps.tsv`` (seconds):
synthesis 84, layout 267, tapeout-check 31, checks 735, handoff 546,
check-sdc 1,421, check-model 36 (status 2), signoff 7,323, mtbf 103.

Sign-off ended in ``SIGNOFF PASS wdd_hs: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, the record check against run
055 included, with ``signoff/pending`` holding the project's row
``model_check_hs``. The rebuilt layout equals ``tapeout-hs-2.2/``
(354,080 instances, 47 layers, 0 differ). The project checks, the SDC
check (88 rows) and the MTBF check (2.29 x 10^10 years) passed.

The model check fails on the same arc as in run 057, and on nothing else::

  in     hold           2808    +3.13   1.50  ...  in0_awvalid fall (core_clk) model 158.30 flat 155.17  FAIL

That miss is the ``model_check_hs`` row, so release 2.2's hand-off set is
still not declared complete. The reset bench's HS core reset is now 25
core cycles (20 ns), and the bench is one of the extra benches that
sign-off counts only outside a release, so it does not bear on this run.
