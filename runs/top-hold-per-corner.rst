Top hold repair with a mode per corner
======================================

The top is timed against the lane budgets by input and output delays on
every lane pin, counted from the copy's ``clk`` pin plus the mean clock
tree path of the lane's view. One SDC mode holds one value a delay, so the
fast corner's mean (95.6 ps) served the slow corner too, where the tree
path is 156.9 ps. At SS a lane output then seemed to change about 61 ps
before it really does, and the slow corner's hold repair padded paths into
the top's registers that the budget does not need. Hold buffers had gone
from 2,777 to 6,536 when the budgets came in (runs/flat-budgets.rst).

Fix
---

A level with ``flow(corner_modes)`` set (the top) now times each corner
in a mode and scene of its own, named after the corner, in every stage that
loads more than one corner. ``read_kit`` reads each corner's libraries and
defines the scenes, ``read_constraints`` reads the SDC into each mode and
sources ``budgets.tcl`` with that corner's view, so that each mode has the
mean of its own corner for both setup and hold. Behind the tree every mode
gets propagated clocks. The first trial kept ``define_corners`` and added
the modes on top of it. The report then showed ``Mode: SS, Corner: FF``,
because the corners' own scenes stayed in the first mode and were timed as
well, so the corners are no longer defined separately when modes are used.

The top was rebuilt from its floorplan with these files in a scratch build
holding the synthesis and routed lane of the signed-off commit 164d99d, so
that only the budgets differ. Flat timing, skew and the sign-off power check
(``--only power``) ran on the result.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - One mean (164d99d, signed off)
     - Mean per corner (scratch)
   * - Hold buffers in the top
     - 6,536
     - 4,646
   * - Top cells without fill, tap and decap
     - 74,628
     - 70,720
   * - Top design area (cells and macros)
     - 64,743 um2
     - 64,579 um2
   * - Top's own power, workload at TT
     - 17.2 mW
     - 17.6 mW
   * - Top power with SRAMs and four lanes at 34.5 mW
     - 202.4 mW
     - 202.8 mW
   * - ``func`` SS setup WNS, flat
     - +47.0 ps
     - +42.3 ps
   * - ``func`` FF hold, flat
     - +9.5 ps
     - +9.1 ps
   * - ``func`` SS hold, flat
     - not recorded
     - +32.0 ps
   * - Least lane budget margin, setup at SS
     - +92.3 ps (``evt_skip``, ``u_lane0``)
     - +82.5 ps (``rst_n``, ``u_lane2``)
   * - Least lane budget margin, hold at FF
     - +44.6 ps (``fill_seq``, ``u_lane2``)
     - +32.5 ps (``fill_data``, ``u_lane2``)
   * - Skew across the hierarchy, SS and FF
     - 31.5 and 21.3 ps
     - 42.2 and 32.8 ps
   * - Global-route overflow (held-back share only)
     - 39 edges
     - 54 edges

The hold buffers fell by 1,890 and the top's cells by 3,908. Every lane
port of all four copies stays within its budget at both corners, and flat
hold is positive in both modes at both corners. The lane budgets' hold side
is now exact at each corner, so its margins came down by 12 ps at FF.

The workload power did not fall. The top's own share rose by 0.4 mW, in
combinational and clock power, while its cell area fell. The top was placed
anew from the floorplan, since the budgets are read by every stage, and the
new clock tree is about 11 ps less balanced. Both changes of power and skew
come with the new placement, not with fewer buffers, which carry little
switching. The skew stays well inside its 100 ps.

Each hold buffer was traced forward through any chain of hold buffers to the
pin it protects, in the routed netlists of both tops:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Hold buffers ending at
     - One mean
     - Mean per corner
   * - Top registers and gates
     - 5,786
     - 2,381
   * - Lane inputs
     - 650
     - 2,152 (1,519 on ``fill_data``)
   * - SRAM inputs
     - 100
     - 113

So the fall is at the top's own registers behind the lane outputs, as
expected. The buffers into lane inputs rose. A lane input must not change
before the lane's mean clock path after the copy's ``clk`` pin, and that
path is about 61 ps longer at SS than the fast corner's mean that the flow
used for both corners, so the flow now asks more hold of those paths at SS.
Flat timing judges the budgets with the lanes' real clock arrivals, and
found them kept before and after.

Not run here: the whole sign-off of this layout. It runs with the release
(runs/signoff.csv names it).
