Protocol model check
====================

Ordering, posted B responses and the credit link are the parts of
Longyan-WDD that are easiest to get wrong, so we checked them in Murphi and
wrote the ingress, allocator and egress RTL from the results. There are two
models in ``model/murphi``, both run with Rumur:

* ``wdd_messages.m`` follows lines, beats, B responses, credits, mask loads
  and resets as messages between the ports, the allocator, the buffers,
  egress and the memory controller. A message that a state does not expect
  either fails an assertion or leaves the run stuck, which is reported as a
  deadlock.
* ``wdd_pipeline.m`` steps the core pipeline one core cycle at a time, with
  the windows, B queues, allocator, grant, crossbar and transit registers,
  macro write and the free-entry count.

``make model`` builds and runs both (the fragment is
``model/murphi/model.mk``). It is not part of CI. Each run is generated with
``rumur --threads 4``, compiled with ``cc -O2 -mcx16`` and stopped after five
minutes, and the target fails on any error or on a run that does not finish.

Message model
-------------

The model is the smallest block in which requests collide: two ports, two
pseudo-channels, a lookaside window of two lines per port, an in-order B
queue per port, one crossbar slot and a one-beat buffer per channel, a
one-beat egress read pipeline and a controller write queue of two with
credit return. Lines are two beats, and a B response is posted once both
beats are in the buffer. The hash is one select bit folded from ``L[1]`` into
``L[0]``. Both line addresses that the ports use have ``L[1] = 1``, so a beat
rebuilt with the wrong mask always comes out at the wrong address.

The buffer clear handshake is modelled as the channel buffer builds it. Each
side has the states stop, cleared, handshake and run. Either datapath reset
stops both sides, a side clears its own pointer once it sees the other side
not running, the core side raises its cleared flag, the channel side answers
with its own, and the two resume in turn as the flags fall. The mask loads
follow the hash control: a change stops AW, drains, loads every egress by
request and acknowledge, then loads the core copy. After a core reset the
same sequence runs with the register values. After a channel reset every
egress is first reloaded with the masks in use, and a change that was
pending then carries on.

Each run has a budget of lines and software writes, so every run ends.
Deadlock detection runs in its stuck mode, and a run that ends anywhere but
in a quiet block (nothing in flight, every handshake back to idle) is
reported as a deadlock. The runs are:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Lines
     - Events
     - States
     - Time
   * - 1 hash change
     - 2 per port
     - one write of the hash select at any point
     - 4,005,459
     - 57 s
   * - 2 credit-limit change
     - 2 per port
     - channel 0 lowered from 2 to 1, one credit with nothing outstanding
     - 5,777,811
     - 83 s
   * - 3 core reset
     - 1 per port
     - one ``core_rst_n`` at any point, one hash-select write
     - 2,631,413
     - 34 s
   * - 4 channel reset
     - 1 in all
     - one ``chan_rst_n`` at any point, limits written again after it
     - 1,123,600
     - 11 s
   * - 5 register reset
     - 1 per port
     - one ``reg_rst_n`` at any point, one hash-select write, channel 0
       lowered
     - 1,310,576
     - 20 s
   * - 6 channel reset during a hash change
     - 1 in all
     - ``chan_rst_n`` while the change is pending
     - 3,305,012
     - 40 s

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A buffer entry is written only when free and read only when written.
       A B response finds no beat of its line left in a window or the
       crossbar.
   * - Data
     - Every beat that leaves egress is on the channel its line hashed to,
       and the address rebuilt from ``L[1]``, the channel and the egress
       mask equals the line address of its AW.
   * - Order
     - A beat leaves only after beat 0 of its line and after every older
       line of its port to the same channel has left or been lost to a
       reset. B responses come in AW order, one per line.
   * - Credits
     - The controller queue never overflows, and the outstanding count
       always equals the beats in the egress pipeline and the controller
       queue.
   * - Masks and limits
     - With no load pending every egress holds the core masks. A hash-select
       or credit-limit write takes effect, and a limit in use is never taken
       from a cleared register.
   * - Resets
     - A pointer never jumps while the other side is running. Lines are lost
       only to a datapath reset, and B responses only to a core reset.
   * - Deadlock
     - Every run ends in a quiet block in which each line has its B
       response (unless a core reset dropped it) and both beats have left
       or been lost.

Pipeline model
--------------

The pipeline model has two ports and two channels, ``LOOKASIDE_DEPTH = 2``
window entries per port, a B queue of three per port, a two-beat buffer per
channel and two lines per port. In each cycle every port requests, for each
channel it holds lines for, the next beat of its oldest line to that
channel, beat 0 before beat 1. The allocator is the two-pass separable
matching with a round-robin pointer per channel, as in ``wdd_allocator``.
The grant is registered at edge 1, the window entry is freed with its beat 1
grant, the crossbar register reads the window at edge 2, and the transit
register and the macro write follow at edges 3 and 4. The free-entry count
works as in ``wdd_channel_buffer``: it takes a grant one edge after the grant
register and a read two edges after the read pointer moves, and
``can_grant`` keeps one entry back while it was high in the cycle before.
There are no other stalls or bypasses.

Inputs are an AW (to either channel) and a W beat on each port and a read on
each channel, chosen freely each cycle, and bready is always high. At any
point the channels may start to drain: from then on every due W beat comes
in, every channel reads whenever it holds a beat, and no new AW arrives. The
block must then be empty within 40 cycles, which rules out a deadlock or a
livelock. The checks are that a granted beat always has a buffer entry
counted and found at the macro write, that no window entry is granted after
it was freed or rewritten before the crossbar register read it, that no
buffer entry is overwritten or read twice, that beat 0 is written before
beat 1 and lines of one port reach a channel in AW order, that B responses
come in AW order, and that the free count always matches the buffer.

The run has 5,762,705 states and takes 176 s.

The times are for four threads on a shared machine with a load of about 12.
The six message runs take 245 s together, and ``make model`` took 9 min 40 s
with the builds.

Release 1.1
-----------

Release 1.1 keeps two window entries per port, takes the hash and the shape
check from the AW inputs, and lets a channel that grants a beat 0 at a port
keep its round-robin turn there for the line's beat 1. An entry is still
freed at the edge that registers its beat 1 grant.

The message model needed no change. Its window already holds two lines per
port, and its "AW and both W beats accepted" step hashes the line with the
core masks at the handshake, which is what the RTL now does at one edge.
Its allocator has no round-robin state and may grant any port that holds a
line for a free channel, so line-turn only removes some of the grants it
explores. The six runs gave the same state counts as before.

The pipeline model fixes both the arbitration and the timing, so we changed
it to follow the RTL:

* ``LINE_TURN`` (true) leaves ``round_robin`` at the granted port after a
  beat 0 grant and moves it past the port after a beat 1 grant, as the
  allocator does with ``request_first``.
* A W beat may now arrive in the same cycle as its own AW when no older line
  of the port waits for a beat. The line's channel is known at the
  handshake, so its beat 0 requests in the next cycle. Before, the first W
  came a cycle after the AW, which matched the earliest request of release
  1.0 with its registered AW.
* Within the cycle the AW now takes its entry before the W beat is written,
  so that the beat can land in the new line.

Every check of the earlier run is kept. When the beat 1 grant that frees an
entry is registered at one edge, a new AW and its beat 0 can be written into
the entry at the next edge, which is the edge at which the crossbar register
reads the old beat 1. The old beat 0 was read an edge or more before, so the
check that a window beat is read before it is overwritten now has one cycle
of slack instead of two.

The results, from ``make model`` (each run built into ``build/murphi``):

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - messages, 1 hash change
     - 4,005,459
     - 22,560,964
     - 39 s
   * - messages, 2 credit-limit change
     - 5,777,811
     - 30,617,550
     - 56 s
   * - messages, 3 core reset
     - 2,631,413
     - 13,076,537
     - 21 s
   * - messages, 4 channel reset
     - 1,123,600
     - 5,662,270
     - 7 s
   * - messages, 5 register reset
     - 1,310,576
     - 6,810,767
     - 11 s
   * - messages, 6 channel reset during a hash change
     - 3,305,012
     - 17,768,999
     - 24 s
   * - pipeline, depth 2 with line-turn
     - 5,687,713
     - 16,334,615
     - 112 s

Every run ended with "No error found". The machine had a load of about 6
during the message runs and under 1 during the pipeline run. The six message
runs took 3 min 29 s with their builds and the pipeline run 1 min 56 s. The
pipeline run has fewer states than release 1.0's (5,762,705), because the
turn kept after a beat 0 leaves fewer distinct pointer values.

Two faults were put into copies of the pipeline model and both failed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check that failed
     - Trace
   * - ``KEEP_ONE_BACK`` false
     - beat granted with no free buffer entry counted
     - 6 cycles, 922 states
   * - window entry freed with its beat 0 grant
     - Rumur stops on a read of the freed entry, when the line's beat 1
       is written into it
     - 3 cycles, 48 states

The line-turn rule itself was not seen to fail. No property of the model
depends on it, since both pointer rules are legal choices of the message
model's allocator, and a fault in it could only show up as a drain that
takes longer than 40 cycles.

What the models leave out
-------------------------

* Sizes: buffers of one and two beats instead of 128, B queues of two and
  three lines instead of 48, and two ports and two channels. With the line
  budgets above the B queues never fill, so their depth plays no part.
* Pointer synchronizers in the message model deliver at once. A Gray pointer
  that lags only makes the reader more careful, and the one unsafe case, a
  pointer that jumps while the other side reads it, is checked where the
  jump happens. In the pipeline model the read pointer takes two edges.
* Running and cleared flags of one side change on the same edge and are
  taken as seen together.
* Reset release waits until every synchronizer has settled both ways. The
  minimum reset pulse of the interface specification (16 cycles and 20 ns)
  covers this with a wide margin.
* The controller retires a beat and returns its credit in one step, and is
  reset with ``chan_rst_n`` as the specification requires.
* Each run has one reset of one kind. Scenario 1 and 2 have no reset, and
  the reset scenarios carry one or two lines. Scenario 4 and 6 have a single
  line, because a second line took the runs far past five minutes.
* Unsupported burst shapes (SLVERR) and W beats that come before their AW
  are not modelled. In the message model a line's AW and both W beats
  arrive together.
* The pipeline model has no resets or mask changes, which the message
  model covers.

Decisions
---------

* A register reset leaves a credit-limit transfer alone until its
  handshake has ended. The request and the value it carries stay as they
  are, and only then are they cleared. ``CREDIT_LIMITn`` itself reads 0 at
  once (counterexample 1).
* The masks of a change are latched once, when the write arrives, and the
  egress copies and the core copy are loaded from that latch. A register
  reset during a change then cannot split the copies. The register block
  gets the same result by keeping the selects until the change has ended.
* After a channel reset software must write the credit limits as soon as
  the reset has ended, without waiting for ``HASH_STATUS`` to clear. A
  change that is pending holds at its drain step until the channel has
  credit (counterexample 4).
* A credit that the controller sends while a beat is still on its way to it
  cannot be told from a real one. Only a credit with nothing outstanding is
  flagged, and the controller must send no other spare credit.
* A beat that the crossbar writes into a buffer after the channel side has
  cleared is lost with the buffer. Its line still gets its B response.

Counterexamples
---------------

1. Register reset during a credit-limit transfer (message model, register
   reset). Software writes ``CREDIT_LIMIT0``, the channel domain sees the
   request, and ``reg_rst_n`` then clears the register and drops the
   request. The channel still sees the old request and loads the cleared
   register, so the limit in use becomes 0, which breaks the rule that a
   register reset leaves the limits in use alone. Fix: the request and the
   value it carries survive a register reset until the handshake is done.

2. Buffer clear waits for a reset that has already gone (message model,
   core reset, first form of the handshake). The side that did not get the
   reset stopped on seeing the other domain's reset, but cleared its pointer
   only while that reset was still seen. A core reset that ended while
   egress was still sending its read beat left the channel side stopped for
   good and the core waiting for its flag. Fix: once stopped, a side drains
   and clears whether or not the other reset is still seen. The handshake
   as built clears on the other side not running, and passes.

3. Free count one grant behind (pipeline model). The free-entry count takes
   a grant from the grant register, one edge after the allocator decided it.
   With ``can_grant`` simply ``free > 0``, one port with two lines for
   channel 0 and a two-beat buffer got three grants in three cycles, and the
   third beat had no entry. Fix: while ``can_grant`` was high in the cycle
   before, it stays high only with two or more entries free.

4. Software waits for the hash change before writing the limits (message
   model, channel reset during a hash change). After ``chan_rst_n`` every
   limit in use is 0. The pending change waits for the buffers to drain, and
   the buffers wait for credit, so a software model that writes the limits
   only after ``HASH_STATUS[0]`` clears hangs. Fix: none in the design.
   Software must write the limits first, and the interface specification
   should say so next to the channel reset.

Checks seen to fail
-------------------

Each check was seen to fail on a copy of a model with one fault put in by
hand:

.. list-table::
   :header-rows: 1

   * - Fault
     - Model, scenario
     - Check that failed
   * - core reset shorter than the synchronizers, and the core side clears
       without looking at the channel running flag
     - messages, 3
     - write pointer jumps while the channel side reads it
   * - core reset clears the write pointer at once
     - messages, 3
     - egress read an entry that was never written
   * - egress loads masks with a beat in its pipeline
     - messages, 1
     - beat address rebuilt with other masks than hashed it
   * - egress does not count a beat as outstanding
     - messages, 2
     - credit balance
   * - allocator takes the youngest line to a channel
     - messages, 1
     - line sent ahead of an older line from its port
   * - B response after one beat is written
     - messages, 1
     - B response sent for a line still in its window
   * - register reset clears the limit value in flight
     - messages, 5
     - credit limit in use taken from a reset register
   * - non-reset side clears only while the reset is seen
     - messages, 3
     - deadlock
   * - no entry kept back in ``can_grant``
     - pipeline
     - beat granted with no free buffer entry counted
   * - window entry freed with its beat 0 grant
     - pipeline
     - Rumur stops on a read of the freed entry
   * - drain limit of 6 cycles
     - pipeline
     - accepted lines still in flight after the channels drained

The check that the crossbar register reads a window beat before it is
overwritten was not seen to fail. An entry cannot take a new beat until two
cycles after its last grant, and the faults we tried (an entry freed with
beat 0, a crossbar read a cycle late) all left that slack in place.
