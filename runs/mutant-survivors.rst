Surviving mutants
=================

Both levels' benches meet the mutant bars (at least 26 of 30 over all
modules and 14 of 20 in control logic). The top's draw went from 27 and 15
to 28 and 17 when new protocol cases caught the cursor's last-header flag
(mutant 28), its buffer reference (90) and the distributor's lane choice
(97). The lane's draw went from 28 and 16 in the last whole run to 29 and 17
when two more protocol cases caught the walker's window buffer (mutant 27) and
a cursor's hold on a window (93). Lane mutants 13, 27, 91, 93, 103 and 106
were reproduced by hand on a copy of the RTL with the change in lane 0 alone.
The workload run now also times each lane with the input full and no refresh
pauses, which gives the figures quoted for mutants 13, 103 and 106.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Caught by, or why no port test can catch it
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
   * - lane 13
     - cursor 1's ``idle`` stuck at 0
     - Cursor 1 never takes a tuple, so lane 0 runs on three cursors, a size
       that the specification supports. Records and counts are unchanged.
       With the input full the lane ends a workload page every 547.1 cycles,
       inside the 576 that the specification asks for, against 512.0 with
       the change off, where the input sets the pace. It passes 576 only at
       20-byte tuples (606.2), for which the specification sets no lane rate.
   * - lane 16
     - a cursor's buffer reference inverted in cursor 0
     - Caught by the protocol run (case 16), already in the last whole run.
   * - lane 27
     - bit 0 of the walker's next state for buffer 1 inverted, except on a
       delivery
     - Caught by the protocol run (case 19, pages of line pointers alone).
       Buffer 1 then reads empty on every other cycle while its window is on
       its way. A window read held off by a fill into the other slot is
       granted as the fill ends, the next follows at once, and a third read
       goes into buffer 1 before the first has arrived. The walk then waits
       for a window it has already used, and the page-end record never
       comes.
   * - lane 91
     - cursor 1's field B byte count taken from a header past the tuple
     - That header makes the tuple malformed in the same step, and a
       malformed tuple gives no match record. The count feeds only field B's
       compare and is reloaded with the next tuple, so no output changes. The
       proof reached its limit of eight frames without a verdict.
   * - lane 93
     - entry 2 of cursor 1's step queue no longer keeps window buffer 0
     - Caught by the protocol run (case 18). Field A, header 0 and header 1
       read windows X, Y and X again, and header 2 needs a new one. With the
       change header 2's window replaces X while header 1 still waits behind
       header 0, and the records of page 171 differ from the model.
   * - lane 103, 106
     - rotating priority of the predicate's cursor select and of the bank
       arbiter made fixed
     - The same change as top 108. After the first idle cycle each grants
       the lowest requester first. No reader can be granted in two cycles
       running and a cursor's result waits for its next tuple, so every wait
       ends and records still retire in order. Lane 0 ends a page every
       512.0 cycles with the input full, with either change and without, and
       at 20-byte tuples 513.0 and 512.6 against 513.0.

The two new protocol cases lengthen the protocol run from 72 to 86 us of
simulated time, and the lane timing lengthens the workload run from 52 to
58 us. Under Verilator they take 5.7 s and 3.9 s, within the 20 s budget of
a run.

Checks for the rotating priorities and the cursors
--------------------------------------------------

We tried checkers bound into the design's units. Each round-robin arbiter
(the lane's bank arbiter, the predicate's cursor select and the merge) was
checked cycle by cycle against its rotation: a grant goes to the first
requester after the last winner, and priority stays put in a cycle that
grants nobody, so a requester that holds its request waits at most N - 1
granting cycles for N requesters. A second checker counted the tuples that
each cursor takes, and the workload run failed if a cursor of any lane took
none. On the netlists the units are flattened, the checkers were not bound,
and the log said so.

Built by hand on copies of the RTL with each mutant in, through the ten
runs of the bench:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Mutant
     - With the bound checkers
   * - top 108
     - caught in all ten runs by the rotation check of ``u_lane3``'s bank
       arbiter (grant 00001 for requests 01001 after requester 2)
   * - lane 106
     - caught in all ten runs, same check in ``u_lane0``
   * - lane 103
     - caught in nine of ten runs by the rotation check of ``u_lane0``'s
       cursor select
   * - lane 13
     - caught by the workload run: cursor 1 of lane 0 took no tuple
   * - top 101
     - still survives. No stimulus was found that gives cursor 2 of lane 2 a
       walk of one cycle: the walker gives each tuple to the lowest idle
       cursor, and walks without a field read end before a third cursor is
       needed.
   * - lane 91
     - still survives, all ten runs pass. Its proof was not decided, so the
       argument above rests on reasoning alone.

The checkers did not land. The sign-off command's design check fails a
bench that reaches inside the design (``bench/inside: 4 places where the
bench reaches inside the design``, one for each ``bind``), and in its own
mutant runs lane mutants 13, 103 and 106 still survived with the checkers
in the bench, since those runs do not bind them. A test that sign-off can
count has to see these mutants at the ports, and none has been found, so
top 101 and 108 and lane 13, 91, 103 and 106 stay survivors, within the
bars. The sign-off counts are those of the last whole run (top 28 and 17,
lane 29 and 17).

Review draw, seed 2
-------------------

The lane's mutant draw with ``--seed 2`` (before the new checks) caught 25
of 30 over all modules, one under the bar of 26, and met the control bar.
It is a listed miss, not yet answered by better tests (the draw is a review, not part of sign-off). Its survivors:

- 12: a cursor's ``finish`` on its last check stuck at 0 (cursor 2)
- 14: ``header_count`` bit 0 stuck at 1 in ``following_valid`` (cursor 3)
- 16: the victim choice inverted in ``recent_q`` (cursor 2)
- 17: ``sequence_end_q[8]`` stuck at 1 on a dispatch (cursor 3)
- 28: ``sequence_last_q`` stuck at 0 in ``following_valid`` (cursor 3)
- 97: ``!queue_bad_q[0]`` stuck at 1 in the walker's request (control)
- 100: reset of ``recent_q`` inverted (cursor 1, control)
- 107: ``!lookup_q.in_tuple`` stuck at 0 in ``lookup_push`` (cursor 1, control)

Six of the eight lie in the cursors. None has been analysed yet, and none
was run against the new checks. The top's draw with ``--seed 2`` was not
run.
