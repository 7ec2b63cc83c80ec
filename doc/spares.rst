Spare cells and the metal-only ECO
==================================

Release 1.3 carries spare cells, so that a fix found after tape-out can be
made in the metal and via masks alone. Release 1.2's fix needed 126 new
cells and changed every mask. This document derives the spare plan, gives
the rules that the flow and the ECO stage keep, and lists what the stage
was rehearsed on. Figures name the run that made them (run records 040 to
044).

Spare plan
----------

Types
~~~~~

A fix in this block is most often a changed condition, a mux in front of a
register, a bit of the hash fold or a Gray pointer, or a new register. The
spare types are the gates that build those, at a middle drive and RVT:

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Serves
   * - ``INV``, ``BUF``
     - ``INVx2``, ``BUFx2``
     - polarity, fanout of a new select
   * - ``NAND2``, ``NOR2``, ``AND2``, ``OR2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - conditions, synchronous resets
   * - ``AOI21``, ``OAI21``
     - ``AOI21x1``, ``OAI21x1``
     - conditions with an override
   * - ``AO22``, ``AOI22``
     - ``AO22x1``, ``AOI22x1``
     - two-way muxes in front of registers
   * - ``XOR2``, ``XNOR2``
     - ``XOR2x1``, ``XNOR2x1``
     - hash fold, Gray pointers
   * - ``INVL``, ``BUFL``, ``NAND2L``, ``NOR2L``, ``AO22L``
     - the same cells in LVT
     - setup-critical fixes, since a metal-only change cannot change a threshold
   * - ``SDFF``
     - ``SDFHx1`` (RVT)
     - a new register, the scan flop that the chains use
   * - ``ARFF``
     - ``DFFASRHQNx1`` (RVT)
     - a reset synchronizer stage only, since no ASAP7 scan flop has a reset

Each cluster also has a ``TIELOx1`` and a ``TIEHIx1`` of its own, which
hold every input of its unused spares.

Share and clusters
~~~~~~~~~~~~~~~~~~

We aim at about 2% of the standard-cell area. A cluster holds one set, and
there are three sets:

.. list-table::
   :header-rows: 1

   * - Set
     - Where
     - Cells, with ties
     - Area (um2)
   * - full
     - grid points
     - one of each RVT gate, ``INVL``, ``NAND2L``, ``SDFF`` (17)
     - 2.1
   * - light
     - grid points in the most wire-demanding fifth
     - ``INV``, ``BUF``, ``NAND2``, ``NOR2``, ``AO22``, ``AOI22``, ``XOR2``,
       ``INVL``, ``NAND2L``, ``SDFF`` (12)
     - 1.4
   * - control
     - control units
     - eight ``AO22``, four ``AOI22``, ``NAND2`` and ``INV``, two of the
       other gates and of ``SDFF``, one ``ARFF``, LVT copies (47)
     - 5.6

Grid points lie 18 um apart in x and 13.5 um in y, from 3 um above the
core's south edge. A point is dropped where its cluster would come within
6 um of a macro's side (which keeps clusters out of the pin channels),
within 1 um of a macro's top or bottom, on a placement blockage between
quads, or within 8 um of a control cluster. The middle band is macros and
channels, so grid clusters stand in the south band and over the north band
and west edge. Wire demand is measured on the global placement, before
legalization, as each net's half perimeter spread over its bounding box in
10 um bins. The fifth of the grid points with the highest demand get the
light set; on this placement they are the ten north-band points over the
ingress windows and the crossbar (demand 35.2 and more, against 9 to 33
elsewhere).

Control clusters stand at the centroids of the control units' registers:
six for the hash-mask control (a two-way mux per mask bit is the likeliest
fix there, as V1 showed), two for the register block, one each for the
allocator and each port's window control, and one for the egress credit
counters, whose registers the placer puts at the west edge beside the
register block. A unit with several clusters has its registers cut into
groups by y.

.. list-table:: Spare plan of release 1.3 (run 040)
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters (control, full, light)
     - 65 (14, 41, 10)
   * - Spares, tie cells
     - 1,345, 130
   * - Area of spares and ties
     - 171.7 um2
   * - Share of the other standard cells, placed / final
     - 1.91% / 1.82%
   * - ``AO22`` and ``AO22L``, all / in the six hash-control clusters
     - 191 / 60
   * - Largest move in legalization
     - 5.7 um from the cluster's point

The distance from each control register to the nearest free spare of each
type is measured by ``scripts/spare_reach.py`` on the final layout and kept
in the run record (``runs/040-spare-reach.txt``). Every register of the
window control, allocator and register block has a spare of each RVT type
within 21, 26 and 36 um; a few hash-control and egress-credit registers
that the placer put in the macro channels are 40 to 44 um from the
nearest spare of some types.

How the flow makes them
-----------------------

The stitch stage (``flow/scan_stitch.tcl``) makes the spares
(``flow/spares.tcl``) once the chains are stitched, before repair and
legalization, named ``spare_<cluster>_<type>_<n>``. Every input goes to the
cluster's tie-low cell (an ``ARFF``'s ``SETN`` to the tie-high cell, and
its ``RESETN`` low, so that it holds 0), and every output stays open. Gates,
tie cells and tie nets are ``dont_touch``. The flops are left free of it,
because a ``dont_touch`` flop stops the tree builder, and with their clock
on a tie net they are no tree sink and sit on no chain.

The placement report's constraint-gap check, the floorplan check's chain
count and the capture check leave ``spare_*`` out. The spare check
(``make check-spares``, among the project checks) takes their place: every
unused spare has each input on its own cluster's tie net of the right
polarity and nothing on its outputs. It fails on a spare flop clocked from
a leaf net (``make check-spares-negative``).

Spares count in power and the idle ratio like every other cell, and in the
netlist and GDS that LVS compares. Equivalence sees them as logic that
drives nothing.

The metal-only ECO stage
------------------------

``make meco MECO_PATCH=FILE`` runs on a routed base in these steps:

#. The base is rebuilt by its own flow and compared with its committed
   taped-out record, instance by instance and GDS layer by layer. Any
   difference stops the stage (``make meco-base-negative`` moves one spare
   by a site and sees it stop).
#. ``flow/meco/map.py`` reads the patch, a list of new gates in spare types
   with their inputs named by the base's pins, and puts each on the nearest
   free spare of its type within 40 um (Manhattan) of the pins it connects,
   else on its LVT copy, else on a decomposition into free types (an
   ``AO22`` as three ``NAND2``, or an ``AOI22`` and an ``INV``). When none
   is in reach it stops and names the gate, the place and the free spares
   there. 40 um is about two grid pitches, so that every point of the grid
   area has two clusters or more in reach.
#. ``flow/meco/apply.tcl`` moves pins between nets in the base database. No
   cell is added, removed, moved or resized, and fillers stay.
#. Only nets whose pins changed are routed, with every other wire held as
   fixed special wiring, as in release 1.2's ECO. A net that only gained
   pins, a clock leaf among them, keeps its wiring and the router adds one
   branch. A net that lost a pin (the tie nets, a moved sink) is routed
   again.
#. ``flow/meco/wire_check.py`` compares the wiring net by net with the
   base, the GDS is compared with the base's record on every layer (M8 and
   M9 must not change), and the spare check runs with the used spares
   listed.
#. The sign-off configuration is generated from the run's records
   (``flow/meco/frozen_table.py``) and committed as
   ``signoff/meco_<patch>.toml``: its ``[frozen]`` table keeps
   ``base_layers``, ports, pins, pin order, outline and clock tree against
   the base, names the unchanged masks under ``layers``, and excepts each
   spare flop put on a clock leaf, with the reason.

A spare flop brought into use keeps the design's scan and clock rules:

- Its clock is the leaf of an existing register that the resynthesized
  netlist clocks the same way (same root clock gate, or none), named in the
  patch. A leaf that clocks a macro is refused. The leaf's wiring is held
  and one branch is routed, and ``make meco-leaves`` reports every other
  sink's arrival on that leaf before and after, at SS and FF.
- An ordinary register joins its domain's chain right after a flop on the
  same leaf whose next stage hangs on its output directly, so that the new
  hop needs no hold cell. The stitch record that the scan and capture
  checks read is written again.
- A synchronizer's first stage and a reset synchronizer stage stay off
  every chain, with scan enable and scan input tied low. The ``ARFF`` spare
  serves reset synchronizers only, and a synchronous reset is built from
  spare gates.

A fix that the spares cannot carry goes to a functional ECO as in release
1.2, or to a new layout. From release 1.3 on, an ECO keeps the released
RTL and scripts as they are; its RTL change is a patch that ``make``
applies to a copy (``make meco-synth``).
