Throughput model
================

Releases 1.5 (standard) and 2.2 (HS) run each ingress port with three
lookaside entries and the line-turn scheme. The shape check and the hash work
on the AW inputs, ahead of the AW register, and a channel that grants a
line's beat 0 keeps its round-robin turn at that port for the line's beat 1.
Releases 1.1 to 1.4, 2.0 and 2.1 used line-turn with two entries, and
release 1.0 used three entries and neither change. We fix the scheme and the
throughput figures with the cycle model in ``model/``, and every figure below
was printed by it.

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
--lag 0 --no-old --no-align --bench-logs DIR``, which fails when any figure,
window time or note differs. For line-turn every one matches, so the table
gives each figure once. The model ends the bench's set-up at 147 ns, as the
present RTL does. Release 1.0 takes 20 ns longer over the set-up's register
writes, so on the bench its window times are 20 ns later than the model's
(``full_start_ns`` 4526 and 1396), and every other figure and note matches.

==========================  ==========  ==========  ============  ============
Figure (model)              1.0, d2     1.0, d3     line-turn d2  line-turn d3
==========================  ==========  ==========  ============  ============
``ingress_milli``           1000        1000        1000          1000
``drain_milli``             922         1000        1000          1000
``isolation_full_milli``    910         1000        1000          1000
``isolation_empty_milli``   710         920         860           990
``random_ingress_milli``    625         700         690           710
``random_drain_milli``      802         902         847           970
``random_isolation_milli``  720         880         640           1000
``full_start_ns``           4506        1376        4506          1081
buffers filled              no          yes         no            yes
==========================  ==========  ==========  ============  ============

At depth 2 the buffers do not fill, and the bench notes this (at 4444 ns
with line-turn) and measures the drain anyway. At that point 95 to 98 beats
are owed per channel with line-turn, against 12 to 14 with release 1.0.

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
       entries, and then streams sequential lines from its own base,
       skipping the lines that hash to channel 2.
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
line-turn d3   1000     1000   1000      990        710          970        1000     4
line-turn d2   1000     1000   1000      860        690          847        640      4
base d2        1000     922    910       710        625          802        720      5
input-hash d2  1000     942    970       820        685          830        670      4
early-aw d2    1000     955    960       800        695          840        680      5
beat-skid d2   1000     1000   1000      790        705          865        810      5
max-match d2   1000     1000   1000      920        705          892        820      4
sure-free d2   1000     1000   1000      1000       670          937        890      4
base d3        1000     1000   1000      920        700          902        880      5
=============  =======  =====  ========  =========  ===========  =========  =======  =======

=============  =================  =================  =================  =================
W lag 1 / 2    ingress            drain              iso empty          rnd drain/iso
=============  =================  =================  =================  =================
line-turn d3   1000 / 1000        1000 / 1000        1000 / 1000        960/930, 887/800
line-turn d2   1000 / 800         1000 / 920         750 / 620          822/660, 742/730
base d2        1000 / 800         872 / 832          650 / 550          807/710, 702/740
input-hash d2  1000 / 800         872 / 832          650 / 550          807/710, 702/740
early-aw d2    1000 / 1000        945 / 1000         800 / 760          825/670, 825/660
beat-skid d2   1000 / 1000        1000 / 1000        880 / 790          870/820, 835/650
max-match d2   1000 / 800         1000 / 870         750 / 610          850/670, 740/760
sure-free d2   1000 / 1000        1000 / 1000        900 / 750          860/670, 822/660
base d3        1000 / 1000        1000 / 1000        960 / 920          902/870, 855/700
=============  =================  =================  =================  =================

Over the five alignments of the channel clock to the stream start, line-turn
at depth 3 and W lag 0 stays at 1000 for ingress, drain and full-buffer
isolation, with near-empty isolation 990 to 1000, random drain 967 to 970
and random isolation 1000. At depth 2 its near-empty isolation is 860 to 900.

We build line-turn at depth 3. It meets every bench limit at W lag 0, 1 and
2, and adds no register to the window other than the third entry, which
costs about 2,600 registers. At depth 2 only max-match and sure-free meet every bench
limit at W lag 0. The others were rejected for these reasons:

* line-turn d2 isolates 860 near empty. With one entry pinned, the other
  turns over in about four cycles on sequential streams (Turnover below).
* base d2 (release 1.0 at two entries) drains 922 and isolates 710 in the
  near-empty case.
* input-hash reaches the three-cycle turnover but loses the beat 1 grant to
  other ports, so it isolates 820 near empty and drains 942.
* early-aw misses the drain and near-empty limits and fails the bench's
  starve check. At a stall a port takes a third line into its holding
  register, so 2 beats stay owed to channels that have credit, or 145 are
  owed to the starved channel, outside depth 2's range.
* beat-skid isolates 790 near empty and fails the starve check, because the
  skid register holds an extra beat at a stall and 145 or 146 beats are
  owed, which the bench reads as neither depth 2 nor depth 3.
* max-match adds a maximum-matching allocator. It isolates 920 near empty
  at W lag 0, but 850 at the worst of the five alignments and 750 at W lag
  1, and drains random lines at 892.
* sure-free meets the random figures at W lag 0 (937 and 890) and isolates
  1000 near empty. It frees an entry on the grant that is certain to come,
  one edge before the registered grant of its last beat, and puts a path
  from the allocator into ``awready``. That brings new proof obligations:
  exactly one B per AW, in order, after both beats are buffered, and no beat
  lost when that grant does not come, on reset, on a mask change or without
  credit. It also falls to 900 and 750 near empty at W lag 1 and 2. We leave
  it for a later release.
* base d3 (release 1.0) is given for comparison.

Turnover
--------

The design review (record A1) asks for the turnover of one entry. In the
near-empty case each port keeps one entry pinned by its line for the
stalled channel, so the other entries must carry the traffic. The three
channels that still drain need 3 x 0.8 = 2.4 beats per ns. A free entry that
turns over every T core cycles gives four ports 8 / T beats per ns. At depth
2 one entry per port is free. With T = 3 that is 2.67, so the channels run
at full rate, and with T = 4 it is 2.0, which holds each channel to
2.0 / 2.4, about 833. At depth 3 two entries are free, and the channels keep
full rate with T up to six.

Line-turn reaches three cycles when no other port asks for the channel, as
the edge table above shows. The entry holds its channel from the AW edge,
beat 0 is granted at the next edge, and the channel's kept turn gives beat 1
the edge after that, which frees the entry for the AW one edge later. In the
near-empty case each port streams sequential lines, so ports often ask for
the same channel in one cycle and the loser waits. At depth 2 the free entry
then turns over in about four cycles rather than three, and the model and
bench give 860. At W lag 1 beat 0 arrives one edge later, the entry turns
over in four cycles at best, and the model gives 750. With three entries the
model gives 990 at W lag 0 and 1000 at W lag 1 and 2.

Input-hash has the same three-cycle path on paper, but its channel moves the
turn past the port after beat 0. In the long random run below (and ``python3
model/cycle.py --analyse --scheme base,max-match,sure-free,input-hash
--depth 2 --lag 0``) only 36.9 % of its lines have beat 1 granted in the
cycle after beat 0, against 91.5 % with line-turn at depth 2, and it
isolates 820 near empty.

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

An entry cannot turn over before beat 0 of its line is in, so a W beat 0
that follows its AW slows each entry down. With three entries line-turn keeps
ingress, drain and both isolation cases at 1000 at W lag 1 and 2, and random
lines drain at 960 and isolate at 930 at W lag 1 (887 and 800 at W lag 2).
At depth 2 and W lag 1 ingress and drain stay at 1000, and the near-empty
isolation falls to 750. At depth 2 and W lag 2 each entry turns over in five
cycles, two entries give a port 4 beats in 5 cycles, and ingress falls to
800, drain to 920 and the near-empty case to 620. The bench's master has no
lag, so its figures are not affected.

For full rate a master must not hold its AW back behind the line's W beats,
as the Longyan-WDD interface specification states (section Ingress ports),
because beat 1 waits until the AW has been taken. With the AW held one or
two cycles after W beat 0, line-turn at depth 3 takes 664 or 500 on ingress
and drains 830 or 620, as release 1.0 does. At depth 2 it drains 827 or 615.

Random traffic
--------------

Random lines cost line-turn most at depth 2. In the bench line-turn gives
random drain 970 and random isolation 1000 at depth 3, against 847 and 640
at depth 2 and 902 and 880 for release 1.0. These limits are reported, not
signed off. The long run (``python3 model/cycle.py --analyse --scheme
line-turn``, 16 rounds of a drain window and a stall) gives at depth 3 a
mean drain of 945 (762 to 1000) and a mean isolation of 949 (730 to 1000).
At depth 2 it gives 842 (765 to 907) and 789 (640 to 950), so the bench's
640 is the worst round.

Each port's cycles in those windows sort as follows at W lag 0.

==============  =======  ============  =============  =============  ===========  ===============
Scheme          granted  lost, 1 line  lost, 2 lines  lost, 3 lines  buffer full  window not full
==============  =======  ============  =============  =============  ===========  ===============
line-turn d3    76.5 %   0.0 %         12.3 %         10.1 %         1.0 %        38.0 %
line-turn d2    70.8 %   15.9 %        13.3 %         -              0.0 %        35.4 %
base d2         65.8 %   8.5 %         20.9 %         -              0.0 %        28.2 %
max-match d2    73.6 %   16.6 %        9.8 %          -              0.0 %        36.8 %
sure-free d2    75.5 %   0.0 %         24.2 %         -              0.3 %        0.0 %
==============  =======  ============  =============  =============  ===========  ===============

A port is held because the channels it requests are granted to other ports.
At depth 2 the buffers never limit the random stream, and the stalled
channel never filled in any stall. In 35.4 % of its cycles a depth-2
line-turn port holds only one line, since each entry spends a cycle free
between lines, and it then requests a single channel (57 % of cycles).
Sure-free removes that free cycle and drains 912 in the long run. Max-match
improves the matching but not the free cycle and drains 868. With a third
entry a port loses no cycle while it holds a single line, and it requests
two or three channels in 80 % of its cycles. The buffers then hold a port in
1.0 % of its cycles, and the stalled channel filled in 2 of the 16 stalls.

Hash-set workloads
------------------

From the same run as the results above, W lag 0, lowest of the eight sets.

=============  =====  =========  ===========  ==========
Scheme         drain  isolation  after stall  near empty
=============  =====  =========  ===========  ==========
line-turn d3   1000   1000       1000         0
line-turn d2   989    1000       991          0
base d2        832    790        832          0
base d3        999    1000       1000         0
=============  =====  =========  ===========  ==========

Line-turn drains 1000 on every set at depth 3 and stays within about 1 % of
full drain at depth 2. The near-empty column is a case in which the ports
keep sending lines for the stalled channel, so every window fills with them
and the other channels carry nothing with the bench's controller at any
depth. It is reported only. The bench's near-empty case pins one line per
port and is the one held to 900.

Depth checks
------------

With credit withheld and port p streaming to channel p, ``check_depth``
finds 134 beats owed per channel at depth 3 (128 in the buffer and the six
beats of its port's three entries) and 132 at depth 2, for every scheme. In
``run_starve`` each channel in turn is starved for 1,000 clocks. Line-turn at
depth 3 then owes 150 to 152 beats to the starved channel, which the bench
reads as depth 3, and 0 to the others, at W lag 0, 1 and 2. Line-turn at
depth 2 owes 143 or 144.
