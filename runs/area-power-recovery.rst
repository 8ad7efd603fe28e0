Area and power recovery for release 1.2
=======================================

Release 1.1 signed off with the margins and the buffering of a flow that had
read sign-off 5 to 28 ps off. The accounting of 1.1 (runs/accounting-1.1.rst)
showed where the cells went: 5,024 hold buffers and 4,434 design-repair
buffers at the top, 1,658 hold buffers in the lane, and registers behind no
clock gate drawing most of the standard-cell power. We took each group back
at its cause and judged every change on a full flow run of both levels from
synthesis, then on sign-off's timing, clock, electrical and power checks.

Causes and fixes
----------------

- **Neighbour cures.** The layout tool buffers nets into and over hardened
  blocks against switching neighbours. No limit asks for it, and at the top
  it took 4,264 buffers at global route. It is off
  (``tools/hooks/pnr.tcl``).
- **Hold padding.** By default the tool's hold repair pads ends that already
  meet the margin. At the top's global route it found 463 ends under the
  10 ps margin and added 3,645 buffers; 2,865 of the top's hold buffers
  feed no end that misses hold in any mode without them. Hold repair now
  pads only missed ends at every stage.
- **Lane boundary budgets.** The lane's inputs had a minimum of 0 and the
  top counted the 8 ps hold uncertainty a second time on each of them, and
  the top's registers behind the lane's outputs were timed as if the lane
  could change them at its clock, 47 ps earlier than its view shows. The
  inputs now have 20 ps, the outputs 30 ps, and the uncertainty is counted
  once (doc/constraints.rst, Minimum delays; design review R3-1 to R3-3).
- **Margins.** Setup 26 ps at placement and the tree, 5 ps on routes and
  hold 2 ps, from the measured error of each stage against sign-off
  (flow/README.rst, Repair margins). A power recovery pass at global route
  gives the slack above the margin back.
- **Ungated registers.** The lane's reorder entries (1,029 enabled flops,
  1.2 mW of the lane's 34.66 mW) now run on 16 clock gates.

Runs
----

Each row is a full flow run of both levels from synthesis on 4 threads,
figures from the flow's own reports (cell area without taps and fillers;
top slack in sign-off's reading). Rows build on the one above.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 12 10 12 14

   * - Run
     - Change
     - Lane hold buffers
     - Lane cell area (um2)
     - Top hold buffers
     - Top cell area (um2)
     - Top setup / hold (ps)
   * - 1.1
     - release 1.1
     - 1,658
     - 4,771.3
     - 5,024
     - 4,955.2
     - +100.4 / +10.0
   * - A
     - lane budgets, one uncertainty, cures off, new margins, power
       recovery, shift timed at FF, tree skew bound 10 ps
     - 1,312
     - 4,731.8
     - not run
     -
     -
   * - B
     - hold repair pads only missed ends; shift keeps the lane's minimums
     - 203
     - 4,639.7
     - 1,588
     - 4,202.7
     - +19.5 / +2.5
   * - C
     - tree skew bound back to 30 ps
     - 139
     - 4,611.5
     - 1,690
     - 4,197.7
     - +50.9 / +2.5
   * - D
     - port buffers held fixed
     - 419
     - 4,649.9
     - 1,641
     - 4,224.9
     - +18.1 / +2.2
   * - E
     - port buffers kept but sizable, in place of D
     - 127
     - 4,612.8
     - 2,681
     - 4,305.6
     - not read
   * - F
     - clock gates on the lane's reorder entries and the merge's FIFO
       entries
     - 218
     - 4,519.2
     - 6,149
     - 4,267.5
     - -119.6 / +1.8
   * - G
     - merge gates taken out; shift read with the test controls free
     - 218
     - 4,519.2
     - 7,114
     - 4,726.8
     - -157.4 / +2.1
   * - H
     - the AXI registers on a clock of their own in the flow's shift
     - 218
     - 4,519.2
     - 1,615
     - 4,209.7
     - +70.7 / +2.1

Run B's sign-off checks passed at both levels but for one electrical item:
the setup repair at placement, with slack to spare, had taken the port
buffer behind ``res_ready`` into the logic that it drives. Holding the port
buffers fixed (D) cost the lane 15 um2, because they could no longer be
sized down, so the tool keeps them in E and later runs. The tighter tree of
A and B gave the lane 15 um2 more clock buffers and 0.2 mW more power than
C, and no fewer hold buffers, so the bound stays at 30 ps.

Runs F and G failed at the top, with the page inputs 303 ps under hold and
``res_valid`` 155 ps over setup at global route. Sign-off's port procedures
choose the reference register of the ports among the registers of ``clk``
at every corner of the session. The flow's shift mode, timed in the same
session, has the AXI registers on ``clk``, so one of them could be chosen,
and in ``func`` ``clk`` does not reach it, so the ports counted from 0 ps.
Which register wins depends on the mean, so F's merge gates and G's free
test controls both drew it. In the flow's shift mode the AXI registers now
take a generated clock with the same edges (``constraints/pse_top/shift.sdc``,
flow only), and the reference is again the one of ``func`` alone (H). The
merge gates were not tried again in this release.

Run E's 2,681 top hold buffers (654 on the page inputs, 538 on the ingest
buffer's write data) were not traced further; H, on the same settings, has
1,615.

What was not run
----------------

Flow figures above are the flow's; the sign-off figures of the release
candidate are in runs/release-1.2.rst. The merge's FIFO gates (2.3 mW of the
top's own 1.1 power) are left for a later release.
