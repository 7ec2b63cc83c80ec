052 Depth-3 trials and the outline of releases 1.5 and 2.2
==========================================================

The locked bench's new near-empty phase gives 860 (850 at 0.8 ns) at
``LOOKASIDE_DEPTH`` 2 against the limit of 900, and 990 at depth 3. These
trials asked whether depth 3 closes timing at both grades on release 1.1's
outline, before the RTL took it. Each ran ``make synth place`` or ``make
synth layout`` with four threads in folders of its own under
``build/trial/``, on a copy of the RTL named below.

Trials
------

``d2`` and ``d3`` are the RTL of f5a3903 at depth 2 and 3. ``d3c`` adds the
RTL fixes of the register-write and reset-gating issue and a conservative
``awready`` (an entry freed by this cycle's grant counted free only from the
next cycle), to cut the grant-to-``awready`` path. ``d2m`` and ``d3m`` are
the fixed RTL without that change. Slack in ps, own extraction after the ECO
stage; placement is the flow's estimate after global placement.

=============  =========  ===========  =============  ============  ========
Trial          Placement  After tree   Global route   Final setup   Final
               setup      setup        setup                        hold
=============  =========  ===========  =============  ============  ========
d2, HS         +16.4      -            -              -             -
d3, HS         -50.8      -            -              -             -
d3, standard   +5.2       -            -              -             -
d3c, HS        -163.4     -            -              -             -
d3c, standard  -35.2      -            -              -             -
d2m, HS        -6.4       -53.5        -2.0           +20.0         +6.6
d3m, HS        -35.2      -145.3       -11.5          +29.6         +0.9
d3m, standard  -58.8      -77.7        +13.7          +34.0         +7.7
=============  =========  ===========  =============  ============  ========

Placement slack moves by tens of picoseconds between netlists that differ in
a few gates, and the flow's repair after the tree recovers it: d3m closed at
both grades with no router DRC and no overflow against real tracks (102 and
138 against derated tracks). The conservative ``awready`` kept the
sequential figures at depth 3 but lowered random isolation from 1000 to 920,
and its placements were no better, so it was dropped. Depth 3 went into the RTL (fbb3f7e).

Synthesis and ``test_mode``
---------------------------

The first layout of the fixed RTL bounded ``test_mode`` to the gated
handshake outputs at the core period plus their output budget. Synthesis
read that path as missed (standard ``FLOW-040``: "the clock of 1000 ps is
missed by 121 ps", latest path ``test_mode`` to ``in0_awready``), and at HS
it gave up on the clock altogether (``FLOW-042``, estimate -261 ps; the same
RTL without ``test_mode`` in the gate: 736 ps of 800). ``test_mode`` is
static and the reset pins time the same gates, so the path became a false
path with that reason (be837d8), and HS synthesis estimated 737 ps again.

Layout on release 1.1's outline
-------------------------------

The main flow's layouts of be837d8, with the SLVT first stages placed from
the scan stage (``make layout`` with six threads), closed on the frozen core
of 198.720 x 131.760 um, and sign-off's timing passed on them (``signoff run
--only slack,electrical``):

========  ===========  ==========  =============  ============  ==========
Grade     Flow setup   Flow hold   Sign-off       Sign-off      Overflow
                                   setup          hold
========  ===========  ==========  =============  ============  ==========
standard  +45.6        +5.5        +54.3          +4.4          55
HS        +34.7        +10.0       +39.9          +9.8          89
========  ===========  ==========  =============  ============  ==========

The floorplan check failed on them: ``FAIL starting utilization: 60.31 %
(10173 um2 of cells and 5618 um2 of macros over 26183 um2 of core), target
54 +- 1`` (60.69% at HS). The requirement's 54% holds for the netlist of
each release, and the planned size follows the design, so the outline is
derived again from the depth-3 netlist: the floorplan stage's derivation
gives a core of 209.088 x 139.860 um at 54.0% (standard) and 54.35% at HS,
1.495:1, in a die of 213.408 x 144.180 um (30,769 um2, under the cap of
30,900). That outline is frozen for releases 1.5 and 2.2, and the floorplan
check's negative run now uses release 1.1's die.

Not run here: the whole sign-off on release 1.1's outline, since the
outline changed.
