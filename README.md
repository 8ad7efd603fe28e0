# Kaufbeurix-PSE

Kaufbeurix-PSE is the page scan and filter engine of a computational-storage
SSD controller. It takes 4 KB slotted row-format pages from the SSD's DRAM
buffer on a 256-bit stream, evaluates a two-field predicate on every tuple,
and returns a 128-bit record for each match and for each page end to host
DMA. Software programs the schema and the predicate over AXI4-Lite and
commits them between pages. The block is built in ASAP7 for 1.0 GHz at the
slow corner as a top level `pse_top` with four placed copies of the lane
partition `pse_lane`: 114,800 cells and 22 SRAMs.

![Routed top level with its four lanes at commit d1db054, the M8 and M9 power mesh not drawn](runs/pse_top.png)

**Status: not signed off.** Both levels are routed and streamed to GDS. The
lane partition gives SIGNOFF PASS (runs/signoff/pse_lane.txt, commit
a25d6a0). The top has not finished a whole sign-off run: its first run
failed static IR drop, which the denser mesh of commit bc1c643 brings within
the limit by partial runs, and its DRC run did not end. So the design as a
whole is not signed off. Each figure below names its run.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, slack at least 0 | +63.5 ps lane, +58.8 ps flat, +42.9 ps top after the mesh change | lane sign-off; `make flat-timing` on the first routed top; flow report of bc1c643 |
| Hold, FF | slack at least 0 | +9.2 ps lane, +9.5 ps flat | lane sign-off; `make flat-timing` |
| Shift mode, 100 MHz | met | +3.5 ns setup, +9.5 ps hold, flat | `make flat-timing` |
| Throughput (`bench_page_cycles`) | at most 144 cycles a page | 142.6, the input's own rate | bench run `test=workload` |
| Same, `CURSORS` = 3, 43-byte tuples | recorded | 142.6 | `make bench-cursors3`, runs/cursors3-workload.rst |
| Page path | at most 7 cycles | 5 edges, proved for all four lanes | `make check-page-path` |
| Merge grant and select | one cycle | proved | `make check-page-path` |
| Skew across the hierarchy | at most 100 ps | 42.3 ps SS, 37.8 ps FF | `make skew` |
| Static IR drop, lane share | at most 1.0% | 0.33% | lane sign-off |
| Static IR drop, top share | at most 1.5% | 0.89% VDD, 0.96% VSS (1.94% and 2.21% on the first mesh) | partial runs, runs/top-ir-mesh.rst |
| SLVT share | at most 35% of cells | 0% | `make vt-mix` |
| Utilization at RTL freeze | 54% | 53.9% lane, 54.0% top | flow floorplan report |
| Channels between lanes | at most 10 um | 8 um | `make check-floorplan` |
| Outline | 3:2, long edge south | 422.982 x 281.880 um | doc/spec.rst |
| Lane size (estimate) | about 26,000 cells | 23,331 cells, 7,452 flops | synthesis |
| Top's own size (estimate) | about 14,000 cells | 21,495 cells, 6,681 flops | synthesis |
| Coverage | 90% lines and branches | over 99% and 98% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 and 17 (top), 27 and 17 (lane) | sign-off `mutants` |

The SRAMs have typical timing views only, derated by 10% at every corner,
and their power figures (3 mW and 5 mW at 1 GHz) are estimates, so the
timing through them and every power and IR figure are estimates too.

## Closed and open

The RTL was frozen at commit b18244b. From then on an RTL change needs a
reason from a report, a review or a failing test.

Closed:

- Specification, interface, integration notes, design review table and the
  two protocol models with their findings.
- The RTL of both levels and the self-checking testbench: ten runs pass in
  both simulators, every protocol counterexample is a directed case.
- Constraints by level and mode, with `signoff --early` passing at both
  levels.
- Both levels placed, clock-treed, routed and streamed to GDS at 1.0 GHz.
- The project's own checks: page path and merge, X after reset, scan shift
  through all 4 lane and 16 top chains, flat timing, skew, Vt mix, floorplan
  and scan targets. Each is seen to fail on a broken copy.
- Every row of the design review table is covered by a passing bench run or
  check, except R2-3 (the top's IR drop with the lanes' current), which
  waits for the top's whole run.

Open, each with its figure in `signoff/pending`:

- A whole sign-off run of the top on its present layout. The first run
  passed timing, clocks, electrical, routing, lvs, grid, power, gate-level
  simulation, equivalence and crossings (runs/signoff/pse_top.txt).
- The top's static IR drop: 0.89% and 0.96% from partial runs, not yet from
  a whole run.
- The top's DRC, whose first run ended with 122 of 250 windows done. The via
  stack and M9 width faults it found are gone by a run of the deck's upper
  rules. Rules below M6 are not traced on the present layout.
- `make signoff` has not yet run from a clean checkout in one go. Each of its
  steps has run on its own.

Known weak points:

- The lane's output budget for `rec_valid` holds with 19 ps to spare in the
  flat run, because the valid fans out to every merge FIFO entry's write
  enable. Registering it near the FIFO would give it room.
- Five mutants of the top's draw and seven of the lane's survive, within
  the bars. runs/mutant-survivors.rst argues the top's five and lists the
  lane's, which are not yet analysed. The rotating bank priority, the
  readers' wait bounds and the longest retire gap are not visible at the
  ports and are checked only by the cursor pipeline model.
- Every power and IR figure rests on estimated SRAM power, and timing
  through the SRAMs on typical views.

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
| `make signoff` | Both levels to GDS, the sign-off command on each, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC for chip integration |
| `make checks`, `make flat-timing`, `make skew`, `make vt-mix` | The project's own checks |
| `make model` | The protocol models (outside CI) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with floorplan, clocking and the outline at freeze
- [doc/interface.rst](doc/interface.rst): ports, registers and the south-edge pin order
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/constraints.rst](doc/constraints.rst): budgets, exceptions and the bump plan
- [doc/checks.rst](doc/checks.rst), [doc/flat_timing.rst](doc/flat_timing.rst): the project's own checks
- [flow/README.rst](flow/README.rst): the physical flow and floorplans
- [model/murphi/FINDINGS.rst](model/murphi/FINDINGS.rst): protocol model results
- [runs/](runs/): the run table, run records, sign-off excerpts and pictures
