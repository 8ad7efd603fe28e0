Release 1.1 runs
================

Release 1.1 carries the flow whose timing predicts sign-off's
(runs/flow-timing-correction.rst). The RTL, the outline, the pin order and
the constraints are those of release 1.0. The layouts changed: every repair
now aims at what sign-off sees, with stated setup margins, and a repair
stage works on the routed and extracted layout.

Record run
----------

We cloned 25d9447 into an empty folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record``. It built both levels from the RTL
to GDS and ran the sign-off command on each and then the project's own
checks. The final DEFs (lane ``ba1584c8bf2e``, top ``7c7908f7a94b``, MD5)
equal the working build's to the byte, built at other times.

Both levels gave SIGNOFF PASS (lane 28 checks passed, top 29, none
failed or open), and ``record`` wrote 13 and 14 figures to runs/signoff.csv.
The project's own checks passed in the same run, and ``make`` exited 0
after 99 minutes (lane sign-off 24.8 min, top 42.2 min, on eight cores).
Excerpts are in ``runs/signoff/pse_lane-1.1-record.txt`` and
``runs/signoff/pse_top-1.1-record.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Lane 1.0
     - Lane 1.1
     - Top 1.0
     - Top 1.1
   * - Setup, SS, worst mode
     - +63.5 ps
     - +105.4 ps
     - +49.2 ps
     - +100.2 ps
   * - Hold, FF, worst mode
     - +9.2 ps
     - +10.3 ps
     - +3.1 ps
     - +9.8 ps
   * - Placed cells
     - 27,177
     - 27,163
     - 34,205
     - 34,960
   * - Hold buffers
     - 1,839
     - 1,658
     - 4,646
     - 5,024
   * - Cell area
     - 4,765.9 um2
     - 4,771.3 um2
     - 4,830.7 um2
     - 4,955.2 um2
   * - Workload power, TT (estimate)
     - 34.53 mW
     - 34.66 mW
     - 202.85 mW
     - 203.26 mW
   * - Static IR drop, worse rail (estimate)
     - 0.33%
     - 0.33%
     - 0.96%
     - 0.97%
   * - drc windows, judged markers
     - 36 of 140, 0
     - 36 of 140, 0
     - 250 of 1,247, 0
     - 250 of 1,247, 0
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

.. list-table:: Flat timing of both levels, and skew
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 1.0
     - 1.1
   * - ``func`` SS, WNS
     - +42.27 ps
     - +103.04 ps
   * - ``func`` FF, worst hold
     - +9.12 ps
     - +10.35 ps
   * - ``shift`` SS, WNS
     - +3458.07 ps
     - +3637.44 ps
   * - ``shift`` FF, worst hold
     - +9.12 ps
     - +10.35 ps
   * - Lane budgets, least margin, setup / hold
     - +82.5 / +32.5 ps
     - +131.6 / +42.3 ps
   * - Skew across the hierarchy, SS / FF
     - 42.2 / 32.8 ps
     - 29.2 / 24.7 ps

Every lane port keeps its budget in all four copies (Timing constraints,
Margins in the four copies). The worst hold at sign-off is in ``shift`` at
FF at the top (+9.77 ps), and in ``func`` it is +9.96 ps. The repair stage
met the 8 ps floor that this release aims at by 1.8 ps, and setup is 42 to
51 ps above release 1.0's.

A dry run of ``make handoff`` on the same layout in a working build wrote
every hand-off file, and each standalone SDC gave sign-off's worst setup and
hold slack within 0.001 ps (lane ``func`` SS +105.407 ps, top ``func`` SS
+100.168 ps, top ``shift`` FF hold +9.765 ps).

Views against the flat run
--------------------------

``make view-flat`` compares, at every lane port group of every copy, the
top timed with the lane's view against the flat run on the lane's SPEF
(doc/flat_timing.rst). On 1.0 the views came from the layout tool's
extraction and the handed SPEF from sign-off's, and 37 of the 80 groups
were more than 2 ps apart (up to 7.5 ps). On the 1.1 layout, with one
extraction for both, 73 of the 80 agree within 2 ps:

.. list-table:: Flat minus view, in ps, over four copies and ten groups
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Inputs
     - Outputs
     - Over 2 ps
   * - SS, setup
     - -1.3 to +0.8 (``scan_in`` +0.8 to +0.9)
     - +1.2 to +2.2
     - 3 (``rec_data`` and ``scan_out`` of ``u_lane1``, ``evt_*`` of
       ``u_lane3``, 2.0 to 2.2)
   * - FF, hold
     - +0.4 to +0.6 (``scan_in`` +2.4 to +2.6)
     - -0.6 to -0.2
     - 4 (``scan_in`` of every copy)

The check fails on these seven, and they stay a listed miss with two
causes:

- At SS the top's clock buffer that drives a lane's ``clk`` pin sees the
  view's pin capacitance as one lump, where the flat run sees the lane's
  clock net with its resistance. The view's lane clock arrives later, so
  its outputs read about 1.4 ps late and its inputs about 1 ps early. The
  view is pessimistic at the outputs, by up to 2.2 ps.
- The ``scan_in`` paths start at top ports, whose budgets count from the
  register nearest the mean clock arrival. The view run chooses it among
  the top's registers and the flat run among both levels' registers, so
  the two runs count these paths from different clock edges.

Loose ends of release 1.0
-------------------------

- ``views.hash`` and ``checks.hash`` now list the level's ``setup.tcl``.
  A comment line added to ``flow/pse_lane/setup.tcl`` reran every lane
  stage and the three view runs, and removing it gave the same final DEF
  again.
- The sign-off configurations name each level's build folder as a
  variable, which ``make`` sets from ``BUILD``: ``make -n signoff-pse_top
  BUILD=/tmp/otherbuild`` runs ``signoff run signoff/pse_top.toml -D
  out=/tmp/otherbuild/pse_top -D lane=/tmp/otherbuild/pse_lane``, and
  ``make function`` and ``make early`` do the same.
- The lane's LEF rule has an empty recipe. The SS view run writes the LEF
  beside its view, and the empty recipe keeps make from searching its
  built-in rules for another way to make it.
- The equivalence run took 10 to 13 s alone and at most 26 s beside a full
  load of every core. Its wall limit is now 900 s
  (runs/equivalence-wall-time.rst).
- The hand-off takes the flow's SPEF, which equals sign-off's, so ``make
  handoff`` no longer needs a sign-off run and no stage reads one.

Release run
-----------

Release 1.1 is commit b91d2fe, which holds 25d9447's flow and the record
above; its only later change is the hand-off rule below. We cloned it twice
into empty folders with empty build folders. One checkout ran ``make signoff
SIGNOFF_FLAGS=--release``, the other ``make -j2 handoff HANDOFF_THREADS=4``,
at the same time.

Both levels gave SIGNOFF PASS under the release bars, with nothing open
(lane 29 checks passed, top 30), and ``record`` passed at both levels (15
and 16 figures within 2% of the recorded ones). The final DEFs are those of
the record run to the byte. Sign-off took 20.2 minutes for the lane and 52.6
for the top, beside the hand-off run. Excerpts are in
``runs/signoff/pse_lane-1.1.txt`` and ``runs/signoff/pse_top-1.1.txt``.
The project's own checks passed in the same run, each broken copy failing
as it must, with the flat timing and skew figures of the record run, and
``make`` exited 0 after 110 minutes.

The first hand-off attempt, on 06cf672, stopped after the layouts: on a
clean checkout the flat runs had been set up, when make read its files, for
placed inputs that did not exist. ``make handoff`` now builds the layouts
and views first and the hand-off's files in a second make, as ``make
signoff`` does for its checks. The release run was stopped and both runs
were started again on b91d2fe.

``make handoff`` exited 0 after 58 minutes. Every hand-off file was
written, and each of the 12 standalone SDC files times its level to the
sign-off run's worst setup and hold slack within 0.001 ps:

.. code-block:: text

   pse_lane_func_SS       setup 105.407 hold 36.468 largest port difference 0.001 (cfg_addr[2])
   pse_lane_func_FF       setup 268.452 hold 10.338 largest port difference 0.001 (cfg_addr[0])
   pse_top_func_SS        setup 100.168 hold 32.179 largest port difference 0.001 (s_axi_araddr[9])
   pse_top_func_FF        setup 269.193 hold 9.963 largest port difference 0.001 (s_axi_araddr[6])
   pse_top_shift_FF       setup 3798.915 hold 9.765 largest port difference 0.001 (pg_data[0])

``make view-flat`` in the hand-off's checkout gave the figures of the
section above, and failed on the same seven groups.

Review runs
-----------

Both levels ran again on the release checkout with ``--release --seed 3``,
which draws other drc windows and other mutants, one level at a time.

- The lane gave SIGNOFF PASS (29 checks passed, record 15 of 15), with drc
  on 36 other windows (no judged marker) and mutants 27 of 30 over all
  modules and 17 of 20 in control logic, against bars of 26 and 14. It took
  23 minutes (``runs/signoff/pse_lane-1.1-seed3.txt``).
- The top gave SIGNOFF PASS (30 checks passed, record 16 of 16), with drc on
  250 other windows (no judged marker; 116,387 markers in rules that stock
  blocks break too) and mutants 27 of 30 and 19 of 20. It took 53 minutes
  (``runs/signoff/pse_top-1.1-seed3.txt``).

Every survivor of both draws is argued in runs/mutant-survivors.rst (Review
draws, seed 3). Top survivor 4, bit 40 of field B lost on one cursor, led to
a new group of the boundary run that catches it, and the top's seed-3 draw
is now 28 of 30. Lane survivors 90 and 92 led to a second cursor-limited
figure, for tuples that need two windows, and a bench run held to it. That
run passes with either change, so both stay survivors. Both bench changes
came after the release and change neither the design nor its layout.
