Repeatable rebuilds
===================

One of four rebuilds of the lane in a loaded scratch build had placed
differently from the same files (runs/flat-budgets.rst). On this session's
main build the same happened once more: the lane's stages were rebuilt by
``make handoff`` through the lane's views, and the databases agreed up to
``3_scan.odb`` and differed from ``4_place.odb`` on, where global placement's
timing-driven pass reported another repair area (69.736 against
69.926 um2) in its first round.

Cause
-----

The view rules set ``VIEW_CORNER`` and ``TIMING_VIEW`` as target-specific
variables of each view file. Make hands a target's own variables to every
prerequisite that it rebuilds on the way, so when a view was the goal and
the lane was out of date, every lane stage ran with ``TIMING_VIEW = 1``.
The lane SDC then leaves out ``set_driving_cell``, which is right for a
view and wrong for synthesis and placement: the inputs were timed with
ideal drivers. Only builds that reached the lane through its views (the
top's flow, ``make handoff``, ``signoff-pse_top``) were affected, which is
why most rebuilds agreed. Neither load nor the thread count is involved.

A second hazard was found by reading the flow: the stage scripts wrote to
the checkout's own ``build/`` whatever ``BUILD`` make was given, so two
builds in one checkout with different ``BUILD`` folders would have shared
their databases.

Fix
---

- The view variables are ``private``, so they reach only the view runs.
- ``flow.mk`` exports ``FLOW_BUILD`` (the absolute ``BUILD``), and
  ``common.tcl`` and the top's ``setup.tcl`` take their folders from it.
- An experiment's ``FLOW_SDC`` counts among every stage's inputs, and the
  checks stage hashes ``5_stitch.odb``, the database that it reads.

Runs
----

Two clones of the repository built the lane side by side in their own build
folders, with other builds and busy loops on the remaining cores. Every
stage's database was compared by its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pair of rebuilds
     - Thread counts
     - Result
   * - Both direct, four busy loops
     - 4 and 4
     - every stage equal
   * - Both direct, four busy loops
     - 4 and 8
     - every stage equal
   * - Both direct, twelve busy loops
     - 8 and 8
     - every stage equal
   * - Both direct, ten busy loops and a third build
     - 2 and 6
     - every stage equal
   * - One direct, one through the views, before the fix
     - 4 and 4
     - differ from ``1_synth.v`` on
   * - One direct, one through the views, after the fix
     - 4 and 8
     - every stage equal

The two rebuilds that agree after the fix (at f7a2a76) give these sums (first twelve
digits), the same as the signed-off lane of 164d99d::

   1_synth.v        5831b68fe7ed
   2_floorplan.odb  71758210afc8
   3_scan.odb       8511bfd8c1c2
   4_place.odb      c49963d46ace
   5_stitch.odb     282b8ec0feb3
   6_repair.odb     b4bddea835c4
   7_clock.odb      05d8d5585947
   8_groute.odb     94bfaa73bba6
   9_route.odb      b50daed85512
   final.odb        7cb345ac3469
   final.def        cf78635c9d68

Not tried: rebuilds of the top in pairs. The top's stages read the same
rules and scripts.
