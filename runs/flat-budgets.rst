Flat timing on the rebuilt top, and the lane's output budgets
=============================================================

We ran ``make flat-timing skew vt-mix`` on the layout of commit 17496f7 (the
top with the denser power mesh of bc1c643, same routed lane as the lane's
passing sign-off). A clean checkout of that commit rebuilt the same
``final.def`` at both levels, byte for byte.

Every flat run passes. The flat slack moved a little from the first routed
top, and two lane port groups now sit outside their budgets on the top's
side.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - First routed top (6646da8)
     - Rebuilt mesh (17496f7)
   * - ``func`` SS setup WNS
     - +58.8 ps
     - +43.3 ps
   * - ``func`` FF hold
     - +9.5 ps
     - +7.8 ps
   * - ``shift`` SS setup WNS
     - +3.5 ns
     - +3.6 ns
   * - Skew, SS and FF
     - 42.3 and 37.8 ps
     - 30.7 and 21.4 ps
   * - SLVT share, flat
     - 0%
     - 0%
   * - Least budget margin, ``rec_valid`` setup
     - +19 ps
     - -4.5 ps (``u_lane0``), -4.4 ps (``u_lane3``)
   * - Least budget margin, ``scan_out`` hold at SS
     - above 0
     - -5.8 ps (``u_lane2``)

Cause
-----

The top's side of ``rec_valid`` is the path from the lane pin through the
merge's write decode to the enables of 504 FIFO flops. The budget table in
doc/constraints.rst counted it as one 180 um wire (267 ps). In the layout
the decoded enable of each entry drives its 126 flops through a serial chain
of five repair buffers, 11 to 18 loads each::

   u_lane0/output1574/Y (BUFx2)         474.3
   rebuffer4051, load_slew11181, rebuffer347, INVx4, OR3x1, INVx1
   rebuffer2816/Y (BUFx5, 18 loads)     741.5
   load_slew10334, load_slew10336, rebuffer2819, load_slew10701
   _34813_/Y (AO32x1)                  1062.5
   u_merge.entry_q[0][234]/D           slack +168.9

The flow times the top with the lane's real views, whose clock-to-output on
``rec_valid`` is 153 ps against the 370 ps that the budget leaves the lane.
So the top's repair sees 170 ps of slack and never builds a proper tree.
The design closes, but a lane that used its whole budget would miss by
4.5 ps in two copies. The ``scan_out`` hold margin is the same kind of gap:
the next top flop of the chain is close, and its clock arrives later than
the lane's mean.

Trial
-----

In a scratch build, ``repair_design -buffer_gain 4`` at the top's repair
stage gave fanout trees to every high-fanout net. Flat ``func`` SS setup
rose to +65.2 ps and FF hold to +9.2 ps, but the ``rec_valid`` margins moved
to +41.0, -0.1, -24.0 and +18.6 ps for lanes 0 to 3. The margin follows the
placement of the merge enables, not a rule, so this trial was not taken.

A fix has to make the top's flow time the lane's outputs at their budget,
for example by timing the top against lane views whose output arcs stand at
the budget, then rebuilding the top and running its sign-off again. It is
open, listed in ``signoff/pending`` as ``lane-port-budgets``.
