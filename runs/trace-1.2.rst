Two growths of release 1.2 traced
==================================

Release 1.2 left two figures larger than in 1.1 without a traced cause. The lane's
timing view and the flat run agree within 2 ps at 47 of the 80 lane port
groups (1.1: 73), and the top's scan enable tree holds 586 cells (55.2 um2)
where 1.1 held 272 (29.8 um2). We traced both on copies. The release's flow
scripts are unchanged, and every layout below was built in a folder of its
own from a worktree.

Lane view against the flat run
------------------------------

``make view-flat`` on the record build of 44ec973 gives 47 of 80 groups
within 2 ps and a largest difference of +4.83 ps, as in the release notes
(Releases, Open in 1.2). Its outputs at SS reach +4.6 ps, where the notes
give 3.9 ps. Release 1.1 (b91d2fe), built again from its own commit, gives
73 of 80 and +2.60 ps, with the seven groups of its record. Flat minus view,
in ps, over the four copies:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Groups
     - SS, 1.1
     - SS, 1.2
     - FF, 1.1
     - FF, 1.2
   * - Inputs but ``scan_in``
     - -1.3 to -1.0
     - -1.8 to -1.5
     - +0.4 to +0.6
     - +1.1 to +2.1
   * - Outputs
     - +1.2 to +2.2
     - +2.1 to +4.6
     - -0.6 to -0.2
     - -2.4 to -0.7
   * - ``scan_en``/``test_mode``/``scan_in``
     - +0.4 to +0.8
     - -2.4 to -2.2
     - +2.4 to +2.6
     - +3.8 to +4.8

Inputs and outputs moved in opposite directions, which is what a lane clock
that the view run reads later than the flat run does. We followed the worst
``rec_valid`` path of each copy through both runs with OpenSTA's full clock
report, and timed the lane alone on its SPEF with a ramp of the view run's
slew on ``clk``, which reproduced the view's arc within 0.3 ps at the point
we compared. That splits the clock path at the root buffer:

.. list-table:: Clock path to the launching register, SS, view minus flat in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * -
     - 1.1 ``u_lane0``
     - 1.2 ``u_lane0``
     - 1.2 ``u_lane1``
   * - Top's buffer at the lane pin, and its load
     - BUFx12f, 13.1 fF
     - BUFx12f, 9.3 fF
     - BUFx4f, 9.3 fF
   * - Delay of that buffer
     - +1.02
     - +1.64
     - +2.86
   * - Wire to the lane's root buffer
     - -0.43
     - -1.13
     - -1.64
   * - Slew at the root's input, view and flat
     - 43.3 and 39.6 ps
     - 34.5 and 28.9 ps
     - 50.4 and 42.5 ps
   * - Load of the root buffer
     - 42.6 fF
     - 20.8 fF
     - 20.8 fF
   * - Delay of the root buffer
     - +0.68
     - +1.45
     - +1.32
   * - Clock at the launching register
     - +1.29
     - +2.01
     - +2.63
   * - Whole path, flat minus view slack
     - +1.45
     - +3.08
     - +4.60

The view gives the lane's clock pin one lumped load of 9.04 fF (9.11 fF in
1.1), which holds the root buffer's input and 58 um of M5 and M6 wire up to
the root at y = 55.4 um (60 um in 1.1). The top's buffer then drives the
lump without the wire's resistance, and the view's arcs take the wire from
an ideal ramp, which gives the root a slower edge than the flat run does.
The entry itself barely changed, and the buffer's lost time and the wire's
gain cancel to +0.5 to +0.6 ps in both releases at ``u_lane0``. What changed
is behind it and around it:

- The lane's tree was built again around the 16 new clock gates, and its
  root now drives 5 cells (20.8 fF) where it drove 12 (42.6 fF). A lightly
  loaded root follows its input edge more closely, so the view's slower edge
  costs it 1.45 ps against 0.68 ps.
- The top's tree drives ``u_lane1``'s clock pin from a BUFx4f, where 1.1
  had a BUFx12f at every lane. The lump costs that buffer 2.86 ps.
- The outputs lose another 1.1 ps at ``u_lane0`` (0.2 ps in 1.1) and 2.0 ps
  at ``u_lane1``, because the view's output arcs drive the top's net as a
  lump too. The port buffers are now RVT BUFx2 (138 of 142 outputs, where
  1.1 had 134 LVT), and ``u_lane1``'s ``rec_valid`` drives 18.1 fF.

The lines of the record's reports for ``u_lane1``'s ``rec_valid`` at SS,
first the view run and then the flat run::

     9.331   33.855   36.920  153.072 ^ clkbuf_leaf_1_clk/Y (BUFx4f_ASAP7_75t_L)
             33.959    1.174  154.246 ^ u_lane1/clk (pse_lane)
                              353.709   slack (MET)

     9.331   36.142   34.059  150.211 ^ clkbuf_leaf_1_clk/Y (BUFx4f_ASAP7_75t_L)
             42.545    8.251  158.462 ^ u_lane1/clkbuf_0_clk/A (BUFx16f_ASAP7_75t_L)
                              358.305   slack (MET)

The ``scan_in`` groups start at top ports, whose input delays count from
the register nearest the mean clock arrival. The view run takes it among
the top's registers and the flat run among all of them. At FF the flat
run's reference register is clocked 2.72 ps later on its early edge than
the view run's (1.96 ps in 1.1), and the lane clock above adds 1.1 ps, or
2.1 ps at ``u_lane1``. That gives the 3.8 to 4.8 ps. The layout cannot
remove this part, since it measures the distance between the top's and the
lanes' registers. The check would have to take the reference among the
top's registers in both runs.

Fix
~~~

The lane's next full layout should put its clock root at the pin. We tried
two ways in a worktree of HEAD with the lane's flow changed there and not
committed. First the unchanged worktree built the lane again. Its final
DEF, netlist, views and abstract equal the record's, and its SPEF differs
only in the date line.

- Root moved once the tree stands. ``flow/lib/clock.tcl`` calls a procedure
  of the level right after ``clock_tree_synthesis``, and the lane's
  ``clock.tcl`` places the cell that ``clk`` drives in the first row over
  the pin, as below.
- Entry before the tree. The lane's ``clock.tcl`` puts a BUFx16f over the
  pin with ``insert_buffer`` before ``clock_tree_synthesis``, and the tree
  builder sets its root there and builds the tree below it.

.. code-block:: tcl

   proc place_clock_root {} {
     set root ""
     foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
       if {[$iterm isInputSignal]} {
         set root [$iterm getInst]
       }
     }
     lassign [port_location clk] pin_x pin_y
     set width [[$root getMaster] getWidth]
     place_inst -name [$root getName] -location [list [expr {($pin_x - $width / 2) / double([dbu])}] \
       [expr {[[[block] getCoreArea] yMin] / double([dbu])}]]
     detailed_placement
   }

Both leave the abstract unchanged to the byte, so the top keeps its routes
and ``make view-flat`` re-times the record's top against the new lane. For
the second we also built the top again from its synthesis.

.. list-table:: ``make view-flat``, flat minus view in ps
   :header-rows: 1
   :widths: 24 12 12 13 13 13 13

   * - Lane
     - Within 2 ps
     - Largest
     - Inputs, SS and FF
     - Outputs, SS
     - Outputs, FF
     - ``scan_in``, FF
   * - Release 1.2
     - 47 of 80
     - +4.83
     - -1.8 to +2.1
     - +2.1 to +4.6
     - -2.4 to -0.7
     - +3.8 to +4.8
   * - Root moved
     - 72 of 80
     - +3.95
     - -0.1 to +0.1
     - +0.2 to +2.2
     - -0.6 to +0.2
     - +3.9 to +4.0
   * - Root moved, LVT output buffers
     - 75 of 80
     - +3.95
     - -0.1 to +0.1
     - +0.2 to +2.1
     - -0.5 to +0.2
     - +3.9 to +4.0
   * - Entry before the tree
     - 69 of 80
     - -7.33
     - -0.1 to +0.1
     - +0.2 to +2.4
     - -0.8 to +0.2
     - +5.7 to +5.9
   * - Same, top built again
     - 71 of 80
     - -6.63
     - -0.2 to +0.2
     - +0.2 to +2.3
     - -0.4 to +0.2
     - +6.3 to +6.4

With the root at the pin the clock pin carries 2.49 fF (2.51 fF with the
entry before the tree), and every input group agrees within 0.2 ps. In the
entry run the top's buffer at ``u_lane1`` reads 27.86 ps in the view run
and 27.77 ps flat. The clock part of the gap is gone in both ways.

We propose the first, moving the root once the tree stands, because it
keeps the lane's latency. The view's mean clock tree path grows by 3.7 ps at
SS and 1.3 ps at FF, and the two runs agree within 2 ps at 72 of the 80
groups. The tree below the root is no longer balanced for the root's new
place. The view's slowest clock tree path at SS grows from 180.7 to
188.5 ps, and the lane ends with 285 hold buffers instead of 218. It reads
+19.5 ps setup and +2.2 ps hold in the flow's sign-off reading, against
+17.9 and +2.1 ps unchanged.

The entry before the tree keeps the tree balanced, but its root then drives
the whole die from the south edge. The mean clock tree path grows by 17.1 ps
at SS and 6.9 ps at FF, and the lane ends with 295 hold buffers. On the top
built again the lanes' registers were clocked 9.2 ps after the top's at FF
(3.8 ps on the record layout), so the ``scan_in`` groups, which measure that
distance, grew to 6.3 to 6.6 ps.

Eight groups stay apart with the root moved. They are the four ``scan_in``
groups at FF (reference register) and four outputs at SS of 2.1 to 2.2 ps
(``u_lane1`` ``rec_valid`` and ``scan_out``, ``u_lane3`` ``slot_*`` and
``evt_*``), where the lumped output load remains. LVT output buffers,
swapped in place on a copy of the moved-root lane, take up to 0.5 ps off the
outputs and leave ``scan_out`` of ``u_lane1`` at 2.1 ps, so we do not
propose them. The report lines of ``u_lane1`` at SS, on release 1.2 and then
with the root moved::

   u_lane1  rst_n                      in       332.2     330.4     -1.8
   u_lane1  rec_valid                  out      353.7     358.3      4.6

   u_lane1  rst_n                      in       300.3     300.3     -0.1
   u_lane1  rec_valid                  out      378.6     380.7      2.1

Scan enable tree at the top
---------------------------

The scan stitch (``flow/lib/scan_stitch.tcl``) builds the tree with one
BUFx4f for each 6 um square of scan enables, then one for each 24 and 96 um
square. Both releases start from it, and 1.2 keeps it. The stitch reports of 1.2
and 1.1 say::

   scan_en buffers 610 for 6697 enables, 9 at the root
   scan_en buffers 585 for 6697 enables, 9 at the root

The accounting tables count the tree by its cell names. We also walked the
whole scan enable network, from the ``scan_en`` port through every buffer
and inverter to the 6,701 enables and lane pins, and counted every cell on
it whichever step added it.

.. list-table:: Top's scan enable network by stage
   :header-rows: 1
   :widths: 22 20 20 20 20

   * - Stage
     - 1.1, tree cells
     - 1.1, network
     - 1.2, tree cells
     - 1.2, network
   * - Scan stitch
     - 585
     - 585, 68.2 um2
     - 610
     - 610, 71.2 um2
   * - Placement repair
     - 514
     - 544, 52.4 um2
     - 610
     - 620, 57.9 um2
   * - Clock tree
     - 272
     - 316, 38.9 um2
     - 586
     - 596, 56.9 um2
   * - Final
     - 272
     - 601, 65.6 um2
     - 586
     - 596, 56.9 um2

In 1.1 the setup repairs at placement and at the tree took 313 tree buffers
out. After the tree the enables were driven through 272 tree buffers, 29
setup-repair buffers and 8 wire-length buffers of the placement's design
repair. Global
route then put 285 neighbour-cure buffers on the same nets, part of the
4,264 that the layout tool added against switching neighbours, which no
limit asks for. In 1.2 the setup repairs take 24 tree buffers out and global
route adds nothing. So the network did not grow. It holds 596 cells and
56.9 um2 against 601 cells and 65.6 um2 in 1.1, and its cells moved from the
rows of the setup and design repairs into the tree's row.

We ran the top's placement repair and tree stages again from the record's
scan stitch, changing one setting at a time in a copy of the flow:

.. list-table:: Tree cells after each stage, 1.2 top
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run
     - Placement repair
     - Clock tree
     - Network at the tree
   * - Release 1.2 (both DEFs equal the record's)
     - 610
     - 586
     - 596, 56.9 um2
   * - Without the hook that keeps port buffers
     - 610
     - 586
     -
   * - With the neighbour cures on
     - 610
     - 586
     -
   * - Hold margin 10 ps (1.1's)
     - 610
     - 586
     -
   * - Setup margin 47 ps (1.1's)
     - 357
     - 316
     - 346, 37.7 um2

The setup margin alone brings the trimming back. The change is ea0b8eb,
which set the top's margin at placement and the tree from 47 ps to 26 ps
(Physical flow, Repair margins). With 47 ps the repair left 233 ends under
its aim after its first rounds at placement and rebuffered nets on the way,
the scan enables among them. With 26 ps it left 34, and its second buffering
round was taken back. At the tree the 1.1 repair began from the lanes' ``scan_en``
pins as its worst ends, and with 26 ps two ends missed the aim and sizing
closed them. The 285 neighbour cures went with 3704388.

Set against 1.1 the 1.2 network is 5 cells and 8.7 um2 smaller. Set against
the 47 ps margin on the same netlist it is 250 cells and 19.2 um2 larger at
the tree stage, where those repairs drove the enables from fewer and larger
cells.

Runs
----

- ``make view-flat`` on the record build, and on b91d2fe built again in a
  worktree (lane and top to their views and flat copies). The 1.1 top also
  reproduced its tree of 585 and 272 cells.
- OpenSTA runs with both runs' inputs and ``report_checks -format
  full_clock_expanded`` for 1.1 and 1.2 at SS and FF, and the lane alone
  on its SPEF at SS.
- The lane from HEAD's flow unchanged, with the root moved, and with the
  entry before the tree, each to its views, and ``make view-flat`` on each
  with the record's top. The top was built again once, with the entry lane.
- The moved-root lane with its output port buffers on LVT in place,
  extracted and viewed again, and ``make view-flat``.
- The top's placement repair and tree stages five times from the record's
  scan stitch. The first equals the record to the byte.

``make view-flat`` failed in every run, on the groups that the tables
count. We did not run sign-off, flat timing, skew or the bench on any of
the new layouts, nor the top's stages after the tree in the margin runs. The
top built again with the entry lane gave +81.2 ps setup and 1,608 hold
buffers, in the flow's own reading only. No flow change is committed.
