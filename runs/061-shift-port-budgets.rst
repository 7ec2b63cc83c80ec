061 Trial: the functional ports clocked by scan_clk in shift
============================================================

CI's long step is the early sign-off, and most of it is the exceptions
check's audit of the shift mode: 1,037 s of the early run's 1,242 s on a
clean clone of 235c83d, against 260 s for func and 276 s for capture. In
shift the block SDC bounds every functional port with ``set_max_delay 4000
-ignore_clock_latency`` and ``set_false_path -hold``, from all inputs and to
all outputs. This trial replaced those four exceptions with the scan ports'
treatment, an input and output delay of 4,000 ps (minimum 0) on
``scan_clk``, and gave sign-off the matching budgets for ``in*``, ``pc*``
and ``csr_*`` in shift in the project's configurations (the limits give
these ports budgets in func and capture only). The flow mode is not
affected, so the layout and netlist stay those of releases 1.5 and 2.2.
It ran from 18:58 to 20:00 UTC on 2026-12-24 in scratch clones, beside the
whole sign-off runs below.

============================  ===========  ===========
Early sign-off, standard      Before       Trial
============================  ===========  ===========
Audit of func (s)             260          215 to 274
Audit of shift (s)            1,037        209 to 243
Audit of capture (s)          276          190 to 244
Exceptions in the SDCs        27           23
Excepted endpoints            74,079       51,687
Verdict                       5 passed     5 passed
============================  ===========  ===========

The first trial run, without the port budgets in the configuration,
failed sign-off's SDC check (``input_delay/shift: csr_araddr[2] ... no
[[timing.port]] gives input_ns``); with them the early run passed. In the
second run the audits ran one at a time (``-j 3``, on a loaded machine)
and the whole early run took 1,056 s. At ``-j 5`` they run two at a time.

The project's SDC check passed (``PASS: 88 rows within tolerance``), but the
model check, which now judges the functional ports' clocked arcs in shift,
failed one setup arc in each shift pair of the standard grade::

  csr    setup  104  +3.42  1.50  ...  csr_rready fall (scan_clk) model -13.76 flat -17.18  FAIL
  csr    setup  104  +2.53  1.50  ...  csr_rready fall (scan_clk) model -38.22 flat -40.75  FAIL

Both are pessimistic, like release 2.2's open hold arc. Every other arc
of the six pairs stayed within its bound. Flat timing's worst path from a
falling ``csr_rready`` ends at ``u_csr.csr_arready`` through the AO32
``_082491_`` and the OA331 ``_082493_``, which the port reaches on more
than one input. A probe wrote the shift model at SS again with the model
writer's joint switching turned off and judged it against the same flat
timing: ``csr_rready`` setup then came out 4.58 ps optimistic (model
-21.76, flat -17.18), and the ``inN_awvalid`` arcs 9.22 ps (setup) and
16.61 ps (hold) optimistic. So the writer's joint switching is needed on
these ports, and at ``csr_rready`` it overshoots by 3.42 ps, the same
behaviour as at release 2.2's ``in0_awvalid`` (tools README).

A change that turns release 1.5's passing hand-off check into a miss, and
fails its sign-off (below), is not taken. The SDC stays as released, and CI
stays over its 20-minute aim. The trial can be tried again once the model
writer's joint switching is answered, for release 2.2's arc too, and with
bounds for the reset-to-output paths in shift.

A whole sign-off of the standard grade on the trial constraints (release
1.5's layout, 19:08 to 20:45) failed where the early run cannot look::

  FAIL  slack  60 of 63 items passed
        fail output_setup/shift/SS: -3.3362 ns (at least 0), core_rst_n to in3_bvalid; 21 of 1393 endpoints miss, by 63.13 ns in all
  FAIL  record 25 of 28 items passed (exceptions 23 against 27, excepted endpoints, setup slack)

With the outputs clocked in shift, the reset pins' 1 ns max delay now ends
at outputs that carry the 4 ns output delay on ``scan_clk``, so the paths
through the reset gates of the handshake outputs miss by about 3.3 ns. The
4 ns max delay to every output had covered them before. A second try would
have to bound those reset-to-output paths in shift as well. The HS run was
stopped unfinished once the standard grade had failed.
