ECO plan for revision 2
=======================

Revision 2 is made as a functional ECO on the routed layouts of release 1.2,
and it will be release 1.3. A match record carries field A's result in bit
62 and field B's in bit 63, and ``ID`` reads 0x5053_4502 (the specification,
Records, and the interface note, Register map). Nothing else changes. Ports,
pin order, clocks, modes, port budgets, outline, floorplan and SRAMs stay as
they are, and every target of the specification stands.

The change in the RTL
---------------------

The change runs along the path that ``done_match`` already takes:

- ``pse_predicate`` hands its two field results to the packer beside
  ``done_match``, as ``done_result_a`` and ``done_result_b``.
- Each of the 8 reorder entries of ``pse_result_packer`` keeps them in two
  flops beside its match bit, on the entry's result clock gate.
- The match record takes the head entry's two bits at 63:62, where it had
  zeros. The page-end record is unchanged.
- ``pse_regs`` changes ``ID_VALUE`` from 0x5053_4501 to 0x5053_4502.

The RTL and bench changes are kept as patches, ``eco/rtl.patch`` and
``eco/bench.patch``. ``make`` applies them to a copy in the build folder, so
``rtl/`` and the bench stay at release 1.2 and the base layouts still build
from them.

Starting point
--------------

Each level starts from its final DEF of release 1.2, rebuilt from the
unchanged scripts. The rebuild must match the release's DEF byte for byte,
by the checksums in the release 1.2 run record (Release 1.2 runs, Release
run). A rebuild that differs is no valid start, because the frozen figures
below are counted against the release's DEF.

Lane netlist edit
-----------------

Finding the field results
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps register names only, so ``result_a`` and ``result_b`` have
no name in the routed netlist. They are inner nodes of the cone that ends at
the D pins of the 8 entry match flops, which all hang on one net,
``done_match``. We find them by function:

1. Trace the fan-in of ``done_match`` back to register outputs and ports.
2. Keep each net whose support is field A's inputs alone (``extend_a_q``,
   ``constant_a``, field A's op and signed bits), and likewise for field B.
3. Screen each candidate by simulating its cone against the compare
   function of the specification (Value and compare), taking the net or its
   complement.
4. Prove the choice by the equivalence check of the whole ECO netlist
   against the patched RTL.

The screen must be seen to reject a net that is close but wrong, such as the
equal net when it looks for the result.

In the 1.2 lane one net carries field A's result inverted. One inverter
restores the polarity, since registers keep their polarity in our netlists,
and it drives the eight new D pins, so the compare's path to ``done_match``
sees one added load.

No single net carries field B's result, because synthesis merged B's op
decode with the combine logic. We therefore rebuild B's op decode from the
compare's equal and less-than nets, found the same way, and B's op bits.
This takes a handful of cells and no more than about 20. The less-than net
already includes the signed bit. Rebuilding both 64-bit compares with their
op decode would take about 450 cells, and we would turn to it only if both
searches failed.

New flops
~~~~~~~~~

Each entry gets two flops, 16 in all, clocked from the same gated clock net
as the entry's match flop and fed from the two results.

Record bits
~~~~~~~~~~~

The record register's next-state logic for bits 62 and 63 stays as it is
(``send``, ``head_page_end`` and ``matches_q[9:8]``). We add a term for a
match record: the head entry's result bit, selected by the same head select
nets that the neighbouring record bits use, and taken when
``head_page_end`` is low.

Size
~~~~

The new cells before repair, per lane:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells (estimate)
   * - Entry flops, two for each of 8 entries
     - 16
   * - Field A's result, the inverter on the found net
     - 1
   * - Field B's op decode from the equal and less-than nets
     - 8 to 20
   * - Head select of two bits and the match-record term
     - 12 to 16
   * - Buffers on the new nets and the scan enable
     - 2 to 8
   * - Total
     - about 40 to 60

Scan
----

The requirements ask for full scan, so the 16 new flops are SDFH scan flops
with ``SE`` on ``scan_en``. They are stitched into the lane chain that holds
the reorder entries, next to them. In the 1.2 lane that is chain 2, where
the 8 entry match flops are stages 1,453 to 1,460 from ``scan_in[2]``. The
ECO lengthens lane chain 2 by 16 stages, and with it top chains 2, 6, 10 and
14 that run through it. The equivalence proof holds ``scan_en`` at 0, so the new links of the
chain are checked by the shift simulation alone.

The ECO stage writes the chain report of its edited netlist. The shift
simulation and the floorplan and scan check run on the ECO'd final netlists
of both levels with that report, not with the base stage's.

The chains stay balanced. The floorplan and scan check bounds the spread of
chain lengths (longest less shortest, over the mean) at 2%.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Revision 1
     - Revision 2
   * - Lane
     - 4 chains of 1,863
     - chain 2 at 1,879, spread 16 / 1,867 = 0.86%
   * - Top
     - 9 chains of 2,281 and 7 of 2,280
     - chains 2 and 6 at 2,296, 10 and 14 at 2,297, spread
       17 / 2,284.6 = 0.74%

Top netlist edit
----------------

Only ``ID`` bits 1:0 change, from 01 to 10. Synthesis folded ``ID`` into the
logic of the AXI read multiplexer, so no tie cell or constant net carries
it. The edit is made in that logic with the fewest new cells, about six. It
is not metal only, because the top has no spare cells.

The top's ECO reads the lane's ECO'd LEF and its Liberty views of three
corners.

ECO stage
---------

Each level has an ECO stage, a script that runs on the 1.2 routed database:

1. Edit the netlist as above.
2. Legalize the new cells in free sites beside their fan-in and fan-out,
   with every start cell fixed.
3. Route the touched nets only, by incremental global and detailed
   routing.
4. Extract.
5. Time at SS and FF in ``func`` and ``shift``, with the flow's margins on
   routes (Physical flow, Repair margins).
6. Repair, confined to the new cells and the touched nets.
7. Fill.
8. Write the GDS and the views. For the lane these are its LEF and its
   Liberty of three corners, which the top reads.

The router reroutes some untouched neighbours as it goes, so the net target
below leaves room over the nets that the edit itself touches.

Frozen figures and targets
--------------------------

Sign-off's ``[frozen]`` table of each ECO configuration starts from the 1.2
final DEF of its level:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Kept
     - Not kept
   * - ``pse_lane_eco``
     - ``pins``, ``pin_order``, ``outline``, ``placement``
     - ``clock_tree``, which gains 16 sinks
   * - ``pse_top_eco``
     - ``pins``, ``pin_order``, ``outline``, ``placement``, ``clock_tree``
     - none

``placement`` holds every start cell where it stood, so no start cell may
move or go away.

The goals on the frozen figures:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Lane
     - Top
   * - Cells added
     - 200 at most
     - 20 at most
   * - Nets rerouted
     - 300 at most
     - 20 at most
   * - Start cells moved or removed
     - none
     - none

Every target of the specification stands: 1.0 GHz at SS with its clock
uncertainty and 5% derates, hold in every corner, both modes, the IR drop
shares, the Vt mix, skew, the page path and merge, and throughput.

``make signoff`` builds the base layouts, applies both ECOs and signs off
``pse_lane_eco`` and ``pse_top_eco``. It then runs the project's own checks
on the ECO'd design:

- scan shift through every chain,
- the four-state run after reset,
- flat timing with the lane budgets in all four copies,
- skew and Vt mix,
- the floorplan and scan targets,
- the lane's view against the flat run.

The last was open in release 1.2, with 47 of the 80 lane port groups within
2 ps, and the ECO does nothing for its causes.

Verification
------------

- The revision-2 bench. Its scoreboard expects the two bits in every match
  record. A directed run covers AND and OR with each field alone true and
  with both true, ops TRUE and FALSE, replayed tuples and malformed tuples.
- The bench must be seen to fail on the unpatched RTL and on a mutant of
  the new logic made by hand.
- The equivalence proof of each level's ECO netlist against the patched
  RTL.
- The scan shift simulation and the floorplan and scan check on the ECO'd
  netlists with the ECO stage's chain report.

Runs
----

None has run yet. The runs planned are the bench on the patched RTL, the
unpatched RTL and the hand-made mutant, the ECO stage of each level with
its equivalence proof, and ``make signoff``.
