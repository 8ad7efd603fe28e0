# Kaufbeurix-PSE

Kaufbeurix-PSE is the page scan and filter engine of a computational-storage
SSD controller. It takes 4 KB slotted row-format pages from the SSD's DRAM
buffer on a 256-bit stream, evaluates a two-field predicate on every tuple,
and returns a 128-bit record for each match and for each page end to host
DMA. Software programs the schema and the predicate over AXI4-Lite and
commits them between pages. The block is built in ASAP7 for 1.0 GHz at the
slow corner as a top level `pse_top` with four placed copies of the lane
partition `pse_lane`: about 109,700 cells at synthesis and 22 SRAMs.

![Routed top level with its four lanes, release 1.2 (the layout of 44ec973 and d8684d3), the M8 and M9 power mesh not drawn](runs/pse_top.png)

**Status: release 1.3 is commit 2cadc6c, revision 2 of the block, signed
off at both levels.** Revision 2 puts each field's result in bits 62 and 63
of every match record and reads 0x5053_4502 in `ID` (doc/spec.rst,
doc/interface.rst). It is made as a functional ECO on the routed layouts of
release 1.2, which `make` rebuilds byte for byte from the unchanged scripts
and checks against their recorded checksums. The ECO adds 36 cells to the
lane and 4 to the top, routes 72 and 8 nets again, and moves no start cell
(doc/eco.rst, runs/release-1.3.rst; runs/pse_lane_eco.png marks the lane's
new cells). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
2cadc6c gave SIGNOFF PASS for `pse_lane_eco` and `pse_top_eco` with
nothing open, every figure within 2% of the record run of ab70e3b; the
project's own checks on the ECO'd design passed but for `make view-flat`,
open since 1.2 and listed in `signoff/pending`, so the make target exits 2.
`make handoff HANDOFF_REVISION=2` on another clean checkout of 2cadc6c
wrote every hand-off file, and the review runs with `--release --seed 5`
gave SIGNOFF PASS at both levels. The figures below come from the record
run of ab70e3b and the release run of 2cadc6c, which agree. Release 1.2 is
commit d8684d3 and builds from its own commit, as do 1.1 (b91d2fe) and 1.0
(661756c).

## Targets and results

| Target | Specification | Measured, 1.2 (1.1) | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, slack at least 0 | +18.0 ps lane, +70.7 ps top, +18.0 ps flat (+105.4, +100.2, +103.0) | sign-off `slack`; `make flat-timing` |
| Hold, every corner | slack at least 0 | +0.7 ps lane (SS; +2.1 ps at FF), +2.0 ps top, +2.0 ps flat (+10.3, +9.8, +10.35) | sign-off `slack`; `make flat-timing` |
| Shift mode, 100 MHz | met | +3.65 ns setup, +2.0 ps hold, flat | `make flat-timing` |
| Lane port budgets, all four copies | one lane SDC holds in every copy | every port within its budget, least margin +136.6 ps setup (SS) and +22.0 ps hold (FF) over the new minimums of 20 ps in and -30 ps out (+131.6, +42.3 over 0) | `make flat-timing` |
| Throughput (`bench_page_cycles`) | at most 144 cycles a page | 142.6, the input's own rate | bench run `test=workload` |
| Each lane's page rate | at most 576 cycles a page | 510.8 to 513.2, paced by the input | bench run `test=workload` |
| Same, `CURSORS` = 3, 43-byte tuples | recorded | 142.6 | `make bench-cursors3`, runs/cursors3-workload.rst |
| Page path | at most 7 cycles | 5 edges, proved for all four lanes | `make check-page-path` |
| Merge grant and select | one cycle | proved | `make check-page-path` |
| Skew across the hierarchy | at most 100 ps | 35.0 ps SS, 35.1 ps FF (29.2, 24.7) | `make skew` |
| Static IR drop, lane share | at most 1.0% | 0.36% (0.33%) | lane sign-off `ir` |
| Static IR drop, top share | at most 1.5% | at most 0.94% per rail (0.97%) | top sign-off `ir` |
| SLVT share | at most 35% of cells | 0% | `make vt-mix` |
| Utilization at RTL freeze | 54% | 53.9% lane, 54.0% top | `make check-floorplan` |
| Channels between lanes | at most 10 um | 8.0 and 8.1 um | `make check-floorplan` |
| Outline | 3:2, long edge south, frozen | 95.850 x 133.380 um lane, 422.982 x 281.880 um top, set from the freeze | sign-off `goals` (`die_area_um2`) |
| Lane size (estimate) | about 26,000 cells | 22,069 cells, 7,452 flops (23,328) | synthesis |
| Top's own size (estimate) | about 14,000 cells | 21,370 cells, 6,681 flops (21,386) | synthesis |
| Coverage | 90% lines and branches | over 99% and 99% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 and 17 (top), 30 and 17 (lane); review draws `--seed 2`: 26 and 18 (lane), `--seed 3`: 28 and 19 (top), 27 and 17 (lane), `--seed 4`: 28 and 19 (top), 26 and 19 (lane), and with the directed cases of revision 2's bench 29 and 20 (top), 28 and 19 (lane) | sign-off `mutants`, runs/mutant-survivors.rst |
| Release 1.2: top cell area | at least 6% under 4,955.2 um2 | 4,209.9 um2, 15.0% under | sign-off `placement`, runs/accounting/1.2/ |
| Release 1.2: lane cell area | at least 3% under 4,771.3 um2 | 4,519.0 um2, 5.3% under | sign-off `placement`, runs/accounting/1.2/ |
| Release 1.2: workload power, TT | at least 2% under 203.26 mW | 197.47 mW, 2.85% under | sign-off `power` |
| Release 1.2: hold buffers | at most 2,500 top, 800 lane | 1,615 top, 218 lane (5,024, 1,658) | runs/accounting/1.2/ |
| Release 1.2: lane view against flat | all 80 port groups within 2 ps | 47 of 80 (73); open | `make view-flat` |

Release 1.3 (revision 2), from the record run of ab70e3b and the release
run of 2cadc6c, against release 1.2's record run of 44ec973
(runs/release-1.3.rst):

| Target | Specification | Measured, revision 2 (1.2) | Source |
|---|---|---|---|
| ECO, lane | at most 200 cells added, 300 nets rerouted, no start cell moved or removed | 36 cells, 72 nets, 0 moved, 0 removed | sign-off `frozen`, `goals` |
| ECO, top | at most 20 cells added, 20 nets rerouted, no start cell moved or removed, clock tree kept | 4 cells, 8 nets, 0 moved, 0 removed, tree unchanged | sign-off `frozen`, `goals` |
| Start layouts | release 1.2's final DEFs, byte for byte | checksums match | flow/eco/start.sha256 |
| Core clock, SS, setup | slack at least 0 | +14.3 ps lane, +70.7 ps top, +14.3 ps flat (+18.0, +70.7, +18.0); shift +3.65 ns | sign-off `slack`; `make checks-eco` |
| Hold, every corner | slack at least 0 | +0.9 ps lane (TT), +2.0 ps top, +2.0 ps flat (+0.7, +2.0, +2.0) | sign-off `slack`; `make checks-eco` |
| Placed cells | recorded | 24,315 lane, 27,009 top (24,279, 27,005) | sign-off `placement` |
| Cell area | recorded | 4,527.1 um2 lane, 4,210.2 um2 top (4,519.0, 4,209.9) | sign-off `placement` |
| Workload power, TT | recorded | 197.50 mW, each lane 33.61 mW (197.47, 33.60) | sign-off `power` |
| Static IR drop | lane 1.0%, top 1.5% | 0.36%, 0.94% (0.36%, 0.94%) | sign-off `ir` |
| Skew across the hierarchy | at most 100 ps | 35.0 ps SS, 35.1 ps FF (35.0, 35.1) | `make checks-eco` |
| Equivalence | ECO netlists equal revision 2's RTL | proved at both levels, and fails on a swapped copy | `make equivalence-pse_lane_eco`, `equivalence-pse_top_eco`, `equivalence-eco-bad` |
| Scan | every flop in a chain | lane chain 2 at 1,879, top chains 2, 6, 10, 14 at 2,296 and 2,297; every chain shifts | `make checks-eco` |
| Mutants | 26 of 30, 14 of 20 control | 30 and 17 (lane), 28 and 17 (top), as 1.2; review draws `--seed 5`: 26 and 20 (lane), 30 and 20 (top) | sign-off `mutants`, runs/mutant-survivors.rst |
| Lane view against flat | all 80 port groups within 2 ps | 47 of 80, largest +4.83 ps (47 of 80); open | `make checks-eco` (view-flat) |

The SRAMs have typical timing views only, derated by 10% at every corner,
and their power figures (3 mW and 5 mW at 1 GHz) are estimates, so the
timing through them and every power and IR figure are estimates too. The
top draws 197.5 mW at the typical corner in the workload run, with each lane
counted at its own 33.6 mW, in release 1.2 and in revision 2 alike. Static IR drop is judged at the nominal 0.7 V.

## Closed and open

The RTL was frozen at commit b18244b. Its one change since is in release
1.2: the lane's reorder entries run on clock gates, for power
(runs/area-power-recovery.rst). Revision 2's change is a patch in `eco/`
that make applies to a copy, so `rtl/` stays at release 1.2. The outline and the south-edge pin order
are those recorded at freeze, and both dies are set from their frozen
numbers rather than derived at each run.

Closed:

- Specification, interface, integration notes, design review table and the
  two protocol models with their findings.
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
  (runs/repeatable-rebuilds.rst, runs/release-1.2.rst).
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
  through all 4 lane and 16 top chains, flat timing, skew, Vt mix, floorplan
  and scan targets, and the hand-off pin order against the interface note.
  Each is seen to fail on a broken copy.
- Revision 2 as an ECO on release 1.2's layouts (doc/eco.rst): the RTL and
  bench patches in `eco/`, the netlist edit that finds its nets by function,
  the ECO stage, the configurations `pse_lane_eco` and `pse_top_eco` with
  their frozen tables and goals, SIGNOFF PASS at both in the record run of
  ab70e3b, both ECO netlists proved equal to revision 2's RTL, and the
  project's own checks on the ECO'd design (`make checks-eco`). The plan's
  review findings E-1 to E-3 and R-1 to R-11 are in doc/design_review.rst
  with their covers.
- The revision 2 bench: every match record's bits 62 and 63 checked, and a
  directed run for AND and OR, each field alone and both true, ops TRUE and
  FALSE, replays and malformed tuples, seen to fail on release 1.2's RTL
  and on four hand-made mutants (`make eco-bench-bad`, in CI).
- The four gaps that the seed-4 draws of 1.2 showed have directed cases,
  each seen to catch its mutant (`make bench-mutants`,
  runs/mutant-survivors.rst).
- The growth of view-flat's gaps and of the top's scan enable tree in 1.2,
  traced with their causes (runs/trace-1.2.rst).
- Release 1.3 (2cadc6c): the record run of ab70e3b and the release run of
  2cadc6c, each on a clean checkout, SIGNOFF PASS for both ECO
  configurations, the latter with nothing open under the release bars; the
  hand-off of revision 2 on another clean checkout; and the review runs
  with `--release --seed 5`, SIGNOFF PASS at both levels, lane 26 of 30 and
  20 of 20, top 30 of 30 and 20 of 20, every survivor argued
  (runs/release-1.3.rst, runs/mutant-survivors.rst).

Open: `signoff/pending` lists view-flat.

- The lane's timing view and the flat run on the lane's SPEF agree within
  2 ps at 47 of the 80 lane port groups in revision 2 (1.2: 47,
  1.1: 73), and `make view-flat` fails on them. The cause is the lane's
  clock entry, whose root buffer drives five cells since 1.2, a top leaf
  buffer of one copy, the output buffers' drive, and the `scan_in` groups'
  reference registers (runs/trace-1.2.rst). Moving the clock root to the
  pin took a copy of the lane to 72 of 80; that needs the lane's next full
  layout, since the ECO keeps every start cell in place.
- At the top, 757 hold buffers stay behind the page inputs, whose minimum
  of 0 the specification sets against the mean clock arrival while the
  ingest registers at the south edge are clocked about 20 ps after it, and
  425 at the SRAMs' inputs, whose clock arrives up to 32 ps after their
  registers' and where one buffer on the wire to the pin adds about 38 ps
  against a median need of 3 ps (runs/release-1.2.rst).

Known weak points (doc/release.rst lists them all, with the checks that
were sampled or not run):

- drc is judged on the windows that sign-off draws (36 of 140 in the lane,
  250 of 1,247 at the top), and every marker there lies in a rule that
  stock blocks break too.
- Mutants top 1, 29, 101, 102 and 108 and lane 91, 103 and 106 survive the
  default draw, top 11, 29 and 107 and lane 1, 3, 21, 90, 92 and 99 the
  seed-3 draw, top 25, 29 and 105 and lane 4, 18, 22, 26 and 98 the
  seed-4 draw of 1.2, and lane 8, 16, 23 and 26 the seed-5 review draw of
  revision 2 (the top's left none), within the bars (runs/mutant-survivors.rst). Most change only
  timing inside a lane that the specification leaves open. Checkers bound
  into the arbiters and cursors caught some of them, but sign-off does not
  allow a bench that reaches inside the design.
- The repairs keep 2 ps of hold and 5 ps of setup on routes, from the
  flow's measured error against sign-off. The lane's worst hold at
  sign-off is +0.7 ps at SS, on an input whose minimum the top exceeds by
  22 ps or more in every copy.

## Use

The project needs the `signoff` command (its sign-off), OpenROAD with its
flow scripts and the ASAP7 kit, KLayout, Verilator and OpenSTA, rumur for
the protocol models, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which step each runs.

| Command | What it does |
|---|---|
| `make test` | What CI runs: testbench, coverage and mutants at both levels in release 1.2 and in revision 2, the revision 2 bench's failing cases, the lane's flow through global placement with its equivalence proof, `signoff --early` on each level, the floorplan check and its failing case (21 minutes on a clean checkout of 9a0b368, 22 on one of 2cadc6c beside the release run) |
| `make bench` | Every testbench run in both simulators |
| `make gds-pse_lane`, `make gds-pse_top` | A level from the RTL to its GDS |
| `make signoff` | Release 1.2's layouts rebuilt, revision 2's ECO on them, the sign-off command on `pse_lane_eco` and `pse_top_eco`, the ECO netlists' proofs, then the project's own checks on the ECO'd design (84 minutes on a clean checkout of 2cadc6c at `--release`, 134 for the record run of ab70e3b; it fails on `make view-flat` alone, open since 1.2); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-base` | Release 1.2's sign-off: both base levels and the project's own checks on them |
| `make eco` | Revision 2: the ECO of both levels on release 1.2's layouts, with their GDS and views (doc/eco.rst) |
| `make eco-sources`, `make function-eco`, `make eco-bench-bad` | Revision 2's patched sources in `build/eco`, its bench, coverage and mutants at both levels, and its bench on release 1.2's RTL and on hand-made mutants |
| `make equivalence-pse_lane_eco`, `equivalence-pse_top_eco`, `equivalence-eco-bad` | Each ECO netlist proved against revision 2's RTL, and the proof failing on a swapped copy |
| `make checks-eco` | The project's own layout checks on the ECO'd levels |
| `make bench-mutants` | Each directed case of the seed-4 gaps against its mutant |
| `make handoff` | Every hand-off file of both levels (GDS, LEF, Liberty of three corners, routed netlists, SPEF, standalone SDC of each mode and corner), their timing reports, the flat reports and the pin order, in `build/handoff/` (doc/integration.rst); `HANDOFF_REVISION=2` hands off revision 2's ECO'd levels into `build/handoff_eco/` |
| `make view-flat` | The lane's view against the flat run at every lane port group of every copy (doc/flat_timing.rst) |
| `make accounting` | Cells and area by kind and stage, hold and design-repair buffers by cause, and workload power by kind, of a routed build and its sign-off run (`SIGNOFF_OUT`, `ACCOUNTING_NAME`), into runs/accounting/ |
| `make accounting-sram-hold` | Hold at the top's SRAM inputs at FF as global route reads it against the routed extraction, for a routed build (`ACCOUNTING_NAME`), into runs/accounting/ |
| `make correlation` | Each flow stage's parasitics and slack against sign-off's, on a build that sign-off has judged (runs/flow-signoff-correlation.rst) |
| `make handoff-flat`, `make handoff-pins` | Flat timing reports with the lane budget table, and the south-edge pin order file |
| `make sizing` | The lane at 3, 4 and 5 cursors and the top's units, synthesized one by one |
| `make checks`, `make flat-timing`, `make skew`, `make vt-mix` | The project's own checks |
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
