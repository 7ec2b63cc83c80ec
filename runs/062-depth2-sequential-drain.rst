062 Depth-2 drain on the sustained workload
===========================================

The plan (Throughput and the workload) said that at ``LOOKASIDE_DEPTH`` 2 a
port takes about 0.8 beat per core cycle on the sustained workload and that
the drain still measures 1000. That holds only when the four ports together
take at least the 3.2 beats per ns that the channels drain. For some bases
and masks they take less, the buffers stay nearly empty, and the channels
can only send what the ports bring in. This run measured the range with the
cycle model (``model/cycle.py``, line-turn, the scheme of the RTL). It
needed no RTL or layout change. The default depth of 3 is not affected.

Set-up
------

Each case starts from the model's reset and set-up with the hash masks
given, all four credit limits at 64 and each credit returned one channel
clock after its beat. All four ports then start sequential full-line streams
in one core cycle, from four bases. The rate taken is the W beats of a port
over core cycles 300 to 1,300 of the streams. The drain is the least over
the channels of the beats sent in the 400 channel clocks that start at
4,000 ns after the streams, times 1000 / 400. Owed is the peak of beats
accepted but not yet sent on a channel, up to 4,000 ns. The first case uses
masks 0x1 and 0x2 (channel = line-address bits 1 and 0) and bases
0x16fae194b, 0x062c36c8a, 0x0b99454b2 and 0x05d094859 at five channel-clock
phases, and the others use random bases (seed 62), with masks 0x1 and 0x2
or random non-zero masks, at the workload's phase. The script ran from the
repository root with eight worker processes (1 min 44 s):

.. code-block:: python

   import random
   import sys
   from multiprocessing import Pool

   sys.path.insert(0, "model")
   import cycle  # noqa: E402

   cycle.CREDIT_LATENCY = 1
   FIXED_BASES = (0x16FAE194B, 0x062C36C8A, 0x0B99454B2, 0x05D094859)


   def run(task):
       depth, bases, selects, phase = task
       sim = cycle.Sim(depth, "line-turn", 0, "workload", selects, chan_phase_ns=phase)
       for chan in sim.chans:
           chan.limit = 64
       sim.set_up()
       for port, base in zip(sim.ports, bases):
           port.source = cycle._sequential(base)
       start_ns = sim.now_ns()
       start_cycle = sim.core_cycle
       sim.streams(cycle.MODE_SEQUENTIAL)
       taken = None
       peak = 0
       while sim.now_ns() < start_ns + 4000.0:
           sim.wait_core(1)
           if sim.core_cycle - start_cycle == 300:
               taken = [port.w_count for port in sim.ports]
           if sim.core_cycle - start_cycle == 1300:
               taken = [port.w_count - count for port, count in zip(sim.ports, taken)]
           peak = max([peak] + [sim.pending(c) for c in range(cycle.CHANNELS)])
       return depth, min(taken), max(taken), peak, sim.measure_drain(400)


   def summary(name, results):
       for depth in (2, 3):
           rows = [row for row in results if row[0] == depth]
           print("%-22s depth %d  sets %4d  taken %d to %d  owed peak %d to %d  drain %d to %d, %d below 1000"
                 % (name, depth, len(rows), min(r[1] for r in rows), max(r[2] for r in rows),
                    min(r[3] for r in rows), max(r[3] for r in rows),
                    min(r[4] for r in rows), max(r[4] for r in rows), sum(r[4] < 1000 for r in rows)))


   rng = random.Random(62)
   fixed = [tuple(rng.getrandbits(33) for _ in range(4)) for _ in range(960)]
   free = [(tuple(rng.getrandbits(33) for _ in range(4)), (rng.getrandbits(31) or 1, rng.getrandbits(31) or 1))
           for _ in range(480)]
   cases = {
       "fixed bases, 5 phases": [(d, FIXED_BASES, (1, 2), phase) for d in (2, 3)
                                 for phase in (None, 0.113, 0.51, 0.9, 1.2)],
       "random bases, masks 1/2": [(d, bases, (1, 2), None) for d in (2, 3) for bases in fixed],
       "random bases and masks": [(d, bases, selects, None) for d in (2, 3) for bases, selects in free],
   }
   with Pool(8) as pool:
       for name, tasks in cases.items():
           summary(name, pool.map(run, tasks))

Results
-------

The script printed these lines:

::

   fixed bases, 5 phases  depth 2  sets    5  taken 761 to 762  owed peak 18 to 19  drain 950 to 952, 5 below 1000
   fixed bases, 5 phases  depth 3  sets    5  taken 888 to 890  owed peak 136 to 137  drain 1000 to 1000, 0 below 1000
   random bases, masks 1/2 depth 2  sets  960  taken 724 to 873  owed peak 16 to 135  drain 902 to 1000, 183 below 1000
   random bases, masks 1/2 depth 3  sets  960  taken 800 to 895  owed peak 19 to 138  drain 1000 to 1000, 0 below 1000
   random bases and masks depth 2  sets  480  taken 741 to 916  owed peak 21 to 136  drain 935 to 1000, 130 below 1000
   random bases and masks depth 3  sets  480  taken 840 to 919  owed peak 136 to 140  drain 1000 to 1000, 0 below 1000

In the table, taken is in beats per 1000 core cycles, and the random
bases rows use masks 0x1 and 0x2 unless masks are named.

====================  =====  ====  ==========  ==========  ===========
Case                  Depth  Sets  Taken       Owed peak   Drain
====================  =====  ====  ==========  ==========  ===========
Fixed bases           2      5     761 to 762  18 to 19    950 to 952
Fixed bases           3      5     888 to 890  136 to 137  1000
Random bases          2      960   724 to 873  16 to 135   902 to 1000
Random bases          3      960   800 to 895  19 to 138   1000
Random bases, masks   2      480   741 to 916  21 to 136   935 to 1000
Random bases, masks   3      480   840 to 919  136 to 140  1000
====================  =====  ====  ==========  ==========  ===========

With the fixed bases each port takes 0.76 beat per core cycle at depth 2,
3.05 beats per ns in all, and the drain is 950 to 952 over the five phases.
Of the random sets at depth 2, 183 of 960 and 130 of 480 drain less than
1000. At depth 3 every set drains 1000.

The plan's sentence for depth 2 changed as follows:

======================================  ==========================================
Before                                  After
======================================  ==========================================
about 0.8 beat per core cycle, drain    0.72 to 0.92 beat per core cycle, drain
still 1000                              what the ports take (902 to 1000)
======================================  ==========================================

Not run
-------

No RTL simulation was run with these bases or masks. The model matched the
testbench's workload and random runs figure for figure at depths 2 and 3
(Throughput model, Results), but only on the testbench's own bases, masks,
limits and credit latency. Streams started after other traffic were not
measured, and a port's rate there can differ from the fresh start.
