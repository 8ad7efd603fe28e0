Revision 2
==========

In revision 2 a match record carries field A's result in bit 62 and field
B's in bit 63, and ``ID`` reads 0x5053_4502 (the specification, Records, and
the interface note, Register map). The top also has three repairs: a page
that follows an early or late page close while a commit waits now waits for
the copy, a full result buffer drains at one record a cycle while the merge
writes, and the AXI slave acts only on requests whose valids are still high
at the ready edge. Ports, pin order, clocks, modes, port budgets, outline,
floorplan and SRAMs stay as they are, and every target of the specification
stands.

The lane's change is a functional ECO on its routed layout of release 1.2.
The top is laid out again from revision 2's sources by the flow, on the
ECO'd lane, because its repairs need more new logic than the top ECO's
goals of 20 cells and 20 nets allow. The flow's one change since release
1.3 gives each lane's clock pin a BUFx12f at the top (flow/README.rst), and
the lane, which names no such buffer, rebuilds byte for byte. The figures of the lane's ECO
below come from its first run on the 1.2 record layout, and every later run
gave the same edit (runs/release-1.3.rst, runs/top-repairs.rst).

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

The three repairs of the top:

- ``pse_ingest`` lowers ``pg_ready`` while a commit waits and the word on the
  port carries ``pg_last`` with ``pg_ready`` high. ``pg_ready`` is decided two
  edges ahead of the transfer, and the close of a page on ``pg_last`` at any
  word other than the 128th of a good page was not foreseen, so the next page
  could open before the copy and run under the old configuration.
- ``pse_result_buffer`` sets ``space_ok`` from the fill level after the
  cycle's write and read. Set from the level before, it refused the merge
  every third cycle at the full level, which then locked the buffer's banks
  into two reads in three cycles.
- ``pse_regs`` takes a write only where ``awvalid`` and ``wvalid`` are still
  high at the ready edge, and a read only where ``arvalid`` is. A master that
  drops its valids in reset then gets no response and changes nothing. The
  ``COUNT_HI`` snapshot is taken in ``pse_regs`` on ``axi_clk`` at the edge on
  which a ``COUNT_LO`` read completes, because a strobe qualified by the
  port's ``arvalid`` could not reach the counters' ``clk`` registers at the
  middle edge of the AXI cycle.

The RTL and bench changes are kept as patches, ``eco/rtl.patch`` and
``eco/bench.patch``. ``make`` applies them to a copy in the build folder, so
``rtl/`` and the bench stay at release 1.2 and the lane's base layout still
builds from them. The top synthesizes the copy.

Starting point
--------------

The lane starts from its final DEF of release 1.2, rebuilt from the
unchanged scripts. The frozen figures are counted against that DEF, so a
rebuild that differs is no valid start. Before the edit, the stage checks
the start DEF against its SHA-256 checksum in ``flow/eco/start.sha256`` and
stops on any difference. The checksums are those of release 1.2, whose
record run on 44ec973 and release run on d8684d3 built the same DEFs
(Release 1.2 runs, Release run). The check was seen to stop the edit on a
DEF with a changed checksum.

A byte-for-byte rebuild also needs the same tool versions and thread counts.
The layout steps run at 4 threads, and the tool versions are among the
inputs of every stage. A new version therefore rebuilds the start, and the
start check then decides whether it is still release 1.2's.

Lane netlist edit
-----------------

Finding nets by function
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps register names only, so the nets that the edit needs have no
name in the routed netlist. The edit finds each of them by function. It
simulates the start netlist with the Liberty functions of its cells on 2,048
vectors, and compares each candidate net, and its complement, with the
function that the net must carry. The candidates are the nets in the cone of
the flops concerned whose support lies within that function's inputs. The
edit stops when a needed net is not found.

Random 64-bit operands almost never equal the constant, so they would leave
equal, less-or-equal and greater-or-equal untried at the boundary. Each
vector therefore starts the field's operand from its constant and, with
equal chances, keeps it, flips one bit, adds or subtracts one, or replaces
it with a random value.

What the search found in the 1.2 lane:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Net sought
     - Found
   * - ``done_match``, the data net of the 8 entry match flops
     - one net, with a cone of 823 nets
   * - Field A's result
     - one of 13 candidates, inverted
   * - Field B's result
     - none of 14 candidates
   * - Field B's equal and less-than terms
     - one net each
   * - Head select of each entry, for a match record
     - one net each, active low
   * - Record send
     - one net
   * - Record register's next state, bits 62 and 63
     - its D nets, as their function requires

Field results
~~~~~~~~~~~~~

Field A's result is on one net, inverted. One inverter restores the
polarity, since registers keep their polarity in our netlists, and it drives
the eight new D pins, so the compare's path to ``done_match`` sees one added
load.

No net carries field B's result, because synthesis merged B's op decode with
the combine logic. B's equal and less-than nets were among the 14 candidates
and neither passed as the result, so the screen was seen to reject nets that
are close but wrong. The edit rebuilds B's op decode from those two nets and
the QN outputs of B's op registers (``flow/eco/field_decode.v``). The
less-than net already includes the signed bit. Rebuilding both 64-bit
compares with their op decode would take about 450 cells and was not needed.

New flops
~~~~~~~~~

Each entry gets two flops, 16 in all, fed from the two results. They carry
the names of revision 2's registers, ``u_result_packer.g_entry[e].result_a_q``
and ``result_b_q``, so that the equivalence proof pairs them by name. Each
takes the master, the clock net and the scan enable net of its entry's match
flop, so it is clocked behind the entry's result clock gate. That master is
an SDFH scan flop, which has a QN output only. The new flops store the true
result, and the logic that reads them takes QN.

Record bits
~~~~~~~~~~~

The record register's next-state logic for bits 62 and 63 is kept. When a
record is sent it gives the page-end count bit of a page-end record and zero on
a match record, and otherwise it holds. The edit checks that function before
using the nets. The record select logic (``flow/eco/record_select.v``) ORs
the head entry's result into that next state. The term is selected by the
head select nets, which are active when the head is the entry and holds no
page end, and it is qualified by the record send, so it cannot set a bit
while the register holds.

Size
~~~~

Each block of new logic is mapped by synthesis for area, in RVT and with the
layout's excluded cells left out. The new cells in the lane, as planned and
as built:

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Part
     - Plan
     - Built
   * - Entry flops, two for each of 8 entries
     - 16
     - 16
   * - Field A's result, the inverter on the found net
     - 1
     - 1
   * - Field B's op decode from the equal and less-than nets
     - 8 to 20
     - 9
   * - Record select logic (head selects found, not built)
     - 12 to 16
     - 10
   * - Buffers on the new nets and the scan enable
     - 2 to 8
     - none
   * - Total
     - about 40 to 60
     - 36

Scan
----

The requirements ask for full scan, so the new flops are scan flops with
``SE`` on their match flop's scan enable net. They are stitched into the
lane chain that holds the reorder entries. In the 1.2 lane that is chain 2,
where the 8 entry match flops are stages 1,453 to 1,460 from ``scan_in[2]``,
and the 16 new flops are placed in the chain just ahead of entry 0's match
flop. The ECO lengthens lane chain 2 by 16 stages, and with it top chains 2,
6, 10 and 14 that run through it. The equivalence proof holds ``scan_en`` at
0, so the new links of the chain are checked by the shift simulation alone.

The lane's chain report for revision 2 is the start's, with chain 2 at 1,879
flops and 7,509 scan enables in place of 7,493. The edit writes it from the
stitching it intends and does not trace it from the netlist it built,
because a report traced from the result would let the shift simulation
compare the netlist with itself. The top's report is its own stitching
stage's. The shift simulation and the floorplan and scan check run on the
ECO'd lane's final netlist with this report, not with the base stage's.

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
       17 / 2,284.6 = 0.74% (the top stitches 417 or 418 of its own flops
       behind each lane chain)

Top layout
----------

The top is synthesized from the patched copy and laid out by the unchanged
flow (Physical flow), with the ECO'd lane's LEF, Liberty views of three
corners and GDS among the inputs of its stages. Its sign-off configuration
is ``pse_top``.

Release 1.3 made the top's change of ``ID`` as a 4-cell ECO on the top's 1.2
layout, with the configuration ``pse_top_eco``. The repairs need a few dozen
cells more, beyond that ECO's goals, so the top is laid out again instead.
The top ECO's scripts and configuration (``flow/eco/pse_top_edit.py``,
``flow/eco/id_revision.v``, ``flow/pse_top_eco/`` and
``signoff/pse_top_eco.toml``) stay in the tree outside the build and CI, and
run at commit 4e741c3.

ECO stage
---------

``make eco`` runs the stage on the lane, from the routed database of its
start:

1. Check the start DEF against its checksum.
2. Map the new logic by synthesis, find the nets and write the edit.
3. Take out the fill and apply the edit.
4. Place each new cell at the mean of the pins it joins, and legalize the
   new cells with every start cell locked.
5. Mark every start cell and every net that the edit left alone as
   do-not-touch.
6. Remove the wires of the touched nets and route them by incremental
   global and detailed routing.
7. Extract and run the flow's own routed repair (``flow/lib/route_repair.tcl``,
   unchanged). It times SS and FF, hold in ``shift`` as well, with the
   flow's margins on routes (Physical flow, Repair margins), and routes what
   it changes. The marks confine it to the new cells and the touched nets.
8. Restore the start's placement status and clear the marks. Each fill cell
   of the start is put back where no new cell stands, and the remaining
   gaps take new fill.
9. Extract, write the final reports as the flow's final stage writes them,
   and write the GDS and the views, the LEF and the Liberty of three
   corners, which the top reads.

``make runs/pse_lane_eco.png`` draws the ECO'd lane with its new cells
marked.

The ECO stage on the 1.2 record layout gave:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Figure
     - Lane
   * - Cells added by the edit
     - 36
   * - Nets touched by the edit
     - 63
   * - Violations after the detailed route
     - 0
   * - Changes made by the routed repair
     - none
   * - Start fill cells under new cells, not put back
     - 287
   * - Start fill cells put back
     - 130,056
   * - Time from the start to GDS
     - about 4 min

In the lane, the worst setup slack on a new flop is +14.3 ps at SS, from
``extend_b_q`` to ``result_b_q`` through the rebuilt decode, above the 5 ps
routed margin. The one end under a repair margin is an old one,
``u_config.data_q[29]``, with 1.8 ps of hold at SS against the 2 ps margin.
It is the lane's worst hold end in release 1.2 as well (Release 1.2 runs,
Record run), and the repair leaves it alone because the edit does not touch
it.

Frozen figures and targets
--------------------------

Sign-off's ``[frozen]`` table of ``pse_lane_eco`` starts from the lane's 1.2
final DEF. It keeps ``pins``, ``pin_order``, ``outline`` and ``placement``,
but not ``clock_tree``, which gains 16 sinks. ``placement`` holds every start
cell where it stood, so no start cell may move or go away. Sign-off does not
count fill as start cells, so the start fill under new cells, which is not
put back, is not counted as removed.

The goals on the frozen figures, and what sign-off's frozen check read on
the ECO stage on the 1.2 record layout, with every kept item unchanged:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Goal
     - Lane
   * - Cells added
     - 200 at most
     - 36
   * - Nets rerouted
     - 300 at most
     - 72
   * - Start cells moved, removed or resized
     - none
     - none

The router can reroute neighbours of the touched nets, so the net goal
leaves room over the nets that the edit itself touches. Sign-off counts 9
more rerouted nets than the edit touched. We have not traced which nets
they are.

Every target of the specification stands: 1.0 GHz at SS with its clock
uncertainty and 5% derates, hold in every corner, both modes, the IR drop
shares, the Vt mix, skew, the page path and merge, and throughput.

``make signoff`` builds the lane's base layout, applies its ECO, lays out
the top and signs off ``pse_lane_eco`` and ``pse_top``. It then proves both
netlists against revision 2's RTL and runs the project's own checks on
revision 2's RTL and layouts:

- the page path and merge proofs and the four-state run after reset, on the
  patched RTL,
- scan shift through every chain,
- the four-state run after reset on the synthesized netlists,
- flat timing with the lane budgets in all four copies,
- skew and Vt mix,
- the floorplan and scan targets,
- the lane's view against the flat run.

Verification
------------

- The revision 2 bench. Its scoreboard expects the two bits in every match
  record. A directed run covers AND and OR with each field alone true and
  with both true, operands equal to the constant, ops TRUE and FALSE,
  replayed tuples and malformed tuples.
- The bench must be seen to fail on the unpatched RTL and on a mutant of
  the new logic made by hand.
- A directed case for each repair of the top (``tb/pse_tb_port_cases.svh``
  in the bench patch). ``commit_close`` closes the open page on ``pg_last``
  after 61 and after 131 words while a commit waits, and once with a
  25-word page behind it, and checks that the next page opens only after the
  close and runs the new configuration. ``result_drain`` runs the throughput
  workload with every tuple a match, holds ``res_ready`` low for 2,000
  cycles, and then checks that ``res_valid`` stays high in each of the next
  500 cycles and that the page rate over four refresh periods is at most
  144. ``axi_dropped`` lets the AXI reset fall 0.5 to 3.5 ``axi_clk`` cycles
  before the handshake edge of a ``COMMIT`` write, a ``COUNT_LO`` read and an
  ``ID`` read, and checks that nothing responds and that the commit has no
  effect. The bench's AXI master drops its valids when its reset asserts.
  Sign-off takes twelve runs at most, so each case runs as a flag on an
  existing run (``framing``, ``backpressure``, ``reset``). ``make
  eco-bench-bad`` takes each repair out of a copy again (``eco/unmended/``)
  and requires its case to fail there and pass on revision 2's copy. The
  ``COUNT_HI`` snapshot of a dropped read is not seen at the ports, because
  bits 47:32 of a counter stay 0 in any run of bench length.
- The equivalence proof of the lane's ECO netlist against revision 2's RTL,
  with the hints of revision 2's own synthesis, and of the top's stitched
  netlist against the same RTL. ``make equivalence-eco-bad`` gives the
  lane's proof a copy of the netlist in which entry 0's field A and field B
  flops trade data nets, and the proof must fail on it.
- The scan shift simulation and the floorplan and scan check on the ECO'd
  lane with the ECO stage's chain report, and on the top with its own.

Runs
----

The runs of the lane's ECO and of release 1.3, on the ECO stage on the 1.2
record layouts, are in runs/release-1.3.rst. The first check of the start
DEF with a changed checksum stopped the edit, sign-off's frozen check passed
with the figures above, and the proof of the ECO netlist took 12 s. The runs
of the repaired top are in runs/top-repairs.rst.
