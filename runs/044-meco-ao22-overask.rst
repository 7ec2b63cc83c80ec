044 Metal-only ECO rehearsal 4: more AO22 than lie within reach
===============================================================

``make meco-overask`` runs the stage on
``flow/meco/patches/ao22_overask.json``, never shipped: V1's fix written as
a mux per bit on the ``hash_select`` input of every ``load_select``
register, again on the D input of every ``select`` register, and a third
mux per bit that holds each ``load_select`` register while the clear is
due, 186 ``AO22`` and an ``INV``, all to stand near
``u_hash_control.load_select0[15]``. The stage stopped before touching the
layout:

::

   metal-only ECO stopped: no free AO22 spare, LVT copy or decomposition within
   40 um of load_hold0_22 at (56.4, 90.7); free there: AND2 21, AOI21 21,
   ARFF 9, BUF 24, BUFL 9, INV 2, INVL 24, NOR2 24, NOR2L 9, OAI21 21, OR2 21,
   SDFF 24, XNOR2 13, XOR2 17

The first version of this patch had 124 ``AO22`` and did not stop: the
stage carried it on 68 ``AO22``, 18 ``AO22L``, 16 ``AOI22`` with an
``INV`` each, and 66 ``NAND2`` and ``NAND2L`` in threes. That is the spare
plan's depth around the hash-mask control with decompositions, so the
patch was widened to 186 until it exceeds it.
