056 Release build of release 1.5, with the model check's false-path arcs
=========================================================================

``make release RUN=056-release-1.5 THREADS=4 SIGNOFF_JOBS=5
CHECK_THREADS=3`` ran on a clean clone of commit 173857a with an empty
``build/`` link and an empty ``HOME``, from 09:40 to 11:11 UTC on
2026-12-24, beside run 057. Steps from ``build/steps.tsv`` (seconds):
synthesis 38, layout 189, tapeout-check 21, checks 475, handoff 359,
check-sdc 1,027, check-model 25, signoff 5,104, mtbf 115. Every step ended
with status 0.

Run 054 failed the model check on 42 arcs from ``test_mode`` to the reset
gates of the handshake outputs. The mode SDC makes them a false path, so
flat timing dropped them, while the Liberty model, which holds no
exceptions, carries them. The check now searches each input in an output's
fan-in on its own, finds the pairs that the exceptions drop again with only
the input-to-output exceptions taken off, and reports them apart::

  group  kind           arcs    worst  limit by max delay   false path no hold no flat no model
  in     through_max       0        -   0.00    24 (+0.4)    24 (+0.3)       0       0        0
  pc     through_max       0        -   0.00     8 (+0.4)     8 (+0.4)       0       0        0
  csr    through_max       0        -   0.00    10 (+0.5)    10 (+0.3)       0       0        0
  check-model: pass

``make check-model-negative`` fails the fast model against slow timing and,
with the false-path rows removed from flat timing, fails the same 42 arcs
as having no flat path (run by hand on run 054's views, 09:25 UTC).

Sign-off ended in ``SIGNOFF PASS wdd: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, the record check against run 053
included. The rebuilt layout equals ``tapeout-1.5/`` (``instances: 359414
in the record, 359414 in the rebuild, 0 differ``; 47 layers). The project
checks, the SDC check (``PASS: 88 rows within tolerance``), all six model
pairs and the MTBF check (1.26 x 10^16 years) passed.

At the release bars sign-off counts only the locked bench for mutants, so
mutants 18 and 94 of the register slave show as survivors here (26 of 30
and 14 of 20 still pass). The project benches that kill them count only
outside a release.
