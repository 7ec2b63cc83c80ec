057 Release build of release 2.2 (HS)
=====================================

``make release GRADE=hs RUN=057-release-2.2 THREADS=4 SIGNOFF_JOBS=4
CHECK_THREADS=3`` ran on a clean clone of commit 173857a with an empty
``build/`` link and an empty ``HOME``, from 09:40 to 11:26 UTC on
2026-12-24, beside run 056. Steps (seconds): synthesis 92, layout 209,
tapeout-check 21, checks 468, handoff 367, check-sdc 1,058, check-model 21
(status 2), signoff 5,994, mtbf 71.

Sign-off ended in ``SIGNOFF PASS wdd_hs: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, the record check against run
055 included. The rebuilt layout equals ``tapeout-hs-2.2/`` (354,080
instances, 47 layers, 0 differ). The project checks, the SDC check (88
rows) and the MTBF check (2.29 x 10^10 years) passed.

The model check failed on one hold arc at SS, in modes func and capture::

  in     hold           2808    +3.13   1.50  ...  in0_awvalid fall (core_clk) model 158.30 flat 155.17  FAIL

Every other arc of the six pairs is within its bound, and the false-path
arcs from ``test_mode`` are reported apart as in run 056. The model asks 3.13 ps more hold than flat timing gives, so it is
pessimistic, beyond the check's 1.5 ps on that side. Flat timing's worst
endpoint from a falling ``in0_awvalid`` is ``u_ingress0.entry_older[0][1]``
(155.17 ps). A probe after the run wrote the model again with the hold
checks of chosen flops disabled: with only ``entry_older[2][1]`` disabled
the arc fell to 155.17 ps, and that flop alone gives 158.30 in the model
against 153.40 in flat timing (hold rise 148.76 against 143.66). The gap
scales with the early cell derate alone, and fixing the early delay of the
AO221 ``_092653_`` (A2 to Y) makes model and flat agree (163.55 ps both).
The model writer treats inputs A2 and B1 of the AO221
gate ``_092653_``, both reached from ``in0_awvalid``, as switching together
and shortens the early A2 delay by about 5 ps, although the two edges
arrive 40 ps apart and in opposite directions. Turning that off in the
writer would also remove the real joint switching at
``entry_older[0][1]``, whose AO32 has two inputs on one net, and make that
model optimistic, so the views are written as before and the arc stays a
listed miss of the check.

The HS hand-off set therefore stays open on this arc. The check's
tolerance was not changed.
