Release run of 661756c
======================

Release 1.0 is commit 661756c. We cloned it into an empty folder, with an
empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make -j2 handoff HANDOFF_THREADS=4`` in that checkout.

The first attempt asked for ``--release --record``, which the sign-off
command refuses (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). Both levels had been built to GDS
by then (14 minutes). The second attempt ran with ``--release`` alone on
those stages, so that its ``record`` check compared every main figure with
runs/signoff.csv, and took 117 minutes to the end of the project's checks.

Sign-off
--------

Both levels gave SIGNOFF PASS under the release bars, with nothing open
(lane 29 checks passed, top 30). ``record`` passed at both levels (15 and
16 figures within 2% of the recorded ones), and the ``die_area_um2`` goals
held. The layouts are the ones first signed off at bda5fbe, rebuilt byte
for byte: the lane's ``final.def`` ``cf78635c9d68`` and the top's
``3804e156059f``. Every figure below equals that run's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pse_lane``
     - ``pse_top``
   * - Setup, worst mode and corner (SS)
     - +63.5 ps
     - +49.2 ps
   * - Hold, worst (FF)
     - +9.2 ps
     - +3.1 ps
   * - Power, workload at TT
     - 34.5 mW
     - 202.8 mW
   * - Static IR drop, worse rail
     - 0.33%
     - 0.96%
   * - drc windows, judged markers
     - 36 of 140, 0
     - 250 of 1,247, 0
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Run time, eight cores
     - 26.8 min
     - 66.7 min

The project's own checks passed in the same run: page path and merge, X
after reset, scan shift through every chain, each with its broken copy
failing as it must, and the floorplan and pin order checks at both levels.
Flat timing of both levels:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Run
     - WNS
     - Worst hold
     - Verdict
   * - ``func`` SS
     - +42.27 ps
     - +31.99 ps
     - passed
   * - ``func`` FF
     - +218.11 ps
     - +9.12 ps
     - passed
   * - ``shift`` SS
     - +3458.07 ps
     - +31.99 ps
     - passed
   * - ``shift`` FF
     - +3723.64 ps
     - +9.12 ps
     - passed

Skew across the hierarchy was 42.2 ps at SS and 32.8 ps at FF, and SLVT is
0% at both levels and flat. Excerpts: runs/signoff/pse_lane.txt and
runs/signoff/pse_top.txt.

Hand-off
--------

``make -j2 handoff HANDOFF_THREADS=4`` passed in 38 minutes. It wrote both
levels' GDS, LEF, Liberty of SS, TT and FF, routed netlists, sign-off's SPEF
of each corner, twelve standalone SDC files, the timing reports of the
handed files, the flat reports and the pin order file (534 pins, all on
the south edge). The timing of the handed netlist, SPEF and SDC of each
level, mode and corner, in ps, with the largest difference of any port's
worst slack from its slack under the committed constraints::

   run                         setup     hold   port
   pse_lane_func_SS           63.496   32.050  0.001
   pse_lane_func_TT          214.330   19.509  0.001
   pse_lane_func_FF          251.684    9.176  0.001
   pse_lane_shift_SS        5496.907   32.050  0.001
   pse_lane_shift_TT        5642.058   19.509  0.001
   pse_lane_shift_FF        5720.265    9.176  0.001
   pse_top_func_SS            49.235   28.373  0.001
   pse_top_func_TT           171.661   11.505  0.001
   pse_top_func_FF           230.594    3.092  0.001
   pse_top_shift_SS         3461.211   25.929  0.001
   pse_top_shift_TT         3628.636   11.938  0.001
   pse_top_shift_FF         3723.907    3.864  0.001

Each worst slack equals sign-off's figure of the same mode and corner to
0.001 ps (runs/handoff-sdc.rst). The flat runs gave the same figures as in
make signoff, and every lane port keeps its budget in all four copies
(runs/handoff-flat-reports.rst).

Review runs
-----------

Each level ran once more with ``--release --seed 2``, which draws other drc
windows and other mutants:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Figures
   * - ``pse_top``
     - SIGNOFF PASS
     - 30 checks passed; drc on 250 other windows, no judged marker;
       mutants 28 of 30 and 18 of 20
   * - ``pse_lane``
     - SIGNOFF FAIL
     - only ``mutants`` failed: 25 of 30 over all modules (bar 26) and 18
       of 20 in control; drc on 36 other windows, no judged marker

The top ran on the release checkout after its release run. The lane ran
earlier in a working checkout whose RTL, bench, constraints and sign-off
configuration equal those of 661756c, on a rebuild of the same layout.

The lane's five survivors over all modules (12, 14, 16, 17 and 28) lie in
the cursors. Four change only timing inside a lane that the specification
leaves open, such as which window buffer is replaced or a walk that ends a
cycle later, and one (17) is proved by our own model check to change no
output, where sign-off's proof stopped undecided. No test at the ports has
been found for them, so the lane's review draw stays one under the bar and
is listed as a miss (runs/mutant-survivors.rst). Protocol case 20, added
for this release, catches control mutant 97 of the same draw. Excerpts:
runs/signoff/pse_lane-seed2.txt and runs/signoff/pse_top-seed2.txt.
