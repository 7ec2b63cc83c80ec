Protocol model check
====================

Before the ingress, allocator and egress RTL is written we check the write
protocol in Murphi, using Rumur. The message model (``model/murphi/wdd_messages.m``)
covers how lines, beats, B responses, credits, masks and resets pass between
the ports, the allocator, the buffers, egress and the memory controller.
``make model`` builds and runs it.

Message model
-------------

The model is the smallest block in which requests collide: two ports, two
pseudo-channels, a lookaside window of two lines per port, a B queue of two
lines per port, one crossbar slot and a one-beat buffer per channel, an egress
read pipeline of one beat, and a controller write queue of two with credit
return. Every line is two beats, hashed with a one-bit select over
``L[1]``, and both line addresses have ``L[1] = 1`` so that a wrong mask
always shows as a wrong address. Each port writes three lines in a run.
Software flips the hash select once, lowers the limit of channel 0 from 2 to
1 once, and writes every limit again after a channel reset. One reset of one
domain (core, channel or register) can strike at any point, and the
controller can send one credit with nothing outstanding.

Results so far
--------------

Work in progress: the model does not yet finish within five minutes, and the
state counts and run time will be given here when it does.

Counterexamples
---------------

Register reset during a credit-limit transfer
  Software writes ``CREDIT_LIMIT0``, the channel domain sees the request,
  and ``reg_rst_n`` then clears the register and drops the request. The
  channel still sees the old request and loads the cleared register, so the
  limit in use becomes 0. This breaks the rule that a register reset leaves
  the limits in use alone. Fix: the value passed to the channel sits in a
  hold register of its own, and while a transfer is under way (request up,
  or acknowledge still seen) the register reset leaves the request and the
  hold register alone until the handshake is done. ``CREDIT_LIMITn`` itself
  is cleared as usual.

Buffer clear waits for a reset that has already gone
  The side of a buffer that did not get the reset stopped on seeing the
  other domain's reset, but cleared its pointer only while that reset was
  still seen. A core reset that ended while egress was still draining its
  read pipeline left the channel side stopped for good and the core waiting
  for its cleared flag. Fix: once stopped, a side drains and clears
  regardless of whether the other reset is still seen.
