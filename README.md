# Kaufbeurix-PSE

Kaufbeurix-PSE is the page scan and filter engine of a computational-storage
SSD controller. It takes 4 KB slotted row-format pages from the SSD's DRAM
buffer on a 256-bit stream, evaluates a two-field predicate on every tuple,
and returns a 128-bit record for each match and for each page end to host
DMA. Software programs the schema and the predicate over AXI4-Lite and
commits them between pages. The block is built in ASAP7 for 1.0 GHz at the
slow corner as a top level `pse_top` with four placed copies of the lane
partition `pse_lane`: about 114,800 cells at synthesis and 22 SRAMs.

![Routed top level with its four lanes, release 1.0 (the layout of bda5fbe), the M8 and M9 power mesh not drawn](runs/pse_top.png)

**Status: release 1.0 is commit 661756c, signed off.** `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit rebuilt both
levels from the RTL to GDS and gave SIGNOFF PASS for the lane and for the
top under the release bars, with nothing open, and every check of the
project's own passed in the same run (flat timing, skew, Vt mix, page path,
X after reset, scan shift, floorplan and pin order). `make handoff` then
wrote every hand-off file in the same checkout, and the handed files time
each level as sign-off did (runs/release-1.0.rst, doc/release.rst). A
review run of each level with `--seed 2` passed at the top and failed at
the lane on its mutant draw alone (see Open). The
figures below come from that run unless their source says otherwise. The
layout is the one first signed off at bda5fbe, rebuilt byte for byte. Later
commits hold the release note and run records only.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, slack at least 0 | +63.5 ps lane, +49.2 ps top, +42.3 ps flat | sign-off `slack`; `make flat-timing` |
| Hold, FF | slack at least 0 | +9.2 ps lane, +3.1 ps top, +9.1 ps flat | sign-off `slack`; `make flat-timing` |
| Shift mode, 100 MHz | met | +3.46 ns setup, +9.1 ps hold, flat | `make flat-timing` |
| Lane port budgets, all four copies | one lane SDC holds in every copy | every port within its budget, least margin +82.5 ps setup (SS) and +32.5 ps hold (FF) | `make flat-timing` |
| Throughput (`bench_page_cycles`) | at most 144 cycles a page | 142.6, the input's own rate | bench run `test=workload` |
| Each lane's page rate | at most 576 cycles a page | 510.8 to 513.2, paced by the input | bench run `test=workload` |
| Same, `CURSORS` = 3, 43-byte tuples | recorded | 142.6 | `make bench-cursors3`, runs/cursors3-workload.rst |
| Page path | at most 7 cycles | 5 edges, proved for all four lanes | `make check-page-path` |
| Merge grant and select | one cycle | proved | `make check-page-path` |
| Skew across the hierarchy | at most 100 ps | 42.2 ps SS, 32.8 ps FF | `make skew` |
| Static IR drop, lane share | at most 1.0% | 0.33% | lane sign-off `ir` |
| Static IR drop, top share | at most 1.5% | at most 0.96% per rail | top sign-off `ir` |
| SLVT share | at most 35% of cells | 0% | `make vt-mix` |
| Utilization at RTL freeze | 54% | 53.9% lane, 54.0% top | `make check-floorplan` |
| Channels between lanes | at most 10 um | 8.0 and 8.1 um | `make check-floorplan` |
| Outline | 3:2, long edge south, frozen | 95.850 x 133.380 um lane, 422.982 x 281.880 um top, set from the freeze | sign-off `goals` (`die_area_um2`) |
| Lane size (estimate) | about 26,000 cells | 23,328 cells, 7,452 flops | synthesis, runs/cursor-sizing.rst |
| Top's own size (estimate) | about 14,000 cells | 21,484 cells, 6,681 flops | synthesis, runs/cursor-sizing.rst |
| Coverage | 90% lines and branches | over 99% and 98% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 and 17 (top), 29 and 17 (lane); review draw `--seed 2`: 28 and 18 (top), 25 and 18 (lane, one under the bar) | sign-off `mutants`, runs/mutant-survivors.rst |

The SRAMs have typical timing views only, derated by 10% at every corner,
and their power figures (3 mW and 5 mW at 1 GHz) are estimates, so the
timing through them and every power and IR figure are estimates too. The
top draws 202.8 mW at the typical corner in the workload run, with each lane
counted at its own 34.5 mW. Static IR drop is judged at the nominal 0.7 V.

## Closed and open

The RTL was frozen at commit b18244b and has not changed since. The outline
and the south-edge pin order are those recorded at freeze, and both dies
are set from their frozen numbers rather than derived at each run.

Closed:

- Specification, interface, integration notes, design review table and the
  two protocol models with their findings.
- The RTL of both levels and the self-checking testbench: ten runs pass in
  both simulators. A run that fails prints BENCH FAIL and never BENCH PASS
  (runs/bench-verdict.rst).
- Constraints by level and mode, `signoff --early` passing at both levels,
  and lane port budgets that the top's flow is timed against, with a mode
  for each corner (runs/top-hold-per-corner.rst).
- Both levels placed, clock-treed, routed, streamed to GDS and signed off
  under the release bars. Rebuilds repeat byte for byte at every stage,
  under load and at any thread count (runs/repeatable-rebuilds.rst).
- The hand-off (`make handoff`, doc/integration.rst): both levels' GDS, LEF,
  Liberty of three corners, routed netlists, sign-off's SPEF, a standalone
  SDC for each level, mode and corner that gives sign-off's worst slack to
  0.001 ps (runs/handoff-sdc.rst), the flat timing reports with the lane
  budget margins of all four copies (doc/constraints.rst), and the
  south-edge pin order file.
- The cursor count: 4 brings the block nearest its estimate
  (runs/cursor-sizing.rst).
- The project's own checks: page path and merge, X after reset, scan shift
  through all 4 lane and 16 top chains, flat timing, skew, Vt mix, floorplan
  and scan targets, and the hand-off pin order against the interface note.
  Each is seen to fail on a broken copy.

Open: `signoff/pending` is empty.

- The lane's review draw with `--seed 2` catches 25 of 30 mutants over all
  modules, one under the bar of 26. Protocol case 20 now catches lane
  mutant 97, a control mutant. The five left (cursor mutants 12, 14, 16, 17
  and 28) change only timing inside a lane that the specification leaves
  open, or are proved to change no output, and no port test has been found
  (runs/mutant-survivors.rst). It is listed as a miss.

Known weak points (doc/release.rst lists them all, with the checks that
were sampled or not run):

- drc is judged on the windows that sign-off draws (36 of 140 in the lane,
  250 of 1,247 at the top, and as many others in each review run), and
  every marker there lies in a rule that stock blocks break too.
- Mutants top 101 and 108 and lane 13, 91, 103 and 106 survive the default
  draw, within the bars. Checkers bound into the arbiters and cursors caught
  four of them, but sign-off does not allow a bench that reaches inside the
  design.
- The top's FF hold slack is +3.1 ps, at the page data input `pg_data[227]`,
  whose capture register's clock arrives 25.8 ps after the register that the
  port budget counts from. The flow aimed at 10 ps on its own extraction.
- The top's clock skew rose with the per-corner budgets (31.5 to 42.2 ps at
  SS), still well inside 100 ps.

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
| `make handoff` | After `make signoff`: every hand-off file of both levels (GDS, LEF, Liberty of three corners, routed netlists, sign-off's SPEF, standalone SDC of each mode and corner), their timing reports, the flat reports and the pin order, in `build/handoff/` (doc/integration.rst) |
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
- [doc/release.rst](doc/release.rst): release 1.0, its hand-off files, figures and weak points
- [doc/checks.rst](doc/checks.rst), [doc/flat_timing.rst](doc/flat_timing.rst): the project's own checks
- [flow/README.rst](flow/README.rst): the physical flow and floorplans
- [model/murphi/FINDINGS.rst](model/murphi/FINDINGS.rst): protocol model results
- [runs/](runs/): the run table, run records, sign-off excerpts and pictures
