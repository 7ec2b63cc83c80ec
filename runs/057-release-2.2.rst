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
arcs from ``test_mode`` are reported apart as in run 056. The model asks
3.13 ps more hold than flat timing gives, so it is pessimistic, beyond the
check's 1.5 ps on that side. Flat timing's worst endpoint from a falling
``in0_awvalid`` is ``u_ingress0.entry_older[0][1]`` (arrival 99.28 ps,
clock 248.19 ps, library hold 6.26 ps) over all 644 endpoints. The same
158.30 comes from the timing-model writer in a session of the handed
netlist and SPEF, with the derates at 1.0 (142.48 against 139.28), and
with clock-gate enable propagation, CRPR, gating checks or the port's
input delay off, and the offset is constant over both slew axes. The cause
inside the writer was not found in this session, so the HS hand-off set
stays open on this arc.
