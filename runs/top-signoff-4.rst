Whole sign-off of bda5fbe
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of bda5fbe
with an empty build folder. It holds the frozen outlines, set from the
freeze instead of derived, and the top timed against the lane budgets with a
mode per corner (runs/top-hold-per-corner.rst). The limits now carry the
``die_area_um2`` goals.

Both levels gave SIGNOFF PASS, and the goals passed at both (lane
12,784 um2, top 119,230 um2). The lane rebuilt to the same ``final.def`` as
164d99d (``cf78635c9d68``), so its figures are unchanged. The top holds
4,646 hold buffers, as in the scratch rebuild.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - 164d99d
     - bda5fbe
   * - Setup, ``func`` SS
     - +52.0 ps
     - +49.2 ps
   * - Hold, ``func`` FF
     - +10.1 ps
     - +3.1 ps
   * - Hold, ``func`` SS
     - not recorded
     - +28.4 ps
   * - Shift, SS setup and FF hold
     - not recorded
     - +3.46 ns, +3.9 ps
   * - Static IR drop, worse rail
     - 0.96%
     - 0.96%
   * - Power, workload at TT
     - 202.4 mW
     - 202.8 mW
   * - Port skew at ``clk``
     - 11.1 ps
     - 12.5 ps
   * - Standard cell area
     - 4,994 um2
     - 4,831 um2
   * - drc markers judged, stock markers
     - 0, 131,963
     - 0, 134,312
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Hold at FF came down from +10.1 to +3.1 ps. The flow repairs hold with a
10 ps margin on its own extraction, so sign-off reads about 7 ps less than
the flow did on this path. That difference was not traced. The slack is
positive, and the flat run judges the same paths across both levels.

The project's own checks passed in the same run. Flat timing across both
levels gave +42.3 ps setup and +32.0 ps hold at SS, +9.1 ps hold at FF, and
+3.46 ns setup in shift mode. Every lane port of the four copies kept its
budget, least margin +82.5 ps setup (``rst_n``, ``u_lane2``, SS) and
+32.5 ps hold (``fill_data``, ``u_lane2``, FF). Skew across the hierarchy
was 42.2 ps at SS and 32.8 ps at FF, SLVT 0%. The whole make took 122
minutes beside other jobs.

Excerpts: runs/signoff/pse_lane.txt and runs/signoff/pse_top.txt. The
figures went to runs/signoff.csv with ``--record``.
