# Kaufbeurix-PSE

Kaufbeurix-PSE is the page scan and filter engine of a computational-storage
SSD controller. It takes 4 KB slotted row-format pages from the SSD's DRAM
buffer on a 256-bit stream, evaluates a two-field predicate on every tuple,
and returns a 128-bit record for each match and for each page end to host
DMA. Software programs the schema and the predicate over AXI4-Lite and
commits them between pages. The block is built in ASAP7 for 1.0 GHz at the
slow corner as a top level `pse_top` with four placed copies of the lane
partition `pse_lane`: 114,700 cells at synthesis and 22 SRAMs.

![Routed top level with its four lanes at commit 164d99d, the M8 and M9 power mesh not drawn](runs/pse_top.png)

**Status: signed off at commit 164d99d.** `make signoff` on a clean
checkout of that commit rebuilt both levels from the RTL to GDS, and gave
SIGNOFF PASS for the lane and for the top, and every check of the project's
own passed in the same run (runs/top-signoff-3.rst). The figures below come
from that run unless their source says otherwise. The drc check of the
sign-off command runs on a sample of windows, and the SRAM views and power
figures are estimates (see below).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, setup | 1.0 GHz, slack at least 0 | +63.5 ps lane, +52.0 ps top, +47.0 ps flat | sign-off `slack`; `make flat-timing` |
| Hold, FF | slack at least 0 | +9.2 ps lane, +10.1 ps top, +9.5 ps flat | sign-off `slack`; `make flat-timing` |
| Shift mode, 100 MHz | met | +3.5 ns setup, +9.5 ps hold, flat | `make flat-timing` |
| Lane port budgets, all four copies | one lane SDC holds in every copy | every port within its budget, least margin +92.3 ps setup and +44.6 ps hold | `make flat-timing`, runs/flat-budgets.rst |
| Throughput (`bench_page_cycles`) | at most 144 cycles a page | 142.6, the input's own rate | bench run `test=workload` |
| Each lane's page rate | at most 576 cycles a page | 510.8 to 513.2, paced by the input | bench run `test=workload` |
| Same, `CURSORS` = 3, 43-byte tuples | recorded | 142.6 | `make bench-cursors3`, runs/cursors3-workload.rst |
| Page path | at most 7 cycles | 5 edges, proved for all four lanes | `make check-page-path` |
| Merge grant and select | one cycle | proved | `make check-page-path` |
| Skew across the hierarchy | at most 100 ps | 31.5 ps SS, 21.3 ps FF | `make skew` |
| Static IR drop, lane share | at most 1.0% | 0.33% | lane sign-off `ir` |
| Static IR drop, top share | at most 1.5% | 0.90% VDD, 0.96% VSS | top sign-off `ir` |
| SLVT share | at most 35% of cells | 0% | `make vt-mix` |
| Utilization at RTL freeze | 54% | 53.9% lane, 54.0% top | `make check-floorplan` |
| Channels between lanes | at most 10 um | 8.0 and 8.1 um | `make check-floorplan` |
| Outline | 3:2, long edge south | 422.982 x 281.880 um, unchanged since RTL freeze | doc/spec.rst |
| Lane size (estimate) | about 26,000 cells | 23,331 cells, 7,452 flops | synthesis |
| Top's own size (estimate) | about 14,000 cells | 21,495 cells, 6,681 flops | synthesis |
| Coverage | 90% lines and branches | over 99% and 98% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 and 17 (top), 29 and 17 (lane) | sign-off `mutants` |

The SRAMs have typical timing views only, derated by 10% at every corner,
and their power figures (3 mW and 5 mW at 1 GHz) are estimates, so the
timing through them and every power and IR figure are estimates too. The
top draws 202.4 mW at the typical corner in the workload run, with each lane
counted at its own 34.5 mW.

## Closed and open

The RTL was frozen at commit b18244b and has not changed since. The outline
and the south-edge pin order are those recorded at freeze.

Closed:

- Specification, interface, integration notes, design review table and the
  two protocol models with their findings. Every row of the design review
  table is covered by a passing bench run, check or sign-off item.
- The RTL of both levels and the self-checking testbench: ten runs pass in
  both simulators, every protocol counterexample is a directed case.
- Constraints by level and mode, `signoff --early` passing at both levels,
  and lane port budgets that the top's flow is timed against.
- Both levels placed, clock-treed, routed, streamed to GDS and signed off.
- The project's own checks: page path and merge, X after reset, scan shift
  through all 4 lane and 16 top chains, flat timing, skew, Vt mix, floorplan
  and scan targets. Each is seen to fail on a broken copy.
- `make handoff` writes the GDS, LEF, Liberty of three corners, netlists,
  SPEF and SDC.

Open: nothing is listed in `signoff/pending`.

Known weak points:

- drc is judged on the windows that sign-off draws (36 of 140 in the lane,
  250 of 1,247 at the top), and every marker there lies in a rule that stock
  blocks break too. The router's own check of the whole die is clean, as is
  a whole-die run of the deck's M6 to M9 rules at the top.
- The top is timed against the lane's budgets with one early mean for both
  corners, so the slow corner gets more hold padding than the budget needs:
  the top holds 6,536 hold buffers.
- One of four rebuilds of the lane in a heavily loaded scratch build placed
  differently from the committed files. Every other rebuild, and both clean
  `make signoff` runs, gave the same layout byte for byte
  (runs/flat-budgets.rst).
- Four mutants of the lane's draw and five of the top's survive, within the
  bars, each argued in runs/mutant-survivors.rst. The rotating priorities,
  the readers' wait bounds and the longest retire gap are not visible at
  the ports and are checked only by the cursor pipeline model.
- Static IR drop is judged at sign-off's 0.7 V. The specification does not
  name the voltage.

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
| `make signoff` | Both levels to GDS, the sign-off command on each, then the project's own checks (about 100 minutes on a clean checkout); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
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
