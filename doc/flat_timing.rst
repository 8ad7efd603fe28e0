Flat timing, clock skew and threshold mix
=========================================

Sign-off times the top with the lane's Liberty views. That leaves out every
path inside a lane, and it takes on trust that one lane SDC fits all four
placed copies. The checks here time both levels as one design: the top's
netlist with the lane's netlist linked in under ``u_lane0`` to ``u_lane3``,
the top's parasitics, and the lane's parasitics read once for each copy.
They also measure the clock skew across the hierarchy and the share of SLVT
cells. ``checks/flat.mk`` holds the targets.

Method
------

Each level is read from its routed netlist and extracted SPEF once its
``final.v`` exists, and from its latest placed DEF until then.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Level
     - Routed
     - Placed
   * - Lane
     - ``final.v``, ``spef/pse_lane_SS.spef`` and ``spef/pse_lane_FF.spef``
     - ``7_clock.def`` (or ``6_repair.def``)
   * - Top
     - ``final.v``, ``spef/pse_top_SS.spef`` and ``spef/pse_top_FF.spef``
     - ``7_clock.def`` (or ``6_repair.def``)

The SPEF of a corner is written by the level's view run of that corner,
which reruns whenever the routed database changes, so the parasitics always
belong to the netlist beside them.

- For a placed level, OpenROAD reads the DEF and writes its netlist and
  placed-wire parasitics (``estimate_parasitics -placement -spef_file``),
  with the kit's layer values and clock nets as M5, as the flow estimates
  them. The reports then say so on their ``inputs`` line.
- ``FLAT_PARASITICS=estimate`` forces the placed inputs and ``spef`` the
  routed ones.
- Each target copies its inputs under ``build/flat/`` first, so that its
  four timer runs read the same layout while the flow writes a new one.
  On the way the routed netlists lose their fill, decap and tap cells,
  which have no pins. The routed top holds 1.49 million of them.
- Beside each copy, ``source.txt`` names the file it came from, its date and
  the commit of the checkout, and every report repeats that on its
  ``layout`` line.

The timer is OpenSTA (``sta``, 4 threads), in one run for each mode and
corner. It keeps the hierarchy, which ``read_spef -path`` needs. With
``openroad`` and ``link_design -hier`` every net that crosses into a lane
lost its parasitics (a station register's inverter saw 0.5 fF instead of
10.9 fF). ``read_spef -reduce`` also breaks the join at the lane
pins and moved the worst hold from 29 to 8 ps, so it is not used.
``FLAT_STA`` and ``FLAT_LAYOUT`` in ``flat.mk`` name the two programs.

Each run reads:

- the corner's LVT, RVT and SLVT libraries and the SRAMs' typical view,
- the top's SDC of the mode as sign-off reads it, with ``SIGNOFF_MODE`` set
  for the case analysis and ``clock_tree_built`` set, so that the port
  budgets count from the mean clock arrival through sign-off's SDC
  procedures,
- the ``set_timing_derate`` lines on library cells from the lane's SDC of
  the same mode, which give ``fakeram_256x64`` its 10%,
- propagated clocks.

In shift, ``scan_en`` and ``test_mode`` hold the test enable of every clock
gate at 1, and the timer then passes no rising edge through the gate. That
left 12,366 register clock pins without a clock. The script sets the test
enable of those gates (117) to 0 for the timer instead, so that the clock
passes through the same arcs as through an open gate, and notes their count.

Checks
------

``make flat-timing`` runs ``func`` and ``shift`` at SS and FF and fails on
any of the following:

- a missing netlist, SPEF or SDC,
- a net that drives a load but has no parasitics, or has them in part (a
  driver with nothing on its net, such as an unused carry, is left out),
- an SDC query that matches nothing in the flat netlist,
- a register clock pin without a clock arrival, and ``check_setup`` warnings
  on unclocked pins, loops or generated clocks,
- negative setup or hold slack,
- a headline figure that cannot be read back from the timer's own report,
- a lane with no path across its boundary,
- a lane port group of any copy outside its budget, or one that the timer
  reaches without a margin (see `Port budgets`_).

Each run writes its reports to ``build/flat/timing/MODE_CORNER/`` and its
verdict to ``status`` there. A run is repeated only when its copied inputs,
its scripts or the SDC files of its mode change, or when other inputs are
chosen, and a failed run stays failed until then. The runs go one after the
other, also under ``make -j``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Report
     - Contents
   * - ``summary.rpt``
     - WNS, TNS, worst hold, the ten worst setup and hold paths across a lane
       boundary, a line for each lane, the verdict
   * - ``worst_paths.rpt``
     - The ten worst setup and hold ends over all path groups, a line each
   * - ``setup.rpt``, ``hold.rpt``
     - The ten worst endpoints of each path group in full
   * - ``lane_paths.rpt``
     - The ten worst setup and hold paths across each lane's boundary
   * - ``boundary_setup.rpt``, ``boundary_hold.rpt``
     - The same paths in full
   * - ``budgets.rpt``
     - Each lane port group against its budget
   * - ``lane_budgets.rpt``
     - The least setup and hold margin of each copy and budget row, one line
       each, in columns that a script can read
   * - ``parasitics.rpt``, ``sdc.log``, ``check_setup.rpt``
     - What the timer said on reading the inputs

Port budgets
~~~~~~~~~~~~

A path crosses a lane boundary when it passes any lane pin but ``clk``. For
the budgets we read the lane's SDC of the mode in a scratch interpreter, in
which its commands only record their arguments, and time each pin against
the mean clock arrival M at that copy's flops:

- An input uses ``A - M`` of its budget, with A the latest arrival at the
  lane's first cells. The earliest arrival gives the hold side, which must
  stay at or above the SDC's minimum.
- An output needs ``M + T - 30 - R`` outside, with R the required time at
  the lane's port driver, T the period and 30 ps the setup uncertainty. The
  hold side is ``M + 8 - Rmin`` and must stay at or above the SDC's
  minimum.

``lane_budgets.rpt`` gathers the port groups into the rows of the lane's
SDC, with ``rec_valid``, ``rec_data``, ``slot_``, ``evt_`` and ``scan_out``
apart, and ``fill_``, ``cfg_`` and ``rec_credit`` apart, since their
margins differ widely. A port group that no row names gets a row of its own.

A margin below zero fails the run, in every mode and at every corner, even
where the flat slack is still positive. It means that the lane's own closure
no longer covers the top in that copy, and one lane SDC must hold in all
four. The top's flow is timed against the same budgets
(``flow/pse_top/budgets.tcl``), so a failure points at a change in the
budgets or the flow. Each negative margin gets a line of its own, as in
this one from ``flat-timing-budget-bad``::

   FAIL budget: u_lane2 fill_data hold margin -458.0 ps at fill_data[246] (budgets.rpt)

The run also fails when a port group that the timer reaches has no arrival
on one side, when a copy has no margin on one side, or when the lane's SDC
gives a port no maximum or no minimum delay. A port group that is held by
case analysis (``scan_en``) or that no cell of the lane reads
(``test_mode``) has nothing to measure, and the summary names it in a note.
The summary's ``budget margin`` line gives the least setup and hold margin
of the run with its copy and group, and ``make flat-timing`` prints it
under each run's WNS.

Skew
~~~~

``make skew`` takes every flop of the top and of the four lanes in ``func``
at SS and FF, at the midway between early and late arrival, which removes
the derates. It fails when the spread exceeds ``SKEW_LIMIT`` (100 ps), and
lists the SRAM clock pins apart with their offset from the flops' mean.
Clock gates are left out.

Threshold mix
~~~~~~~~~~~~~

``make vt-mix`` counts the standard cells of each level's latest layout or
netlist (``final.def`` first) by flavour, without tap, fill and decap
cells, and the flat design as the top plus four lanes. It fails when any of
the three is over ``VT_LIMIT`` (35%) SLVT.

Each target has a companion that passes only when the check fails on a
broken copy.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Broken copy
   * - ``flat-timing-bad``
     - The top's ``func`` SDC with a 500 ps period, at SS. It must fail on
       setup.
   * - ``flat-timing-budget-bad``
     - The lane's ``func`` SDC with a minimum of 500 ps on ``fill_``,
       ``cfg_`` and ``rec_credit`` and a maximum of 0 on the outputs, in
       ``func`` at FF. Only the budgets read it. Every copy must fail on a
       setup and a hold margin, and the run on nothing else.
   * - ``skew-bad``
     - A skew limit of 1 ps, at SS.
   * - ``vt-mix-bad``
     - The lane's ``final.def`` with its commonest masters on their SLVT
       twins until it is past the limit (``SDFHx1`` and ``INVx1``, 40.1%).
   * - ``check-floorplan-pins-bad``
     - The top's hand-off pin order with ``clk`` and its east neighbour
       swapped (``SWAPPED_PIN``). It must fail on the order.

Hand-off
--------

``make handoff-flat`` copies the reports of every flat run and both skew
runs to ``build/handoff/flat/``, with the lane budget table, and writes
``overview.rpt`` there. The overview gives WNS, TNS and worst hold of each
mode and corner, the least lane port margin of each run and the skew at
both corners. It depends on the runs' verdicts, so it times nothing that is
up to date. The reports are copied whatever the verdict. The target fails
when a run failed, a report is missing, a line of ``lane_budgets.rpt``
cannot be read, or a run's least margin is negative or missing.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File under ``build/handoff/flat/``
     - Contents
   * - ``overview.rpt``
     - Headline figures and the verdict
   * - ``timing/MODE_CORNER/``
     - ``summary.rpt``, ``figures.rpt``, ``worst_paths.rpt``, ``setup.rpt``,
       ``hold.rpt``, ``lane_paths.rpt``, ``boundary_setup.rpt``,
       ``boundary_hold.rpt``, ``budgets.rpt``, ``lane_budgets.rpt`` and
       ``status`` of each run
   * - ``skew/CORNER/``
     - ``skew.rpt`` and ``status``
   * - ``lane_budgets.rst``
     - The table of lane port margins in the constraints note (Timing
       constraints, Margins in the four copies), setup from ``func`` at SS
       and hold the least of ``func`` at SS and FF (``FLAT_HOLD_RUNS``)

``flat_timing.tcl`` writes the table (``FLAT_TASK=budget_table``) and the
overview (``FLAT_TASK=overview``) with ``tclsh``, from the reports alone.

``make handoff-pins`` writes ``build/handoff/pse_top_pins.txt`` from the
routed top's ``final.def`` with ``flow/handoff/pin_order.py``. It lists
every signal pin with its edge, layer and the place of its centre from the
die's west corner in um, west to east along the south edge, and then any
pin on another edge. ``make check-floorplan LEVEL=pse_top`` builds the file
first and checks it against the order in the interface note (Interface,
South-edge pin order). A pin that is missing, extra, listed twice, on
another edge, or out of that order fails, and so do lines that do not run
west to east and a pin on a layer outside the flow's pin layers.

Lane view against the flat run
------------------------------

Sign-off times the top with the lane's Liberty view, and chip integration
receives that view together with the lane's SPEF. The two must give the
same timing at the lane boundary. ``make view-flat`` (``checks/view_flat.mk``)
compares them at every lane port group of every copy, setup at SS and hold
at FF, in ``func`` mode. It fails when the worst slack of a group differs by
more than ``VIEW_FLAT_LIMIT`` (2 ps) between the two runs below.

- The view run times the top as sign-off does. OpenSTA reads the top's
  routed netlist (the flat timing's copy without fill cells), the top's SPEF
  of the corner, the kit's LVT and RVT libraries of the corner with the
  clock gates' condition removed, ``fakeram_256x128`` and the lane view of
  the corner. It then reads the top's ``func`` SDC with ``SIGNOFF_MODE`` and
  ``clock_tree_built`` set. The SPEF goes first, because the port budgets
  take their reference register from the extracted clock tree.
- The flat run reads the flat timing's routed inputs and constraints with
  the procedures of ``flat_timing.tcl``, the lane SPEF once for each copy.
  The top's port budgets count from the view run's reference registers
  (below).

The groups are the rows of the lane budget table:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Direction
     - Groups
   * - In
     - ``fill_*``, ``cfg_*``, ``rec_credit``, ``rst_n``,
       ``scan_en``/``test_mode``/``scan_in``
   * - Out
     - ``rec_valid``, ``rec_data``, ``slot_*``, ``evt_*``, ``scan_out``

A group's slack is the worst over the paths through that copy's pins of the
group. In the view run an input path ends at the pin's setup or hold arc,
and in the flat run it goes on to the lane's first register. An output path
starts at the view's clock arc or at the lane's own register.

The check also fails when:

- a file of the build is missing, or a flat copy is older than the file it
  was copied from,
- a run stops, or leaves no report,
- a driven net has no parasitics, or an SDC query matches nothing,
- a group is missing, or has no constrained path, in either run.

The build is only read, so the check can time a released build. Each run
uses 4 threads (``VIEW_FLAT_THREADS``) and is repeated when a build file, a
script or an SDC changes. ``VIEW_FLAT_OUT``
moves the results, and ``VIEW_FLAT_LANE_SPEF`` names another lane SPEF for
the flat run, with ``%`` for the corner. That is needed where the handed
SPEF is not the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File under ``build/flat/view_flat/``
     - Contents
   * - ``view_flat.rpt``
     - A table a corner of copy, group, view slack, flat slack and
       difference, the largest difference and the verdict
   * - ``view_CORNER/groups.rpt``, ``flat_CORNER/groups.rpt``
     - Each run's worst slack per copy and group, with start and end point
   * - ``view_CORNER/references.txt``, ``flat_CORNER/references.txt``
     - The reference register of each clock in each run
   * - ``inputs_CORNER.txt``
     - The build files of the corner's runs, with size and date

A path that starts at a top port (the ``scan_in`` group in ``func``) takes
its input delay from the reference register that sign-off's port procedures
give the top's SDC, the register nearest the mean clock arrival. The view
run counts the top's registers and the lanes' clock pins, and left alone the
flat run would count every register of both levels. On the top's layout of
revision 2 the lanes' registers are clocked about 12 ps after the top's at
SS, and that distance, not the view, then made the group's difference
(runs/view-flat-reference.rst). The view run therefore writes the register
that it was given for each clock to ``view_CORNER/references.txt``, and the
flat run is given the same one. Either run stops when the SDC asked for no
reference register, or the flat run for another clock than the view run.

``make view-flat-bad`` reads the FF view in the view run at SS and compares
it with the flat run at SS. It passes only when the comparison fails on
slack differences, not on a missing group or file.

Results
-------

The figures are from the first routed layouts of both levels (commit
6646da8).

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 16 16 24

   * - Mode
     - Corner
     - WNS
     - TNS
     - Worst hold
     - Run time
   * - ``func``
     - SS
     - +58.8 ps
     - 0
     - +26.1 ps
     - 293 s
   * - ``func``
     - FF
     - +238.4 ps
     - 0
     - +9.5 ps
     - 246 s
   * - ``shift``
     - SS
     - +3,532 ps
     - 0
     - +26.1 ps
     - 222 s
   * - ``shift``
     - FF
     - +3,750 ps
     - 0
     - +9.5 ps
     - 217 s

The whole target took 16 minutes on a busy machine, with a peak of 2.3 GB
a run. The worst hold, +9.5 ps at FF, lies inside every lane
(``g_cursor[0]`` buffer to a ``g_cursor[1]`` scan input). The lane timed
alone with the same SPEF gives 9.45 ps on that path, so the flat run costs
nothing there, against the 4 to 6 ps that the sign-off tool notes (closing,
asap7 at size) report for other blocks.

The paths across the lane boundaries, and the least budget margin of each
copy, are:

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 28 28

   * - Lane
     - Setup, SS
     - Hold, FF
     - Least setup margin, SS
     - Least hold margin
   * - ``u_lane0``
     - +184.9 ps
     - +50.5 ps
     - ``rec_valid`` 19.0 ps
     - ``scan_out`` 9.3 ps
   * - ``u_lane1``
     - +227.3 ps
     - +44.1 ps
     - ``rec_valid`` 49.9 ps
     - ``scan_out`` 15.1 ps
   * - ``u_lane2``
     - +178.7 ps
     - +37.3 ps
     - ``rec_valid`` 23.5 ps
     - ``scan_out`` -0.3 ps (SS)
   * - ``u_lane3``
     - +238.7 ps
     - +59.5 ps
     - ``rec_valid`` 108.1 ps
     - ``scan_out`` 15.5 ps

- In three lanes the worst setup path across the boundary runs from
  ``rec_valid`` to the merge FIFO of the same lane, whose write enables take
  the valid to every entry. In ``u_lane3`` it runs from ``evt_bad_lp`` to
  the counters. The top's side of ``rec_valid`` is 581 ps in ``u_lane0``, against
  the 267 ps of its context in the constraints note, and 19 ps under the
  600 ps budget. The lane's own side is short, so the path keeps +184.9 ps.
  On the top's previous route the same margin was -47.6 ps.
- In three lanes the worst hold path across the boundary enters on
  ``fill_data`` from the station under it (+37.3 ps in ``u_lane2`` at FF).
  In ``u_lane0`` it leaves on ``scan_out[1]`` for the next flop of the chain
  in the station (+50.5 ps).
- The hold side of ``scan_out`` in ``u_lane2`` is 0.3 ps past its minimum
  of 0 at SS, because the top's flop that takes the chain is clocked later
  than the lane's mean. The path itself has +85.5 ps.
- Every other port keeps within its budget at both corners, ``rst_n`` with
  123 ps or more and ``scan_in`` with 164 ps or more.

Clock arrival at the flops, ``func``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Min
     - Mean
     - Max
     - Spread
   * - SS
     - 280.6 ps
     - 305.7 ps
     - 322.9 ps
     - 42.3 ps
   * - FF
     - 169.6 ps
     - 192.9 ps
     - 207.4 ps
     - 37.8 ps

At SS the top's flops spread over 35.4 ps and each lane's over 22.9 ps. The
lanes' means step from 302.7 ps in ``u_lane0`` to 313.3 ps in ``u_lane3``.
The 22 SRAM clock pins arrive between 285.9 and 314.2 ps at SS (19.8 ps
before to 8.4 ps after the flops' mean) and between 173.0 and 208.1 ps at FF.
Each skew run takes about 100 s.

Threshold mix, from ``final.def``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT
   * - Lane
     - 27,177
     - 9.1%
     - 90.9%
     - 0%
   * - Top
     - 32,537
     - 11.1%
     - 88.9%
     - 0%
   * - Flat
     - 141,245
     - 9.6%
     - 90.4%
     - 0%

The three companions failed as they must: WNS -441.2 ps with a 500 ps
period (287 s), a skew of 42.3 ps against 1 ps (144 s), and 40.1% SLVT in
the lane (13 s). A missing netlist or SPEF stops a run before the timer
starts, and an SDC copy that names the clock gate by another instance name
stopped at ``create_generated_clock``.

Port budgets on revision 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The record run of 6d2e8e4 timed the ECO'd lane and the top laid out from
revision 2's sources with the folders that ``make checks-eco`` gives the
flat runs. Every run passed, and every lane port kept its budget in all four
copies. The least margins of each run are:

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Mode
     - Corner
     - Least setup margin
     - Least hold margin
   * - ``func``
     - SS
     - +129.1 ps (``u_lane0``, ``rst_n``)
     - +61.7 ps (``u_lane2``, ``rec_data``)
   * - ``func``
     - FF
     - +227.6 ps (``u_lane0``, ``rst_n``)
     - +19.6 ps (``u_lane2``, ``fill_slot``)
   * - ``shift``
     - SS
     - +743.0 ps (``u_lane0``, ``scan_in``)
     - +61.7 ps (``u_lane2``, ``rec_data``)
   * - ``shift``
     - FF
     - +869.6 ps (``u_lane0``, ``scan_in``)
     - +19.6 ps (``u_lane2``, ``fill_slot``)

``scan_en`` and ``test_mode`` have no margin in any run, the first held by
case analysis and the second read by no cell of the lane. The runs took 97
to 119 s each. ``flat-timing-budget-bad`` failed as it must, with 88 budget
lines (22 port groups in each copy) and no other failure.

Placed estimates
~~~~~~~~~~~~~~~~

With ``FLAT_PARASITICS=estimate`` both levels come from ``7_clock.def``.
Writing the netlist and parasitics takes 20 s for the lane and 16 s for the
top.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 36

   * - Mode
     - Corner
     - WNS
     - Worst hold
     - Verdict
   * - ``func``
     - SS
     - +15.3 ps
     - +28.9 ps
     - passed
   * - ``func``
     - FF
     - +174.8 ps
     - -6.8 ps
     - failed, TNS -25.5 ps
   * - ``shift``
     - SS
     - +3,344 ps
     - +28.9 ps
     - passed
   * - ``shift``
     - FF
     - +3,625 ps
     - -6.8 ps
     - failed

The seven hold misses lie inside the top's result buffer
(``write_pointer_q[3]`` to ``write_pointer_q[4]`` is the worst), not at a
lane boundary, and the routed top no longer has them. The skew is 48.9 ps at
SS and 45.4 ps at FF, with the top's flops spread over 40.6 ps.

Left out
--------

- Signal integrity. The extraction has no coupling, and no crosstalk delay
  is computed.
- The typical corner. The SRAMs have a typical view only, for which the 10%
  derates stand in at SS and FF.
- ``check_setup`` notes the two reset pins without an input delay and the
  two synchronizer inputs behind them as unconstrained. The timer still
  times the 1000 ps bound of the SDC on them (+851 ps at the core reset's
  first stage, SS), so the check lists both without failing.
- The budgets are measured against each copy's mean flop arrival, not the
  register that sign-off picks as reference, and without pessimism removal.
- The inputs are chosen when make reads ``flat.mk``. A layout written in the
  same make call is timed at the next one.
