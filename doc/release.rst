Release 1.0
===========

Release 1.0 of ``pse_top`` is commit 661756c. It holds the RTL frozen at
b18244b, the outline and south-edge pin order recorded at freeze, and the
layout that was first signed off at bda5fbe, which every later commit
rebuilds byte for byte. Commits after bda5fbe change the testbench, the
hand-off scripts and the documents, not the design or its layout.

We ran ``make signoff SIGNOFF_FLAGS="--release --record"`` and then ``make
handoff`` on a clean checkout of 661756c with an empty build folder. The
figures below come from that run (runs/release-1.0.rst).

Hand-off files
--------------

``make handoff`` writes every file into ``build/handoff/``. The integration
notes (Hand-off files) say what each holds and how it is read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Contents
   * - ``pse_top.gds``, ``pse_lane.gds``
     - Routed layouts. The top's GDS holds the four lanes and every SRAM.
   * - ``pse_top.lef``, ``pse_lane.lef``
     - Abstracts
   * - ``pse_top_{SS,TT,FF}.lib``, ``pse_lane_{SS,TT,FF}.lib``
     - Timing views, one corner a run
   * - ``pse_top.v``, ``pse_lane.v``
     - Routed netlists
   * - ``pse_top_{SS,TT,FF}.spef``, ``pse_lane_{SS,TT,FF}.spef``
     - Sign-off's extraction of each level
   * - ``LEVEL_MODE_CORNER.sdc``
     - Standalone constraints, 12 files
   * - ``timing/``
     - The handed files timed per level, mode and corner
   * - ``pse_top_pins.txt``
     - South-edge pin order of the routed top
   * - ``flat/``
     - Flat timing of both levels at SS and FF in both modes, skew across
       the hierarchy and the lane budget margins of all four copies

Figures
-------

Both levels gave SIGNOFF PASS under the release bars, with nothing open,
and every check of the project's own passed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``pse_lane``
     - ``pse_top``
   * - Setup slack, SS, worst mode
     - +63.5 ps
     - +49.2 ps
   * - Hold slack, FF, worst mode
     - +9.2 ps
     - +3.1 ps
   * - Power, workload at TT (estimate)
     - 34.5 mW
     - 202.8 mW
   * - Static IR drop at 0.7 V, worse rail (estimate)
     - 0.33% (share 1.0%)
     - 0.96% (share 1.5%)
   * - Die
     - 95.850 x 133.380 um
     - 422.982 x 281.880 um
   * - Cells at synthesis
     - 23,328
     - 21,484 own
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Review draw ``--seed 2``
     - 25 of 30, 18 of 20 (FAIL)
     - 28 of 30, 18 of 20 (PASS)

Flat timing of both levels gave +42.3 ps setup at SS and +9.1 ps hold at
FF in ``func``, and +3.46 ns setup in ``shift``. Every lane port keeps its
budget in all four copies, with at least +82.5 ps of setup and +32.5 ps of
hold margin (Timing constraints, Margins in the four copies). Skew across
the hierarchy is 42.2 ps at SS and 32.8 ps at FF, against 100 ps, and no
cell is SLVT. The workload runs at 142.6 cycles a page against 144. Each
hand-off SDC times its level to sign-off's worst setup and hold slack
within 0.001 ps.

Known weak points
-----------------

- The top's worst hold at FF is +3.1 ps, from the page data input
  ``pg_data[227]`` to ``u_ingest.word_data_q[227]``. That register's clock
  leaf arrives 25.8 ps after the register that the port budget counts from.
  The flow repairs hold with a 10 ps margin on its own extraction, and why
  the margin shrank to 3 ps at sign-off there was not traced further.
- The SRAMs have typical timing views only, derated by 10% at every corner,
  and their power (3 mW for each 256x64 and 5 mW for each 256x128 at 1 GHz)
  is an estimate. Timing through them, power and IR drop are estimates.
- Mutants top 0, 1, 12, 29, 100, 101, 102, 107 and 108 and lane 12, 13, 14,
  16, 17, 28, 91, 100, 103, 106 and 107 survive in one draw or the other.
  Each is argued or proved in runs/mutant-survivors.rst. Most change only
  timing inside a lane that the specification leaves open, so no port test
  can see them. Checkers bound into the arbiters and cursors caught four of
  them, but sign-off does not allow a bench that reaches inside the design.
- The lane's review draw with ``--seed 2`` catches 25 of 30 mutants over all
  modules, one under the bar of 26. It is listed as a miss.
- In ``shift`` the standalone constraints give seven top outputs the bare
  3.0 ns, which is pessimistic for their paths from registers by the clock's
  insertion delay.
- The lanes' timing views and the flat reports come from the flow's own
  extraction, which holds 8 to 10% more capacitance than sign-off's, so
  they read a few ps less setup slack than the handed SPEF gives.
- The top's clock skew is 42.2 ps at SS, up from 31.5 ps before the lane
  budgets were timed per corner, and within the 100 ps allowed.

Sampled or not run
------------------

- DRC runs on windows that sign-off draws: 36 of the lane's 140 and 250 of
  the top's 1,247 in the release run, and as many others in each review run
  with ``--seed 2``. None had a marker in a judged rule. Markers in rules
  that stock blocks break too are counted and not judged.
- Mutants are a draw of 30 over all modules and 20 in control logic at each
  level, in the release run and once more with ``--seed 2``.
- LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device was extracted, and the SRAMs and, at the top, the lanes
  were taken as their LEF pins.
- Antenna rules were not checked, because the kit has none.
- Equivalence and the RTL comparison hold ``scan_en`` at 0, and the scan
  outputs are not compared. Shift is covered by the project's own scan
  simulation through every chain.
- Crossings were searched in ``func`` only. ``shift`` only shifts the scan
  chains.
- Power comes from the workload run without cell delays, so glitch power is
  left out.
- No ATPG run gives a fault coverage figure, and no gate-level simulation
  with back-annotated delays was run. Sign-off's gate simulation runs the
  bench on the netlists without delays.
- The protocol models run outside CI (``make model``).
