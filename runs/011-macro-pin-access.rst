011 Router violations at the macro pins
========================================

The first detailed route of the block ended after six rounds with 3,430
violations, and the router said the count no longer fell. Nearly all of
them were on M4 at the macros' pin edges::

  Violations left: 1639 Metal Spacing on M4, 495 Lef58SpacingEndOfLine on M4,
  458 Lef58EolKeepOut on M4, 393 Short on M4, 216 Corner Spacing on M4,
  55 Cut Spacing on V4, 52 Lef58EolKeepOut on M5, 51 Cut Spacing on V3.
  [WARNING DRT-9910] 3430 violations are left after 6 rounds; this layout does not close.

The cause is in the macro's LEF. Its 210 signal pins are 24 nm squares on
M4 at one edge, and its M4 supply stripes (96 nm wide) start 24 nm inside
that edge. About 80 pins a macro sit in or next to a stripe's row, and wide
metal on M4 wants 72 nm to anything else. The router dropped a V4 via onto
such a pin, on the M5 track nearest its centre, and added an M4 patch for
the via's enclosure. Patch and enclosure then reached into the gap and
touched or came near a stripe. A typical net, from the routed DEF::

  - _017925_ ( u_buffer0.gen_macro\[3\].u_sram.u_macro rdata_out[0] ) ( _084597_ A1 )
    + ROUTED M4 ( 31170 9804 ) RECT ( 5 -12 55 12 )
    NEW M5 ( 31164 8748 ) ( * 9804 )
    ...

Here the patch runs to x = 31.225 um, and the VSS stripe of that macro
starts at 31.206. A pin that leaves on M4 towards its channel has none of
this, because the wire ends on the pin itself.

Asking the router to keep vias inside pins on M4 changed nothing (2,824
violations at the same round). The route stage now blocks M5 over each pin
column, from 0.2 um outside the macro edge to 0.1 um inside. With that
alone, detailed routing from the same global routes closed with no
violation in 37 s.

.. list-table::
   :header-rows: 1

   * - Try, from the same global routes
     - Violations at the end
     - Rounds
   * - plain
     - 3,430
     - 6 (stopped, count no longer falling)
   * - vias kept inside M4 pins
     - 2,824 after 4 rounds
     - stopped by hand
   * - M5 blocked over the pin columns
     - 0
     - 4

The blockages stay in the database and the DEF, so that the ECO stage's
routing keeps to them too. The OpenROAD detailed router was started on the
same DEF as a second opinion and stopped once the blockage had worked. It
had spent 14 minutes in pin access by then, so nothing is known of its
result.
