Integration notes
=================

``pse_top`` is handed to chip integration as a routed block. It holds one
routed lane design, ``pse_lane``, placed four times as ``u_lane0`` to
``u_lane3``, so every lane file is handed over once and serves all four
copies. The block's function is in the specification, its ports, registers
and pin order in the interface note, and its budgets in the constraints
note. These notes are for the chip team that places the block in the SSD
controller.

Hand-off files
--------------

``make handoff`` writes every file into ``build/handoff/`` from the routed
databases of both levels: the lane's revision 2 ECO in
``build/pse_lane_eco/`` and the top in ``build/pse_top/``. Each file comes from a make rule of its own in the
Makefile's hand-off section, which rebuilds it when the content of one of its
inputs changes, so a new layout of either level renews every file that
depends on it. Nothing here is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Contents
     - Made from
   * - ``pse_top.gds``
     - The routed top, with the four lanes and every SRAM merged in
     - ``build/pse_top/final.gds`` (``make gds-pse_top``)
   * - ``pse_lane.gds``
     - The routed lane
     - ``build/pse_lane_eco/final.gds`` (``make eco``)
   * - ``pse_top.lef``, ``pse_lane.lef``
     - Abstracts: outline, signal pins, supply pins (M9 at the top, M6 in
       the lane) and blockages on every layer up to those
     - Each level's view run at SS
   * - ``pse_top_{SS,TT,FF}.lib``, ``pse_lane_{SS,TT,FF}.lib``
     - Timing views, one corner a run, from the ``func`` constraints without
       the driving cell, on the extracted routed layout
     - Each level's view run of the corner, on the handed SPEF
   * - ``pse_top.v``, ``pse_lane.v``
     - Routed netlists. ``pse_top.v`` instantiates ``pse_lane`` four times.
     - ``final.v`` of each level's folder
   * - ``pse_top_{SS,TT,FF}.spef``, ``pse_lane_{SS,TT,FF}.spef``
     - Extracted parasitics of each corner. The kit has one set of
       extraction rules, so the three corners hold the same wires.
     - The final stage's extraction (``spef/final.spef`` of each level's folder), by
       OpenROAD's extractor with the kit's rules and cut resistances, the
       extractor that sign-off runs. Each view run copies it under the
       corner's name.
   * - ``LEVEL_MODE_CORNER.sdc``
     - Standalone constraints, one file a level, mode (``func``,
       ``shift``) and corner (SS, TT, FF), 12 in all
     - ``flow/handoff/sdc.tcl`` on the routed layout and the corner's SPEF
   * - ``timing/LEVEL_MODE_CORNER.rpt``
     - The timer's worst slack on the handed netlist, SPEF and constraints,
       and every port's slack beside its slack under the committed
       constraints. A port more than 0.1 ps apart fails the run.
     - ``flow/handoff/timing.tcl`` (``make handoff-timing``)
   * - ``pse_top_pins.txt``
     - The routed top's signal pins, west to east along the south edge
     - ``make handoff-pins``
   * - ``flat/``
     - Flat timing of both levels together, clock skew and the lane budget
       margins of all four copies
     - ``make handoff-flat``

``work/`` under the same folder holds the runs' logs and intermediate files,
and is not part of the hand-off.

The top's constraints and timing reports are made with the ECO'd lane's
views, and the flat reports and pin order come from the same two levels,
with the flat runs in ``build/flat_eco/`` as ``make checks-eco`` leaves them.
The first line of each SDC file names the DEF that it was written from.

Reading the block
-----------------

The top can be timed in two ways:

- With the lane's views. The netlist ``pse_top.v`` links ``pse_lane`` to the
  lane's Liberty view of the corner, and only ``pse_top_CORNER.spef`` is
  read. Sign-off times the top this way.
- Flat. ``pse_lane.v`` is read beside ``pse_top.v``, and the lane's SPEF is
  read once for each copy, from the same file:

  .. code-block:: tcl

     read_spef pse_top_SS.spef
     read_spef -path u_lane0 pse_lane_SS.spef
     read_spef -path u_lane1 pse_lane_SS.spef
     read_spef -path u_lane2 pse_lane_SS.spef
     read_spef -path u_lane3 pse_lane_SS.spef

The timer must keep the hierarchy for ``-path`` to find the copies. The
netlists hold fill and tap cells, which have no timing view and can be left
as black boxes.

Every corner is timed in a session of its own, with that corner's
libraries, views, SPEF and constraints. The kit's clock gates (``ICGx*``)
pass the clock on an arc with a ``when`` condition that the timer turns off
wherever the enable or the scan enable is held at 1. In ``shift`` that
leaves every register behind a gate unclocked. Sign-off and the hand-off runs
read the kit's sequential libraries with that condition removed from the
gates' clock arc (``make handoff`` writes such copies to ``work/lib/``), and
the chip's timing must do the same.

Standalone constraints
----------------------

The committed constraints under ``constraints/`` count every port budget
from the mean clock arrival at the block's registers, through the procedures
that the sign-off command installs, and keep branches for the flow and for
sign-off. The hand-off files are plain SDC that any timer can read. Each is
written from the routed layout and contains:

- the clocks, propagated, with ``axi_clk`` generated on the AXI clock gate's
  output (``u_clock_divider.u_gate.u_icg/GCLK``) with edges 1, 2 and 5 of
  ``clk``,
- the mode's case analysis as sign-off holds it: ``scan_en`` and
  ``test_mode`` at 0 in ``func`` and at 1 in ``shift``,
- uncertainty, derates, driving cells and loads as committed,
- the reset bounds and false hold paths of the top,
- each port's budget as a plain number against its clock, with the mean
  arrival added for an input and taken off for an output.

The mean arrival differs by corner, which is why there is a file for each
corner. The numbers count from the ideal edge of the named clock. For the
AXI ports that clock is ``axi_clk``, whose source latency through the clock
gate the timer adds at the ports, and the numbers allow for it. Every file
starts with a comment that names the script, the layout and its SHA-256, and
the SPEF it was written from. Units are ps and fF.

In ``shift`` the worst setup path to ``pg_ready``, ``res_valid`` and the AXI
ready and valid outputs starts at a reset, whose bound ignores clock
latency. Those outputs therefore carry the bare 3.0 ns, which is pessimistic
for the paths from registers to them by the clock's insertion delay.

``flow/handoff/sdc.tcl`` writes each file in two runs of OpenROAD on the
routed DEF and the handed SPEF of the corner. The first reads the committed constraints
as sign-off reads them and gives each port a first number from the arrival at
the reference register that sign-off's procedures pick. The second reads
those numbers and moves each by the difference between its port's worst
slack and the slack under the committed constraints. Every path through a
port moves alike, so each port's worst slack ends on the committed one. The
timing reports list both for every port. The run record Hand-off constraints
against sign-off compares the files with the sign-off command's own figures.

Lane budgets
------------

The lane's ports are held to the budgets of the constraints note (Timing
constraints, Lane port budgets), which the lane's ``func`` constraints carry
and every copy must keep. The margins that each copy leaves on each port
group, from flat timing of both levels, are in the table of the same note
(Timing constraints, Margins in the four copies). ``make handoff-flat``
writes that table, with every flat run's reports, to ``flat/``.

Outline and pins
----------------

The outline is a 3:2 rectangle with the long edge south, and every signal
pin is on the south edge in the order of the interface note. The order is
fixed and will not change. ``pse_top_pins.txt`` lists each pin of the routed
top with its edge, layer and the position of its centre from the die's west
corner in um, and the floorplan check holds it to the interface note's order.
The buffer manager abuts the page port, and host DMA sits one block away
from the result port. No signal pin is on another edge, so the other three
edges can abut anything that keeps clear of M1 to M7 at the boundary.

Clocks
------

- ``clk`` is the only clock pin. The AXI clock is made inside the block from
  ``clk`` and ``axi_clken``, and both are timed as one synchronous system.
- The SoC clock controller must launch ``axi_clken`` high from ``clk`` edge
  ``2k-2`` and low from ``2k-1`` for an interconnect clock that rises at
  edges ``2k``. With the other phase the block's AXI clock runs in antiphase
  to the interconnect, and no check inside the block can see it. The
  chip's timing must time ``axi_clken`` against ``clk`` with the 500 ps
  budget of the constraints note.
- The insertion delay of ``clk`` inside the block is in the timing views, and
  the standalone constraints carry it in their port numbers. The
  interconnect's clock must be balanced to the block's registers for the AXI
  budgets of 900 ps to hold.

Resets
------

Both resets are asynchronous inputs with their own synchronizers, and each
must be held for at least 16 ``clk`` cycles. Either may be applied alone.
A core reset loses every page whose page-end record has not left, and the
buffer manager must then send those pages again. Sequence numbers restart
at 0, and the engine takes pages only after software commits a
configuration.

Power
-----

The block is fed from micro-bumps over the whole die, which land on the M9
mesh (``flow/pse_top/pdn.tcl``). Sign-off takes each bump as three sources,
one on the centre line of each M9 strap under the pad, and
``signoff/pse_top.toml`` lists them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 28 22

   * - Rail
     - Columns (x, um)
     - Rows (y, um)
     - Bumps
   * - VDD
     - 12.5 + 40k, k = 0 to 10
     - 21 to 261, every 30
     - 11 x 9 = 99
   * - VSS
     - 32.5 + 40k, k = 0 to 9
     - 36 to 246, every 30
     - 10 x 8 = 80

- Pads are 12 um wide. Under each column the mesh has three M9 straps of the
  column's rail, 2 um wide at x - 5, x and x + 5 um, so each pad lands on all
  three.
- Neighbouring columns are offset by 15 um along y, so the nearest bumps of
  the two rails stand 25 um apart.
- The lanes are fed at their M6 supply pins through M7 straps and the M8
  rows of the top's mesh. Each lane has its own grid up to M6.

The requirements allow a static drop of 2.5% per rail, which is shared
between the levels:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Level
     - Share
     - At 0.7 V
     - From and to
   * - ``pse_top``
     - 1.5%
     - 10.5 mV
     - The bumps to the lanes' M6 pins and the SRAMs' pins
   * - ``pse_lane``
     - 1.0%
     - 7.0 mV
     - The lane's M6 pins to its cells and SRAMs, judged in the lane's own
       sign-off
   * - Block
     - 2.5%
     - 17.5 mV
     - Bump to cell

The drop is judged on each rail at the nominal supply of 0.7 V, with the
power of the workload run at the typical corner as the sign-off run computes
it. The SRAM power behind it (3 mW for each 256x64 and 5 mW for each 256x128
at 1 GHz) is an estimate, so the drop is an estimate too. The chip's grid
must deliver the bumps' current without using the block's share.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Shift needs
``scan_en`` and ``test_mode`` high and ``clk`` at 10 ns or slower. In test
mode the reset synchronizers are bypassed, so the resets act directly, and
the AXI clock equals ``clk``. Every scan stage inverts, so a chain's output
polarity follows its length, which the flow's chain report lists.

Known limits
------------

- The SRAMs have typical timing views only. Timing through them is derated
  by 10% at every corner, and figures that rest on them are estimates.
- The handed SPEF, the timing views, the flat timing reports and sign-off
  all read one extraction of each layout. The flow's SPEF equals the one
  that sign-off extracts for itself but for its date line.
- The status of every check, and what is not signed off yet, is in the
  README and in ``signoff/pending``.
