031 CI time
===========

CI runs six make steps on a fresh clone: ``model-test``,
``signoff-function``, ``place``, ``equiv-place``, ``early`` and
``check-floorplan``. Only the last three need the placement, and the first
two need nothing but the sources. Until now ``.ci/run`` ran them one after
another, and a clean clone took 37 to 45 minutes.

Where the time went
-------------------

We timed the old sequence on a clean clone of commit cbdd687, with the load
average at 1.3 at the start and between 10 and 22 during the run (a whole
sign-off with ``-j 6`` and other jobs shared the machine). The early run
was stopped after 31 minutes, with its shift audit about a third through
the ports, so that the new run could start. The floorplan check was then
timed on its own in the same clone.

The early run spends almost all of its time in the exception audits. It
first times all nine mode and corner pairs, one core each (3.3 minutes with
all cores), and then audits each mode's exceptions in one timer session on
one core. In the old run the func audit took 8.8 minutes and capture 10.1,
and shift was still running. For most of the early run CI used three cores
of fifteen.

The shift audit is the slow one because of how the audit traces ports. Bits
of a bus that the SDC treats alike are traced together, unless an exception
changes the bus's paths, and then every bit is traced on its own. In shift
mode the functional ports have no timed path until the ``set_max_delay``
of the shift budget gives them one, so every bus counts as changed. The
audit's own table (``timing/shift/SS/audit.tsv``) has 16 ports with paths
before the exceptions, all of them scan ports, and 2,873 after. In func and
capture 2,845 ports have paths before the exceptions, so a bus is traced bit
by bit only where an exception changes it.

Two more things were spent for nothing. The source sign-off (five and a
half minutes) needs only the sources but waited for its turn, and the
floorplan check (7 s) waited for the whole early run although it reads only
the placement. The mutants check also builds the bench a second time and
runs each test twice on it (``mutants/bench0``) before it plants faults,
beside the bench check's own runs. That is inside the sign-off command and
is left as it is.

What was changed
----------------

``.ci/run`` now starts ``model-test``, ``signoff-function`` and ``place``
together. When ``place`` has passed, it starts ``equiv-place``, ``early``
and ``check-floorplan`` together. If ``place`` fails, those three are
counted as failed and not run. Each step writes ``build/ci/<step>.log``,
and the script prints one line a step with its time and verdict, the total
wall time, the end of each failed log and ``ci: N passed, M failed``. It
exits 1 if any step failed.

Cores are shared from ``nproc`` so that the steps that run together never
ask for more than the machine has. On 15 cores they are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cores
   * - ``place`` (synthesis and layout threads)
     - 8
   * - ``signoff-function`` (``-j``)
     - 5
   * - ``model-test``
     - 1
   * - ``early`` (``-j``)
     - 5
   * - ``equiv-place`` (the proof's job file)
     - 4
   * - ``check-floorplan``
     - 1

Five cores time the nine mode and corner pairs in two rounds, as eight
would, and the audits need only three. The source sign-off keeps its five
cores while the early run times, and so the sum stays at 15.

The Makefile's ``signoff-function`` and ``early`` take ``PARTIAL_JOBS``,
passed to the sign-off command as ``-j``. Without it they use every core,
as before. It is not called ``SIGNOFF_JOBS``, because the ``signoff``
target already uses that name for the whole run with a default of 6.
``make ci`` is unchanged and still runs the six steps one after another.

``early`` and ``check-floorplan`` run with ``-o place``. Three makes
checking the same content stamps at once would race on the stamp files, so
only ``equiv-place`` walks them, for its netlist.

The new run
-----------

One clean clone of commit ba0793d with the new ``.ci/run`` and Makefile,
run as CI does with an empty environment and a fresh ``HOME``. The load
average was 12.6 at the start and 15.3 at the end.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, one after another (s)
     - After, side by side (s)
   * - ``model-test``
     - 2
     - 2
   * - ``signoff-function``
     - 327
     - 498, failed (see below)
   * - ``place``
     - 153
     - 211
   * - ``equiv-place``
     - 37
     - 63
   * - ``early``
     - stopped at 1,860
     - 2,342
   * - ``check-floorplan``
     - 7
     - 7
   * - total wall time
     - about 2,870 (estimate)
     - 2,553

The estimate for the old total adds the new run's early time to the old
run's other steps. The new run took 42.6 minutes, about five less. All
steps other than ``place`` and ``early`` ended inside the early run, so CI
now takes as long as those two::

  place               211 s  pass
  early              2342 s  pass
  total wall time 2553 s

Inside the early run, export and taps took 20 s, the timed pairs 4.8
minutes in two rounds, the audits 7.4 minutes (func), 15.6 (capture) and
31.8 (shift), and the last checks about 2 minutes after the shift audit::

  PASS  exceptions   3 of 3 items passed, 2210 s
  PASS  sdc          32 of 32 items passed, 2229 s
  PASS  constrained  26 of 26 items passed, 2338 s

``place`` took longer than before because it now draws a second placement
picture (28 s) and shared the machine with the source sign-off. The early
run could start as soon as ``2_place.def`` is written, 44 s before the
pictures end, but that was not done.

What limits it
--------------

CI stays over 20 minutes because the shift audit alone takes 32 minutes on
one core, and no share of cores shortens it. Giving the early run nine
cores would time the pairs in one round and save about 2 minutes, but
would leave the source sign-off one core. To get near 20 minutes the shift
audit itself has to get shorter, for example with shift constraints under
which it can trace the functional buses whole, or with a change in the
sign-off command.

The source sign-off failed in the new run, and this is not caused by the
change. Its design check allows at most 12 bench runs, and commit 9e7b0e8
took the list in ``design.json`` to 13::

  FAIL  design       13 of 14 items passed, 12 s
          fail bench/runs: 13 runs (at most 12)

The old sequence was timed on an earlier commit. Commit 000679d folded the
two new runs into one, and the bench has twelve runs again.

A second clean clone, of commit 8616845, ran while the release build (run
033) was in its exception audits (load 3 at the start, 3 at the end). All
six steps passed in 2,262 s (37.7 minutes)::

  model-test            3 s  pass
  signoff-function    548 s  pass
  place               284 s  pass
  equiv-place          40 s  pass
  early              1978 s  pass
  check-floorplan       8 s  pass
  total wall time 2262 s
  ci: 6 passed, 0 failed

The early run took 33 minutes of it, in its audits (sdc 1,899 s,
exceptions 1,888 s, constrained 1,975 s), as in the first run. ``make ci``
was not run.
