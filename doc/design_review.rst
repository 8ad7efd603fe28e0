Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A
second review of the plan later added the cases R2-1 to R2-5, and a review
of the lane's new hold budgets (Constraints, Minimum delays), given only the
requirements and the constraints note, added R3-1 to R3-3. A review of the
ECO plan for revision 2 added E-1 to E-3, and a second reading of that plan
beside the ECO stage as built added R-1 to R-11 (`Revision 2`_). Each row
gives the failing case, its severity, the fix now in the specification, and
the test or run that covers it. A row is closed only when that test or run
exists and passes. The state of each is kept in the README.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``axi_clk`` took its phase from the AXI reset's release. An
       interconnect divider one ``clk`` cycle apart left 100 ps for a 900 ps
       input that STA reported as 1.1 ns, and the AXI reset synchronizer ran
       on the clock that the same reset stopped.
     - high
     - ``axi_clken`` from the SoC clock controller, registered on ``clk``
       with no reset, enables the clock gate. ``axi_clk`` runs through either
       reset.
     - Bench: AXI master clocked from the same ``axi_clken``, AXI traffic
       during a core reset alone (run ``reset``). STA: ``axi_clken`` budget
       in the func SDC.
   * - DR-2
     - ``prefix_len`` 8, expected lengths [4, 4, 4], predicate on field 2,
       field 0 of 10 bytes: field 1's header (4) sits where field 2's is
       predicted, and field 1 was compared as field 2.
     - high
     - Every header from 0 up to the field used is checked. A mismatch
       replays the tuple along its actual headers.
     - Bench run ``replay`` with this tuple, against the reference
       model.
   * - DR-3
     - Lanes shadowed the configuration at their own page starts, so one
       schema change in six mixed old and new values inside a page.
     - medium
     - Commit register. The commit drains the engine at a page boundary,
       copies the programmed set in one cycle and sends it to the empty
       lanes.
     - Bench run ``commit``: writes without a commit during traffic, and a
       commit between two streams.
   * - DR-4
     - Pages 8 and 9 in lanes 0 and 1 both match at tuple 5, and two equal
       records leave the merge.
     - medium
     - Every record carries the page sequence number and the lane.
     - Scoreboard matches records by sequence number while pages complete
       out of order (every run).
   * - DR-5
     - Redirect pointers were reported as malformed, and dead pointers with
       storage returned deleted rows.
     - medium
     - Only normal pointers reach cursors. The rest are skipped and counted.
     - Bench run ``boundary`` with unused, redirect and dead pointers.
   * - DR-6
     - After a core reset alone the lanes ran with ``prefix_len`` 0. After an
       AXI reset alone registers and lanes disagreed.
     - high
     - A core reset leaves the engine unconfigured until a commit. An AXI
       reset leaves the active configuration.
     - Bench run ``reset``: each reset alone in mid-traffic, then traffic
       with and without a new commit.
   * - DR-7
     - ``lp_off`` 4,064, ``lp_len`` 64 and a field at byte 40 in slot 0
       reached row 128 of slot 1. ``pd_lower`` 0 gave 16,000 line pointers.
     - medium
     - Header and line-pointer bounds are checked, and bank addresses come
       only from checked 12-bit offsets.
     - Bench run ``boundary``: each bound, and one either side.
   * - DR-8
     - A core reset in mid-page lost a word, and counting words misframed
       every later page.
     - medium
     - ``pg_first`` and ``pg_last`` frame pages. Words after a reset open a
       framing-error page until the next ``pg_first``.
     - Bench run ``reset`` at several words of a page, and ``framing``.
   * - DR-9
     - ``pg_ready`` stayed high through the cycle in which ``rst_n`` fell, so
       the buffer manager counted a word that the ingest dropped.
     - medium
     - Every ready and valid output is gated by its domain's synchronizer
       output. See R2-4 for the synchronizer.
     - Bench assertion: no handshake from the second edge after a reset
       falls until it ends. Resets that fall in mid-cycle at every port.
   * - DR-10
     - The lane budget equalled the 144-cycle target. Three cursors at
       43-byte tuples gave 146.5 cycles a page.
     - high
     - 560 cycles a lane page, a cursor service time of at most 15.0 cycles
       and the next header read overlapped with the drain.
     - ``FIGURE page_cycles`` of the workload run against 144, and the
       ``CURSORS`` = 3 run at 43-byte tuples in runs/.
   * - R2-1
     - A commit copied the registers only after the drain, so a write of 9,
       or half of a constant, after the commit of 7 went live uncommitted.
       An AXI reset in that window activated the defaults.
     - high
     - From the commit write to the copy, configuration writes and further
       commits answer ``SLVERR``. The copy takes one cycle. An AXI reset
       cancels a commit not yet copied.
     - Bench run ``commit``.
   * - R2-2
     - "One cycle ahead" let ``axi_clken`` open the gate one edge late, so
       ``axi_clk`` rose in antiphase to the interconnect and left 100 ps
       for a 900 ps input. Simulation and STA both passed.
     - high
     - The edges are specified: ``axi_clken`` is launched two ``clk`` edges
       before each interconnect rising edge and sampled high one edge
       before it.
     - Bench: the interconnect clock is made on its own and every AXI
       output must change only after its rising edges.
   * - R2-3
     - The top's IR-drop analysis counted 30 mW of SRAM, while the lanes add
       48 mW of SRAM and 104,000 cells through the same mesh.
     - high
     - Sign-off adds each hardened lane's power from the lane's own run to
       the top's analysis. The mesh is sized for the full load.
     - The top's ``ir`` check in the whole sign-off run, with each lane at
       its own 34.5 mW: 0.90% on VDD and 0.96% on VSS against 1.5%
       (runs/top-signoff-2.rst).
   * - R2-4
     - Asynchronous assertion of a reset changed port gating and SLVERR
       decisions inside the setup window of live registers in the other
       domain, unseen by STA.
     - high
     - Both synchronizers pass assertion as well as release, with no
       asynchronous clear. Their outputs reset the domain and gate its
       ports.
     - Bench run ``reset`` with resets falling in mid-cycle. Crossing check
       in sign-off.
   * - R2-5
     - After a reset in mid-page, the tail of the page took no number, so
       the host credited every later match to the preceding page. A page
       failing the length check gave no page-end record.
     - medium
     - Numbering restarts at 0 at a core reset. Every page with an accepted
       word gets one number and one page-end record with a status.
     - Bench runs ``reset`` and ``framing``.
   * - R3-1
     - The 20 ps input minimum rested on a skew bound of the top's tree,
       which no target sets. A station register clocked 100 ps
       early, which the 100 ps skew target allows, changes the input 65 ps
       before the lane's mean clock arrival, 85 ps short of the minimum.
     - medium
     - The top's repair times every copy's inputs against the minimum at
       each corner (``flow/pse_top/budgets.tcl``), and flat timing fails
       when any copy's input arrives under it.
     - ``make flat-timing``, which fails on a negative budget margin of any
       copy at SS and FF in both modes, and ``make flat-timing-budget-bad``,
       which shows it failing on a lane SDC that no copy meets.
   * - R3-2
     - The margins table in the constraints note came from layouts timed
       against minimums of 0, so the new minimums were not shown to hold
       in the four copies.
     - low
     - The table is written again on the layout of the new budgets.
     - ``make handoff-flat`` on the release's record run.
   * - R3-3
     - The shift paragraph gave the functional data paths as crossing the
       boundary in shift, where only ``scan_in`` and ``scan_out`` carry data,
       and the note did not say which minimum the top keeps for the reset
       and test inputs.
     - low
     - The note says that the kit's scan flops check hold at D in shift,
       which is why those paths are timed there, and gives the top's
       minimum for each group of pins.
     - Sign-off's hold in ``shift`` at both levels, and the flat run in
       ``shift``.

Notes that are not faults of the plan
-------------------------------------

- The kit's SRAM models OR each write into the old word and give X on the
  cycle after one without ``ce_in``. The project has its own models, and the
  bench reuses every page slot and result entry many times.
- In the flow's own timing, a register behind a clock gate whose test enable
  is held at 1 is left untimed, so shift-mode hold repair can be missed. The
  flow's SDC leaves ``scan_en`` and ``test_mode`` free, and sign-off's shift
  mode holds them.
- The page path's stages are counted in edges after the read edge.

Checked and found consistent
----------------------------

Area and die size at 54%, SRAM sizes and pin edges, pin counts on the lane
and die edges, the refresh buffering (a 3-page surplus against 2.8 pages
drained during a pause), the parity banking of both buffers, merge and DMA
load at 78%, and scan chain lengths. Not checked by the review: static IR
drop and its split, clock insertion and skew figures, and hold at the lane
boundary.

Revision 2
----------

E-1 to E-3 come from the review of the ECO plan for revision 2, and R-1 to
R-11 from its second reading beside the ECO stage as built. Each fix is now
in the plan. The figures in R-1 to R-11 come from the ECO stage on the 1.2
record layouts (ECO plan for revision 2, Runs). Findings from later readings
of the plan are added to this table.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - With ``combine`` = 1 and field A alone true, each new entry flop
       needs the evaluator's result for field A. The plan took it by name
       from the routed netlist, but synthesis keeps register names only, and
       the field results are inner nodes of the cone that ends at
       ``done_match``. Rebuilding them from ``extend_a_q``, ``extend_b_q``
       and the configuration takes two 64-bit compares and the op decode,
       about 450 cells against the target of 200.
     - high
     - The results are found by function, as nets in the fan-in of the
       match flops whose support is one field's inputs alone, each proved
       against the patched RTL. An op decode rebuilt from the equal and less-than
       nets (about 20 cells) is the fallback.
     - The equivalence proof of the lane's ECO netlist against the patched
       RTL, and the directed run with each field alone true.
   * - E-2
     - The plan left the 16 new flops of each lane outside scan, 64 flops
       in the block, where the requirements ask for full scan. The floorplan
       and scan check counts SDFH cells and the shift simulation counts
       chain members against the chain report, so neither would see them.
     - high
     - The new flops are SDFH flops stitched into a lane chain.
     - The shift simulation through every chain of the ECO'd netlists of
       both levels.
   * - E-3
     - With 16 flops added to the lane chain that holds the reorder entries
       (chain 2), the shift simulation reads the base stage's chain report
       and database by default. It then passes on the base netlist without
       shifting a new flop, or, given the ECO'd netlist, traces 1,879 flops
       against the 1,863 reported (16 more than reported in top chains 2,
       6, 10 and 14) and fails. The chain spread
       check reads the base report too.
     - medium
     - The ECO stage writes the chain report of its edited netlist, and the
       scan checks run on the ECO'd final netlists of both levels with it.
     - The shift simulation and the floorplan and scan check in ``make
       signoff`` on the ECO'd design.
   * - R-1
     - The start is filled, so the free sites in which the plan placed new
       cells do not exist until fill is taken out, and the frozen
       ``placement`` check counts start cells that are removed or moved.
     - high
     - The ECO stage takes out the fill before the edit and puts the start's
       fill back cell by cell where no new cell stands, with new fill in
       the remaining gaps.
     - Sign-off's frozen check: ``cells_removed`` 0 and ``cells_moved`` 0
       at both levels.
   * - R-2
     - The plan's repair came after routing and extraction and went straight
       to fill and views, so a buffer or a resize from the repair would
       reach the views unrouted and untimed.
     - high
     - The stage runs the flow's routed repair, which routes what it
       changes, and the final extraction, reports and views come after it.
     - The detailed route inside ``flow/lib/route_repair.tcl`` and the
       final steps of the ECO stage that follow it.
   * - R-3
     - If the search for a field's result failed, the plan rebuilt both
       64-bit compares with their op decode, about 450 cells, which breaks
       the lane's goal of 200 cells added.
     - high
     - Not needed. Field B's op decode is rebuilt from its equal and
       less-than nets in 9 cells.
     - The edit's report gives the count (36), and sign-off's goal on
       ``cells_added`` fails above 200.
   * - R-4
     - A chain report traced from the edited netlist agrees with whatever
       the edit stitched, so the shift simulation would compare the netlist
       with itself.
     - medium
     - The report is the start's with the 16 planned stages added to lane
       chain 2, written from the edit's intent.
     - The shift simulation, which traces the ECO'd netlist against that
       report.
   * - R-5
     - Random 64-bit operands never come out equal to the constant, so a
       net that carries less-than would pass a screen for less-or-equal.
     - medium
     - The search draws its operands equal to the constant, one bit off,
       one above or below, and at random.
     - The search's stimulus, the revision 2 bench's directed run with both
       fields true and with equal operands, and the equivalence proof.
   * - R-6
     - The plan assumed that the start rebuilds byte for byte, which holds
       only with the same tool versions and thread counts.
     - medium
     - Each start DEF is checked against release 1.2's checksums and the
       edit stops on a difference. The tool versions are among every
       stage's inputs, and the layout steps run at 4 threads.
     - The start check, seen to stop the edit on a changed checksum.
   * - R-7
     - The lane's view against the flat run was open in release 1.2, and
       ``make signoff`` runs it on revision 2 among the checks that the plan
       expects to pass.
     - medium
     - It stays listed as open with its figure of release 1.2, since the ECO
       does nothing for its causes.
     - ``make view-flat`` on the ECO'd lane in the whole sign-off.
   * - R-8
     - The new record term, taken whenever the head entry holds no page
       end, would set bits 62 and 63 in cycles where no record is sent and
       the register holds.
     - low
     - The term is qualified by the record send
       (``flow/eco/record_select.v``).
     - The equivalence proof of the lane.
   * - R-9
     - The kit's SDFH scan flop has a QN output only, so logic written for
       Q would put the inverted result into the record.
     - low
     - The new flops store the true result and the record select logic
       reads QN.
     - The equivalence proof and the shift simulation.
   * - R-10
     - New flops under names of the edit's own give the equivalence proof
       no register to pair with revision 2's ``result_a_q`` and
       ``result_b_q``.
     - low
     - The new flops carry revision 2's register names,
       ``u_result_packer.g_entry[e].result_a_q`` and ``result_b_q``.
     - The lane's proof passes, and ``make equivalence-eco-bad`` sees it
       fail when entry 0's field A and field B flops trade data nets.
   * - R-11
     - The top's goal allows 20 rerouted nets, and the router can reroute
       neighbours of the nets that the edit touches.
     - low
     - The top's edit is 4 cells in the read data's next state.
     - Sign-off's frozen check: 8 nets rerouted at the top.
