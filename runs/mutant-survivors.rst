Surviving mutants
=================

Both levels' benches meet the mutant bars (at least 26 of 30 over all
modules and 14 of 20 in control logic). The top's draw went from 27 and 15
to 28 and 17 when new protocol cases caught the cursor's last-header flag
(mutant 28), its buffer reference (90) and the distributor's lane choice
(97). The lane's draw stands at 27 and 17. Each remaining survivor was
reproduced by hand on a copy of the RTL where noted.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Why no port test catches it
   * - top 1
     - ``b_bytes_q[1]`` stuck at 1 in the cursor's fixed-field A step
     - Field B's own step always overwrites the count when B is read, and it
       is ignored when B's op is TRUE or FALSE. Only a malformed tuple keeps
       it, which gives no record. No output changes.
   * - top 29
     - ``evt_replay`` not reset
     - It could pulse only at the lane's first reset edge, when the counters
       are already in reset. It would show with a reset shorter than two
       cycles, and the specification requires 16.
   * - top 102
     - a cursor's ``lookup_valid_q`` not reset
     - The stale step is dropped at the second reset edge. Same two-cycle
       argument.
   * - top 101
     - ``walk_empty`` stuck in lane 2's cursor 2
     - It ends a walk only when neither field is read. Such walks take a
       cycle and the walker gives each tuple to the lowest idle cursor, so
       cursor 2 never takes one. A hand run with the change in every cursor
       is caught; in that one cursor every run passes.
   * - top 108
     - rotating priority of lane 3's bank arbiter made fixed
     - Records still retire in order. The workload reads 142.6 cycles a
       page with and without it, and 128.0 without refresh pauses, so the
       change stays inside what the specification allows. The cursor
       pipeline model checks the rotation (its fault C4).
   * - lane 13, 16, 27, 91, 93, 103, 106
     - cursor ``idle`` and buffer references, a walker buffer state, a
       cursor's field B count, both round-robin arbiters
     - Not yet analysed one by one. 103 and 106 are the same rotation
       change as top 108.
