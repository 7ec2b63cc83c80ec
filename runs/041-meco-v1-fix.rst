041 Metal-only ECO rehearsal 1: V1's fix on release 1.1's base
==============================================================

The rehearsal base is release 1.1's RTL laid out by release 1.3's flow and
spare plan (``make meco-base``, 66 clusters, 1,360 spares), never shipped.
Its taped-out record is ``flow/meco/base-record``; before every patch the
stage rebuilt the base and found it equal to the record (327,913
instances, 47 layers), and ``make meco-base-negative`` stopped the stage
on a base with ``spare_c000_AND2_0`` moved by one site. Commands:
``make meco meco-synth meco-signoff meco-checks
MECO_PATCH=flow/meco/patches/v1_fix.json MECO_CHECKS=powerup``, sign-off
``--out build/signoff/meco_v1_fix``.

The patch
---------

Release 1.2's fix makes the hash-mask control load ``hash_clear_due ?
select : hash_select`` at the step from DRAIN to LOAD. Every one of the 62
``load_select`` bits already has a mux between the core copy and the
select, steered by the synchronized channel reset and its inverse. The
smallest cut widens that steering signal to (channel reset) or (DRAIN to
LOAD and ``hash_clear_due``), whose nets all exist in the base: one
``AOI21`` gives the new inverse, one ``INV`` the new true value, and the
124 steering pins move onto them. Each of the two new nets drives 62
pins, so the stage split each among four spare buffers next to the sinks
(16, 16, 16 and 14 each). The first routed try without that split failed
setup by 98.8 ps and the 320 ps slew limit (586 ps).

Results
-------

- Spares used: 10 (``AOI21`` 1, ``INV`` 1, ``BUF`` 8), all within 5 um.
  No cell added, removed, resized or moved (sign-off's frozen figures).
- Nets: 19 routed again (the new nets, the tie nets of the clusters used,
  the moved steering nets), 2 kept their wiring and gained a branch;
  sign-off counts 21 rerouted. No clock net touched.
- Masks changed: M1 to M6 and V1 to V5 (11). Unchanged on the patched GDS
  against the base's record: every base layer (wells, fins, gates,
  diffusion, implants, local interconnect, V0, thresholds, outlines) and
  V6, M7, V7, M8, V8, M9.
- Sign-off (frozen with ``base_layers``, equivalence against the head's
  synthesized RTL, structure, placement, routing, parasitics, corners,
  slack in all modes and corners, clocks, electrical, DRC, LVS): all 12
  passed; the crossing check, run on its own afterwards
  (``build/signoff/meco_v1_fix_crossings``), passed 13 of 13 items.
- Power-up check on the patched netlist with the head's RTL: 28 of 28 runs
  pass, 7,168 beats, none bad. On the unpatched base (``make
  check-powerup-negative``): 27 of 28 runs fail (wrong channel on 46 to
  210 of 256 beats from a loaded state, missing beats and unknown outputs
  from unknown state); the loaded run with the three resets released
  together passed by chance with seed 1, so the negative target, which
  wants every loaded run to fail, failed. This is the known weakness of
  loaded starts.

=========  ======  ==============  ==============
Mode       Corner  Setup (ps)      Hold (ps)
=========  ======  ==============  ==============
func       SS      +47.5, equal    +33.6, equal  
func       TT      +189.1, equal   +17.5, equal
func       FF      +252.5 to 253.0 +6.4 to +6.6
shift      FF      +653.4, equal   +9.6, equal
capture    as func
=========  ======  ==============  ==============

Clock insertion 261.0 ps and skew 28.7 ps (sign-off's figures), mean
arrivals 228.1, 249.1 and 234.7 ps (core, channel, register), all unchanged.

Beside release 1.2's ECO
------------------------

==================  ======================  ========================
Figure              Release 1.2 (run 038)   This rehearsal
==================  ======================  ========================
cells added         126                     0 (10 spares wired in)
cells removed       127                     0
nets rerouted       457                     21
masks changed       every mask              11 metal and via masks
==================  ======================  ========================

The cone tool's form of the same fix on this base (``flow/eco/cone_diff.py``
against the head's netlist, then ``flow/meco/share_check.py``) has 126
cells (120 ``AO32``, 2 ``AO33``, 2 ``AO21``, an ``AND2`` and an ``INV``).
Broken into spare types that is 250 spares (125 ``AND2``, 124 ``AO22``,
one ``INV``), of which 128 are short within 40 um of the changed registers
(23 ``AND2`` and 98 ``AO22`` free there). The spares carry the fix only at
its smallest cut, so a fix is written by hand against the base's nets and
proved by equivalence, as here.
