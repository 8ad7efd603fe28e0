Lane: second whole sign-off
===========================

The second whole run, with ``--record``, is on the lane as rebuilt after
``rtl/pse_ingest.sv`` changed, with the GDS merge mended and ``test_mode``
listed. Every layout, timing and deck check passed: placement, macros, grid,
routing, lvs, drc, parasitics, corners, slack, clocks, electrical, power
and ir. The verdict was still FAIL, for two reasons.

- Rows of ``signoff/pending`` for ``bench``, ``coverage``, ``mutants``,
  ``record`` and four of ``gatesim`` had nothing left under them. The
  testbench and RTL committed since the first run pass these tests now. The
  rows are gone.
- One gate-level run fails, and only on the synthesized netlist::

    fail synth/test=reset,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL write of 00000000 to 070 answered SLVERR (at 13005.0 ns, test reset), after: [12975.0 ns] reset edge sweep 0

  The same test passes on the RTL and, from all four start states, on the
  routed netlist. It is listed in ``signoff/pending`` until the synthesized
  netlist is understood.

With the pending file as it now stands, that one item is the lane's only
miss, which makes the run OPEN. The run was not repeated to show it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane sign-off
     - First run
     - Second run
   * - Setup slack, SS
     - passed
     - +63.5 ps
   * - Hold slack, FF (TT, SS)
     - passed
     - +9.2 ps (+19.5, +32.1)
   * - Clock latency, skew, slew
     -
     - 171 ps, 23 ps, 25 ps
   * - drc markers judged (stock markers)
     - 43,297
     - 0 (16,156)
   * - lvs
     - not traced
     - PASS
   * - IR drop, power
     -
     - 0.33%, 34.5 mW
   * - Run time, peak memory of the main process
     - 24 min 51 s, 5.2 GB
     - 36 min 36 s, 5.2 GB

The deck ran on 36 of the lane's 140 windows of 10 um, as it does on every
block of this size, so about three quarters of the die went unchecked by
drc. The router's own check covers the whole die and found nothing.
