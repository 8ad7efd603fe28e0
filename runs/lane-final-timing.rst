Lane: first routed timing read without wires
============================================

The first complete route of the lane reported +94 ps at the slow corner,
far more than the clock stage had left. Its path summary showed no wire
delay on any of the 20 latest paths::

     slack levels  cells  wires wire_um  start -> end
      94.2     20    719      0    17.9  g_cursor[0].u_cursor.check_q[2]$_DFFE_PP_/QN -> g_cursor[0].u_cursor.lookup_q[1]$_DFFE_PP_/D

Extraction had written the parasitics into the database without handing
them to the timer, which then timed every net as a bare pin load. The final
stage now writes the extracted parasitics to ``spef/final.spef`` and reads
them back, and the lane's views do the same for each corner. The same run
also stopped once at fill, because only the RVT fillers were named. Both
flavours are named now.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane, slow corner, extracted
     - Parasitics not read
     - SPEF read
   * - WNS
     - +94.2 ps
     - +50.7 ps
   * - Wire delay on the latest path
     - 0 ps
     - 9 ps
   * - Latest path
     - ``g_cursor[0]``, 20 levels
     - ``g_cursor[3]``, 23 levels

The figure without parasitics was never used for a decision. Hold was not
read in the flow's report, which times the slow corner only, and was left to
sign-off.
