Lane: banks off the routing tracks
==================================

The first route of the lane reached detailed routing and stopped there. The
floorplan had placed the four ``fakeram_256x64`` banks at exact coordinates
(bank bottom at y = 90.300 um), and their M4 pins fell between M4 tracks. The
router found no access point on any of the 556 bank pins of either
orientation (R0 and MY), so not one net into a bank could be routed.

The floorplan now lets the macro placement snap each macro onto the tracks of
its pin layers. For the banks that moved them 36 nm up, past the core's north
edge, so each macro that ends outside the core is stepped back in by 10 nm
until it fits. The banks now stand at y = 90.288 um, one M4 track lower than
the snap, with their top edge 12 nm inside the core. The top's lanes and
SRAMs are placed by the same procedure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane
     - Exact placement
     - Snapped to tracks
   * - Bank bottom edge
     - 90.300 um
     - 90.288 um
   * - Bank pins without access
     - 556
     - 0
   * - Detailed route
     - stopped at the start
     - 0 violations

Global routing is blind to this fault: it passed with the banks off track,
and only detailed routing showed it. The tool's message is kept in
``tools/logs/routing.rst``.
