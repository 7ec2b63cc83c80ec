Throughput model
================

Release 1.1 runs each ingress port with two lookaside entries and the
line-turn scheme. The shape check and the hash work on the AW inputs, ahead
of the AW register, and a channel that grants a line's beat 0 keeps its
round-robin turn at that port for the line's beat 1. Release 1.0 used three
entries and neither change. We fix the scheme and the throughput figures with
the cycle model in ``model/``, and every figure below was printed by it.

Model
-----

The model follows the RTL edge by edge. It holds the window entries, the
two-pass allocator with its round-robin pointers, both crossbar stages, the
core side of each buffer with its free count and pointer synchronizers,
egress with its credit count and read pipeline, and the B queue. It drives
the block as the locked testbench does: the same masters, stream engine,
controller model (credit limit 16, return latency 3 channel clocks), clock
phases and random generator.

For one line without contention, with the AW and W beat 0 handshakes at
edge E and beat 1 at E+1, the two releases step as follows.

======================  ===========  ==========
Step                    Release 1.0  Line-turn
======================  ===========  ==========
entry holds channel     E+1          E
beat 0 grant register   E+2          E+1
beat 1 grant register   E+3          E+2
next AW taken           E+4          E+3
beat 0 in buffer        E+5          E+4
======================  ===========  ==========

In release 1.0 the AW is registered first and the hash result reaches the
entry one edge later. An entry counts as free for ``awready`` at the edge
that registers its beat 1 grant, and because ``awready`` is registered the
next AW is taken one edge after that. W is taken relative to its AW, so a
beat can arrive before the AW that opens its entry (the bench's master lets
one W beat per port run ahead). The buffer's free count takes a grant one
edge after the grant register and gets a place back two core edges after
the read pointer moves. ``can_grant`` therefore keeps one place back while a
grant may still be in flight.

The model reproduces the bench exactly. The table compares the bench's
``workload`` and ``random`` runs of each RTL (``make bench
BENCH_RUNS="workload random"``, with ``LOOKASIDE_DEPTH`` set in a copy of
the RTL where needed) with ``python3 model/cycle.py --scheme S --depth D
--lag 0 --no-old --no-align --bench-logs DIR``. Every figure, window time and
note matches, so the table gives each figure once.

==========================  ==========  ==========  ============  ============
Figure (bench = model)      1.0, d2     1.0, d3     line-turn d2  line-turn d3
==========================  ==========  ==========  ============  ============
``ingress_milli``           1000        1000        1000          1000
``drain_milli``             922         1000        1000          1000
``isolation_full_milli``    910         1000        1000          1000
``isolation_empty_milli``   470         950         1000          1000
``random_ingress_milli``    625         700         690           710
``random_drain_milli``      802         902         847           970
``random_isolation_milli``  720         880         640           1000
``full_start_ns``           4526        1396        4526          1101
buffers filled              no          yes         no            yes
==========================  ==========  ==========  ============  ============

At depth 2 the bench notes at 4464 ns that the buffers did not fill and
measures the drain anyway. With line-turn 95 to 98 beats are owed per
channel at that point, against 12 to 14 with release 1.0 at depth 2.

Workloads
---------

AW and W are valid on every port in every cycle unless a W lag is set.
Figures are beats per clock times 1000, least over the ports or channels
counted, as the bench reports them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Workload
     - Traffic and measurement
   * - ingress
     - From empty buffers, port p sends lines that hash to channel p. 256
       core cycles from 40 cycles after the streams start.
   * - drain
     - Every port streams sequential lines. 400 channel clocks after the
       buffers fill, or after 4,000 ns if they do not.
   * - isolation, full
     - Right after the drain, channel 2 gets no credit for 100 channel
       clocks. The other three channels are counted.
   * - isolation, near empty
     - Channel 2's buffer is full and without credit, the others are nearly
       empty. Each port holds one line for channel 2, which pins one of its
       entries, and then sends lines for the other three channels only.
   * - random
     - The bench's generator gives uniformly random lines. Ingress over 200
       core cycles, drain over 400 channel clocks from 1 us, then channel 1
       stalls for 100 clocks.
   * - hash sets
     - Sequential lines from ``(p + 1) << shift`` under eight sets of hash
       selects. Drain is the mean of the channels over 4,000 clocks after
       3 us, then channel 0 stalls for 100 clocks and the drain is measured
       again over 8,000 clocks from 1,000 clocks later. The lowest set is
       given.
   * - hash sets, near empty
     - Channel 0 lines only for 1.5 us, then sequential lines with channel 0
       stalled at once. Reported only.
   * - W lag 1 and 2
     - Each port's master holds W beat 0 until one or two core cycles after
       its AW handshake, otherwise as the bench's master.

Results
-------

These tables come from ``python3 model/cycle.py --scheme all --lag 0,1,2
--jobs 3``. Latency is in core cycles (see Latency below).

=============  =======  =====  ========  =========  ===========  =========  =======  =======
W lag 0        ingress  drain  iso full  iso empty  rnd ingress  rnd drain  rnd iso  latency
=============  =======  =====  ========  =========  ===========  =========  =======  =======
line-turn d2   1000     1000   1000      1000       690          847        640      4
base d2        1000     922    910       470        625          802        720      5
input-hash d2  1000     942    970       560        685          830        670      4
early-aw d2    1000     955    960       550        695          840        680      5
beat-skid d2   1000     1000   1000      1000       705          865        810      5
max-match d2   1000     1000   1000      1000       705          892        820      4
sure-free d2   1000     1000   1000      1000       670          937        890      4
line-turn d3   1000     1000   1000      1000       710          970        1000     4
base d3        1000     1000   1000      950        700          902        880      5
=============  =======  =====  ========  =========  ===========  =========  =======  =======

=============  =================  =================  =================  =================
W lag 1 / 2    ingress            drain              iso empty          rnd drain/iso
=============  =================  =================  =================  =================
line-turn d2   1000 / 800         1000 / 920         830 / 650          822/660, 742/730
base d2        1000 / 800         872 / 832          470 / 400          807/710, 702/740
input-hash d2  1000 / 800         872 / 832          470 / 400          807/710, 702/740
early-aw d2    1000 / 1000        945 / 1000         550 / 560          825/670, 825/660
beat-skid d2   1000 / 1000        1000 / 1000        1000 / 650         870/820, 835/650
max-match d2   1000 / 800         1000 / 870         830 / 650          850/670, 740/760
sure-free d2   1000 / 1000        1000 / 1000        1000 / 820         860/670, 822/660
line-turn d3   1000 / 1000        1000 / 1000        1000 / 1000        960/930, 887/800
base d3        1000 / 1000        1000 / 1000        950 / 810          902/870, 855/700
=============  =================  =================  =================  =================

Over the five alignments of the channel clock to the stream start, line-turn
at depth 2 and W lag 0 stays at 1000 for ingress, drain and both isolation
cases, with random drain 845 to 847 and random isolation 640.

We build line-turn at depth 2. It is the only scheme at depth 2 that meets
every bench limit at W lag 0 and adds no register to the window. The others
were rejected for these reasons:

* base d2 (release 1.0 at two entries) drains 922 and isolates 470 in the
  near-empty case.
* input-hash reaches the three-cycle turnover but loses the beat 1 grant to
  other ports, so it isolates 560 near empty and drains 942.
* early-aw misses the drain and near-empty limits and fails the bench's
  starve check. At a stall a port takes a third line into its holding
  register, so 2 beats stay owed to channels that have credit, or 145 are
  owed to the starved channel, outside depth 2's range.
* beat-skid meets the limits at W lag 0 but fails the starve check, because
  the skid register holds an extra beat at a stall and 145 or 146 beats are
  owed, which the bench reads as neither depth 2 nor depth 3.
* max-match adds a maximum-matching allocator for a random drain of 892
  against 847, and still misses the random limits.
* sure-free meets the random figures at W lag 0 (937 and 890). It frees an
  entry on the grant that is certain to come, one edge before the registered
  grant of its last beat, and puts a path from the allocator into
  ``awready``. That brings new proof obligations: exactly one B per AW, in
  order, after both beats are buffered, and no beat lost when that grant
  does not come, on reset, on a mask change or without credit. We leave it
  for a later release.
* line-turn and base at depth 3 are given for comparison. The third entry
  costs about 2,600 registers.

Turnover
--------

The design review (record A1) asks for the turnover of one entry. In the
near-empty case each port keeps one entry pinned by its line for the
stalled channel, so the other entry alone must carry the traffic. The three
channels that still drain need 3 x 0.8 = 2.4 beats per ns. An entry that
turns over every T core cycles gives four ports 8 / T beats per ns. With
T = 3 that is 2.67, so the channels run at full rate. With T = 4 it is 2.0,
which holds each channel to 2.0 / 2.4, about 833.

Line-turn reaches three cycles, as the edge table above shows. The entry
holds its channel from the AW edge, beat 0 is granted at the next edge, and
the channel's kept turn gives beat 1 the edge after that, which frees the
entry for the AW one edge later. The model gives 1000 near empty for
line-turn at W lag 0. At W lag 1 beat 0 arrives one edge later, the entry
turns over in four cycles and the model gives 830, as the estimate predicts.
Input-hash has the same three-cycle path on paper, but its channel moves the
turn past the port after beat 0. In the long random run below (and ``python3 model/cycle.py --analyse
--scheme base,max-match,sure-free,input-hash --depth 2 --lag 0``) only 36.9 % of
its lines have beat 1 granted in the cycle after beat 0, against 91.5 % with
line-turn, and it isolates 560 near empty.

Latency
-------

The design review (record A5) holds the latency to the architecture's
budget. Latency runs from the later of a beat's AW and W handshakes to its buffer
write, in the uncontended ingress phase. The architecture allows six core
cycles. The W-before-AW cases come from ``python3 model/cycle.py --scheme
line-turn,base --lag=-1,-2,0 --no-old --no-align``.

==========================  ============  =========
Case                        Release 1.0   Line-turn
==========================  ============  =========
W with AW                   5             4
W one cycle after AW        4             4
W two cycles after AW       4             4
AW one cycle after W        5             4
AW two cycles after W       5             4
==========================  ============  =========

Every beat of a run takes the same count. When W is late the hash is ready
before the beat arrives, so release 1.0 also gives 4.

W lag
-----

A master must present W beat 0 with or before its AW for full rate, as the
Longyan-WDD interface specification states (section on the write ports),
because the entry cannot turn over before beat 0 is in. At W lag 1 line-turn keeps
ingress and drain at 1000, and the near-empty isolation falls to 830. At W
lag 2 each entry turns over in five cycles, two entries give a port 4 beats
in 5 cycles, and ingress falls to 800, drain to 920 and the near-empty case
to 650. The bench's master has no lag, so its figures are not affected.

A master must also not hold its AW back behind the line's W beats, because
beat 1 waits until the AW has been taken. With the AW held one or two cycles
after W beat 0, line-turn at depth 2 takes 664 or 500 on ingress and drains
827 or 615, and release 1.0 at depth 3 does no better (664 or 500, 830 or
620).

Random traffic
--------------

Random lines are line-turn's listed weakness. It gives random drain 847 and
random isolation 640 in the bench, against 902 and 880 for release 1.0 at
depth 3. These limits are reported, not signed off. The long run
(``python3 model/cycle.py --analyse --scheme line-turn``, 16 rounds of a
drain window and a stall) gives a mean drain of 842 (765 to 907) and a mean
isolation of 789 (640 to 950), so the bench's 640 is the worst round.

Each port's cycles in those windows sort as follows at W lag 0.

==============  =======  ===================  ====================  ===========  ===============
Scheme          granted  lost, 1 line in win  lost, 2 lines in win  buffer full  window not full
==============  =======  ===================  ====================  ===========  ===============
line-turn d2    70.8 %   15.9 %               13.3 %                0.0 %        35.4 %
base d2         65.8 %   8.5 %                20.9 %                0.0 %        28.2 %
max-match d2    73.6 %   16.6 %               9.8 %                 0.0 %        36.8 %
sure-free d2    75.5 %   0.0 %                24.2 %                0.3 %        0.0 %
==============  =======  ===================  ====================  ===========  ===============

Buffers never limit the random stream, and the stalled channel never filled
in any stall. A port is held because the channels it requests are granted
to other ports. In 35.4 % of its cycles a line-turn port holds only one
line, since each entry spends a cycle free between lines, and it then
requests a single channel (57 % of cycles). Sure-free removes that free
cycle and drains 912 in the long run. Max-match improves the matching but
not the free cycle and drains 868.

Hash-set workloads
------------------

From the same run as the results above, W lag 0, lowest of the eight sets.

=============  =====  =========  ===========  ==========
Scheme         drain  isolation  after stall  near empty
=============  =====  =========  ===========  ==========
line-turn d2   989    1000       991          0
base d2        832    790        832          0
line-turn d3   1000   1000       1000         0
base d3        999    1000       1000         0
=============  =====  =========  ===========  ==========

Line-turn at depth 2 stays within about 1 % of full drain on every set. The
near-empty column is the old case in which the ports keep sending lines for
the stalled channel, so every window fills with them and the other channels
carry nothing with the bench's controller at any depth. It is reported only.
The bench's near-empty case pins one line per port and is the one held to
900.

Depth checks
------------

With credit withheld and port p streaming to channel p, ``check_depth``
finds 132 beats owed per channel at depth 2 (128 in the buffer and the four
beats of its port's two entries) and 134 at depth 3, for every scheme. In ``run_starve`` each channel in turn is
starved for 1,000 clocks. Line-turn at depth 2 then owes 143 or 144 beats to
the starved channel, which the bench reads as depth 2, and 0 to the others,
at W lag 0, 1 and 2. Line-turn at depth 3 owes 150 to 152.
