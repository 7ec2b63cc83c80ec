040 Release 1.3 layout with spare cells, and its record run
==========================================================

Release 1.3 lays out the head's RTL (release 1.2's function, no RTL change)
again with the main flow, now with spare cells (``doc/spares.rst``), and
routes the clock nets on M5 to M7. ``make signoff RUN="record 040"`` ran
synthesis, the layout and sign-off with ``--record`` on commit 1586ef9 plus
the working tree of that hour (spares, clock layers and checks as committed
up to 0747c8a). Sign-off ended in ``SIGNOFF PASS wdd: 28 passed`` (frozen,
antenna, rebuilt, levels, faults and record not applicable) and wrote
``runs/signoff.csv``. The layout of this record is the one that
``tapeout/`` describes.

Figures
-------

===============================  =============  =============
Figure                           Release 1.1    Release 1.3
===============================  =============  =============
placed standard cells            63,554         64,598
of them spares and tie cells     0              1,475
cell area (um2)                  9,435.5        9,579.3
utilization, without spares      57.9%          57.4%
utilization, with spares         57.9%          58.0%
wire (um)                        552,426        555,024
setup, func SS (ps)              +65.6          +46.5
hold, func FF (ps)               +5.9           +5.6
hold, shift FF (ps)              +10.8          +6.3
insertion SS, core/chan/reg      261.0/273.8/   275.9/264.4/
(ps)                             243.8          262.0
skew SS, core/chan/reg (ps)      53.6/48.2/19.7 58.1/46.7/23.0
mean arrival func SS,            229.8/246.2/   240.9/237.0/
core/chan/reg (ps)               224.2          241.0
power, workload TT (mW)          188.7          188.7
leakage (mW)                     2.63           2.62
idle to full                     12.2%          12.2%
static drop VDD                  2.33%          2.31%
SLVT share                       2.6%           2.7%
hold delay cells                 3,858          3,169
===============================  =============  =============

Utilization is cell and macro area over the core (26,183 um2), by
``scripts/area_report.py``; sign-off's own figure, which counts taps, is
58.47%. Starting utilization on the synthesized netlist stays 54.00% (the
floorplan check).

The project's checks beside sign-off passed except the idle power check,
which reported no figure: the power analysis read a net that never changes
in the idle window's dump as holding its first value from time 0, gave it a
duty of 20.7 and negative leakage (-18.8 W of standard-cell leakage). The
check failed, as it must on a figure it cannot read. Each window's dump now
starts at time 0 (commit 40b74f7), and the check then gave 12.2% against
15%. The other checks: insertion 275.9 ps, skew 58.1 ps, SLVT 2.7%, reset
X-check clean, scan shift 8 of 8 chains, capture 3 of 3 domains, power-up 0
bad of 7,168 beats, spare check 0 faults over 1,345 spares.

Spare cells
-----------

65 clusters: 14 control (six in the hash-mask control, two in the register
block, one for the allocator, each port's window control and the egress
credit counters), 41 full and 10 light (``build/pnr/reports/spare_clusters.rpt``).
1,345 spares and 130 tie cells take 171.7 um2, 1.91% of the placed
standard cells and 1.82% of the final ones. Legalization moved no spare
more than 5.7 um from its cluster's point. ``runs/040-spare-reach.txt``
lists, for each control unit and spare type, the mean and largest distance
from its registers to the nearest spare; the largest for a mid-drive RVT
gate is 20.3 um in the window control, 25.1 in the allocator, 36.0 in the
register block, 43.8 in the hash-mask control and 40.7 in the egress credit
counters, where five and four registers that the placer put in the macro
channels have a type only beyond 40 um.

The placement picture with the spares marked is ``doc/images/wdd_spares.png``
and the routed block ``doc/images/wdd_layout.png``.

Hold delay cells
----------------

``scripts/hold_cells.py`` counts the cells that hold repair added (named
``hold<N>``) and classes each by what it finally drives. Release 1.0 was
rebuilt from its commit for this; release 1.1 is the start of release 1.2's
ECO (``make start``).

=======================  =====  =====  ==========  ==========  ===========
Layout                   Macro  Scan   Data        of which    Total
                         input  input  paths       from ports
=======================  =====  =====  ==========  ==========  ===========
1.0, clocks on M4-M7     1,127  152    1,413       791         2,692
1.1, clocks on M4-M7     1,305  156    2,397       1,566       3,858
1.3 placement A, M4-M7   1,287  178    2,264       1,476       3,729
1.3 placement A, M5-M7   1,082  174    1,562       856         2,818
1.3 placement B, M4-M7   1,216  174    1,653       980         3,043
1.3 (B, M5-M7), released 1,190  119    1,860       1,254       3,169
1.1 RTL base, M5-M7      1,576  198    1,436       693         3,210
=======================  =====  =====  ==========  ==========  ===========

No cell went to an output port. The clock-tree stage adds about the same in
every layout (1,864 to 1,891); the rise from 1.0 to 1.1 came from the
repair on global routes (811 cells against 1,967), on paths from the
``in*_wdata`` ports into the ingress entry registers. Port budgets count
from the domain's mean clock arrival, so a port path into a register
clocked later than that mean needs the difference as padding. In release
1.1 the ``u_ingress3`` and ``u_ingress1`` leaves came out 9 to 12 ps later
on global routes than the tree stage had estimated; on the head's first
placement with spares the same happened to ``u_ingress2``. The cause lies
in the flow: each port window's clock gate stands beside the clock mux,
and its first tree buffer drives one unbuffered trunk of 85 to 143 um to
the unit. The tree stage prices clock wires as M5, but the router laid the
142 um trunk of ``u_ingress2`` mostly on M4 with a detour (180 um), 53.5 ps
against 38.9 estimated, and about 1,500 port paths fell under the 5 ps hold
margin for it.

The fix routes clock nets on M5 to M7 (``flow/setup.tcl``). On the same
placement it took the count from 3,729 to 2,818 (port paths 1,476 to 856)
and setup from +27.6 to +49.9 ps. The flow's placement depends on the
layer setting, so the release came out on placement B, where the count is
3,169 against 3,043 with M4 allowed: with no long trunk detouring, the
remaining difference between layouts is the tree's own spread of leaf
arrivals around the mean. Four other attempts were measured and dropped:
timing the tree stage's hold repair on global routes (3,542 against 2,991),
repeaters every 60 um on the tree (4,114), one repeater on each long
single-load trunk (3,457, but core skew 80.7 ps over the limit), and an
early tree of its own for the ingress entry registers (insertion 437.6 ps
and skew 229.1 ps, failed).

Sign-off notes
--------------

- coverage 98.2% of lines and 96.0% of branches by the design's own bench;
  mutants 86.7% and 85.0% (survivors 1, 21, 90 and 104 named, as before).
- drc ran on 59 of the die's 294 windows (its default); 44,204 markers in
  15 rules that stock blocks also break are not judged, as in earlier runs.
- equivalence and LVS take the spares as logic that drives nothing and as
  cells of the netlist; structure passed with their outputs open.

On this layout ``make check-spares-negative`` (a spare flop moved onto a
leaf net), ``make hold-cells-negative`` (a cut layout) and
``make record-negative`` (a spare moved by one site against the taped-out
record) each failed for their planted reason, and so did ``make
checks-negative`` afterwards (every project check on its faulty copy of
this layout: SLVT share, reset, cut chain, one capture pulse, open clock
gates in the idle window, the placed layout's clock).
