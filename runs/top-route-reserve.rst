Top: routing reserve
====================

The top's first route, with the lane's reserve of 25% of each layer's tracks
held back at global routing, ended with 530 gcell edges one track over that
reserve, none over the layer's real capacity. The tightest area, between the
strip and the lanes at (319, 144) um, reached 100% of what detailed routing
can fill. Detailed routing then closed with no violation.

Global routing that ends over its reserve is not a clean result, so the top
was routed again with smaller reserves. The placement is the same in both
reruns and differs a little from the first run's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Top, global route
     - 25% held back
     - 15% held back
     - 20% held back
   * - Edges over the reserve
     - 530, one track each
     - 10
     - 7
   * - Tightest area
     - 100%
     - 110%
     - 105%
   * - Share of the die over 100%
     - 0.0%
     - 0.3%
     - 0.1%
   * - Router violations
     - 0
     - 0
     - 0
   * - WNS at SS, extracted
     - +60.7 ps
     - +63.2 ps
     - +66.9 ps

The top keeps 20%. No reserve tried gives a route with no edge over it, and
the lane keeps its 25% with one edge one track over, so neither level has a
global route entirely within its reserve. The congestion sits where the strip's logic
meets the lanes' south edges, around x = 276 to 320 um, which a wider
channel under the lanes or a lower density there would relieve.
