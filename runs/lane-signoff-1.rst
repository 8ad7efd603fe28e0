Lane: first whole sign-off
==========================

The first whole run on the routed lane ended in FAIL. Timing, routing, grid,
placement, macros and equivalence all passed. Three things failed.

- The GDS held none of the cells. The merge filled each empty cell of the
  DEF from the kit's GDS and then pointed the instances at the filled cell,
  but the instances were changed on copies, so deleting the empty cells took
  every instance with them. Both decks then read a GDS of wires alone::

    fail gds/cells: 150002 cells differ between the GDS and the database: FILLER_0_10 (FILLER_ASAP7_75t_R) is not at its place in the GDS, ...
    fail rule/M1.A.1: 43245 of 'Min. area of M1 : 504nm2' at (43.66, 36.03) in pse_lane, ...
    fail rule/M2.S.2: 14 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' ...
    fail rule/M2.S.6: 38 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...

  The merge now changes the instances in their parent cell. A count of the
  instances of each master in the GDS against the DEF then agreed for all
  155 masters (150,006 instances).

- ``structure`` found ``test_mode`` unread. The lane's clock gates take
  ``scan_en`` on their test enable, and the lane has no reset synchronizer
  or AXI gate, so nothing in it reads the port. It is now listed under
  ``[[allow]]`` in ``signoff/pse_lane.toml`` with that reason.

- Fourteen rows of ``signoff/pending`` had nothing left under them and were
  removed.

The bench failed two tests (``commit`` seed 5, ``protocol`` seed 10) on the
RTL, on the synthesized and on the routed netlist alike: a page opened 97
and 61 cycles after a commit was taken still ran the old configuration.
That is a fault of the RTL or the testbench, not of the layout, and stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane sign-off
     - First run
     - Second run
   * - drc
     - 3 rules, 43,297 markers
     - see ``lane-signoff-2.rst``
   * - lvs
     - cells differ, not traced
     - PASS
   * - structure
     - ``test_mode`` unread
     - PASS
   * - Run time, peak memory of the main process
     - 24 min 51 s, 5.2 GB
     -

The run went through RTL that changed under it (``rtl/pse_ingest.sv`` was
committed during the run, which reran the lane's synthesis and layout). The
second run is on the layout built after that commit.
