Revision 2 on release 1.2: the record run
=========================================

Revision 2 puts each field's result in bits 62 and 63 of every match record
and reads 0x5053_4502 in ``ID``. It is made as a functional ECO on the
routed layouts of release 1.2 (doc/eco.rst). This record covers the first
whole run of it: ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of ab70e3b with an empty build folder.

What the run did
----------------

- Both base levels were built from the checkout with the scripts of release
  1.2. Their final DEFs matched the checksums of flow/eco/start.sha256,
  which the ECO edit checks before it starts.
- The ECO stage edited, placed, routed, repaired, filled and extracted each
  level, and wrote its GDS and views (lane about 4 minutes, top about 2).
- Sign-off ran on ``pse_lane_eco`` and ``pse_top_eco`` with ``--record``:
  SIGNOFF PASS at both levels, excerpts in
  runs/signoff/pse_lane_eco-1.3-record.txt and
  runs/signoff/pse_top_eco-1.3-record.txt.
- Both ECO netlists proved equal to revision 2's RTL, and the proof failed,
  as it must, on the lane netlist with entry 0's field A and field B flops
  trading their data nets. The revision 2 bench passed and failed as it
  must on release 1.2's RTL and on each hand-made mutant of the new logic.
- The page path proofs and the X-after-reset checks ran, then ``make
  checks-eco``: scan shift through every chain of the ECO'd netlists with
  the ECO's chain reports, X after reset on revision 2's netlists, flat
  timing, skew, Vt mix, floorplan and scan targets and view-flat, each with
  its failing case.

The edit
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off ``frozen``)
     - Lane (goal)
     - Top (goal)
   * - Cells added
     - 36 (at most 200)
     - 4 (at most 20)
   * - Nets rerouted
     - 72 (at most 300)
     - 8 (at most 20)
   * - Start cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Pins, pin order, outline, placement
     - unchanged
     - unchanged, clock tree too

runs/pse_lane_eco.png marks the lane's 36 new cells, which stand together,
each placed at the mean of the pins it joins.

In the lane the edit touched 63 nets: 27 start nets whose pins changed and
36 new ones. Sign-off counts 72, because detailed routing moved the wires of
9 more start nets to clear the new ones. The lane's chain 2 holds 1,879
flops and the top's chains 2, 6, 10 and 14 hold 2,296 and 2,297, as the ECO's
chain reports give them.

1.2 against 1.3
---------------

Release 1.2's figures are from its record run of 44ec973, revision 2's from
this run. The start layouts are the same to the byte.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Lane 1.2
     - Lane 1.3
     - Top 1.2
     - Top 1.3
   * - Setup, SS, worst mode
     - +18.0 ps
     - +14.3 ps
     - +70.7 ps
     - +70.7 ps
   * - Hold, worst corner and mode
     - +0.7 ps (SS)
     - +0.9 ps (TT)
     - +2.0 ps (FF)
     - +2.0 ps (FF)
   * - Cell area
     - 4,519.0 um2
     - 4,527.1 um2
     - 4,209.9 um2
     - 4,210.2 um2
   * - Placed cells, registers
     - 24,279, 7,452
     - 24,315, 7,468
     - 27,005, 6,681
     - 27,009, 6,681
   * - Workload power, TT
     - 33.60 mW
     - 33.61 mW
     - 197.47 mW
     - 197.50 mW
   * - Static IR drop
     - 0.36%
     - 0.36%
     - 0.94%
     - 0.94%
   * - Clock skew (sign-off)
     - 17.2 ps
     - 17.2 ps
     - 23.5 ps
     - 23.5 ps
   * - Mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - drc
     - 0
     - 0
     - 0
     - 0

The lane's worst setup is now on the new flops (``extend_b_q`` to
``result_b_q``, through field B's compare and the rebuilt op decode), 3.7 ps
under 1.2's worst path and 14.3 ps above the 5 ps routed margin. The lane's
worst hold moved from +0.7 ps at SS on ``cfg_data[29]`` to +0.9 ps at TT,
and the SS figure rose to +2.6 ps. The edit did not touch that input's
path. Its input delay counts from the register that sign-off's
``at_mean_arrival`` picks at the lane's mean clock arrival, and the 16 new
flops on the entries' gated clocks moved that mean, so the pick changed:

.. code-block:: text

   release 1.2  u_result_packer.g_entry[0].value_q[5]/CLK  0.1646 ns  (SS)
   revision 2   u_predicate.select_b_q[59]/CLK             0.1665 ns  (SS)

Every lane input's data now arrives 1.9 ps later against an unchanged
capture clock at SS (0.1 ps at TT, 0.4 ps at FF), so the inputs' hold rose
by as much and no path changed (sign-off ``timing/func/SS/hold.rpt`` of
both runs).

Flat timing and the own checks
------------------------------

Every own check passed on the ECO'd design and failed on its broken copy,
but for view-flat:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Revision 2
     - Release 1.2
   * - Flat timing, func SS setup and FF hold
     - +14.3 ps, +2.0 ps
     - +18.0 ps, +2.0 ps
   * - Flat timing, shift SS setup and FF hold
     - +3.65 ns, +2.0 ps
     - +3.65 ns, +2.0 ps
   * - Skew across the hierarchy, SS and FF
     - 35.0 ps, 35.1 ps
     - 35.0 ps, 35.1 ps
   * - Scan shift, lane chains
     - 1,863, 1,863, 1,879, 1,863
     - 4 x 1,863
   * - Scan shift, top chains
     - 2,280 to 2,297, all 16
     - 2,280 to 2,281, all 16
   * - Chain spread, lane and top
     - 0.86%, 0.74%
     - 0%, 0.04%
   * - SLVT share
     - 0%
     - 0%
   * - Lane view against flat
     - 47 of 80 within 2 ps, largest +4.83 ps
     - 47 of 80, +4.83 ps

``make view-flat`` fails on the same 33 groups as in release 1.2, and the
ECO does not touch their cause (runs/trace-1.2.rst), so ``make signoff``
exited 2 after 134 minutes with that check as its one failure.

Not run in this record
----------------------

- The release run (``--release`` on a release commit), the hand-off of a
  release checkout and the review runs with ``--release --seed 5``. A
  review draw with ``--seed 5`` but without the release bars
  (``--only bench,coverage,mutants``) was run on the working build: the
  top caught 30 of 30 and 18 of 20, the lane 25 of 30 and 19 of 20, under
  the bar of 26. Two directed cases added after this run (commit 858928a)
  catch two of the lane's survivors, and the same draw then caught 26 of 30
  and 20 of 20 (runs/mutant-survivors.rst). A protocol case added later (commit 579ffe7)
  catches the top's two survivors, 92 and 106, and the top's draw then
  caught 30 of 30 and 20 of 20. The bench of this record is the one before
  those cases.
- ``make handoff HANDOFF_REVISION=2`` ran on the working build of the same
  layouts, not on a clean checkout: exit 0 in 76 minutes, every port of the
  12 SDC files within 0.001 ps of its slack under the committed
  constraints.
