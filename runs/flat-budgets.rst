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

First trials
------------

In a scratch build, ``repair_design -buffer_gain 4`` at the top's repair
stage gave fanout trees to every high-fanout net. Flat ``func`` SS setup
rose to +65.2 ps and FF hold to +9.2 ps, but the ``rec_valid`` margins moved
to +41.0, -0.1, -24.0 and +18.6 ps for lanes 0 to 3. The margin follows the
placement of the merge enables, not a rule, so this trial was not taken.
``set_max_fanout 24`` before the same repair brought every ``rec_valid``
margin above zero (+7.6 to +26.8 ps) and setup to +65.2 ps, but the
``scan_out`` hold margins fell to -10.9 ps, so it was not taken either.
Neither trial tells the top's repair what the budget is.

Second trial: the top built against the budgets
-----------------------------------------------

The second trial, also in a scratch build, times the top against the lane's
budgets rather than the routed lane's own arcs. After the SDC is read, each
lane output gets an input delay and each lane input an output delay, both
counted with ``-reference_pin`` from that copy's ``clk`` pin. The values
come from the lane SDC and from the mean of the view's clock tree paths at a
20 ps clock transition (156.9 ps at SS, 95.6 ps at FF):

- an output arrives at most ``mean + 1000 - 30 - budget`` (the late mean)
  and at least ``mean + 8 - minimum`` (the early mean),
- an input must arrive by ``1000 - 30 - mean - budget`` before the next
  edge and may not arrive before ``-mean - minimum``.

With the same routed lane, every flat run passed and every lane port kept
its budget at both corners.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Present top (17496f7)
     - Top against budgets (trial)
   * - ``func`` SS setup WNS
     - +43.3 ps
     - +51.3 ps
   * - ``func`` FF hold
     - +7.8 ps
     - +9.4 ps
   * - ``shift`` SS setup WNS
     - +3.6 ns
     - +3.4 ns
   * - Least budget margin, setup
     - -4.5 ps (``rec_valid``)
     - +84.7 ps (``rec_valid``, ``u_lane2``)
   * - Least budget margin, hold
     - -5.8 ps (``scan_out``)
     - +34.6 ps (``fill_data``, ``u_lane1``)
   * - Hold buffers in the top
     - 2,777
     - 6,901
   * - Top cells without fill, tap and decap
     - 67,239
     - 74,689

The price is 4,124 more hold buffers. Part of it is that one minimum value
serves both corners. It is exact at FF, and at SS it asks for about 60 ps
more hold than the budget does, so the hold repair at SS pads paths that need
nothing. Delays per corner (a mode for each corner) would cut that.

In the flow
-----------

The trial went into the flow as ``flow/pse_top/budgets.tcl``, which the top's
stages read after the SDC (commit 13d6027). Timing views are written
without it. The lane rebuilt to the same ``final.def``, and the top gave the
following in ``make flat-timing skew vt-mix``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (17496f7)
     - Budgets in the flow (13d6027)
   * - ``func`` SS setup WNS
     - +43.3 ps
     - +47.0 ps
   * - ``func`` FF hold
     - +7.8 ps
     - +9.5 ps
   * - ``shift`` SS setup WNS, hold
     - +3.6 ns, +22.0 ps
     - +3.5 ns, +27.2 ps
   * - Least budget margin, setup (SS)
     - -4.5 ps (``rec_valid``)
     - +92.3 ps (``evt_skip``, ``u_lane0``)
   * - Least budget margin, hold (FF)
     - +4.9 ps (``scan_out``), -5.8 ps at SS
     - +44.6 ps (``fill_seq``, ``u_lane2``)
   * - Skew, SS and FF
     - 30.7 and 21.4 ps
     - 31.5 and 21.3 ps
   * - Hold buffers, top cells without fill
     - 2,777, 67,239
     - 6,536, 74,629
   * - Top's cell area, global-route overflow
     - 64,440 um2, 31 edges
     - 64,743 um2, 39 edges

The first flat run on this layout failed on 67,995 nets without
parasitics. The top's per-corner SPEF came from an earlier hand-off run,
not from the new layout. Flat timing now takes each level's SPEF from the
view run of the corner, which reruns whenever the routed database changes
(9ba8896).

Rebuilds
--------

In the same scratch build one of four rebuilds of the lane, from the same
files and on four threads, gave a different placement (global placement's
timing-driven pass reached another total negative slack at iteration 165),
while the other three gave the committed ``final.def`` byte for byte. So a
rebuild of the lane under heavy load can differ from the signed-off one. The
flow's stage sums catch changed inputs, not this, and ``make signoff``
judges whatever layout the rebuild gives.

The whole sign-off of this layout passed at both levels, and flat timing in
that run found every lane port within its budget (runs/top-signoff-3.rst),
so ``lane-port-budgets`` left ``signoff/pending``.
