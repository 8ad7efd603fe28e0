Releases
========

Revision 2 with the repairs of the top (not released)
-----------------------------------------------------

Three faults of the top's RTL in release 1.3 are repaired, and the flat
timing check now fails on a lane port budget. The repairs, in the interface
note's terms:

- A page that followed an early or late page close (``pg_last`` before or
  after the 128th word) while a commit waited was taken before the copy and
  ran under the old configuration. ``pg_ready`` now stays low from the second
  edge after the ``COMMIT`` write while no page is open, whichever word
  closed the last page.
- A full result buffer drained at two records every three cycles while the
  merge wrote, so the page rate stayed at 171 cycles after a long DMA stall.
  It now drains at one record a cycle, and the rate returns to 142.6.
- The AXI slave acted on a write or read whose valids had fallen before its
  ready edge, as a master's do when its reset asserts. Such a request now has
  no effect and no response, and a dropped ``COUNT_LO`` read takes no
  ``COUNT_HI`` snapshot.
- ``make flat-timing`` printed a warning when a lane copy used more than its
  port budget. A negative margin of any copy, in either mode and at SS or FF,
  now fails it, and ``make flat-timing-budget-bad`` shows it failing on a
  lane SDC that no copy meets.
- ``make view-flat`` gives the flat run the view run's reference registers
  for the top's port budgets, and the top's clock stage drives each lane's
  clock pin from a BUFx12f. Both took gaps that the view had no part in out
  of the comparison (runs/view-flat-reference.rst).

The repairs join revision 2's RTL patch, and the bench patch gains a directed
case for each (doc/eco.rst, Verification). ``ID`` stays 0x5053_4502. The
lane keeps its ECO on release 1.2's layout. The repairs need more new logic
at the top than the top ECO's goals (20 cells, 20 nets) allow, so the top is
laid out again from revision 2's sources, with the ECO'd lane's views, and
is signed off as ``pse_top``. The flow's one change, the lane clock pins'
buffer, is inert in the lane, which rebuilds byte for byte. The top ECO's scripts
and ``pse_top_eco`` stay in the tree and run at 4e741c3.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 6d2e8e4 gave
SIGNOFF PASS for ``pse_lane_eco`` and ``pse_top``, both proofs, the revision
2 bench's failing cases, and the project's own checks but for ``make
view-flat``, so ``make`` exited 2 (runs/view-flat-reference.rst). ``make
handoff`` on another clean checkout of 6d2e8e4 wrote every hand-off file of
the ECO'd lane and the new top in 48 minutes, each standalone SDC within
0.001 ps of sign-off's worst slack.

.. list-table:: Release 1.3 against 6d2e8e4 (release run of 2cadc6c, record run of 6d2e8e4)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Lane, both
     - Top 1.3
     - Top 6d2e8e4
   * - Setup, SS, worst mode
     - +14.3 ps
     - +70.7 ps
     - +68.0 ps
   * - Hold, worst corner and mode
     - +0.9 ps (TT)
     - +2.0 ps (FF)
     - +2.2 ps (FF)
   * - Flat, func setup SS and hold FF
     - n/a
     - +14.3 ps, +2.0 ps
     - +14.3 ps, +2.2 ps
   * - Placed cells, registers
     - 24,315, 7,468
     - 27,009, 6,681
     - 26,424, 6,681
   * - Synthesized cells
     - 22,069 (release 1.2's RTL)
     - 21,370
     - 21,181
   * - Cell area
     - 4,527.1 um2
     - 4,210.2 um2
     - 4,148.1 um2
   * - Workload power, TT
     - 33.61 mW
     - 197.50 mW
     - 197.38 mW
   * - Static IR drop
     - 0.36%
     - 0.94%
     - 0.94%
   * - Skew across the hierarchy, SS and FF
     - n/a
     - 35.0 ps, 35.1 ps
     - 27.0 ps, 24.9 ps
   * - Lane budget margin, setup and hold
     - n/a
     - +136.6 ps, +22.0 ps
     - +129.1 ps, +19.6 ps
   * - Mutants, default draw, all and control
     - 30 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Lane view against flat, groups within 2 ps
     - n/a
     - 47 of 80
     - 60 of 80

Weak points and what was sampled:

- ``make view-flat`` agrees within 2 ps at 60 of the 80 lane port groups,
  largest +4.39 ps, against 47 and +4.83 ps in 1.3. The 20 groups outside
  the band are the lane's outputs at SS, at +2.2 to +4.4 ps, from the lane's
  clock entry and output drive. Their fix needs the lane's next full
  layout. It stays open in ``signoff/pending``.
- The review draw of the new top (``--seed 6``) caught 27 of 30 and 14 of
  20, at the bars. Of its survivors 11, 16 and 99 are argued in full
  (runs/mutant-survivors.rst). No ``--release`` run was made. The default
  draws left the survivors of 1.3. The RTL and bench have not changed since
  that draw, so it was not run again on 6d2e8e4.
- The ``COUNT_HI`` snapshot of a dropped read is not seen at the ports in any
  bench run, because bits 47:32 of a counter stay 0 in a run of bench
  length.
- Sign-off allows twelve bench runs, so the three directed cases of the
  repairs run as flags on existing runs (``framing``, ``backpressure``,
  ``reset``).
- The top's hold buffers were not counted by cause on the new layout.

Release 1.3: revision 2
-----------------------

Revision 2 changes two things. A match record carries field A's result in
bit 62 and field B's in bit 63, each ``value op constant`` as the evaluator
decided it for the tuple, and ``ID`` reads 0x5053_4502, whose low byte is
the revision (doc/spec.rst, doc/interface.rst). Ports, pins, clocks, modes,
port budgets, outline, floorplan and SRAMs are those of release 1.2, and
every target of the specification stands.

It is made as a functional ECO on the routed layouts of release 1.2
(doc/eco.rst):

- ``rtl/`` stays at release 1.2. The RTL change and the bench and model
  change are patches in ``eco/`` that make applies to a copy in the build
  folder (``make eco-sources``). The revision 2 bench expects the two bits
  in every match record and has a directed run of its own.
- Each level's start is its 1.2 final DEF, rebuilt from the unchanged
  scripts and checked against its recorded checksum.
- The lane's netlist edit finds field A's result, field B's equal and
  less-than terms, the head selects and the record logic by simulation
  against their functions, rebuilds field B's op decode (9 cells), adds 16
  scan flops on the entries' result clocks in lane chain 2 and 10 cells of
  record select logic. The top's edit folds ``ID`` bits 1:0 into the read
  data logic with 4 cells.
- New cells are legalized beside their pins with every start cell locked,
  only touched nets are routed again, and the flow's routed repair is
  confined to new cells and touched nets. The start's fill comes back cell
  by cell.
- ``pse_lane_eco`` and ``pse_top_eco`` are sign-off configurations of
  their own, whose locked limits equal their base level's, with a
  ``[frozen]`` table against the 1.2 final DEF and goals on its figures.
  At 1.3, ``make signoff`` built the base layouts, applied both ECOs,
  signed off both ECO configurations and ran the project's own checks on
  the ECO'd design, and ``make signoff-base`` signed off release 1.2.

Release 1.3 is commit 2cadc6c. ``make signoff SIGNOFF_FLAGS=--record`` on
a clean checkout of ab70e3b gave SIGNOFF PASS for both ECO configurations:
36 cells added and 72 nets rerouted in the lane, 4 and 8 at the top, no
start cell moved or removed (runs/release-1.3.rst, with the 1.2-against-1.3
table). ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
2cadc6c rebuilt the same layouts and gave SIGNOFF PASS at both ECO
configurations with nothing open, every figure within 2% of the record
(lane 15 of 15, top 16 of 16). The project's own checks passed in the same
run but for ``make view-flat``, 47 of 80 lane port groups within 2 ps as in
1.2, which stays open in ``signoff/pending``; so ``make`` exited 2 after 84
minutes. ``make handoff HANDOFF_REVISION=2`` on another clean checkout of
2cadc6c wrote every hand-off file of the ECO'd levels in 58 minutes, each
standalone SDC within 0.001 ps of sign-off's worst slack. The review runs
with ``--release --seed 5`` gave SIGNOFF PASS at both levels, with mutants
lane 26 of 30 and 20 of 20 and top 30 of 30 and 20 of 20; every survivor
is argued in
runs/mutant-survivors.rst.

The hand-off files of 1.3 are those of 1.2 under the same names, from the
ECO'd levels, in ``build/handoff_eco/``. What an integration team sees
differ from 1.2: bits 63:62 of a match record, ``ID``, the lane's chain 2
(1,879 stages, was 1,863) and the top's chains 2, 6, 10 and 14 (2,296 and
2,297, were 2,280 and 2,281), and timing views whose figures moved by a few
picoseconds (lane setup +14.3 ps at SS, was +18.0 ps).

.. list-table:: 1.2 against 1.3 (record runs of 44ec973 and ab70e3b; the release run of 2cadc6c gave the same figures)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Lane 1.2
     - Lane 1.3
     - Top 1.2
     - Top 1.3
   * - Setup, SS, worst mode
     - +18.0 ps
     - +14.3 ps
     - +70.7 ps
     - +70.7 ps
   * - Hold, worst corner and mode
     - +0.7 ps (SS)
     - +0.9 ps (TT)
     - +2.0 ps (FF)
     - +2.0 ps (FF)
   * - Flat, func setup SS and hold FF
     - n/a
     - n/a
     - +18.0 ps, +2.0 ps
     - +14.3 ps, +2.0 ps
   * - Flat, shift setup SS and hold FF
     - n/a
     - n/a
     - +3.65 ns, +2.0 ps
     - +3.65 ns, +2.0 ps
   * - Placed cells, registers
     - 24,279, 7,452
     - 24,315, 7,468
     - 27,005, 6,681
     - 27,009, 6,681
   * - Cell area
     - 4,519.0 um2
     - 4,527.1 um2
     - 4,209.9 um2
     - 4,210.2 um2
   * - Workload power, TT
     - 33.60 mW
     - 33.61 mW
     - 197.47 mW
     - 197.50 mW
   * - Static IR drop
     - 0.36%
     - 0.36%
     - 0.94%
     - 0.94%
   * - Skew across the hierarchy, SS and FF
     - n/a
     - n/a
     - 35.0 ps, 35.1 ps
     - 35.0 ps, 35.1 ps
   * - Mutants, default draw, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Mutants, review draw (1.2 seed 4, 1.3 seed 5)
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - Lane view against flat, groups within 2 ps
     - 47 of 80
     - 47 of 80
     - n/a
     - n/a

The flat and skew rows are of the whole block, four lanes under the top.

Weak points and what was sampled in 1.3:

- ``make view-flat`` agrees within 2 ps at 47 of the 80 lane port groups,
  largest +4.83 ps, as in 1.2. It is open in ``signoff/pending``; its fix,
  the lane's clock root at its pin, needs the lane's next full layout.
- The lane's seed-5 review draw leaves lane 8, 16, 23 and 26 at the bar of
  26. Lane 8 and 26 change only timing inside a lane, lane 16 and 23 no
  output; the argument for 16 rests on probe counts and was not proved, and
  no case drives the step that 23 changes (runs/mutant-survivors.rst).
- The edit touched 63 lane nets and sign-off counts 72 rerouted, since
  detailed routing moved the wires of 9 start nets beside the new ones.
- drc ran on 36 of the lane's 140 windows and 250 of the top's 1,247 in the
  release run and on as many others in each review run with ``--seed 5``.
- The 16 new lane flops shift in the project's scan simulation through
  chain 2; no ATPG run gives their fault coverage, as for every flop.
- The SRAMs' timing and power stay estimates, as in 1.2.

Also in this revision:

- The four places that the seed-4 draws of 1.2 showed unreached have
  directed cases in the base bench, each seen to catch its mutant (``make
  bench-mutants``); the seed-4 draws then catch lane 28 of 30 and 19 of 20,
  top 29 of 30 and 20 of 20 (runs/mutant-survivors.rst).
- The growth of view-flat's gaps and of the top's scan enable tree in 1.2
  are traced (runs/trace-1.2.rst). The lane's next full layout should put
  its clock root at the pin, which took a copy to 72 of 80 groups within
  2 ps. The ECO cannot move it, since placement is frozen. The scan enable
  network as a whole did not grow; its cells moved from the repair rows to
  the tree, after the placement margin fell from 47 to 26 ps.

Release 1.2
-----------

Release 1.2 gives back the area and power that release 1.1 still carried
from the pessimism of 1.0, each at its cause (runs/accounting-1.1.rst,
runs/area-power-recovery.rst). The outline, the pin order and every target
of the specification are unchanged. What changed, and why:

- The layout tool no longer buffers nets into and over the lanes against
  switching neighbours, which no limit asks for: 4,264 buffers of the 1.1
  top.
- Hold repair pads only ends that miss the margin. By default the tool also
  padded ends that met it, which put most of the 1.1 top's hold buffers on
  paths that met hold without them.
- The lane's data inputs have a minimum delay of 20 ps and its outputs of
  30 ps, from the registers that drive them, and a path across the
  boundary carries the hold uncertainty once (doc/constraints.rst, Minimum
  delays; design review R3-1 to R3-3).
- The repairs keep margins derived from the measured error of each stage
  against sign-off: setup 26 ps at placement and the tree, 5 ps on routes,
  hold 2 ps (flow/README.rst, Repair margins). A power recovery pass at
  global route gives the rest of the slack back.
- Scan shift at FF is timed by the repairs on routes, beside ``func``.
- The lane's reorder entries run on 16 clock gates, the one RTL change.
  The bench passes unchanged, equivalence holds, and the lane's mutants stay
  at 30 of 30 and 17 of 20.
- The layout tool's own options of the routed repair come through hooks in
  ``tools/``, so the flow keeps to OpenROAD's commands.

Release 1.2 is commit d8684d3. ``make signoff SIGNOFF_FLAGS=--record`` on
a clean checkout of 44ec973 with an empty build folder gave SIGNOFF PASS at
both levels, and the project's own checks passed in the same run. ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of d8684d3 rebuilt the
same layouts byte for byte and gave SIGNOFF PASS at both levels with
nothing open, and every check of the project's own passed in the same run, and ``make handoff`` on another clean checkout
of d8684d3 wrote every hand-off file (runs/release-1.2.rst). The hand-off
files are those of 1.1.

.. list-table:: 1.1 against 1.2 (record runs of 25d9447 and 44ec973; runs/accounting/)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
   * - Setup, SS, worst mode
     - +105.4 ps
     - +18.0 ps
     - +100.2 ps
     - +70.7 ps
   * - Hold, worst corner and mode
     - +10.3 ps
     - +0.7 ps (SS)
     - +9.8 ps
     - +2.0 ps (FF)
   * - Placed cells
     - 27,163
     - 24,279
     - 34,960
     - 27,005
   * - Hold buffers
     - 1,658
     - 218
     - 5,024
     - 1,615
   * - Design-repair buffers
     - 2
     - 0
     - 4,434
     - 205
   * - Setup-repair buffers and rebuilt logic
     - 1,514
     - 1,197
     - 3,386
     - 3,187
   * - Clock tree buffers, clock gates
     - 398, 25
     - 403, 41
     - 364, 17
     - 385, 17
   * - Scan enable tree
     - 166
     - 182
     - 272
     - 586
   * - Cell area
     - 4,771.3 um2
     - 4,519.0 um2 (-5.3%)
     - 4,955.2 um2
     - 4,209.9 um2 (-15.0%)
   * - LVT share of cells (no SLVT)
     - 12.1%
     - 9.5%
     - 10.6%
     - 4.7%
   * - Power, clock network
     - 2.95 mW
     - 2.88 mW
     - 3.69 mW
     - 3.44 mW
   * - Power, registers
     - 6.36 mW
     - 5.59 mW
     - 8.31 mW
     - 8.37 mW
   * - Power, combinational
     - 1.97 mW
     - 1.76 mW
     - 5.47 mW
     - 4.09 mW
   * - Power, SRAMs (estimate)
     - 23.38 mW
     - 23.38 mW
     - 47.15 mW
     - 47.15 mW
   * - Power, the four lanes
     -
     -
     - 138.64 mW
     - 134.42 mW
   * - Workload power, TT (estimate)
     - 34.66 mW
     - 33.60 mW (-3.1%)
     - 203.26 mW
     - 197.47 mW (-2.85%)
   * - Static IR drop, worse rail (estimate)
     - 0.33%
     - 0.36%
     - 0.97%
     - 0.94%

Flat timing of both levels gives +18.0 ps setup at SS and +2.0 ps hold at
FF, in both modes. Every lane port keeps its new budget in all four copies,
with at least +136.6 ps of setup and +22.0 ps of hold margin over the new
minimums. Skew across the hierarchy is 35.0 ps at SS and 35.1 ps at FF
(1.1: 29.2 ps and 24.7 ps), within the 100 ps target.

Targets of the job, against 1.1:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Bar
     - 1.2
   * - Top cell area
     - 6% under 4,955.2 um2
     - 15.0% under, met
   * - Lane cell area
     - 3% under 4,771.3 um2
     - 5.3% under, met
   * - Block workload power, TT
     - 2% under 203.26 mW
     - 2.85% under (197.47 mW), met
   * - Hold buffers
     - at most 2,500 at the top, 800 in the lane
     - 1,615 and 218, met
   * - ``make view-flat``
     - all 80 groups within 2 ps, or each cause stated
     - 47 of 80; open, causes below

Left from reading 1.1, and what each costs the repairs of 1.2:

- The placement stage after the tree still reads single lane setup ends up
  to 26 ps better than sign-off. It is not corrected; the tree stage keeps
  26 ps of setup for it, and the power recovery at global route gives the
  slack above 5 ps back (in the lane it sized 289 cells down and moved 510
  to RVT, with the setup repair of the same stage).
- The top's clock nets still read 11% high at global route. It is not
  corrected; the repair on the routed layout, which reads the extraction,
  added 33 hold buffers at the top and none in the lane.
- The layout tool still counts an output budget from its reference
  register's early arrival, which reads ``res_valid`` 26.5 ps worse than
  sign-off. It is not corrected; the top's worst setup end is elsewhere,
  and the routed repair found no setup end under its margin at either
  level.

Open in 1.2:

- ``make view-flat`` agrees within 2 ps at 47 of the 80 lane port groups
  (1.1: 73). The lane's outputs at SS read 2.2 to 3.9 ps later flat than by
  the lane's view, and the ``scan_in`` groups at FF 3.8 to 4.8 ps, with
  ``fill_``, ``cfg_``, ``rec_credit``, ``rst_n`` and ``rec_valid`` of one
  copy at FF 2.1 to 2.4 ps. The view lumps the lane's clock pin load, which
  feeds 60 um of wire to the lane's root buffer, and the flat run counts
  the top's port budgets from a register of either level. Both causes are
  those of 1.1; why the gaps grew from 2.2 and 2.6 ps to 3.9 and 4.8 ps on
  the new lane was not traced. Moving the root buffer to the pin changes
  the lane's layout and was not tried. The figures come from ``make
  view-flat`` on the layouts of the record run (the same final DEFs, built
  in the working folder).
- The review runs with ``--release --seed 4`` pass at both levels (lane
  mutants 26 of 30 and 19 of 20, top 28 of 30 and 19 of 20), and their
  survivors show four places that the bench does not reach: field B
  compared with less-or-equal, a page-end record that waits through the
  next page's walk with a skipped count that differs in bit 9, a replay
  that comes back 2 KB below a window still held, and a miss that finds
  both window buffers waiting after a flush (runs/mutant-survivors.rst).
  The bench is locked for this release, so no case was added.
- The merge's FIFO entries (2.3 mW of the 1.1 top) stay ungated: a first
  attempt was lost to the flow's port reference (runs/area-power-recovery.rst)
  and was not repeated.

Release 1.1
-----------

Release 1.1 of ``pse_top`` is commit b91d2fe. Its flow times the layout as
sign-off does: the flow's extraction equals sign-off's, its timer reads
sign-off's worst slack within 0.5 ps at both levels, its estimates are
scaled to that extraction, and a repair stage works on the routed and
extracted layout (runs/flow-timing-correction.rst). The RTL, the outline,
the pin order and the constraints are those of release 1.0. The layouts are
new, because every repair now aims at what sign-off sees and keeps a stated
setup margin.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 25d9447
wrote the record, and ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of b91d2fe rebuilt the same layouts byte for byte and gave SIGNOFF
PASS at both levels with nothing open and every own check passing. ``make
handoff`` on another clean checkout of b91d2fe wrote every hand-off file
(runs/release-1.1.rst). The hand-off files are those of release 1.0 below,
except that the SPEF is the flow's extraction, which equals sign-off's. The
review runs of both levels with ``--release --seed 3`` gave SIGNOFF PASS,
with mutants 27 of 30 and 17 of 20 at the lane and 27 of 30 and 19 of 20 at
the top.

.. list-table:: 1.0 against 1.1 (the record run of 25d9447)
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Lane 1.0
     - Lane 1.1
     - Top 1.0
     - Top 1.1
   * - Setup, SS
     - +63.5 ps
     - +105.4 ps
     - +49.2 ps
     - +100.2 ps
   * - Hold, FF
     - +9.2 ps
     - +10.3 ps
     - +3.1 ps
     - +9.8 ps
   * - Placed cells
     - 27,177
     - 27,163
     - 34,205
     - 34,960
   * - Hold buffers
     - 1,839
     - 1,658
     - 4,646
     - 5,024
   * - Cell area
     - 4,765.9 um2
     - 4,771.3 um2
     - 4,830.7 um2
     - 4,955.2 um2
   * - Workload power, TT (estimate)
     - 34.53 mW
     - 34.66 mW
     - 202.85 mW
     - 203.26 mW

Flat timing of both levels gives +103.0 ps setup at SS and +10.35 ps hold
at FF (1.0: +42.3 ps and +9.1 ps). Skew across the hierarchy is 29.2 ps at
SS and 24.7 ps at FF (1.0: 42.2 ps and 32.8 ps). Every lane port keeps its
budget in all four copies, with at least +131.6 ps of setup and +42.3 ps of
hold margin (1.0: +82.5 ps and +32.5 ps).

What changed from 1.0, and why:

- The flow extracts with OpenROAD's extractor, which sign-off runs. The
  layout tool's own extractor held 8 to 14% more capacitance.
- The layout tool times inputs of one gate that carry one signal one by
  one, as sign-off's timer does.
- Routed wires are timed with the parasitics read before the constraints,
  because the port budgets count from the register nearest the mean clock
  arrival.
- The placement and global-route estimates are scaled by the measured
  ratios to the extraction.
- A repair stage after detailed routing repairs hold at FF where the 10 ps
  margin is missed, then setup at SS, and routes only what changed. Release
  1.0's top ended at +3.1 ps of hold.
- The repairs keep 60 ps (lane) and 47 ps (top) of setup slack. With an
  exact timer, a margin of 0 had left the top at +1.5 ps.
- The views, the flat timing and the hand-off read the flow's extraction,
  so the handed SPEF and the handed views agree, and ``make handoff`` needs
  no sign-off run.
- The bench holds each lane to the page time that the cursor schedule
  allows (doc/spec.rst), which takes the lane's review draw with ``--seed
  2`` to 26 of 30 mutants.

Open in 1.1:

- ``make view-flat`` fails on 7 of 80 lane port groups, 2.0 to 2.6 ps apart
  (runs/release-1.1.rst).
- The top's cell area rose by 2.6%, half of it hold buffers.

Commits after b91d2fe change the testbench, its records and the documents,
not the design or its layout. The bench gained a run that holds every lane to
a page time for tuples that need two windows, and a boundary group that sends
every bit of both compared values through every cursor. With them the top's
seed-3 draw catches 28 of 30 (runs/mutant-survivors.rst).

Release 1.0
-----------

Release 1.0 of ``pse_top`` is commit 661756c. It holds the RTL frozen at
b18244b, the outline and south-edge pin order recorded at freeze, and the
layout that was first signed off at bda5fbe, which every later commit
rebuilds byte for byte. Commits after bda5fbe change the testbench, the
hand-off scripts and the documents, not the design or its layout.

We ran ``make signoff SIGNOFF_FLAGS="--release --record"`` and then ``make
handoff`` on a clean checkout of 661756c with an empty build folder. The
figures below come from that run (runs/release-1.0.rst).

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes every file into ``build/handoff/``. The integration
notes (Hand-off files) say what each holds and how it is read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Contents
   * - ``pse_top.gds``, ``pse_lane.gds``
     - Routed layouts. The top's GDS holds the four lanes and every SRAM.
   * - ``pse_top.lef``, ``pse_lane.lef``
     - Abstracts
   * - ``pse_top_{SS,TT,FF}.lib``, ``pse_lane_{SS,TT,FF}.lib``
     - Timing views, one corner a run
   * - ``pse_top.v``, ``pse_lane.v``
     - Routed netlists
   * - ``pse_top_{SS,TT,FF}.spef``, ``pse_lane_{SS,TT,FF}.spef``
     - Sign-off's extraction of each level
   * - ``LEVEL_MODE_CORNER.sdc``
     - Standalone constraints, 12 files
   * - ``timing/``
     - The handed files timed per level, mode and corner
   * - ``pse_top_pins.txt``
     - South-edge pin order of the routed top
   * - ``flat/``
     - Flat timing of both levels at SS and FF in both modes, skew across
       the hierarchy and the lane budget margins of all four copies

Figures
~~~~~~~

Both levels gave SIGNOFF PASS under the release bars, with nothing open,
and every check of the project's own passed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``pse_lane``
     - ``pse_top``
   * - Setup slack, SS, worst mode
     - +63.5 ps
     - +49.2 ps
   * - Hold slack, FF, worst mode
     - +9.2 ps
     - +3.1 ps
   * - Power, workload at TT (estimate)
     - 34.5 mW
     - 202.8 mW
   * - Static IR drop at 0.7 V, worse rail (estimate)
     - 0.33% (share 1.0%)
     - 0.96% (share 1.5%)
   * - Die
     - 95.850 x 133.380 um
     - 422.982 x 281.880 um
   * - Cells at synthesis
     - 23,328
     - 21,484 own
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Review draw ``--seed 2``
     - 25 of 30, 18 of 20 (FAIL)
     - 28 of 30, 18 of 20 (PASS)

Flat timing of both levels gave +42.3 ps setup at SS and +9.1 ps hold at
FF in ``func``, and +3.46 ns setup in ``shift``. Every lane port keeps its
budget in all four copies, with at least +82.5 ps of setup and +32.5 ps of
hold margin (Timing constraints, Margins in the four copies). Skew across
the hierarchy is 42.2 ps at SS and 32.8 ps at FF, against 100 ps, and no
cell is SLVT. The workload runs at 142.6 cycles a page against 144. Each
hand-off SDC times its level to sign-off's worst setup and hold slack
within 0.001 ps.

Known weak points
~~~~~~~~~~~~~~~~~

- The top's worst hold at FF is +3.1 ps, from the page data input
  ``pg_data[227]`` to ``u_ingest.word_data_q[227]``. That register's clock
  leaf arrives 25.8 ps after the register that the port budget counts from.
  The flow repairs hold with a 10 ps margin on its own extraction, and why
  the margin shrank to 3 ps at sign-off there was not traced further.
- The SRAMs have typical timing views only, derated by 10% at every corner,
  and their power (3 mW for each 256x64 and 5 mW for each 256x128 at 1 GHz)
  is an estimate. Timing through them, power and IR drop are estimates.
- Mutants top 0, 1, 12, 29, 100, 101, 102, 107 and 108 and lane 12, 13, 14,
  16, 17, 28, 91, 100, 103, 106 and 107 survive in one draw or the other.
  Each is argued or proved in runs/mutant-survivors.rst. Most change only
  timing inside a lane that the specification leaves open, so no port test
  can see them. Checkers bound into the arbiters and cursors caught four of
  them, but sign-off does not allow a bench that reaches inside the design.
- The lane's review draw with ``--seed 2`` catches 25 of 30 mutants over all
  modules, one under the bar of 26. It is listed as a miss.
- In ``shift`` the standalone constraints give seven top outputs the bare
  3.0 ns, which is pessimistic for their paths from registers by the clock's
  insertion delay.
- The lanes' timing views and the flat reports come from the flow's own
  extraction, which holds 8 to 10% more capacitance than sign-off's, so
  they read a few ps less setup slack than the handed SPEF gives.
- The top's clock skew is 42.2 ps at SS, up from 31.5 ps before the lane
  budgets were timed per corner, and within the 100 ps allowed.

Sampled or not run
~~~~~~~~~~~~~~~~~~

- DRC runs on windows that sign-off draws: 36 of the lane's 140 and 250 of
  the top's 1,247 in the release run, and as many others in each review run
  with ``--seed 2``. None had a marker in a judged rule. Markers in rules
  that stock blocks break too are counted and not judged.
- Mutants are a draw of 30 over all modules and 20 in control logic at each
  level, in the release run and once more with ``--seed 2``.
- LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device was extracted, and the SRAMs and, at the top, the lanes
  were taken as their LEF pins.
- Antenna rules were not checked, because the kit has none.
- Equivalence and the RTL comparison hold ``scan_en`` at 0, and the scan
  outputs are not compared. Shift is covered by the project's own scan
  simulation through every chain.
- Crossings were searched in ``func`` only. ``shift`` only shifts the scan
  chains.
- Power comes from the workload run without cell delays, so glitch power is
  left out.
- No ATPG run gives a fault coverage figure, and no gate-level simulation
  with back-annotated delays was run. Sign-off's gate simulation runs the
  bench on the netlists without delays.
- The protocol models run outside CI (``make model``).
