Both levels: third whole run of the top, with the lane budgets
==============================================================

After the top's flow was timed against the lane's port budgets
(runs/flat-budgets.rst), ``make signoff SIGNOFF_FLAGS=--record`` ran again on
a clean checkout with an empty build folder, at commit 164d99d. It ended with
exit status 0 after 92 minutes.

- Lane: SIGNOFF PASS, same layout as before (runs/signoff/pse_lane.txt).
- Top: SIGNOFF PASS, 29 checks passed (runs/signoff/pse_top.txt).
- Own checks: all pass, and flat timing now reports every lane port within
  its budget in all four copies, at both corners and in both modes.

The rebuild gave the same ``final.def`` at both levels as the build in
which the budgets were first tried in the flow, byte for byte.

The first attempt at this commit's parent stopped at the top's floorplan.
The budget script reads the lane's fast view, which a clean build had not
made by then, so the top's stages now list the script, the lane SDC and the
fast view among their inputs (164d99d).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Second run (bd9ebcd)
     - Third run (164d99d)
   * - Top setup, SS
     - +48.9 ps
     - +52.0 ps
   * - Top hold, FF (SS)
     - +8.4 ps (+23.2)
     - +10.1 ps (+26.6)
   * - Top clock arrival (SS), port skew
     - 305 ps, 14 ps
     - 315 ps, 11 ps
   * - IR drop, VDD and VSS
     - 0.90%, 0.96%
     - 0.90%, 0.96%
   * - Power, TT
     - 202.2 mW
     - 202.4 mW
   * - Top's own cell area
     - 4,692 um2
     - 4,994 um2
   * - drc markers judged (stock)
     - 0 (129,980)
     - 0 (131,963)
   * - Flat setup SS, hold FF
     - +43.3 ps, +7.8 ps
     - +47.0 ps, +9.5 ps
   * - Least lane budget margin, setup and hold
     - -4.5 ps, -5.8 ps
     - +92.3 ps, +44.6 ps
   * - Skew, SS and FF
     - 30.7 ps, 21.4 ps
     - 31.5 ps, 21.3 ps
   * - Top sign-off run time, eight cores
     - 55 min
     - 47 min

The extra cell area is mostly the 3,759 hold buffers that the budgets add
on the top's side of the lane ports. The deck again ran on 250 of the top's
1,247 windows, as sign-off draws them, with every marker in a rule that
stock blocks break too. ``signoff/pending`` is empty.
