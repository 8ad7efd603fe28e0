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

**Status: release 1.2 is commit d8684d3, signed off.** Release 1.2 gives
back the area and power that 1.1 still carried from the pessimism of 1.0,
each at its cause: hold buffers at the top fell from 5,024 to 1,615 and in
the lane from 1,658 to 218, the top's own cell area by 15.0% and the lane's
by 5.3%, and the workload power by 2.85% (runs/area-power-recovery.rst,
doc/release.rst). `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of 44ec973 wrote the record, and `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of d8684d3 rebuilt the same layouts byte for byte and gave
SIGNOFF PASS for the lane and for the top under the release bars, with
nothing open, and every check of the project's own passed in the same run. `make handoff` on another clean checkout of
d8684d3 wrote every hand-off file, each SDC within 0.001 ps of sign-off's
slack (runs/release-1.2.rst). The figures below come from the record run
unless their source says otherwise. The review runs with `--release
--seed 4` on the release checkout also gave SIGNOFF PASS at both levels.
Later commits change only documents, run records and the accounting
scripts. Releases 1.1 (b91d2fe) and 1.0 (661756c) still build from their
own commits.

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
| Mutants caught | 26 of 30, 14 of 20 control | 28 and 17 (top), 30 and 17 (lane); review draws `--seed 2`: 26 and 18 (lane), `--seed 3`: 28 and 19 (top), 27 and 17 (lane), `--seed 4`: 28 and 19 (top), 26 and 19 (lane) | sign-off `mutants`, runs/mutant-survivors.rst |
| Release 1.2: top cell area | at least 6% under 4,955.2 um2 | 4,209.9 um2, 15.0% under | sign-off `placement`, runs/accounting/1.2/ |
| Release 1.2: lane cell area | at least 3% under 4,771.3 um2 | 4,519.0 um2, 5.3% under | sign-off `placement`, runs/accounting/1.2/ |
| Release 1.2: workload power, TT | at least 2% under 203.26 mW | 197.47 mW, 2.85% under | sign-off `power` |
| Release 1.2: hold buffers | at most 2,500 top, 800 lane | 1,615 top, 218 lane (5,024, 1,658) | runs/accounting/1.2/ |
| Release 1.2: lane view against flat | all 80 port groups within 2 ps | 47 of 80 (73); open | `make view-flat` |

The SRAMs have typical timing views only, derated by 10% at every corner,
and their power figures (3 mW and 5 mW at 1 GHz) are estimates, so the
timing through them and every power and IR figure are estimates too. The
top draws 203.3 mW at the typical corner in the workload run, with each lane
counted at its own 34.7 mW. Static IR drop is judged at the nominal 0.7 V.

## Closed and open

The RTL was frozen at commit b18244b. Its one change since is in release
1.2: the lane's reorder entries run on clock gates, for power
(runs/area-power-recovery.rst). The outline and the south-edge pin order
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

Open: `signoff/pending` is empty.

- The seed-4 mutant draws show four places that the bench does not reach:
  field B compared with less-or-equal, a page-end record that waits
  through the next page's walk with a skipped count that differs in bit 9,
  a replay that comes back 2 KB below a window that a buffer still holds,
  and a miss that finds both window buffers waiting after a flush. Copies
  of the bench with cases for the first two catch their mutants. The bench
  is locked for this release, so the cases did not land
  (runs/mutant-survivors.rst).
- The lane's timing view and the flat run on the lane's SPEF agree within
  2 ps at 47 of the 80 lane port groups (1.1: 73). The lane's outputs at SS
  read 2.2 to 3.9 ps later flat than by the view, where the view gives the
  lane's clock pin one lumped load, the `scan_in` groups at FF 3.8 to
  4.8 ps, where the two runs count the top's port budgets from different
  registers, and five input groups of one copy at FF 2.1 to 2.4 ps
  (doc/release.rst). `make view-flat` fails on them.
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
  seed-3 draw, and top 25, 29 and 105 and lane 4, 18, 22, 26 and 98 the
  seed-4 draw, within the bars (runs/mutant-survivors.rst). Most change only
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
| `make test` | What CI runs: testbench, coverage and mutants at both levels, the lane's flow through global placement with its equivalence proof, `signoff --early` on each level, the floorplan check and its failing case |
| `make bench` | Every testbench run in both simulators |
| `make gds-pse_lane`, `make gds-pse_top` | A level from the RTL to its GDS |
| `make signoff` | Both levels to GDS, the sign-off command on each, then the project's own checks (about two hours on a clean checkout); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | Every hand-off file of both levels (GDS, LEF, Liberty of three corners, routed netlists, SPEF, standalone SDC of each mode and corner), their timing reports, the flat reports and the pin order, in `build/handoff/` (doc/integration.rst) |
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
- [doc/release.rst](doc/release.rst): releases 1.2, 1.1 and 1.0, hand-off files, figures and weak points
- [doc/checks.rst](doc/checks.rst), [doc/flat_timing.rst](doc/flat_timing.rst): the project's own checks
- [flow/README.rst](flow/README.rst): the physical flow and floorplans
- [model/murphi/FINDINGS.rst](model/murphi/FINDINGS.rst): protocol model results
- [runs/](runs/): the run table, run records, sign-off excerpts and pictures
