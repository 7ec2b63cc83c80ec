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
``model/murphi/model.mk``). The runs need Debian's ``rumur`` package and are
not part of CI. Each run is generated with ``rumur --threads 4``, compiled
with ``cc -O2 -mcx16`` and stopped after five minutes, and the target fails
on any error or on a run that does not finish. ``make model-v1`` runs
release 1.1's hash control on the power-up scenario and must find the fault
of design review row V1 (section Release 1.2).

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
follow the hash control. A change stops AW and drains, and when the drain
ends the core latches the value to load. It then loads every egress from
that latch by request and acknowledge, and its own copy last. The release of
a core reset starts the same sequence, and if the channel reset is still
seen at that point, the sequence first goes through a reload. After a
channel reset every egress is first reloaded with the masks in use, and a
change that was pending then carries on.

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
     - Rules fired
     - Time
   * - 1 hash change
     - 2 per port
     - one write of the hash select at any point
     - 8,010,918
     - 45,121,928
     - 78 s
   * - 2 credit-limit change
     - 2 per port
     - channel 0 lowered from 2 to 1, one credit with nothing outstanding
     - 11,555,622
     - 61,235,100
     - 112 s
   * - 3 core reset
     - 1 per port
     - one ``core_rst_n`` at any point, one hash-select write
     - 4,695,930
     - 22,952,630
     - 38 s
   * - 4 channel reset
     - 1 in all
     - one ``chan_rst_n`` at any point, limits written again after it
     - 2,247,200
     - 11,324,540
     - 15 s
   * - 5 register reset
     - 1 per port
     - one ``reg_rst_n`` at any point, one hash-select write of either
       value, channel 0 lowered
     - 10,409,966
     - 57,787,798
     - 93 s
   * - 6 channel reset during a hash change
     - 1 in all
     - ``chan_rst_n`` while the change is pending
     - 7,512,994
     - 40,045,190
     - 55 s
   * - 7 power-up
     - 1 per port
     - all three resets asserted at the start and released by separate
       rules in every order, both limits written once the buffers run, no
       hash-select write
     - 10,247,972
     - 76,563,906
     - 111 s

The figures are from ``make model`` for release 1.2, run with Rumur
2025.02.02 on four threads on a shared machine with a load of about 6. Every
run ended with "No error found", and the whole target took 11 min 16 s with
the builds.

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
     - With no load pending every egress holds the core masks. With a
       single mask bit, a change that mixed two sets of masks shows up here
       as an egress copy that differs from the core copy. A hash-select
       write takes effect in runs without a register reset or power-up. In
       every run with a select write, "a change ends with the old or the
       new masks". A credit-limit write takes effect, and egress loads a
       limit only with the value written last.
   * - Power-up
     - "After power-up traffic is taken with masks and reads of 0" requires
       that once a line has been accepted in scenario 7, the core copy, both
       egress copies and the select as software reads it are 0.
   * - Resets
     - A pointer never jumps while the other side is running. Lines are lost
       only to a datapath reset, and B responses only to a core reset.
   * - Deadlock
     - Every run ends in a quiet block in which each line has its B
       response (unless a core reset dropped it) and both beats have left
       or been lost.

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

The hash selects and the credit-limit hold registers have no reset in the
RTL, so the model starts them with any value. Scenarios 1 to 6 start from a
running block whose last select write took effect, so the select, the core
copy and both egress copies hold the same value, 0 or 1, and both limits are
written. Scenario 7 starts at power-up, with all three resets asserted and
their synchronizers settled, the datapath and egress cleared, and the select
and both limit holds at whatever they came up with.

Up to release 1.1 the model started with the select at 0 and cleared it at
once on a register reset, as if the flop had a reset. The core's first load
after power-up therefore always took 0, which is why the model missed V1.
The extra benches found it instead (design review, row V1).

The register side now follows the register block. A register reset makes
reads of the select show 0 and sets ``hash_clear_due``. The select flop is
cleared only once no change, reload or core reset is pending, and a select
write is held for the same condition, so it waits out a core reset and a
reload as well. ``hash_clear_due`` falls with the clear unless the register
reset is still asserted. The limit hold is not cleared by a register reset.
``CREDIT_LIMITn`` reads 0 until it is written again, and a channel that is
still loading the hold takes the value written last.

The constant ``FIX`` picks what the core latches at the end of the drain.
With ``FIX`` true, release 1.2's behaviour and the default, the core latches
the masks in use instead of the select while ``hash_clear_due`` is set.
After a register reset alone these are the old masks, and at power-up they
are 0, because the core reset has cleared them. With ``FIX`` false, release
1.1's behaviour, the core always latches the select.

Power-up and register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In scenario 7 the three resets are released by separate rules, each once
its synchronizers have settled, so the checker tries every order and every
interleaving with the buffer handshakes and the mask loads. Each port then
sends one line, software writes both credit limits once the buffers run, and
there is no select write. Cover statements show that each reset is released
first in some runs and last in others, and that lines are taken while the
select flop still holds a power-up 1. The clear comes after the core's load
has ended, and a line can be accepted before it.

In scenario 5 the select write may also write the value already in use.
With a one-bit mask this is what makes "a change ends with the old or the
new masks" a real check, because the masks must then keep that value. A
register reset that comes after the write but before the drain ends now
leaves the old masks in use, and one that comes later lets the change end
with the new ones, as the interface specification allows (section Hash
change). Release 1.1 always ended with the new masks. Two covers show that
release 1.2 reaches both outcomes.

Rumur counts a cover that is never hit as an error, so ``make model`` fails
on a missed cover too. The old-mask cover carries a ``FIX`` term for this
reason, since with ``FIX`` false that outcome is never reached. A run of
scenario 5 with ``FIX`` false and the term taken out explored 8,472,616
states (47,006,158 rules fired, 81 s) and ended with that cover reported as
not hit, its only error.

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

In the same ``make model`` run for release 1.2 the pipeline model had
5,687,713 states and fired 16,334,615 rules in 115 s.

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

Release 1.2
-----------

Release 1.2 fixes design review row V1. The hash-select flops have no
reset, and at power-up release 1.1's core loaded their power-up values into
its own copy and every egress copy while reads already showed 0. Release
1.2's core latches the masks in use instead of the selects while
``hash_clear_due`` is set, so power-up gives masks of 0 (interface
specification, section Functional reset). The model gained the registers
without reset, the register side as built, ``FIX`` and scenario 7, all
described under Message model above.

``make model-v1`` generates scenario 7 with ``FIX`` false and must stop on
"after power-up traffic is taken with masks and reads of 0". The target
fails if Rumur ends clean, hits the time limit, crashes or stops on any
other property. It stopped after 190,849 states and 757,085 rules fired, in
2 s. The search stops at the first error, and the threads race to it, so the
count changes from run to run (187,524 in another). The target was also seen
to fail when given release 1.2's behaviour, which runs clean.

The trace shows V1 as the extra benches saw it. The select came up as 1, and
the channel reset and then the core reset were released while the register
reset was still asserted. The select clear waited for the core's sequence,
and the core latched the 1 at the end of its drain and loaded it into both
egress copies and its own copy. The first line accepted then broke the
invariant.

Against the runs of release 1.1 the free select doubles scenarios 1, 2 and 4
exactly, because the runs from a select of 1 mirror those from 0. Scenario 3
grew by less than that and scenario 6 by more, because the select write and
the core's load changed as well. Scenario 5 grew almost eightfold, because
its write may also keep the value and the select clear is now a step of its
own.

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
* Scenarios 1 and 2 have no reset, scenarios 3 to 6 have one reset of one
  kind, and scenario 7 has the three resets of power-up, each released
  once. The reset scenarios carry one or two lines. Scenario 4 and 6 have a
  single line, because a second line took the runs far past five minutes.
* A core reset and a register reset that overlap on a running block, with
  no channel reset, are not modelled. Scenario 7 comes closest when it
  releases the channel reset first.
* The model lets a credit-limit request that is under way finish through a
  register reset, but the RTL drops ``limit_req`` on ``reg_rst_n``. A write
  that the reset cuts off before the channel has seen its request is
  therefore never explored. Following the RTL here would mean reworking the
  credit-limit checks, so the model keeps the request.
* Unsupported burst shapes (SLVERR) and W beats that come before their AW
  are not modelled. In the message model a line's AW and both W beats
  arrive together.
* The pipeline model has no resets or mask changes, which the message
  model covers.

Decisions
---------

* The credit-limit value has no reset, so a channel that has seen a
  request loads the value written and never a cleared one. A register
  reset drops only the request, and ``CREDIT_LIMITn`` reads 0 until it is
  written again (counterexample 1).
* The masks of a change are latched once, at the end of the drain, and the
  egress copies and the core copy are loaded from that latch. The register
  block keeps the selects until no change is pending, so a register reset
  during a change cannot split the copies. While a register reset is still
  to finish, the latch takes the masks in use instead of the selects.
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
   register reset leaves the limits in use alone. Fix: the value register
   has no reset, so the channel loads the written value, and the reset
   drops only the request. The model still keeps the request (section What
   the models leave out).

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
hand. The last three rows were run on the model of release 1.2, and the
others on the model as it stood when each check was written.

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
   * - register reset clears the limit hold
     - messages, 5
     - credit limit in use taken from a reset register (77 states)
   * - the core latches what reads show (0) while a select clear is due
     - messages, 5
     - a change ends with the old or the new masks (79,569 states)
   * - release 1.1's hash control (``FIX`` false, ``make model-v1``)
     - messages, 7
     - after power-up traffic is taken with masks and reads of 0

The check that the crossbar register reads a window beat before it is
overwritten was not seen to fail. An entry cannot take a new beat until two
cycles after its last grant, and the faults we tried (an entry freed with
beat 0, a crossbar read a cycle late) all left that slack in place.
