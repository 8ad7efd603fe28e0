Top: second whole sign-off, and make signoff end to end
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout with an
empty build folder. It rebuilt both levels from the RTL to GDS, ran the
lane's and the top's sign-off on eight cores each, then the project's own
checks, flat timing, skew, the threshold mix and the floorplan checks. It
ended with exit status 0 after 96 minutes.

- Lane: SIGNOFF PASS, the same figures as its third run (runs/signoff/pse_lane.txt).
- Top: SIGNOFF PASS, 29 checks passed (runs/signoff/pse_top.txt).
- Own checks: page path and merge proofs, X after reset on RTL and netlist,
  scan shift through 4 lane and 16 top chains, each with its failing copy;
  flat timing in both modes at SS and FF; skew; SLVT share; floorplan and
  scan targets. All pass.

The clean rebuild gave the same ``final.def`` at both levels as the build
that the earlier partial runs used, byte for byte.

Two runs came first. The first attempt stopped at once: the top's
configuration reads the lane's typical view, which only ``make lane-views``
built, so a clean checkout had none. ``signoff-pse_top`` and
``signoff-levels`` now depend on it (bd9ebcd). Before that, the top's rows
for drc, IR and the record were taken out of ``signoff/pending``, since a row
with nothing failing under it fails the run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Top sign-off
     - First run (ended in drc)
     - Second run
   * - Verdict
     - not reached
     - PASS
   * - Setup, SS
     - passed
     - +48.9 ps
   * - Hold, FF (SS, TT)
     - passed
     - +8.4 ps (+23.2, +16.0)
   * - Clock arrival, SS, and port skew
     - passed
     - 305 ps, 14 ps
   * - IR drop, VDD and VSS (limit 1.5%)
     - 1.94%, 2.21%
     - 0.90%, 0.96%
   * - Power, TT, lanes at 34.5 mW each
     - 202 mW
     - 202.2 mW
   * - drc markers judged (stock)
     - unfinished, 122 of 250 windows
     - 0 (129,980)
   * - structure
     - failed, two AXI lists missing
     - passed
   * - Run time
     - over 76 min on four cores
     - 55 min on eight cores

Note what drc covers. The deck ran on 250 of the die's 1,247 windows, as
sign-off draws them, and the 129,980 markers it found lie in 13 rules that
stock blocks break too, so none was judged. The router's own check of the
whole die found no violation, and a run of the deck's M6 to M9 rules over
the whole die was clean (runs/top-ir-mesh.rst).

What stays open is the lane's port budget on the top's side (``rec_valid``
setup 4.5 ps and ``scan_out`` hold 5.8 ps over), which flat timing reports
as a warning while its slack passes (runs/flat-budgets.rst). The third run closed it
(runs/top-signoff-3.rst).
