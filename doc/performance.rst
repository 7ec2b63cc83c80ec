Throughput model
================

We size ``LOOKASIDE_DEPTH`` and fix the throughput figures with a cycle model
of the lookaside windows, the allocator, the four channel buffers and egress,
built to the pipeline of the plan (section Data flow and pipeline). The core
clock runs at 1.0 ns and the channel clock at 1.25 ns, with edges that never
coincide. The table below was made by ``python3 model/cycle.py``, which takes
about half a minute.

Model
-----

A beat taken on W at one edge requests in the next cycle, its grant is
registered at the following edge, and it is written into the buffer three
edges after that grant. Every port requests, for each channel that it holds
lines for, the next beat of its oldest line to that channel. The allocator is
modelled as a separable allocator with two passes. In each pass every
unmatched port offers its oldest ready line to that line's channel, and each
channel takes one offer in round-robin order, which gives at most one grant
per port and per channel in a cycle.

A window entry is freed at the edge that registers the grant of its beat 1,
and it already counts as free for ``awready`` at that edge. Because
``awready`` and ``wready`` are registered, the next AW is taken one edge later
and its beat 0 one edge after that, so an entry turns over every four cycles
at best. Note that freeing the entry from the registered grant would add a
fifth cycle and hold depth 2 to 0.8 beat per cycle even without contention.

Each buffer holds 128 beats. The allocator counts free places, takes one at a
grant and gets it back when the read pointer, passed through a two-flop
synchronizer, moves. Egress sees the write pointer through its own two-flop
synchronizer, issues a read only when it holds a credit and drives the beat
two channel clocks after the issue. The controller model has a credit limit
of 32 and returns each credit 16 channel clocks after its beat, so credit
never limits the drain outside a stall. A stall is 100 channel clocks without
a credit pulse. The B queue holds 48 lines per port, and no run used more
than 13 of them.

Workloads
---------

AW and W are valid on every port in every cycle. Figures are in thousandths
of a beat per clock, as the bench reports them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload and measurement
   * - ingress
     - From empty buffers, port p writes sequential lines that hash to
       channel p. W beats per core cycle over 400 cycles from the first beat,
       lowest port.
   * - drain
     - Every port writes sequential lines from its own base. Beats per
       channel clock over 4,000 clocks after a 3 µs start, mean of the four
       channels.
   * - isolation
     - Right after the drain window, channel 0 gets no credit. Mean rate of
       channels 1 to 3 over the 100 clocks of the stall.
   * - near empty
     - The ports first write only lines for channel 0 for 1.5 µs, so that
       channel 0 holds 126 beats and the other buffers are empty. They then
       write sequential lines and the stall starts at once. Measured as
       isolation.
   * - after stall
     - The drain again, over 8,000 clocks from 1,000 clocks after the
       isolation stall.
   * - random drain
     - Uniformly random line addresses on every port, otherwise as drain,
       over 20,000 clocks.
   * - random isolation
     - Sixteen stalls on the random workload, one channel after another and
       1,000 clocks apart, averaged.

The sequential figures depend on how the four streams line up in the hash.
Each sequential workload is therefore run with eight sets of hash selects and
base spacings, and the table gives the lowest result. The first set uses the
directed test case's selects (``0x5A3C96E1`` and ``0x2E971B4D``) with bases
``(p + 1) << 22`` in lines.

Results
-------

=====  =======  =====  =========  ==========  ===========  ============  ================
depth  ingress  drain  isolation  near empty  after stall  random drain  random isolation
=====  =======  =====  =========  ==========  ===========  ============  ================
1      500      479    470        127         424          530           523
2      1000     733    827        127         832          816           809
3      1000     1000   1000       127         1000         932           944
=====  =======  =====  =========  ==========  ===========  ============  ================

Depth 1 is ruled out, because an entry that turns over every four cycles gives
a port half a beat per cycle. Depth 2 meets the ingress figure, but two entries
give a port exactly one beat per cycle with nothing to spare, and every grant
that it loses to another port is lost for good. Its sequential drain reaches
1000 only with the first set and the ports started in step. The other seven
sets settle between 733 and 888, and one stall takes even the first set down
to 871 for the rest of the run. Depth 3 holds 1000 for drain, isolation and
the drain after a stall with all eight sets. It costs one more 611-bit entry
per port, about 2,400 flip-flops in all, and we plan on it unless the trial
synthesis shows that it does not fit. Under uniformly random addresses depth 3
drains 932 and depth 2 drains 816. Random lines leave some cycles without a
full matching, so the ingress only just keeps up with the drain and the
buffers stay nearly empty. A stall then costs little, since the stalled
channel's buffer has room for its lines. The near-empty column shows the
opposite case. With channel 0 full and the others empty, every window holds
only channel 0 lines within a few cycles, and the other channels carry 13 to
17 percent of their rate at any depth. Stall isolation therefore relies on the
buffers being full when the stall starts, as they are in the sustained
workload.
