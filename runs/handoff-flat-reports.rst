Flat timing reports and pin order for the hand-off
==================================================

The flat reports and the pin order file of release 1.0 come from the
release run: ``make signoff SIGNOFF_FLAGS=--release`` and then ``make
handoff`` on a clean checkout of 661756c (runs/release-1.0.rst). Both levels
were built from that checkout, the lane to ``final.def`` ``cf78635c9d68``
and the top to ``3804e156059f``, the layouts signed off at bda5fbe.

All four flat runs and both skew runs passed, and every lane port keeps its
budget in all four copies. The overview that the target writes
(``build/handoff/flat/overview.rpt``) reads::

   run        verdict        WNS        TNS        WHS   hold TNS  checkout
   func_SS    passed       42.27       0.00      31.99       0.00  661756c
   func_FF    passed      218.11       0.00       9.12       0.00  661756c
   shift_SS   passed     3458.07       0.00      31.99       0.00  661756c
   shift_FF   passed     3723.64       0.00       9.12       0.00  661756c

   least lane port margin of each run (ps; lane, row, port)
   func_SS    setup     +82.5  u_lane2 rst_n rst_n
   func_SS    hold      +78.0  u_lane3 scan_out scan_out[3]
   func_FF    setup    +208.2  u_lane2 rst_n rst_n
   func_FF    hold      +32.5  u_lane2 fill_* fill_data[192]
   shift_SS   setup    +771.1  u_lane0 scan_en/test_mode/scan_in scan_in[1]
   shift_SS   hold      +78.0  u_lane3 scan_out scan_out[3]
   shift_FF   setup    +888.9  u_lane0 scan_en/test_mode/scan_in scan_in[1]
   shift_FF   hold      +32.5  u_lane2 fill_* fill_data[192]

   clock skew, func mode (ps)
   corner group      registers      min     mean      max   spread
   SS   all flops      36489    279.4    304.4    321.6     42.2
        PASS skew 42.2 ps within 100 ps, SS corner
   FF   all flops      36489    168.4    188.4    201.2     32.8
        PASS skew 32.8 ps within 100 ps, FF corner

   PASS every flat run and skew run passed

The worst setup end at SS is the top's own, from the result port's
``res_ready`` into the result buffer's prefetch count (+42.3 ps), and the
worst hold at FF is +9.1 ps. The least setup margin of a lane port is
``rst_n`` of ``u_lane2`` at SS, and the least hold margin a page word bit
of ``u_lane2`` at FF, where each station register stands right under its
lane's pins. The full table of lane port margins is in the constraints
note (Timing constraints, Margins in the four copies).

Against the reports first written for the hand-off, on a build that mixed
an older top with a newer lane:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Mixed build (bda5fbe checkout)
     - Release 1.0 (661756c)
   * - ``func`` SS setup WNS
     - +41.0 ps
     - +42.3 ps
   * - ``func`` FF hold
     - +10.3 ps
     - +9.1 ps
   * - Least budget margin, setup (SS)
     - +93.1 ps (``evt_skip``, ``u_lane0``)
     - +82.5 ps (``rst_n``, ``u_lane2``)
   * - Least budget margin, hold (FF)
     - +44.6 ps (``cfg_data[31]``, ``u_lane1``)
     - +32.5 ps (``fill_data[192]``, ``u_lane2``)
   * - Skew, SS and FF
     - 27.8 and 17.6 ps
     - 42.2 and 32.8 ps

The release layout's top was built with a mode per corner for the lane
budgets (runs/top-hold-per-corner.rst), which moved its placement and clock
tree. Its smaller hold margins at the lane ports are what the exact
slow-corner budgets allow.

The pin order file lists 534 signal pins, all on the south edge, on M5 and
M3 in turn::

   # Written by flow/handoff/pin_order.py from build/pse_top/final.def
   pg_valid S M5 1.980
   pg_data[255] S M3 205.605
   clk S M5 206.364
   res_data[127] S M3 420.993

In the release run ``make check-floorplan LEVEL=pse_top`` passed every
check on that file. When the check was added, its companion
``check-floorplan-pins-bad`` swapped ``clk`` and ``rst_n`` in a copy and
failed as it must::

   FAIL  hand-off pin order .../pins_swapped.txt: 534 pins west to east in the
   interface note's order; position 260 holds rst_n, wants clk

By hand, copies with ``rst_n`` left out, ``axi_clken`` moved to the west
edge, an extra pin, and ``clk`` given a position further east each failed
as well.

Not checked here: the flat runs read the flow's own extraction of each
level, not the SPEF that is handed over, which is sign-off's and holds less
capacitance (runs/handoff-sdc.rst).
