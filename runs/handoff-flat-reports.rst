Flat timing reports and pin order for the hand-off
==================================================

We ran ``make handoff-flat`` and ``make handoff-pins`` in the checkout of
bda5fbe, on the present build and without rebuilding either level. The lane
was routed at 09:50 and the top at 06:07 on 2026-12-24, as the reports'
``layout`` line gives. The top is therefore older than the lane, and its flow
read the views of an earlier lane layout. The flat runs time it with the
present lane, whose netlist differs from that earlier one.

All four flat runs and both skew runs passed, and every lane port keeps its
budget in all four copies. The six runs took 15 minutes on four threads
each, one after the other. The overview that the target writes
(``build/handoff/flat/overview.rpt``) reads::

   run        verdict        WNS        TNS        WHS   hold TNS  checkout
   func_SS    passed       41.03       0.00      27.15       0.00  bda5fbe
   func_FF    passed      243.19       0.00      10.34       0.00  bda5fbe
   shift_SS   passed     3512.16       0.00      27.15       0.00  bda5fbe
   shift_FF   passed     3736.19       0.00      10.34       0.00  bda5fbe

   least lane port margin of each run (ps; lane, row, port)
   func_SS    setup     +93.1  u_lane0 evt_* evt_skip
   func_FF    hold      +44.6  u_lane1 cfg_* cfg_data[31]

   SS   all flops      36489    293.3    307.2    321.1     27.8
        PASS skew 27.8 ps within 100 ps, SS corner
   FF   all flops      36489    182.4    192.2    200.1     17.6
        PASS skew 17.6 ps within 100 ps, FF corner

The worst setup end at SS lies inside every lane (``g_cursor[3]``
``check_bytes_q[0]`` to ``malformed_q``, +41.0 ps). The worst hold end at
FF is a scan input in the top's merge (``count_q[2][2]`` to the ``SI`` of
``count_q[2][1]``, +10.3 ps). The full table of lane port margins is in the
constraints note (Timing constraints, Margins in the four copies).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Budgets in the flow (13d6027)
     - Present build (bda5fbe checkout)
   * - ``func`` SS setup WNS
     - +47.0 ps
     - +41.0 ps
   * - ``func`` FF hold
     - +9.5 ps
     - +10.3 ps
   * - ``shift`` SS setup WNS, hold
     - +3.5 ns, +27.2 ps
     - +3.5 ns, +27.2 ps
   * - Least budget margin, setup (SS)
     - +92.3 ps (``evt_skip``, ``u_lane0``)
     - +93.1 ps (``evt_skip``, ``u_lane0``)
   * - Least budget margin, hold (FF)
     - +44.6 ps (``fill_seq``, ``u_lane2``)
     - +44.6 ps (``cfg_data[31]``, ``u_lane1``)
   * - Skew, SS and FF
     - 31.5 and 21.3 ps
     - 27.8 and 17.6 ps

The pin order file lists 534 signal pins, all on the south edge, on M5 and
M3 in turn::

   # Written by flow/handoff/pin_order.py from build/pse_top/final.def
   pg_valid S M5 1.980
   pg_data[255] S M3 205.605
   clk S M5 206.364
   res_data[127] S M3 420.993

``make check-floorplan LEVEL=pse_top`` passed with the new checks on that
file. Its companion ``check-floorplan-pins-bad`` swapped ``clk`` and
``rst_n`` in a copy and failed as it must::

   FAIL  hand-off pin order .../pins_swapped.txt: 534 pins west to east in the
   interface note's order; position 260 holds rst_n, wants clk

By hand, copies with ``rst_n`` left out, ``axi_clken`` moved to the west
edge, an extra pin, and ``clk`` given a position further east each failed
as well. ``flat-timing-bad`` (WNS -459.0 ps) and ``skew-bad`` (27.8 ps
against 1 ps) still fail with the runs' verdicts now kept in status files.

Left open:

- The layout is a mix of an older top and a newer lane, as noted above. The
  figures must be taken again once the top is rebuilt on the present lane.
- No whole sign-off ran on this build. The GDS of both levels are older than
  their routed databases.
