Release 1.3: revision 2 on release 1.2
======================================

Revision 2 puts each field's result in bits 62 and 63 of every match record
and reads 0x5053_4502 in ``ID``. It is made as a functional ECO on the
routed layouts of release 1.2 (doc/eco.rst). Release 1.3 is commit 2cadc6c.
This record covers the four runs that made it: ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ab70e3b with an empty build
folder (the record run), ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of 2cadc6c (the release run), ``make handoff
HANDOFF_REVISION=2`` on another clean checkout of 2cadc6c, and the review
runs of both ECO configurations with ``--release --seed 5``. Between ab70e3b
and 2cadc6c the bench gained three directed cases (below), the hand-off
learned to hand off revision 2 (``HANDOFF_REVISION=2``), and the pending
list and the documents changed; the flow, the ECO stage, the constraints and
the RTL did not, and the release run rebuilt the record's layouts.

What the record run did
-----------------------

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

Release run
-----------

Release 1.3 is commit 2cadc6c. We cloned it into an empty folder with an
empty build folder and ran ``make signoff SIGNOFF_FLAGS=--release``.

- It rebuilt both base levels, whose final DEFs matched their recorded
  checksums (lane ``de9f1062a715``, top ``a2f3bb4d9ad1``, MD5, as in
  release 1.2), and the ECO stage gave the same ECO'd DEFs as the hand-off
  checkout below (lane ``884ca02a99d6``, top ``8e191ec0e092``).
- Both ECO configurations gave SIGNOFF PASS under the release bars with
  nothing open: ``pse_lane_eco`` 30 checks passed with ``record`` 15 of 15
  figures within 2% of the record run, in 14.2 minutes; ``pse_top_eco`` 31
  passed with ``record`` 16 of 16, in 31.7 minutes. The ``frozen`` figures
  are those of the record run: 36 cells added and 72 nets rerouted in the
  lane, 4 and 8 at the top, no start cell moved, removed or resized.
  Excerpts are in runs/signoff/pse_lane_eco-1.3.txt and
  runs/signoff/pse_top_eco-1.3.txt. The default mutant draws left the
  survivors of release 1.2: lane 91, 103 and 106 (30 of 30, 17 of 20), top
  1, 29, 101, 102 and 108 (28 of 30, 17 of 20).
- Both ECO netlists proved equal to revision 2's RTL, and the proof failed
  on the swapped copy. The revision 2 bench failed on release 1.2's RTL and
  on each hand-made mutant, the page path proofs and the X-after-reset
  checks passed with their failing cases.
- ``make checks-eco`` gave the record run's figures: scan shift through
  every chain (lane 1,863 to 1,879 stages, top 2,280 to 2,297), flat timing
  +14.3 ps setup and +2.0 ps hold in func mode and +3.65 ns and +2.0 ps in
  shift mode, every lane port of all four copies within its budget, skew
  35.0 ps at SS and 35.1 ps at FF, no SLVT cell among the 124,269 cells of
  the flat design, and the floorplan and scan targets. Each failed on its
  broken copy. ``make view-flat`` failed on the 33 groups of the record run,
  47 of 80 within 2 ps, largest +4.83 ps (FF, ``u_lane1`` ``scan_in``),
  so ``make`` exited 2 after 84 minutes with that check as its one failure.
  The check is the project's own row ``view-flat`` in signoff/pending.

Hand-off
--------

``make handoff HANDOFF_REVISION=2`` ran on another clean checkout of
2cadc6c at the same time, with no copy of the lock beside it. It rebuilt
both base levels and both ECOs, to the same DEFs as the release run, and
exited 0 after 58 minutes with every hand-off file of both ECO'd levels in
``build/handoff_eco/``: GDS, LEF, Liberty of SS, TT and FF, routed
netlists, SPEF of three corners, and a standalone SDC for each level, mode
and corner. Each SDC gives sign-off's worst slack within 0.001 ps
(``pse_lane_func_SS`` setup 14.296 ps, ``pse_lane_func_TT`` hold 0.913 ps,
``pse_top_func_SS`` setup 70.736 ps, ``pse_top_func_FF`` hold 2.023 ps).
The flat runs in the hand-off passed in both modes at SS and FF, and the
skew runs at both corners.

Review runs
-----------

Both ECO configurations ran again on the release checkout with ``--release
--seed 5``, which draws other drc windows and other mutants, one at a time
on 8 cores, each with its own ``--out``.

- ``pse_lane_eco`` gave SIGNOFF PASS (30 checks passed, record 15 of 15,
  goals 6 of 6) in 14.7 minutes, with drc on 36 other windows (no judged
  marker; 16,763 markers in rules that stock blocks break too) and mutants
  26 of 30 over all modules and 20 of 20 in control logic, against bars of
  26 and 14. Sign-off proved two more mutants of the all-modules draw and
  one of the control draw equivalent, and set one aside by its rule for RAM
  pins (runs/signoff/pse_lane_eco-1.3-seed5-release.txt).
- ``pse_top_eco`` gave SIGNOFF PASS (31 checks passed, record 16 of 16,
  goals 7 of 7) in 31.0 minutes, with drc on 250 other windows (no judged
  marker; 124,325 markers in rules that stock blocks break too) and mutants
  30 of 30 and 20 of 20, none proved equivalent or set aside
  (runs/signoff/pse_top_eco-1.3-seed5-release.txt). The protocol run
  caught top 92 and 106 with the queue case.

The draws are the seed-5 draws that ran before the release without its bars
(``--only bench,coverage,mutants``), mutant for mutant. On the bench of the
record run they caught lane 25 of 30 and 19 of 20, under the bar of 26, and
top 30 of 30 and 18 of 20. Two directed cases (commit 858928a) catch lane 31
and 106 and a protocol case (commit 579ffe7) catches top 92 and 106; the
review runs read the bench with all three. The lane's four survivors, 8, 16,
23 and 26, are argued in runs/mutant-survivors.rst (Review draws of revision
2, seed 5): 8 and 26 change only timing inside a lane that the
specification leaves open, and 16 and 23 change no output.
