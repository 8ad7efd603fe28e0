Cursor count and block size
===========================

The specification sets ``CURSORS`` to 4. We synthesized the lane at 3, 4 and
5 cursors to see which count brings the block nearest the requirements'
estimate of about 118,000 cells, and shared the top's own cells out by unit
to explain why the top is well above its planned 14,000.

``make sizing`` (``flow/sizing.mk``) runs the project's synthesis on
pseudo-levels that reuse the lane's and the top's settings. Each cursor
count reads a copy of the RTL in which only the default of ``CURSORS``
differs, and each unit of the top is synthesized alone. The table goes to
``build/sizing/sizing.txt``. The RTL is that of the freeze (b18244b), on a
checkout of afc69ab. The 14 runs take about 10 s in all, four threads each.

Method
------

Counts are standard cells in the synthesized netlist, without SRAMs, and
without the four lane instances at the top. Flops are the ``DFFHQN`` cells
(the scan swap comes later). The block count is four lanes and the top's
own cells from the present top synthesis, which treats the lane as a black
box and so does not depend on ``CURSORS``.

Synthesis flattens the top and keeps no hierarchy in its report, so each
top-level unit was synthesized as a level of its own with the same script,
against its own clock at the top's period (``axi_clk`` at 2 ns for
``pse_regs``) with the top's setup uncertainty and late derate, and without
port budgets. The flat netlist's register names carry the unit prefix, and
the flops of every unit agree exactly with the standalone runs. The
combinational cells of the flat netlist cannot be attributed by name, so the
difference between the flat count and the sum of the units is kept as its
own row.

Cursor count
------------

::

   level                     cells   area_um2   flops  srams
   lane_cursors3             19044     3127.3    6215      4
   lane_cursors4             23328     3822.4    7452      4
   lane_cursors5             27632     4519.1    8704      4
   top_own                   21463     3212.8    6681      6
   block_cursors3            97639
   block_cursors4           114775
   block_cursors5           131991

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``CURSORS`` = 3
     - ``CURSORS`` = 4
     - ``CURSORS`` = 5
   * - Lane cells
     - 19,044
     - 23,328
     - 27,632
   * - Lane cell area
     - 3,127 um2
     - 3,822 um2
     - 4,519 um2
   * - Lane flops
     - 6,215
     - 7,452
     - 8,704
   * - Lane SRAMs
     - 4
     - 4
     - 4
   * - Block cells (4 lanes + 21,463)
     - 97,639
     - 114,775
     - 131,991
   * - Against 118,000
     - -17.3%
     - -2.7%
     - +11.9%

Four cursors bring the block nearest 118,000, so the specification's value
stands. The copy at 4 gives the same netlist as the lane's own build, byte
for byte. A cursor costs about 4,300 cells and 1,240 flops a lane.

Taken alone, the lane at 5 cursors (27,632) is nearer its own estimate of
26,000 than the lane at 4 (23,328). The top's excess of about 7,500 cells
over its 14,000 is what moves the block figure to 4.

Synthesized and routed counts
-----------------------------

The requirements' estimates, the table above and the specification all use
the synthesized count. The routed levels hold more cells, mostly buffers
from repair, hold fixing and the clock tree:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Present build
     - Lane, synthesized
     - Lane, routed
     - Top own, synthesized
     - Top own, routed
   * - Cells
     - 23,328
     - 26,960
     - 21,463
     - 36,158
   * - Of which buffers
     - 4
     - 3,219
     - 3
     - 14,714
   * - Flops
     - 7,452
     - 7,452
     - 6,681
     - 6,681

The routed counts come from ``final.def`` and leave out 1,144 taps and
122,496 fill cells in the lane, and 6,292 taps and 1,477,037 fill cells at
the top.

Top's own cells by unit
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Area (um2)
     - Flops
   * - ``pse_ingest``
     - 986
     - 144.6
     - 343
   * - ``pse_ingest_buffer``
     - 849
     - 127.0
     - 280
   * - ``pse_distributor``
     - 1,419
     - 214.7
     - 495
   * - ``pse_lane_station``, 4 x 676
     - 2,704
     - 452.8
     - 1,348
   * - ``pse_merge``
     - 7,280
     - 1,073.4
     - 2,050
   * - ``pse_result_buffer``
     - 2,960
     - 427.2
     - 831
   * - ``pse_regs``
     - 1,370
     - 191.3
     - 369
   * - ``pse_config``
     - 714
     - 137.1
     - 331
   * - ``pse_counters``
     - 2,835
     - 394.8
     - 628
   * - ``pse_clock_divider``, 2 x ``pse_reset_sync``
     - 13
     - 2.2
     - 5
   * - Sum of units
     - 21,130
     - 3,165.1
     - 6,680
   * - The rest (flat less the units)
     - 333
     - 47.7
     - 1
   * - Flat top synthesis
     - 21,463
     - 3,212.8
     - 6,681

The top is register-bound. Its flops map to ``DFFHQN``, which has only an
inverted output, and registers keep their polarity, so the flat netlist
holds 6,334 inverters next to its 6,681 flops. The merge alone, with
sixteen 128-bit FIFO entries (2,048 flops) and the one-cycle select, is a
third of the top. The rest row holds ``engine_empty_q``, the commit-idle
AND and whatever flattening adds or saves at the unit boundaries.

The corrected planned size is about 21,500 cells for the top and 23,300 for
a lane, 114,800 for the block. The specification's Size section gives both
tables.

Present count of the top
------------------------

The top's synthesis reads the lane's slow view, and the count follows that
view. The present build was resynthesized against lane views rebuilt from
the working tree and gives 21,463 cells (3,212.8 um2). The sign-off run of
164d99d recorded 21,484 (``synth_cells`` in ``runs/signoff.csv``), with 3,217.6
um2 in the cell report of that netlist. Both give the frozen outline: the
top's width rounds to the next site only above 3,217.8 um2. A second
synthesis of the top with the same inputs gave the same netlist byte for
byte. Neither figure is the 21,495 that the README quotes.

Checks
------

The copy of the lane is checked for the new default before synthesis. With
a lane source whose default is 8, the rule stops::

   build/.../lane_cursors3/rtl/pse_lane.sv: the default of CURSORS did not become 3
   make: *** [flow/sizing.mk:39: ...] Error 1

Not checked: the units were synthesized without the top's port budgets and
SRAM derates, so their combinational counts are close to but not the same
as their share of the flat netlist. No cursor count other than 4 was placed
or routed.
