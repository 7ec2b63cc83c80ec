038 Functional ECO of the hash-select reset, and its record run
===============================================================

Release 1.2 fixes design review row V1 in the RTL (commit dee85a8) and takes
the fix into release 1.1's routed layout as a functional ECO. This record
gives the ECO's steps and figures, the start's equality with release 1.1,
the clock trees and slacks before and after, the record run of sign-off on
the patched layout, and the main flow's own layout of the new RTL.

Figures from commits 3d5ab12 to 9a970e4 on one machine, 8 threads for the
layout tool, 4 for the ECO's router. The patched layout of this record is
the one that sign-off recorded in ``signoff.csv``.

The fix
-------

The register block exports ``hash_clear_due``, which a register reset sets
and which falls once the selects have been cleared, after any pending change
has ended. While it is high, the hash-mask control's drain-and-load sequence
loads the masks in use again (its own core copy) instead of the selects. At
power-up the core reset has cleared the core copy, so every copy ends at 0.
After a register reset alone the masks in use stay as they were. The RTL
change adds 15 lines and removes 6 in three files; the change to the logic is the data input
of the 62 ``load_select`` registers.

Start
-----

``make start`` copies the committed files into ``build/start/src``,
reverses ``flow/eco/hash_select_reset.patch`` there, and builds release
1.1's layout with that tree's own, unchanged flow. Its RTL equals release
1.1's file for file. Sign-off's placement, routing, slack, power, IR and
clock checks on it (``make start-check``, 50 minutes, most of it in the
clock check) gave release 1.1's recorded figures exactly:

================  ===========  ========  ======
Figure            Release 1.1  Start     Result
================  ===========  ========  ======
placed cells      63,554       63,554    equal
cell area (um2)   9,435.49     9,435.49  equal
wire (um)         552,426      552,426   equal
setup (ns)        0.065588     0.065588  equal
hold (ns)         0.005934     0.005934  equal
================  ===========  ========  ======

``make start-check-negative`` fails the comparison on a changed wire length.

The patch
---------

``flow/eco/cone_diff.py`` compares the start's routed netlist with the new
synthesized one. Each net gets a signature by simulating 8,192 random
patterns through the Liberty functions, with registers, clock gates, macros
and ports as named leaves, so that sizing, buffering, inverter pairs,
swapped pins, remapped gates and scan flops keep a net's signature. A first
version with structural signatures could not see through the layout's
remapped gates and found 2,435 sinks changed between the start and its own
synthesized netlist; 256 patterns missed 30 of the 62 changed registers,
whose difference needs a rare drain-to-load condition. With 8,192 patterns
the start against its own netlist differs only at the eight scan outputs,
which the layout rewires, and the start against the new netlist at exactly
the 62 ``load_select`` data inputs. No clock-gate enable and no output
changed, and no register was added or removed. The equivalence check of the
patched netlist against the new synthesized netlist, in sign-off, is what
proves the patch.

=========================================  =====
Sinks whose function changed               62
Cells added (new cones)                    126
Start cells swept (old cones)              127
Nets added, removed                        126, 127
Start nets reused by the new cones         190
New cells sized up for their fanout        2
Start fillers removed under new cells      508
Largest legalization move of a new cell    4.46 um
=========================================  =====

The new cones are placed at the mean of the start pins that they meet and
legalized with every start cell locked. A site of padding on each side of a
new cell keeps its pins reachable. The start's fillers go back wherever no
new cell took their place.

The two sized cells are the select control: an ``AND2`` driving 63 pins and
an inverter driving 62, which synthesis had sized without wires. In the
first sign-off of the patched layout the inverter's 62 pins broke the
320 ps slew limit at SS by 14 ps (``eco_085789/A1``, 334 ps). Cells with
more than 16 pins now take their family's strongest drive up to x8
(``AND2x6``, ``INVx8``), and the electrical check passed.

Routing with the other wires held
---------------------------------

The router moves wires that are already routed when it needs room.
``flow/eco/hold_wires.py`` therefore writes a scratch layout in which all
65,986 nets that keep their wiring are special nets with their shapes as
fixed special wiring (non-default-rule clock nets at their rule's width),
and only the 321 nets whose pins changed are left to route. Their new
wiring is then spliced into the patched layout, whose other wires are the
start's, as written.

The first round left 10 end-of-line violations on M2 inside new ``AO32``
cells, between two changed nets each, in two router calls alike. The
release step then lets the router move the held signal nets with wires
within 0.5 um of a violation (76 nets; clock nets are never released), and
the second round ended clean. A first try with 1 um released 163 nets,
six clock nets among them, and was not kept.

The wiring of start and patched layout compared net by net
(``flow/eco/wire_diff.py``):

========================================================  =====
Nets whose wiring differs                                 204
of them with changed pins                                 195
of them released to the router beside a changed net       9
of them not routed by the ECO                             0
Clock nets whose wiring differs                           0
Nets routed by the ECO whose wiring came out the same     67
Nets added, removed                                       126, 127
========================================================  =====

The nine held nets that the router moved are ``_003301_``, ``_003314_``, ``_023850_``, ``_024479_``, ``_024776_``, ``net4915``, ``net4916``, ``net6246``, ``net6606``. The full lists (nets with
changed pins, nets released, nets removed) are in ``build/eco`` after
``make functional-eco``.

Sign-off's frozen check counts 126 cells added, 127 removed (the swept
cones, excepted by name in ``signoff/wdd_eco.toml``), none resized or moved,
and 457 nets rerouted (the 204 above with the added and removed nets). The
abstract written from the patched layout equals release 1.1's pin by pin
(2,881 pins).

Clock trees and slack before and after
--------------------------------------

Project clock check (``make eco-clocks``), SS with derates, own extraction:

==========  ===========  ===========  ==========  ==========
Clock       Insertion    Insertion    Skew        Skew
            before (ps)  after (ps)   before      after
==========  ===========  ===========  ==========  ==========
core_clk    261.0        260.9        53.6        53.6
chan_clk    273.8        273.8        48.2        48.2
reg_clk     243.8        243.7        19.7        19.6
==========  ===========  ===========  ==========  ==========

Between the core and register trees, the mean arrival at the flops was
229.6 against 225.5 ps before (+4.0) and 230.2 against 225.5 after (+4.7);
the latest core flop against the earliest register flop 53.7 and 53.6 ps,
the other way 42.1 and 41.5 ps. No clock wire moved; the shift comes from
the coupling of new signal wires beside unchanged clock wires.

Sign-off's worst slack per mode and corner, start (``make start-check``)
against the patched layout (record run), in ps:

=======  ======  ==============  ============
Mode     Corner  Setup           Hold
=======  ======  ==============  ============
func     SS      65.6 / 65.6     23.2 / 22.6
func     TT      190.5 / 190.1   11.3 / 11.3
func     FF      253.1 / 252.8   5.9 / 5.9
shift    SS      299.0 / 299.2   29.0 / 29.7
shift    TT      515.8 / 516.0   21.2 / 22.0
shift    FF      630.4 / 630.6   10.8 / 8.4
capture  SS      65.6 / 65.6     23.2 / 22.6
capture  TT      190.5 / 190.1   11.3 / 11.3
capture  FF      253.1 / 252.8   5.9 / 5.9
=======  ======  ==============  ============

Sign-off's mean arrival of ``core_clk`` at SS moved from 229.8 to 230.8 ps,
the others by less than 0.1 ps; port skew from 14.9 to 15.4 ps. Wire grew by
1,446 um (0.26%) and vias by 1,277. Power on the workload and IR drop are
unchanged at 188.7 mW and 2.33%. The patch brought no violation, so no
repair beyond the two sized cells was needed.

Record run
----------

``signoff run signoff/wdd.toml --record -j 10`` on the patched layout ended
in ``SIGNOFF PASS wdd: 29 passed`` (frozen and equivalence among them) and
wrote ``signoff.csv``: 51,805 synthesized cells, cell area 9,435.6 um2, wire
553,872 um, power 188.72 mW, setup +65.6 ps, hold +5.9 ps. The locked bench
gives the figures of release 1.1 unchanged. Mutants with the extra benches
(now with the directed reset runs among them): 28 of 30 and 18 of 20; the
locked bench alone 26 of 30 and 17 of 20, with the same survivors as
release 1.1 (1, 21, 90 and 104). Coverage 98.8% of lines and 98.0% of
branches with the extra benches.

Benches on the new RTL
----------------------

The locked bench passes all twelve runs in both simulators (``make bench``
and ``make bench-sim``, lock intact), as do the directed runs with W behind
its AW and the latency runs (``make directed``, figures as in release 1.1),
the extra benches (``make extra-function``, ``make extra-control``) and the
directed reset runs with their seven planted faults (``make directed-reset``,
``directed-reset-negative``).

Project checks on the patched layout
------------------------------------

The power-up check ran on the head's RTL and on the patched netlist: 28 of
28 runs pass, 7,168 beats, none bad, the seven scan-loaded runs shifting
random data through all eight chains. On release 1.1's RTL and routed
netlist every one of its 28 runs fails (``make check-powerup-negative``).

Main flow on the new RTL
------------------------

The unchanged flow also ran from the new RTL to GDS, so that the next full
layout takes the fix. Not signed off: 51,825 synthesized cells (51,805
without the 20 macros, as sign-off counts), 63,054 placed standard cells,
setup +34.0 ps at SS and hold +5.4 ps at FF by the flow's own extraction,
nothing to repair in its last stage.
