# Kaufbeurix-PSE

Kaufbeurix-PSE is the page scan and filter engine of a computational-storage
SSD controller. It takes 4 KB slotted row-format pages from the SSD's DRAM
buffer on a 256-bit stream, evaluates a two-field predicate on every tuple,
and returns a 128-bit record for each match and for each page end to host
DMA. Software programs the schema and the predicate over AXI4-Lite and
commits them between pages. The block is built in ASAP7 for 1.0 GHz at the
slow corner as a top level `pse_top` with four placed copies of the lane
partition `pse_lane`: about 109,500 cells at synthesis and 22 SRAMs.

![Routed top level with its four lanes, revision 2 with the repairs of the top (the layout of 6d2e8e4), the M8 and M9 power mesh not drawn](runs/pse_top.png)

**Status: revision 2 with three repairs of the top, commit 6d2e8e4, signed
off at both levels, not released.** Revision 2 puts each field's result in
bits 62 and 63 of every match record and reads 0x5053_4502 in `ID`
(doc/spec.rst, doc/interface.rst). Since release 1.3 the top also keeps a
page that follows an early or late page close out until a waiting commit
has copied, drains a full result buffer at one record a cycle while the
merge writes, and ignores an AXI request whose valids fall before its ready
edge. The lane is a functional ECO on its routed layout of release 1.2,
which `make` rebuilds byte for byte and checks against its recorded
checksum (36 cells added, 72 nets routed again, no start cell moved). The
top is laid out again from revision 2's sources on the ECO'd lane, because
the repairs need more new logic than the top ECO's goals allow (doc/eco.rst,
runs/top-repairs.rst), and its clock stage gives each lane's clock pin a
BUFx12f (runs/view-flat-reference.rst). `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 6d2e8e4 gave SIGNOFF PASS for
`pse_lane_eco` and `pse_top`; the project's own checks passed but for `make
view-flat`, open since 1.2 and listed in `signoff/pending`, so the make
target exits 2. `make handoff` on another clean checkout of 6d2e8e4 wrote
every hand-off file. The figures below come from the record run unless a
row says otherwise. Release 1.3 is commit 2cadc6c, with the top as a 4-cell ECO
whose scripts stay in the tree and run at 4e741c3; release 1.2 is d8684d3,
1.1 b91d2fe and 1.0 661756c, each building from its own commit.

## Targets and results

| Target | Specification | Measured, 6d2e8e4 (release 1.3) | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, slack at least 0 | +14.3 ps lane, +68.0 ps top, +14.3 ps flat (+14.3, +70.7, +14.3) | sign-off `slack`; `make flat-timing` |
| Hold, every corner | slack at least 0 | +0.9 ps lane (TT), +2.2 ps top (FF), +2.2 ps flat (FF) (+0.9, +2.0, +2.0) | sign-off `slack`; `make flat-timing` |
| Shift mode, 100 MHz | met | +3.71 ns setup, +2.2 ps hold, flat (+3.65 ns, +2.0 ps) | `make flat-timing` |
| Lane port budgets, all four copies | one lane SDC holds in every copy | every port within its budget in both modes at SS and FF, least margin +129.1 ps setup (SS) and +19.6 ps hold (FF) over the minimums of 20 ps in and -30 ps out; a negative margin fails the check (`make flat-timing-budget-bad`) | `make flat-timing` |
| Throughput (`bench_page_cycles`) | at most 144 cycles a page | 142.6, the input's own rate | bench run `test=workload` |
| Each lane's page rate | at most 576 cycles a page | 510.8 to 513.2, paced by the input | bench run `test=workload` |
| Same, `CURSORS` = 3, 43-byte tuples | recorded | 142.6 (release 1.2) | `make bench-cursors3`, runs/cursors3-workload.rst |
| Page path | at most 7 cycles | 5 edges, proved for all four lanes on revision 2's RTL | `make check-page-path` |
| Merge grant and select | one cycle | proved on revision 2's RTL | `make check-page-path` |
| Skew across the hierarchy | at most 100 ps | 27.0 ps SS, 24.9 ps FF (35.0, 35.1) | `make skew` |
| Static IR drop, lane share | at most 1.0% | 0.36% (0.36%) | lane sign-off `ir` |
| Static IR drop, top share | at most 1.5% | at most 0.94% per rail (0.94%) | top sign-off `ir` |
| SLVT share | at most 35% of cells | 0% | `make vt-mix` |
| Utilization at RTL freeze | 54% | 54.0% top; lane 53.9% at release 1.2's floorplan, which its ECO keeps (53.1% counted with revision 2's synthesis) | `make check-floorplan` |
| Channels between lanes | at most 10 um | 8.0 and 8.1 um | `make check-floorplan` |
| Outline | 3:2, long edge south, frozen | 95.850 x 133.380 um lane, 422.982 x 281.880 um top, set from the freeze | sign-off `goals` (`die_area_um2`) |
| Lane size (estimate) | about 26,000 cells | 22,069 cells at synthesis, 7,452 flops, and 36 cells of the ECO | synthesis |
| Top's own size (estimate) | about 14,000 cells | 21,181 cells, 6,681 flops (21,370) | synthesis |
| Coverage | 90% lines and branches | 100% and 100% (lane), 99.8% and 99.8% (top) | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 and 17 (lane), 28 and 17 (top) in the default draws; the top's review draw `--seed 6` 27 and 14; earlier review draws in runs/mutant-survivors.rst | sign-off `mutants` |
| ECO of the lane | at most 200 cells added, 300 nets rerouted, no start cell moved or removed | 36 cells, 72 nets, 0 moved, 0 removed | sign-off `frozen`, `goals` |
| Start of the lane's ECO | release 1.2's final DEF, byte for byte | checksum matches | flow/eco/start.sha256 |
| Equivalence | layouts equal revision 2's RTL | proved for the lane's ECO netlist and the top's stitched netlist; fails on a swapped copy | `make equivalence-pse_lane_eco`, `equivalence-pse_top`, `equivalence-eco-bad` |
| Scan | every flop in a chain | lane chain 2 at 1,879, top chains 2, 6, 10, 14 at 2,296 and 2,297; every chain shifts | `make checks-eco` |
| Lane view against flat | all 80 port groups within 2 ps | 60 of 80, largest +4.39 ps (47 of 80, +4.83 ps); open | `make view-flat` |

Cell area is 4,527.1 um2 in the lane and 4,148.1 um2 in the top's own
cells (1.3: 4,210.2), with 26,424 placed cells at the top (27,009). The
SRAMs have typical timing views only, derated by 10% at every corner, and
their power figures (3 mW and 5 mW at 1 GHz) are estimates, so the timing
through them and every power and IR figure are estimates too. The top draws
197.4 mW at the typical corner in the workload run, with each lane counted
at its own 33.6 mW (1.3: 197.5 mW). Static IR drop is judged at the nominal
0.7 V. The release 1.2 targets on area, power and hold buffers, and how they
were met, are in doc/release.rst.

## Closed and open

The RTL was frozen at commit b18244b. Its one change since in `rtl/` is in
release 1.2: the lane's reorder entries run on clock gates, for power
(runs/area-power-recovery.rst). Revision 2's changes, the repairs of the top
among them, are a patch in `eco/` that make applies to a copy, so `rtl/`
stays at release 1.2, which the lane's ECO starts from. The outline and the
south-edge pin order are those recorded at freeze, and both dies are set
from their frozen numbers rather than derived at each run.

Closed:

- Specification, interface, integration notes, design review table and the
  two protocol models with their findings. The interface note lists every
  case in which `pg_ready` is low, and gives the timing of the counters,
  of `STATUS` bit 3 and of the write response.
- The RTL of both levels and the self-checking testbench: twelve runs pass
  in both simulators. A run that fails prints BENCH FAIL and never BENCH
  PASS (runs/bench-verdict.rst). The cursor rate and two-window runs hold
  each lane to the page times that the cursor schedule allows
  (doc/spec.rst).
- Constraints by level and mode, `signoff --early` passing at both levels,
  and lane port budgets that the top's flow is timed against, with a mode
  for each corner (runs/top-hold-per-corner.rst). The lane's hold minimums
  follow from the registers that drive its ports, reviewed as R3-1 to R3-3
  (doc/design_review.rst).
- Area and power in release 1.2: the cells and power of 1.1 and 1.2 by kind
  (`make accounting`, runs/accounting-1.1.rst, runs/accounting/1.2/), each
  group of extra cells taken back at its cause, and repair margins derived
  from the flow's measured error against sign-off (flow/README.rst).
- Both levels placed, clock-treed, routed, repaired on their extracted
  wires, streamed to GDS and signed off. Rebuilds repeat byte for byte
  (runs/repeatable-rebuilds.rst, runs/top-repairs.rst).
- The flow's timing against sign-off's: one extraction serves the flow,
  the views, the flat timing, the hand-off and sign-off, and the estimates
  are scaled to it (runs/flow-signoff-correlation.rst,
  runs/flow-timing-correction.rst).
- The hand-off (`make handoff`, doc/integration.rst): both levels' GDS, LEF,
  Liberty of three corners, routed netlists, SPEF, a standalone SDC for each
  level, mode and corner that gives sign-off's worst slack to 0.001 ps
  (runs/handoff-sdc.rst), the flat timing reports with the lane budget
  margins of all four copies (doc/constraints.rst), and the south-edge pin
  order file.
- The cursor count: 4 brings the block nearest its estimate
  (runs/cursor-sizing.rst).
- The project's own checks: page path and merge, X after reset, scan shift
  through all 4 lane and 16 top chains, flat timing with the lane budgets of
  every copy, skew, Vt mix, floorplan and scan targets, and the hand-off pin
  order against the interface note. Each is seen to fail on a broken copy,
  the budget check on a lane SDC that no copy meets.
- Revision 2 (doc/eco.rst): the RTL and bench patches in `eco/`, the lane's
  netlist edit that finds its nets by function, the ECO stage, the
  configuration `pse_lane_eco` with its frozen table and goals, the top laid
  out from revision 2's sources and signed off as `pse_top`, both netlists
  proved equal to revision 2's RTL, and the project's own checks on
  revision 2 (`make checks-eco`). The review findings E-1 to E-3 and R-1 to
  R-11 are in doc/design_review.rst with their covers.
- The revision 2 bench: every match record's bits 62 and 63 checked, a
  directed run for AND and OR, each field alone and both true, ops TRUE and
  FALSE, replays and malformed tuples, and a directed case for each repair
  of the top (`commit_close`, `result_drain`, `axi_dropped`). `make
  eco-bench-bad` (in CI) shows it failing on release 1.2's RTL, on four
  hand-made mutants and on each copy with one repair taken out.
- The four gaps that the seed-4 draws of 1.2 showed have directed cases,
  each seen to catch its mutant (`make bench-mutants`,
  runs/mutant-survivors.rst).
- The growth of view-flat's gaps and of the top's scan enable tree in 1.2,
  traced with their causes (runs/trace-1.2.rst), and the gaps of the top's
  new layout: view-flat now gives the flat run the view run's reference
  registers for the top's port budgets, and a BUFx12f drives each lane's
  clock pin (runs/view-flat-reference.rst).
- Release 1.3 (2cadc6c), with its record, release, hand-off and review runs
  (runs/release-1.3.rst).

Open: `signoff/pending` lists view-flat.

- The lane's timing view and the flat run on the lane's SPEF agree within
  2 ps at 60 of the 80 lane port groups (1.3: 47, 1.1: 73), and `make
  view-flat` fails on the other 20, the lane's output groups at SS, at
  +2.2 to +4.4 ps. Every input group and every group at FF agrees within
  1.6 ps. The cause lies inside the lane: its clock root drives five cells
  since 1.2, behind 58 um of wire from the pin, and the view's output arcs
  drive the top's nets as one load (runs/trace-1.2.rst,
  runs/view-flat-reference.rst). Moving the clock root to the pin took a
  copy of the lane to 72 of 80; that needs the lane's next full layout,
  since the ECO keeps every start cell in place.
- The top's hold buffers behind the page inputs and at the SRAMs' inputs
  were counted on release 1.2's top (757 and 425, runs/release-1.2.rst) and
  not on the new layout. Their causes stand: the page inputs' minimum of 0
  is set against the mean clock arrival while the ingest registers at the
  south edge are clocked after it, and the SRAMs' clock arrives after their
  registers'.

Known weak points (doc/release.rst lists them all, with the checks that
were sampled or not run):

- drc is judged on the windows that sign-off draws (36 of 140 in the lane,
  250 of 1,247 at the top), and every marker there lies in a rule that
  stock blocks break too.
- Mutants top 1, 29, 101, 102 and 108 and lane 91, 103 and 106 survive the
  default draws, and the review draws of 1.1 to 1.3 left the survivors
  listed in runs/mutant-survivors.rst, within the bars. Most change only
  timing inside a lane that the specification leaves open. Checkers bound
  into the arbiters and cursors caught some of them, but sign-off does not
  allow a bench that reaches inside the design. The new top's review draw
  (`--seed 6`) left 11, 16, 25, 98, 99, 102, 105, 108 and 109 at the bars,
  of which 11, 16 and 99 are argued in full; the others lie in the cursors
  and the walker of single lanes, where such changes survived earlier draws
  as timing only.
- The `COUNT_HI` snapshot of a dropped `COUNT_LO` read is not seen at the
  ports in any bench run, because bits 47:32 of a counter stay 0 in a run of
  bench length. The repair is covered by the equivalence proof against the
  RTL and by reading the RTL.
- The repairs keep 2 ps of hold and 5 ps of setup on routes, from the
  flow's measured error against sign-off. The lane's worst hold at
  sign-off is +0.9 ps at TT, and the top's +2.2 ps at FF at an ingest
  buffer SRAM's inputs, whose typical-only timing makes it an estimate.

## Use

The project needs the `signoff` command (its sign-off), OpenROAD with its
flow scripts and the ASAP7 kit, KLayout, Verilator and OpenSTA, rumur for
the protocol models, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which step each runs.

| Command | What it does |
|---|---|
| `make test` | What CI runs: testbench, coverage and mutants of the lane in release 1.2 and of both levels in revision 2, the revision 2 bench's failing cases, the lane's flow through global placement with its equivalence proof, `signoff --early` on each level (the top on its synthesized netlist, which needs the ECO'd lane's views), the floorplan check and its failing case (17 minutes on a clean checkout of 34e1db9 with an empty HOME) |
| `make bench` | Every testbench run in both simulators |
| `make gds-pse_lane`, `make gds-pse_top` | The lane from release 1.2's RTL, and the top from revision 2's sources on the ECO'd lane, each to its GDS |
| `make signoff` | Release 1.2's lane rebuilt and revision 2's ECO on it, the top laid out from revision 2's sources, the sign-off command on `pse_lane_eco` and `pse_top`, both proofs, then the project's own checks on revision 2 (74 minutes on a clean checkout of 6d2e8e4 with `--record`; it fails on `make view-flat` alone, open since 1.2); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make eco` | Revision 2's ECO of the lane on release 1.2's layout, with its GDS and views (doc/eco.rst) |
| `make eco-sources`, `make function-eco`, `make eco-bench-bad` | Revision 2's patched sources in `build/eco`, its bench, coverage and mutants at both levels, and its bench on release 1.2's RTL, on hand-made mutants and on each copy with one repair taken out (`eco/unmended/`) |
| `make equivalence-pse_lane_eco`, `equivalence-pse_top`, `equivalence-eco-bad` | The lane's ECO netlist and the top's stitched netlist proved against revision 2's RTL, and the proof failing on a swapped copy |
| `make checks-eco` | The project's own layout checks on the ECO'd lane and the top |
| `make bench-mutants` | Each directed case of the seed-4 gaps against its mutant |
| `make handoff` | Every hand-off file of both levels (GDS, LEF, Liberty of three corners, routed netlists, SPEF, standalone SDC of each mode and corner), their timing reports, the flat reports and the pin order, in `build/handoff/` (doc/integration.rst), from the ECO'd lane and the top |
| `make view-flat` | The lane's view against the flat run at every lane port group of every copy (doc/flat_timing.rst) |
| `make accounting` | Cells and area by kind and stage, hold and design-repair buffers by cause, and workload power by kind, of a routed build and its sign-off run (`SIGNOFF_OUT`, `ACCOUNTING_NAME`), into runs/accounting/ |
| `make accounting-sram-hold` | Hold at the top's SRAM inputs at FF as global route reads it against the routed extraction, for a routed build (`ACCOUNTING_NAME`), into runs/accounting/ |
| `make correlation` | Each flow stage's parasitics and slack against sign-off's, on a build that sign-off has judged (runs/flow-signoff-correlation.rst) |
| `make handoff-flat`, `make handoff-pins` | Flat timing reports with the lane budget table, and the south-edge pin order file |
| `make sizing` | The lane at 3, 4 and 5 cursors and the top's units, synthesized one by one |
| `make checks`, `make flat-timing`, `make skew`, `make vt-mix` | The project's own checks; `flat-timing-bad`, `flat-timing-budget-bad`, `skew-bad` and the like run each on a broken copy |
| `make model` | The protocol models (outside CI) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and the outline at freeze
- [doc/interface.rst](doc/interface.rst): ports, registers and the south-edge pin order
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/constraints.rst](doc/constraints.rst): budgets, exceptions and the bump plan
- [doc/eco.rst](doc/eco.rst): revision 2 and the ECO that makes it
- [doc/release.rst](doc/release.rst): revision 2, releases 1.2, 1.1 and 1.0, hand-off files, figures and weak points
- [doc/checks.rst](doc/checks.rst), [doc/flat_timing.rst](doc/flat_timing.rst): the project's own checks
- [flow/README.rst](flow/README.rst): the physical flow and floorplans
- [model/murphi/FINDINGS.rst](model/murphi/FINDINGS.rst): protocol model results
- [runs/](runs/): the run table, run records, sign-off excerpts and pictures
