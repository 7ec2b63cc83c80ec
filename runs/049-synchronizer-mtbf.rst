049 Synchronizer MTBF and the threshold swaps of releases 2.1 and 1.4
======================================================================

The interface specification now requires 10^9 years for all synchronizers
of one instance at SS. This record gives the first measurements of tau, the
MTBF of the two released dies, the choice of the swap, and the record runs
of sign-off on the swapped dies. Figures from commits d5c6e29 to the head on
one machine.

Measurement
-----------

``DFFHQNx1_ASAP7_75t_R`` at SS (0.63 V, 100 C), 2.0 fF on QN, 0.8 ns clock:
the data-edge sweep of the characterization script gives 50.5 ps more
clock-to-QN per decade of offset on both sides, so a master tau of 21.9 ps,
and a window T0 of 1.7 ps. Balance-point runs of the slave latch (start
voltage bisected with the clock held low, then offsets of 10^-4 to 10^-7.5 V)
give 19.0 to 20.0 ps for RVT, 11.4 ps for LVT and 9.5 ps for SLVT. The first
calibration of the deck read 88.4 and 86.1 ps of clock-to-QN where the SS
Liberty gives 82.8 and 82.0 ps (+6.8% and +5.0%, against the 5% bound); the
installed compact model is BSIM-CMG 111 and the cards are for 107. TT decks
run at 27 C, because no operating point was found at 24 to 26 C. The full
table (``char/tau_table.csv``, every cell and corner, master and slave) was
not finished in this session.

The released dies
-----------------

``make mtbf-timing`` on sign-off's parasitics of each released die
(``--only slack`` runs), and ``make mtbf-check`` with the provisional RVT
figures (``eco/provisional_tau_rvt.csv``, 21.9 ps for both latches, T0 1.7
ps; TT judged with the same figures):

=========================  ==========  ===========  ===========  ===========
Crossing                   Settling    MTBF HS (y)  Settling     MTBF std (y)
                           HS (ps)                  std (ps)
=========================  ==========  ===========  ===========  ===========
read pointer               619.5       0.02         850.9        606
channel state              664.0       0.032        858.0        367
load acknowledge           648.3       0.038        834.6        432
reset release              658.0       167          884.3        6.4e6
write pointer              811.0       132          1099.8       5.2e7
stall count                1448.0      4.6e14       1837.7       4.3e22
instance total (SS)                    0.0093                    149
=========================  ==========  ===========  ===========  ===========

The HS read pointer's worst bit (``u_buffer1``) loses about 30 ps to the
first stage's wire and 9 ps to clock branches, 5% of the period. That step
of the plan (placement and one clock leaf) would gain 2 tau against a gap of
about 30, and was not taken.

Trials and choice
-----------------

Every first stage was swapped to LVT and to SLVT on scratch copies of both
dies, and sign-off's slack group was run on each:

=========  =============  =============
Trial      HS             standard
=========  =============  =============
all LVT    +25.8 / +6.8   +46.5 / +3.6
all SLVT   +26.8 / +2.6   +47.0 / -0.8
=========  =============  =============

Setup at SS / hold at FF in ps. The standard die's SLVT trial failed hold by
0.8 ps on the ``reg_clk`` reset synchronizer's stage pair. The SLVT trial
gained 34 to 43 ps of settling. ``scripts/swap_select.py`` then took every
synchronizer whose own MTBF with the released cells is under 10^12 years,
with the SLVT cell of the trial: 24 synchronizers and 107 first stages on
each die (``eco/vt_swap-2.1.csv``, ``eco/vt_swap-1.4.csv``). Every
synchronizer into ``reg_clk``, the ``reg_clk`` reset synchronizer and the
three ``scan_en`` synchronizers keep their cells. LVT was not chosen,
although it is cheaper in leakage and hold, because its master latch was not
measured before the swap had to be chosen.

Record runs
-----------

``make swap ECO=swap`` (and ``GRADE=hs``) swaps the cells on the grade's
taped-out layout in 2.5 minutes, with every wire kept. Sign-off with
``--record``, ``-D layout=`` the swap's folder:

============================  ========================  ========================
Figure                        2.1 (HS)                  1.4 (standard)
============================  ========================  ========================
verdict                       SIGNOFF PASS, 29          SIGNOFF PASS, 29
frozen                        25 of 25                  25 of 25
setup SS / TT / FF (ps)       +26.8 / +133.7 / +186.8   +47.0 / +181.2 / +247.0
hold SS / TT / FF (ps)        +13.3 / +8.1 / +2.6       +15.5 / +9.7 / +4.2
shift hold FF (ps)            +2.6                      +4.2
power (mW)                    236.26                    188.72
cell area (um2)               9,707.8                   9,579.3
============================  ========================  ========================

The HS die's worst hold is the ``chan_clk`` reset synchronizer's stage pair
(+2.6 ps at FF in every mode); release 2.0 had +9.4 ps. Project checks on
the swapped dies (``make checks ECO=swap``):

==================  =======================  =======================
Check               2.1 (HS)                 1.4 (standard)
==================  =======================  =======================
insertion           291.0 ps                 275.9 ps
skew                50.5 ps                  58.1 ps
SLVT share          3.4% (2,252 of 66,004)   2.8% (1,838 of 64,598)
idle power          11.1%                    12.2%
reset X-check       pass                     pass
scan shift          8 of 8                   8 of 8
capture             3 of 3                   3 of 3
power-up            0 bad of 7,168           0 bad of 7,168
spares              0 faults, 1,549          0 faults, 1,345
==================  =======================  =======================

The characterization script then finished its table (``char/tau_table.csv``,
nine cells at SS and TT; ``DFFHQNx1`` master/slave 22.2/19.5 ps RVT,
12.9/11.2 ps LVT, 11.1/9.3 ps SLVT; ``DFFASRHQNx1`` recovery 24.7 ps RVT,
13.6 ps master SLVT; calibration +5.6% to +7.9%, all over the 5% bound and
recorded with ``--accept-calibration``). The MTBF check with it, on the
record runs' own parasitics: 2.1 (HS) 1.45 x 10^10 years at SS, limited by
the reset synchronizers (1.46 x 10^10); 1.4 (standard) 1.88 x 10^17 years;
both PASS. The released dies read 0.0047 years (2.0) and 65.2 years (1.3).

Not run in this record: the release builds of 2.1 and 1.4 from a clean
clone, with the hand-off sets of the swapped dies and their SDC and model
checks; runs 050 and 051 did them. Equivalence, the benches, coverage and
mutants ran only as sign-off's own checks.

Afterwards, on the same table and reports:

- ``make char-negative`` (the master fit on a sweep kept 10 to 100 ps from
  balance) failed as it must: ``FAIL fit DFFHQNx1_ASAP7_75t_R SS master:
  side before: 2 points over 0.3 decades of offset ... so the sweep never
  enters the metastable window``.
- ``make mtbf-check-negative`` on the SS reports of all four dies (2.0,
  2.1, 1.3, 1.4) failed on a missing report and on a report with one stage
  interval cut out (``u_buffer0.u_chan_state_sync bit 0: no interval 1``).
- ``make mtbf-check`` on the all-LVT trial dies: HS 1.65 x 10^7 years
  (FAIL), standard 5.08 x 10^13 years (PASS); the all-SLVT HS trial reads
  1.45 x 10^10 years, as the 2.1 die.
- ``make char-calibration`` reproduced the table's calibration on the
  extracted netlists (SS +3.4% to +7.9% by edge, TT +2.7% to +5.5%), and
  ``make char-calibration CHAR_NETLIST=schematic`` put the schematics
  without parasitics 40.5% to 49.1% faster than the Liberty, every cell and
  corner. With the Liberty folder missing it failed on every deck.
- ``make mtbf-sensitivity`` (tau x 0.93, 1.00, 1.05, 1.07) on the swapped
  dies' reports: 2.1 7.01 x 10^11, 1.45 x 10^10, 1.25 x 10^9 and
  4.99 x 10^8 years (the last under the requirement); 1.4 3.04 x 10^19,
  1.88 x 10^17, 7.49 x 10^15 and 2.25 x 10^15 years. It fails on a missing
  table, a bad factor and missing reports.
