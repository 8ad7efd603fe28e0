# Kaufbeurix-PSE

Kaufbeurix-PSE is the page scan and filter engine of a computational-storage
SSD controller. It takes 4 KB slotted row-format pages from the SSD's DRAM
buffer on a 256-bit stream, evaluates a two-field predicate on every tuple,
and returns a 128-bit record for each match and for each page end to host
DMA. Software programs the schema and the predicate over AXI4-Lite and
commits them between pages. The block is built in ASAP7 for 1.0 GHz at the
slow corner as a top level `pse_top` with four placed copies of the lane
partition `pse_lane`: about 114,700 cells at synthesis and 22 SRAMs.

![Routed top level with its four lanes, release 1.1 (the layout of 25d9447), the M8 and M9 power mesh not drawn](runs/pse_top.png)

**Status: release 1.1 is commit b91d2fe, signed off.** In 1.1 the flow's
timing predicts sign-off's: its extraction equals sign-off's, its timer
reads sign-off's worst slack within 0.5 ps at both levels, and a repair
stage works on the routed and extracted layout
(runs/flow-timing-correction.rst). `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of b91d2fe rebuilt both levels from the RTL to GDS and
gave SIGNOFF PASS for the lane and for the top under the release bars, with
nothing open, and every check of the project's own passed in the same run.
`make handoff` on another clean checkout of b91d2fe wrote every hand-off
file, and the handed files time each level as sign-off did
(runs/release-1.1.rst, doc/release.rst). The figures below come from the
record run of 25d9447, whose layouts the release run rebuilt byte for byte,
unless their source says otherwise. The review runs of both levels with
`--seed 3` passed too. Later commits change only the testbench and the
documents. Release 1.0 (661756c) still builds from its own commit.

## Targets and results

| Target | Specification | Measured, 1.1 (1.0) | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, slack at least 0 | +105.4 ps lane, +100.2 ps top, +103.0 ps flat (+63.5, +49.2, +42.3) | sign-off `slack`; `make flat-timing` |
| Hold, FF | slack at least 0 | +10.3 ps lane, +9.8 ps top, +10.35 ps flat (+9.2, +3.1, +9.1) | sign-off `slack`; `make flat-timing` |
| Shift mode, 100 MHz | met | +3.64 ns setup, +10.35 ps hold, flat | `make flat-timing` |
| Lane port budgets, all four copies | one lane SDC holds in every copy | every port within its budget, least margin +131.6 ps setup (SS) and +42.3 ps hold (FF) (+82.5, +32.5) | `make flat-timing` |
| Throughput (`bench_page_cycles`) | at most 144 cycles a page | 142.6, the input's own rate | bench run `test=workload` |
| Each lane's page rate | at most 576 cycles a page | 510.8 to 513.2, paced by the input | bench run `test=workload` |
| Same, `CURSORS` = 3, 43-byte tuples | recorded | 142.6 | `make bench-cursors3`, runs/cursors3-workload.rst |
| Page path | at most 7 cycles | 5 edges, proved for all four lanes | `make check-page-path` |
| Merge grant and select | one cycle | proved | `make check-page-path` |
| Skew across the hierarchy | at most 100 ps | 29.2 ps SS, 24.7 ps FF (42.2, 32.8) | `make skew` |
| Static IR drop, lane share | at most 1.0% | 0.33% | lane sign-off `ir` |
| Static IR drop, top share | at most 1.5% | at most 0.97% per rail | top sign-off `ir` |
| SLVT share | at most 35% of cells | 0% | `make vt-mix` |
| Utilization at RTL freeze | 54% | 53.9% lane, 54.0% top | `make check-floorplan` |
| Channels between lanes | at most 10 um | 8.0 and 8.1 um | `make check-floorplan` |
| Outline | 3:2, long edge south, frozen | 95.850 x 133.380 um lane, 422.982 x 281.880 um top, set from the freeze | sign-off `goals` (`die_area_um2`) |
| Lane size (estimate) | about 26,000 cells | 23,328 cells, 7,452 flops | synthesis, runs/cursor-sizing.rst |
| Top's own size (estimate) | about 14,000 cells | 21,386 cells, 6,681 flops | synthesis, runs/cursor-sizing.rst |
| Coverage | 90% lines and branches | over 99% and 99% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 and 17 (top), 30 and 17 (lane); review draws `--seed 2`: 26 and 18 (lane), `--seed 3`: 28 and 19 (top), 27 and 17 (lane) | sign-off `mutants`, runs/mutant-survivors.rst |

The SRAMs have typical timing views only, derated by 10% at every corner,
and their power figures (3 mW and 5 mW at 1 GHz) are estimates, so the
timing through them and every power and IR figure are estimates too. The
top draws 203.3 mW at the typical corner in the workload run, with each lane
counted at its own 34.7 mW. Static IR drop is judged at the nominal 0.7 V.

## Closed and open

The RTL was frozen at commit b18244b and has not changed since. The outline
and the south-edge pin order are those recorded at freeze, and both dies
are set from their frozen numbers rather than derived at each run.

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
  for each corner (runs/top-hold-per-corner.rst).
- Both levels placed, clock-treed, routed, repaired on their extracted
  wires, streamed to GDS and signed off. Rebuilds repeat byte for byte
  (runs/repeatable-rebuilds.rst, runs/release-1.1.rst).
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

- The lane's timing view and the flat run on the lane's SPEF agree within
  2 ps at 73 of the 80 lane port groups. Three output groups at SS read up
  to 2.2 ps apart, where the view gives the lane's clock pin one lumped
  load, and the four `scan_in` groups at FF 2.4 to 2.6 ps, where the two
  runs count the top's port budgets from different registers
  (runs/release-1.1.rst). `make view-flat` fails on them.

Known weak points (doc/release.rst lists them all, with the checks that
were sampled or not run):

- drc is judged on the windows that sign-off draws (36 of 140 in the lane,
  250 of 1,247 at the top), and every marker there lies in a rule that
  stock blocks break too.
- Mutants top 1, 29, 101, 102 and 108 and lane 91, 103 and 106 survive the
  default draw, and top 11, 29 and 107 and lane 1, 3, 21, 90, 92 and 99 the
  seed-3 draw, within the bars (runs/mutant-survivors.rst). Most change only
  timing inside a lane that the specification leaves open. Checkers bound
  into the arbiters and cursors caught some of them, but sign-off does not
  allow a bench that reaches inside the design.
- The repairs keep 60 ps (lane) and 47 ps (top) of setup slack, because the
  flow now times as sign-off does and slack in hand is no longer hidden in
  its pessimism. At the top that cost 2.6% of cell area.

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
- [doc/release.rst](doc/release.rst): releases 1.1 and 1.0, hand-off files, figures and weak points
- [doc/checks.rst](doc/checks.rst), [doc/flat_timing.rst](doc/flat_timing.rst): the project's own checks
- [flow/README.rst](flow/README.rst): the physical flow and floorplans
- [model/murphi/FINDINGS.rst](model/murphi/FINDINGS.rst): protocol model results
- [runs/](runs/): the run table, run records, sign-off excerpts and pictures
