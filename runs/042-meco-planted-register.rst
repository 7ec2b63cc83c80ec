042 Metal-only ECO rehearsal 2: a planted register with a synchronous reset
==========================================================================

A planted change, never shipped (``flow/meco/rtl/planted_register.patch``):
the hash-mask control gains ``window0_used``, a core register with a
synchronous reset that records a line in port 0's window since the last
core reset; until it is set, a drain does not wait for ``drain_wait`` to
reach 3. The gate-level patch (``flow/meco/patches/planted_register.json``)
was written against the base's synthesized netlist and moved onto the
routed base's nets by ``flow/meco/rebase.py`` (one inverter of the core
reset was gone in layout; its signal was found on ``rebuffer5947``).
``make meco meco-synth meco-leaves meco-signoff meco-checks
MECO_PATCH=flow/meco/patches/planted_register.json MECO_CHECKS="scan
capture"``, sign-off ``--out build/signoff/meco_planted_register``.

The register
------------

The flop took ``spare_c025_SDFF_0``, 3.3 um from its cells beside port 0's
window. The nearest leaves there are under the window's clock gate; the
patch names the leaf of ``u_hash_control.datapath_idle`` instead, because
synthesis of the patched RTL puts the new register on the ungated core
root with the rest of the hash-mask control. The synchronous reset is an
``AOI21`` on the core reset, and no reset spare is used. The flop joined
chain 4 right after ``u_hash_control.select1[22]``, a flop on the same
leaf whose next stage hung on its output directly, so the new hops need no
hold cell; the stitch record was written again with chain 4 at 2,042.

Results
-------

- Spares used: 5 (``SDFF``, ``NOR2``, ``AOI21``, ``INV``, ``AND2``). No cell
  added, removed, resized or moved. Sign-off counts 15 nets rerouted; the
  leaf ``clknet_leaf_12__015509_`` kept all 59 segments and 60 vias and
  gained one branch (``reports/wire_check.txt``).
- Masks changed: M1 to M6, V1 to V5. Base layers and V6 to M9 unchanged.
- Sign-off: frozen (with the spare flop excepted from ``clock_tree``, and
  its reason), equivalence against the synthesized patched RTL, structure,
  placement, routing, parasitics, corners, slack (shift hold at FF +9.6 ps),
  clocks, electrical, DRC and LVS, 12 of 12 passed; the crossing check, run
  on its own afterwards, passed 13 of 13 items.
- Scan shift 8 of 8 chains (chain 4 shifted 2,042 flops) and capture 3 of 3
  domains on the patched netlist.

Leaf arrivals at its 26 other sinks (``reports/leaves.txt``), each layout
with its own extraction: SS mean 244.5 to 247.8 ps, largest change 3.8 ps;
FF mean 152.3 to 154.0 ps, largest change 2.2 ps. The new branch (about
25 um from the leaf's buffer) loads the leaf buffer, which the arrivals of
all its sinks show; the worst hold at FF over the block did not fall
(+6.4 to +6.6 ps). The new sink arrives at 249.7 ps (SS).

=========  ======  ===============  ==============
Mode       Corner  Setup (ps)       Hold (ps)
=========  ======  ===============  ==============
func       SS      +47.5, equal     +33.6 to +33.3
func       TT      +189.1 to 188.7  +17.5, equal
func       FF      +252.5 to 252.7  +6.4 to +6.6
shift      SS      +290.7 to 287.7  +39.8, equal
shift      FF      +653.4 to 651.5  +9.6, equal
=========  ======  ===============  ==============

Clock insertion, skew and mean arrivals are unchanged to 0.1 ps.
