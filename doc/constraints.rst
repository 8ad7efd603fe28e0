Timing constraints
==================

The engine is timed at two levels, the top ``pse_top`` and the lane partition
``pse_lane``, each in two modes. Every level has one SDC file for each mode
under ``constraints/``, and sign-off reads them as its modes ``func`` and
``shift``. The flow reads only ``func.sdc``, with the test controls left free
(see `Flow and sign-off`_). Times in the SDC are in ps and loads in fF, the
units of the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Use
   * - ``constraints/pse_top/func.sdc``
     - Top, functional mode, and the top's flow
   * - ``constraints/pse_top/shift.sdc``
     - Top, scan shift
   * - ``constraints/pse_lane/func.sdc``
     - Lane, functional mode, the lane's flow and its timing views
   * - ``constraints/pse_lane/shift.sdc``
     - Lane, scan shift

Clocks
------

``clk`` is defined on its port with a period of 1000 ps. ``axi_clk`` is a
generated clock on the output of the AXI clock gate
(``u_clock_divider.u_gate.u_icg/GCLK``), with edges 1, 2 and 5 of ``clk``.
It therefore rises with every second ``clk`` edge, falls half a ``clk``
cycle later, and has a period of 2000 ps. Paths between ``clk`` and
``axi_clk`` are timed as synchronous, one ``clk`` cycle in either direction.

We declared the clock on the gate itself, not on a divider register, so that
the tree is built through the gate. The gate's only arc to ``GCLK`` is from
``CLK``. On a synthesized netlist the timer traced the latency of ``axi_clk``
from the ``clk`` port through that arc alone, never through the enable
register, so no combinational clock is needed in front of it.

In shift mode ``clk`` has a period of 10 ns. ``test_mode`` holds the AXI gate
open, so the AXI registers run on ``clk`` itself and no generated clock is
defined.

Uncertainty and derates
-----------------------

- Uncertainty is 30 ps for setup and 8 ps for hold on every clock, in both
  modes.
- Cells and nets are derated by 5% early and late, on data and clock paths.
- The SRAMs (``fakeram_256x128`` at the top, ``fakeram_256x64`` in the lane)
  have a typical view only. Their cell delays are derated by 10% early and
  late, on their library cells, so that the derate holds at every corner.

Top port budgets
----------------

The top's budgets come from the neighbours named in the specification. Every
budget counts from the mean clock arrival at the registers, through
``at_mean_arrival`` from sign-off's SDC procedures, so that the tree's insertion
delay is not charged to the port. Minimum delays are 0, and every input is
driven by ``BUFx4_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - Ports
     - Clock
     - Outside
     - Load
     - Neighbour
   * - ``pg_valid``, ``pg_first``, ``pg_last``, ``pg_data``, ``pg_ready``
     - ``clk``
     - 400 ps
     - 5 fF
     - Buffer manager, abutted
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - 500 ps
     - 20 fF
     - Host DMA, one block away
   * - ``s_axi_*`` but the reset
     - ``axi_clk``
     - 900 ps
     - 10 fF
     - AXI4-Lite interconnect at 500 MHz
   * - ``axi_clken``
     - ``clk``
     - 500 ps
     - 
     - SoC clock controller
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 100 ps
     - 10 fF
     - Tester, static in functional operation
   * - ``rst_n``, ``s_axi_aresetn``
     - none
     - bound
     - 
     - Asynchronous, see `Exceptions`_

The page port leaves 570 ps inside the top (1000 less 400 outside and 30 of
uncertainty) from the pin to the ingest's input register, and 570 ps from
the ``pg_ready`` register to the pin. The result port leaves 470 ps and the
AXI port 1070 ps of its 2000 ps.

The specification gives the test ports no budget in functional mode. They
are static there, and sign-off holds ``scan_en`` and ``test_mode`` low. We
give them 100 ps only so that the flow, which leaves them free, builds and
repairs their nets.

In shift mode every port has 3.0 ns outside in and out against ``clk``, and
every output a load of 10 fF (20 fF on the result port).

Lane port budgets
-----------------

One lane SDC serves all four placed copies. Every lane input goes into a
register right after its pin and every output comes from a register, so the
lane needs little of the cycle at its pins. The budgets are therefore set by
the top's side, the distance from each pin to the top's register at the
other end, in the worst of the four contexts.

Floorplan
~~~~~~~~~

The current outline is a die of 423 x 282 um with the lanes
(95.9 x 133.4 um) in a row along its north edge, 8 um apart. Lane ``i``
starts at x = 7.8 + 103.9 i and its south edge lies at y = 146.3 um. The
lane's 487 signal pins are spread evenly over its south edge, 0.19 um
apart, in the order of the interface note.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pin group
     - Place along the lane's south edge (from its west corner)
   * - ``fill_``
     - 2 to 58 um
   * - ``clk``, ``rst_n``, ``scan_``, ``test_mode``
     - 58 to 60 um
   * - ``cfg_``
     - 60 to 68 um
   * - ``slot_``, ``evt_``
     - 68 to 69 um
   * - ``rec_``
     - 69 to 94 um

The top places one station (``u_station0`` to ``u_station3``) in the strip
right under each lane, which registers the page bus, the configuration bus
and the lane's reset. The merge stands under lanes 1 and 2 (x = 112 to
311 um), the distributor along the strip's north side, and the counters
anywhere in the strip. The test pins enter at the middle of the south edge.

Wire delay
~~~~~~~~~~

A chain of ``BUFx4_ASAP7_75t_L`` repeaters on M5, timed with the slow
library and the platform's M5 resistance and capacitance (19.3 ohm and
0.172 fF per um), gave 76 ps per 100 um with a repeater every 100 um and
74 ps with one every 150 um. We use 75 ps per 100 um, and 79 ps with the
late derate. A flip-flop adds about 50 ps from clock to output and needs
about 25 ps of setup at the slow corner.

We allow the registers of the two levels up to 100 ps of clock skew across
the hierarchy, and charge that full skew to the top's side of every lane
port.

Contexts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 24 16 10 26

   * - Pins
     - Other end
     - Worst copy
     - Distance
     - Top's side
   * - ``fill_``, ``cfg_``, ``rst_n``
     - Station under the same lane
     - all alike
     - 115 um
     - 100 skew + 50 + 91 = 241 ps
   * - ``rec_credit``
     - Merge credit register
     - ``u_lane3``
     - 180 um
     - 100 + 50 + 142 = 292 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - Top's pins, 100 ps outside
     - ``u_lane0``, ``u_lane3``
     - 310 um
     - 100 + 100 + 244 + 50 of fanout = 494 ps
   * - ``rec_valid``, ``rec_data``
     - Merge FIFO
     - ``u_lane3``
     - 180 um
     - 142 + 25 setup + 100 = 267 ps
   * - ``slot_``
     - Distributor credits
     - ``u_lane0``, ``u_lane3``
     - 200 um
     - 158 + 25 + 100 = 283 ps
   * - ``evt_``, ``scan_out``
     - Counters, next top flop of the chain
     - any
     - 350 um
     - 276 + 25 + 100 = 401 ps

The station distance allows a full lane width along the strip and 20 um
across it. For the merge we take the FIFO of lane 3 at the merge's east end,
120 um from the lane's ``rec_`` pins, and add half again for detours. Lanes 1
and 2 stand right above the merge and lane 0 is 60 um from its west end.

Budgets
~~~~~~~

Each budget lies above the top's side, and the lane must fit its own part
into what is left of the period after the budget and 30 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - Pins
     - Budget
     - Top's side
     - Lane's room
     - Lane's side
   * - ``fill_``, ``cfg_``, ``rec_credit``
     - 600 ps in
     - 292 ps
     - 370 ps
     - Port buffer to input register, about 70 ps
   * - ``rst_n``
     - 300 ps in
     - 241 ps
     - 670 ps
     - Reset tree to every register, about 450 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 550 ps in
     - 494 ps
     - 420 ps
     - Tree to about 7,200 scan enables, about 350 ps
   * - ``rec_valid``, ``rec_data``, ``slot_``, ``evt_``, ``scan_out``
     - 600 ps out
     - 401 ps
     - 370 ps
     - Output register to pin, about 100 ps

Every lane port then closes in one period with at least 55 ps to spare on
each side. The reset is the one input that fans out before a register, so it
gets the short budget and the lane keeps two thirds of the cycle for its
tree. The test inputs are the tightest pair, but they are static in every
mode that sign-off times at 1 GHz. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF, a short wire to the top's
first repeater. ``signoff/pse_lane.toml`` holds the lane's SDC to these
budgets.

Minimum delays
~~~~~~~~~~~~~~

The minimum delays say how early a port may change, counted from the lane's
mean clock arrival, as the maximum budgets are. A path across the boundary
carries the 8 ps hold uncertainty once, on the lane's side for inputs and on
the top's side for outputs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Pins
     - Minimum
     - Reason
   * - ``fill_``, ``cfg_``, ``rec_credit``
     - 20 ps in
     - Each is driven by a top register (the station's page word and
       configuration registers, the merge's credit register), whose
       clock-to-output at FF is 35 ps or more, so a register clocked with
       the lanes changes its input at least 35 ps after the lane's mean
       clock arrival. The top's tree may clock a register up to its 30 ps
       skew bound earlier, so the minimum does not rest on the tree: the
       top's repair holds every copy's inputs to it, and flat timing
       checks it.
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - 0 in
     - The reset fans out to every register before it reaches one, and the
       test inputs come from the top's pins.
   * - ``rec_valid``, ``rec_data``, ``slot_``, ``evt_``, ``scan_out``
     - -30 ps out
     - Each leaves a lane register (clock-to-output 35 ps or more at FF) and
       its port buffer, so the lane holds every output to change at least
       38 ps after its mean clock arrival (30 ps and its own uncertainty).

The top is held to the input minimums: its flow gives each lane input an
output delay that asks for the data no sooner than the input's minimum after
the copy's mean clock arrival at that corner (20 ps for ``fill_``, ``cfg_``
and ``rec_credit``, 0 for the others), without a second 8 ps, and each lane
output an input delay of 38 ps after it (``flow/pse_top/budgets.tcl``). With minimums of 0
the same 8 ps was paid on both sides of every input, and the top's registers
behind the outputs were timed as if the lane could change them at its
clock, 47 ps earlier than its view shows at FF. Release 1.1 carried 1,084
hold buffers on the lanes' page and configuration inputs at the top, 569
more on the same inputs inside the lane, and 684 at the merge's FIFO
behind the record outputs.

The estimate for ``rec_valid`` leaves out the merge's write decode, which
takes the valid to the enables of 504 FIFO flops. Timed against the lane's
real views, the top's repair built those enables as serial buffer chains and
used 604.5 ps of the 600 ps budget in two copies, with the flat slack still
+160 ps. The top's flow is therefore timed against the budgets as well. Each
lane output gets an input delay and each lane input an output delay, counted
from the copy's ``clk`` pin plus the mean clock tree path of the lane's view
(``flow/pse_top/budgets.tcl``). The outputs then arrive where the budget lets
the lane drive them, and the top must make its side fit.

In shift mode every lane port has 4.0 ns in and out against ``clk``. That
is the top's 3.0 ns outside and 1.0 ns for the top's wire, and it leaves the
lane 6 ns. In shift only ``scan_in`` and ``scan_out`` carry data across
the boundary, but the kit's scan flops check hold at D whatever the scan
enable holds, so the paths from the top's registers to the lane's input
registers, and from the lane's output registers to the top's, are timed in
shift too. They keep the minimums of ``func``, which hold for the same
registers.

Margins in the four copies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's ``func.sdc`` is the one budget set that must hold in all four
placed copies, so we check it in each of them with the flat timing of both
levels (Flat timing, clock skew and threshold mix, Port budgets). ``make
flat-timing`` fails on a negative margin of any copy, in either mode and at
SS or FF. A setup margin is the budget less what the top's side uses of it
at SS. A hold margin is how far the top's side stays above the minimum, the
least of SS and FF, and the cell names the corner that gives it. Both come
from ``func``. Each cell gives the least setup and the least hold margin
over the row's ports, in ps. The table is written by ``make handoff-flat``
and copied here as written.

.. Written by checks/flat_timing.tcl (make handoff-flat) from the flat runs
   func_SS of 6d2e8e4 and func_FF of 6d2e8e4, setup from func_SS and hold
   the least of func_SS and func_FF, on the layout of
   pse_lane build/pse_lane_eco/final.v of 2026-12-26 12:33:54
   pse_top build/pse_top/final.v of 2026-12-26 12:36:08

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 14 14 10

   * - Ports
     - Budget
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Run
   * - ``fill_*``
     - 600 / 20 in
     - +227.7 / +27.0 (FF)
     - +391.4 / +20.4 (FF)
     - +443.8 / +19.6 (FF)
     - +236.8 / +25.5 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``cfg_*``
     - 600 / 20 in
     - +439.6 / +24.0 (FF)
     - +468.0 / +21.4 (FF)
     - +470.5 / +20.0 (FF)
     - +419.7 / +32.9 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``rec_credit``
     - 600 / 20 in
     - +301.8 / +92.3 (FF)
     - +437.7 / +44.5 (FF)
     - +454.5 / +34.4 (FF)
     - +376.2 / +60.8 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``rst_n``
     - 300 / 0 in
     - +129.1 / +64.1 (FF)
     - +180.7 / +43.9 (FF)
     - +179.7 / +44.0 (FF)
     - +143.0 / +50.7 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 550 / 0 in
     - +192.4 / +94.3 (FF)
     - +235.6 / +80.9 (FF)
     - +231.6 / +59.6 (FF)
     - +217.0 / +89.6 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``rec_valid``
     - 600 / -30 out
     - +223.9 / +153.9 (FF)
     - +257.5 / +105.9 (FF)
     - +259.3 / +86.6 (FF)
     - +228.9 / +115.4 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``rec_data``
     - 600 / -30 out
     - +196.7 / +139.8 (FF)
     - +330.5 / +107.7 (FF)
     - +495.1 / +45.8 (FF)
     - +398.9 / +89.5 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``slot_*``
     - 600 / -30 out
     - +465.5 / +84.6 (FF)
     - +544.5 / +47.6 (FF)
     - +496.9 / +69.2 (FF)
     - +398.2 / +128.4 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``evt_*``
     - 600 / -30 out
     - +250.2 / +117.1 (FF)
     - +280.0 / +86.6 (FF)
     - +289.3 / +62.3 (FF)
     - +165.4 / +105.3 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4
   * - ``scan_out``
     - 600 / -30 out
     - +529.4 / +52.0 (FF)
     - +519.0 / +58.7 (FF)
     - +511.0 / +54.9 (FF)
     - +524.9 / +59.3 (FF)
     - ``func_SS`` of 6d2e8e4, ``func_FF`` of 6d2e8e4

The table comes from the hand-off run of 6d2e8e4, whose layouts are those
of its record run (runs/view-flat-reference.rst), on the ECO'd lane and the
top laid out from revision 2's sources. Every port keeps its budget in every
copy, in both modes and at both corners. The least setup margin is
+129.1 ps (``rst_n`` in ``u_lane0``, SS) and the least hold margin +19.6 ps
(``fill_slot`` in ``u_lane2``, FF). Every least hold margin of the table lies
at FF, and the least at SS is +61.7 ps (``rec_data`` in ``u_lane2``). The
``shift`` runs give the same least hold margins, and setup margins of
+743.0 ps or more against their 4.0 ns budgets.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Where
     - Constraint
     - Reason
   * - top, both modes of sign-off
     - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - Low in ``func`` and high in ``shift``, as the specification's modes
       state. The flow leaves both free.
   * - lane, both modes of sign-off
     - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - As at the top.
   * - top ``func``
     - ``create_generated_clock axi_clk`` on the gate's ``GCLK`` pin
     - The AXI clock exists only behind the gate.
   * - top ``func``
     - ``set_max_delay -ignore_clock_latency 1000 -from`` both resets, and
       ``set_false_path -hold`` from them
     - The resets are asynchronous and enter two-stage synchronizers. The
       bound brings each pin to its first stage within one ``clk`` cycle.
       Hold is left to the synchronizer.
   * - top ``shift``
     - ``set_max_delay -ignore_clock_latency 7000 -from`` both resets, and
       ``set_false_path -hold`` from them
     - ``test_mode`` bypasses the synchronizers, so each reset reaches
       every register of its domain. The tester holds the resets steady in
       shift. The bound is the period less the 3.0 ns outside, as for any
       port.
   * - top, flow only
     - ``set_false_path -from {rst_n s_axi_aresetn test_mode} -to
       [all_outputs]``
     - With ``test_mode`` free the flow sees the bypass, through which a
       reset pin reaches the ready and valid ports in two gates and against
       the AXI clock's 900 ps. The path exists only in test mode, where
       ``shift`` bounds it at 7.0 ns.

In ``func`` the timer removes the bypass itself. With ``test_mode`` held
low the bypass gate blocks the reset, and the only register that either
reset pin reaches is the first stage of its synchronizer. The ``reset``
crossings in ``signoff/pse_top.toml`` rest on that, and hold in ``func``
alone. Sign-off searches no crossings in a mode that only shifts scan
chains, so the bypass in ``shift`` needs no entry of its own. The lane has
no exception besides its case analysis, since its ``rst_n`` is a timed
output of the station register.

Flow and sign-off
-----------------

Sign-off sets ``SIGNOFF_MODE``, and only then do the SDC files hold
``scan_en`` and ``test_mode`` by case analysis. The flow reads ``func.sdc``
without it, so that scan paths and clock gates with a test enable are
timed and repaired at 1 GHz. The stages that repair hold on routes also
read ``shift.sdc`` at FF, for the port budgets of shift, again with both
test controls free. The layout tool passes no edge through a clock gate
whose test enable is held at 1. With the case analysis, the registers
behind the gates lost their clock, the ports' reference register was drawn
from the others, and the top's page inputs read 300 ps of hold miss that
sign-off does not see.

Two more cases are handled in the SDC files:

- With ``TIMING_VIEW`` set, the lane's SDC leaves out its driving cells. The
  lane's timing views for the top must be written that way, each corner in
  a timer run of its own, because a driving cell would be counted into
  every arc of the view.
- Synthesis may read no file outside the project, so sign-off's SDC procedures
  cannot be sourced there. The SDC then defines ``at_mean_arrival`` as the
  plain clock, which is what they give before the tree anyway. Other
  tools that can read it must, or the ports would keep counting from the
  clock port after the tree.

The names that the SDC files use are ports, the gate's ``GCLK`` pin and the
SRAMs' library cells. A synthesis that flattens with a separator other than
``.`` renames the gate, and the generated clock must follow.

Power feed
----------

The top is fed from micro-bumps over the whole die, which land on the M9
mesh.

- Bumps stand in columns 20 um apart, from x = 12.5 um. The columns
  alternate between VDD (x = 12.5 + 40k um) and VSS (20 um east of each VDD
  column).
- Along a column the bumps are 30 um apart, centred on the die's height:
  VDD bumps at y = 21 to 261 um and VSS bumps at y = 36 to 246 um.
  Neighbouring columns are therefore offset by 15 um, and the nearest bumps
  stand 25 um apart.
- Pads are 12 um wide. On the 423 x 282 um die that gives 99 VDD and 80 VSS
  bumps, which ``signoff/pse_top.toml`` lists.
- Under each column the mesh has three M9 straps of the column's rail, 2 um
  wide (the kit's widest M9) at x - 5, x and x + 5 um, so that together
  they span the pad. Each pad lands on all three, so sign-off takes three
  sources a bump, one on each strap's centre line, each a square of the
  strap's width.

The numbers follow from the drop budget. The top may lose 1.5% of the supply
from the bumps to the lanes' M6 pins and the SRAMs. On this kit a mesh fed
by bumps 50 um apart on each rail, with the pad's full width on the straps,
read 1.3% at 1.6 W/mm2 (sign-off tool notes, closing, asap7 at size), and
the drop scales with the area that each bump feeds. Here a VDD bump feeds
1,200 um2 and a VSS bump 1,490 um2, against 2,500 um2, which gives about
0.8% on VSS at 1.6 W/mm2.

We expect about 155 mW over the die's 0.119 mm2 (1.3 W/mm2). A synthesized
lane draws 22 mW at the typical corner with a tenth of its nets switching,
half of it in its SRAMs, and about 27 mW with its clock tree. The top should
draw about 45 mW, 30 mW of it in its SRAMs. Over a lane the density reaches
2.1 W/mm2, which puts the drop on VSS there at about 1.0%. Each bump carries
under 5 mA.

The lanes are fed at their own M6 pins, and their 1.0% share of the drop
is judged at the lane's level. When the outline changes, the columns keep
their x positions from the die's west edge and the rows are centred again.

Mesh over the lanes
~~~~~~~~~~~~~~~~~~~

The first routed top read 1.94% on VDD and 2.21% on VSS, far above the
estimate above, with both worst points inside lanes. The SRAMs read 1.0%
and the strip's cells at most 0.92%. The drop sits in the path from the
lanes' pins to the columns, which the estimate leaves out. Sign-off puts
each lane's 34.5 mW (49 mA at the typical corner's 0.7 V) on the middle of
each of its 25 M6 pins of a rail, about 2 mA a pin. From there the current runs along the pin to M7, along M7
to an M8 row, across M8 to the nearest M9 straps of its rail, and up to the
bumps. We size each step with the kit's resistances:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Step
     - First top
     - Now
   * - M6 pin (1.32 ohm/um) to the nearest M7 strap
     - up to 5.4 um, 1.9 um at the lanes' middle
     - 0.43 um
   * - V6, six cuts of 8.2 ohm
     - 1.37 ohm a crossing
     - the same
   * - M7 (0.74 ohm/um) to an M8 row
     - up to 10.8 um
     - 1.16 um
   * - M8 across the lane, per rail
     - 1.6 um every 21.6 um, 5.4 ohm/sq
     - 1.6 um every 5.4 um, 1.35 ohm/sq
   * - M9 under a column
     - one strap of 12 um
     - three straps of 2 um

The widest step is across M8. The lanes' middles stand up to 10.8 um from
the nearest straps of a rail. ``u_lane0`` has VSS straps 10.8 um to the east
and 17.2 um to the west, and ``u_lane1`` has VDD straps 7.0 um to the east
and 21.0 um to the west, which are the two worst points that sign-off found.
A line of current I and length L (131 um) that drains to both sides over an
effective distance d drops about I x R x d / L across a sheet of R ohm/sq.
For ``u_lane0`` on VSS (d = 6.6 um) that is 13 mV with the first M8 and 3.4
mV with M8 every 5.4 um. The M7 straps every 5.4 um (the pitch of the lanes'
pins) put a VDD and VSS pair on either side of the lanes' centre line, at
47.493 and 48.357 um in the lane. Each M8 row lies 1.158 um from the lanes'
pin rows of its rail. What is left is mostly the V6 cuts (2.7 mV at 2 mA)
and the sideways step. With the same 202 mW the rebuilt top reads 6.3 mV
(0.89%) on VDD in ``u_lane1`` and 6.7 mV (0.96%) on VSS in ``u_lane0``,
against the top's 10.5 mV.

M8 is no signal layer at the top, so the denser rows cost no tracks. They do
put four times as many M5 to M8 stacks into the strip, whose M6 pads take
tracks there. Global routing then ended with 31 gcell edges one track over
the held-back share (17 of them on M6), against 8 before, and detailed
routing still closed with no violation.
