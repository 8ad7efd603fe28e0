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
       is caught; in that one cursor every run passes. Proved below.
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
       compare and is reloaded with the next tuple, so no output changes.
       Sign-off's proof stopped at eight frames, and a deeper one decides it
       (below).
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
       arbiter (grant 00001 for requests 01001 after requester 2). With the
       rotation check switched off, the wait bound alone catches it in the
       protocol run (requester 4 waited 5 granting cycles, more than 4).
   * - lane 106
     - caught in all ten runs, same check in ``u_lane0``
   * - lane 103
     - caught in nine of ten runs by the rotation check of ``u_lane0``'s
       cursor select. The wait bound alone passed the protocol run, as it
       must: a cursor presents a result at most once in a walk of several
       cycles, so even fixed priority serves each one within three granting
       cycles.
   * - lane 13
     - caught by the workload run: cursor 1 of lane 0 took no tuple
   * - top 101
     - still survives, and no port test can catch it (proof below)
   * - lane 91
     - still survives, all ten runs pass, and it changes no output (proof
       below)

The checkers did not land. The sign-off command's design check fails a
bench that reaches inside the design (``bench/inside: 4 places where the
bench reaches inside the design``, one for each ``bind``), and its mutant
runs simulate a flattened netlist in which the units and their names are
gone, so lane mutants 13, 103 and 106 still survived there with the
checkers in the bench. A test that sign-off can count has to see these
mutants at the ports, and none has been found, so top 101 and 108 and lane
13, 91, 103 and 106 stay survivors, within the bars.

Proofs
------

Each proof is a model check (PDR) of the RTL with the flip-flops starting
at zero, as sign-off's own proofs do. The clock gate of each window buffer
is modelled as a load enable on ``clk``.

- Lane 91. Cursor 1 and the predicate, unchanged and with the change, run
  side by side from the same inputs, and the other three cursors' requests
  to the predicate are free inputs. Every signal that leaves the pair for
  the rest of the lane (``idle``, the window request, the predicate's grant
  and every ``done_`` output) is equal in every cycle. PDR passes in
  20 minutes. The same change on field A's byte count, which reaches
  ``done_value``, fails the check at step 8.
- Top 101. Four unchanged cursors under a configuration in which neither
  field is read, behind the walker's rule (a tuple to the lowest idle
  cursor, at most one a cycle) and the predicate's rotating select, with
  tuple arrivals, grants and deliveries free. Cursor 2 and cursor 3 are
  never given a tuple, so the stuck ``walk_empty`` of cursor 2 never acts.
  PDR passes in under a minute. With the predicate allowed to hold off a
  result, the same check fails at step 4, so the proof depends on the
  select granting every cycle, as the RTL does.
- Top 100 and lane 17 (review draw, seed 2). One unchanged cursor, given a
  tuple only while idle and with its configuration steady while it is busy,
  as the walker and the commit guarantee. A valid fixed step never stays in
  the sequence register for a cycle, so neither change reaches a step that
  is used: a valid held step is a header, whose kind bit 0 is already 0 and
  which does not read ``sequence_end_q``, and an invalid one is reloaded at
  the next dispatch. PDR passes in under a minute. Without the idle
  condition the check fails at step 3.

Sign-off draws after the change
-------------------------------

The bench keeps the single verdict and gains a reset in test mode at the
end of the reset run (next section). Both levels' draws were run again:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - Before
     - After
   * - top, all modules
     - 28 of 30
     - 28 of 30
   * - top, control
     - 17 of 20
     - 17 of 20
   * - lane, all modules
     - 29 of 30
     - 29 of 30
   * - lane, control
     - 17 of 20
     - 17 of 20

The survivors are the same: top 1, 29, 101, 102 and 108, and lane 13, 91,
103 and 106.

Review draw, seed 2
-------------------

We drew both levels again with ``--seed 2``, before and after the change
to the bench, and the lane once more after protocol case 20 (below):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Draw
     - Before
     - After
     - With case 20
   * - top, all modules
     - 27 of 30
     - 28 of 30
     - 28 of 30
   * - top, control
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - lane, all modules
     - 25 of 30
     - 25 of 30
     - 25 of 30
   * - lane, control
     - 17 of 20
     - 17 of 20
     - 18 of 20

The last column comes from the review runs of release 1.0 at 661756c
(runs/release-1.0.rst): whole runs of both levels with ``--release --seed
2``. At the lane mutants was the only failing check, and the top passed. The top's survivors are the same four as before (top 0, 12,
100 and 107).

The lane's draw stays one under the bar of 26 over all modules. Case 20
catches lane mutant 97, which belongs to the control draw, so only the
control count rises. The five survivors over all modules (lane 12, 14, 16,
17 and 28) are all in the cursors and are unchanged. It is a review draw and
not part of sign-off, and it is listed here as a miss. The cursor rate run
later brought it to 26 (Cursor-limited page time, below). The top's draw
also set aside 19 mutants by sign-off's rule for RAM pins and scan mode, and
proved one equivalent.

Top mutant 20 (``reset_n_in`` stuck at 1 in the core reset synchronizer's
test-mode bypass) led to a new step at the end of the reset run. With
``test_mode`` high the synchronizer is bypassed, so the core must be in
reset at the first ``clk`` edge after ``rst_n`` falls, where the
synchronized reset leaves it running for two edges. The step checks that
``pg_ready`` has fallen at that edge, then lowers ``test_mode`` with
``rst_n`` still low and finishes as a normal reset with a commit and two
pages. With the change ``pg_ready`` stays high and the reset run fails:

::

   ERROR pg_ready is still high at the first edge after rst_n fell in test mode, test reset (at 15963.8 ns)

Lane mutant 97 (``!queue_bad_q[0]`` stuck at 1 in the walker's
``request_valid``) led to protocol case 20. With the change the walker asks
for the header window of a framing-error page. The read does no harm unless
a fill holds it off until the lane's next page waits for its header, and
then it arrives first and brings the header of the slot named last in the
walker's queue. The case sends a framing-error page and a good page to lane
0 back to back while slow pages hold both slots of lanes 1 to 3. Lane 0
first walks 60 predicted tuples with a one-tuple page queued behind them,
and a framing-error page takes the slot freed after that walk. The last two
page ends then leave in consecutive cycles, so the pair goes out at once
and the good page's fill starts two cycles after the framing-error word.
The framing-error page lands in the slot of the one-tuple page, and with
the change the good page is walked with that page's header of one line
pointer. The mutant run of the seed-2 draw fails the protocol run:

::

   record 0: received end seq 228 lane 0 status 0 tuples 1 matched 0 skipped 0 bad 0 replays 1 malformed 1
   record 0: expected end seq 228 lane 0 status 0 tuples 14 matched 0 skipped 0 bad 0 replays 5 malformed 2
   ERROR records of page 228 differ from the model, test protocol (at 88360.5 ns)

The same change made by hand in lane 0 alone on a copy of the RTL fails the
protocol run with these lines, and the other nine runs pass. It also fails
the protocol run with seeds 11, 12 and 13. With the RTL unchanged all ten
runs pass. The case lengthens the protocol run from 86 to 93 us of simulated
time, 6.7 s under Verilator in sign-off's bench check, where the ten runs
take 20.5 s together, within the 40 s budget. The default draw stays at 29
of 30 and 17 of 20, with the same survivors (lane 13, 91, 103 and 106).

The other mutants that survived the seed-2 draw, top first:

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Caught by, or why it survives
   * - top 0
     - ``data_end[16:12] != 0`` stuck at 0 in lane 2 cursor 3's replay
       place
     - A replay step whose place passes byte 4,095 keeps the low bits of the
       sum instead of 4,096. The step is outside the tuple either way, its
       check finds it so and ends the walk as malformed, and its place is
       never used again. A proof of the cursor with and without the change
       ran for an hour without a verdict, so this rests on reasoning.
   * - top 12
     - ``|grant`` stuck at 1 in lane 2's cursor select rotation
     - Priority returns to cursor 0 after every cycle without a result, the
       same kind of change as top 108. Only timing inside the lane moves,
       and the bound rotation check caught it in nine of ten hand runs.
   * - top 100
     - lane 2 cursor 2's ``sequence_kind_q[0]`` cleared while the step
       waits in the sequence register
     - Only a fixed field B step would change, into field A. A fixed step
       never waits there: the first step of a tuple moves on in the cycle
       after the dispatch, because the cursor was idle, and field B follows
       field A in the cycle that field A leaves the lookup, which it always
       does at once on a new tuple. Proved (see Proofs).
   * - top 107
     - lane 2 cursor 0's ``request_valid`` stuck at 1
     - Cursor 0 never reads idle, so lane 2 runs on three cursors, like lane
       mutant 13, and its window reads go to a buffer that no step uses.
       The bound cursor-use check caught it in the workload run.
   * - lane 12
     - cursor 2's end of walk on its last check stuck at 0
     - The walk then ends through ``walk_empty`` once the cursor's pipeline
       is empty, at least a cycle later, with the fields and flags that the
       last check wrote. Steps still queued behind a header past the tuple
       lie past the tuple too and read nothing. Caught by the cursor rate
       run (below).
   * - lane 14, 28
     - cursor 3 goes on past its last step (``header_count`` read as odd
       after a fixed field, or ``sequence_last_q`` read as 0)
     - The last step still carries its flag and ends the walk, and the end
       flushes the extra step. A window read that the extra step started is
       cancelled, or, if granted, arrives while the cursor waits for it.
       Timing only.
   * - lane 16, 100
     - cursor 2's choice of the window to keep inverted, and cursor 1's
       ``recent_q`` held in reset while running
     - Both change only which of two evictable buffers is replaced, and a
       buffer that a queued step uses is never evictable. Timing only.
   * - lane 17
     - cursor 3's ``sequence_end_q[8]`` set while the step waits in the
       sequence register
     - The bit enters only the in-tuple test of a fixed step, and a fixed
       step never waits there (top 100). Proved (see Proofs).
   * - lane 107
     - cursor 1's step outside the tuple waits for a free buffer before it
       enters the queue
     - It reads nothing either way, and buffers free as their windows
       arrive. Timing only.
   * - lane 97
     - the walker asks for the header window of a framing-error page
     - Caught by the protocol run (case 20, above). Alone, a framing-error
       page is closed without a look at the window, and the read lands in
       buffer 0 while the walker is idle. Only a fill that holds the read
       off until the next page waits for its header makes it show.

"Timing only" means that records, counts and their order are unchanged,
and that the change moves only timing inside a lane that the specification
leaves open (cursor service, the bank arbiter's order, the cursors' window
reuse), so no port test can fail on it without a figure that the
specification does not set. The workload's lane rate and page rate hold
with each of them.

Cursor-limited page time
------------------------

Lane mutants 12, 14, 16 and 28 change only how fast a cursor works, and every
earlier run paced the lanes by their input. The specification now gives the
cursor's and the walker's schedule (Lane memory and reads, Cursor schedule)
and derives from it the page time of a lane whose cursors are the limit
(Throughput, Cursor-limited page time). Pages of 814 one-byte tuples, with
field A a 1-byte fixed field and field B not read, keep four cursors busy at 9
cycles a tuple. With the fill, the restart after it and the walker's turn
between pages counted in full, a lane needs 1,973.5 cycles a page, and a cycle
for each of the 102 line-pointer windows sets the limit at 2,075.5.

The new bench run ``+test=cursor_rate +seed=11`` sends 32 such pages with the
input full and holds every lane to that limit, measured between its page-end
records. A lane needs almost four times the 512 cycles in which the input
brings it a page, so both of its slots stay full. Both design descriptions
list the run. On the unchanged RTL it passes in Verilator and in the second
simulator with the same figures:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Lane
     - Pages measured
     - Cycles a page
   * - 0
     - 6
     - 1,966.2
   * - 1
     - 6
     - 1,964.6
   * - 2
     - 6
     - 1,964.8
   * - 3
     - 5
     - 1,964.8

The run takes 18 us of simulated time and 1.5 s under Verilator. The eleven
runs take 26.9 s together, within the bench's budget of 40 s. Sign-off's lock,
design and bench checks pass at both levels.

Lane mutant 12 made by hand in cursor 2 of lane 0 alone, on a copy of the RTL,
fails the run:

::

   lane 0: 5 pages, 2090.8 cycles a page
   ERROR lane 0 took 2090.8 cycles a page, more than 2075.5, test cursor_rate (at 18585.0 ns)

Sign-off's mutant run has the change in all four lanes, and each takes 2,090.2
to 2,091.0 cycles a page. The slower cursor costs more than its own share,
which would be about 47 cycles a page. It now goes idle in the same cycle as
cursor 3, and the walker hands out one tuple a cycle to the lower-numbered
cursor, so cursor 3 waits a cycle as well. The default draw's lane mutant 13
(cursor 1 never idle) is caught by the same run at 2,572.0 cycles a page in
lane 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane draw
     - Before
     - After
   * - seed 2, all modules
     - 25 of 30
     - 26 of 30
   * - seed 2, control
     - 18 of 20
     - 18 of 20
   * - default, all modules
     - 29 of 30
     - 30 of 30
   * - default, control
     - 17 of 20
     - 17 of 20

The seed-2 draw now meets the bar of 26. Its survivors are lane 14, 16, 17
and 28, and 100 and 107 in control logic. Lane 17 changes no output (see
Proofs), and 16, 100 and 107 are unchanged in kind (table above). A tuple of
the run needs one window and starts with both window buffers empty, so there
is no window to keep. Lanes 14 and 28 add a step after the last one. Mutant 14
does so only after a fixed field B and 28 only after a header, and the run
reads neither. The extra step reads a window only when it lies in the tuple
and outside the windows already held. Its request normally follows the walk's
last read by two cycles, so the window arrives by the cycle in which the
cursor goes idle anyway, unless the arbiter holds it off. With the shortest
tuples of a schema that reads headers, the header after the last lies past
the tuple and reads nothing. The default draw keeps lane 91, 103 and 106 in
control logic. Mutants 103 and 106 change only the order of grants when
requests meet. In the cursor rate run the readers meet at the end of each
fill, where every order restarts the four cursors in four consecutive
cycles, and the predicate evaluator takes the cursors' results in different
cycles. The run passes with either change. The top's draws were not run again.

Two-window page time
--------------------

The seed-3 review draw of the lane left two cursor mutants in control logic
that change only the window buffers. Mutant 90 inverts the state test of one
buffer in cursor 0's ``evictable``, so that buffer is never reserved and
cursor 0 works with one window buffer. Mutant 92 inverts the condition under
which cursor 3 updates ``recent_q``, and so changes which buffer a miss
replaces, as seed-2 lane mutants 16 and 100 do. Every tuple of the cursor rate
run needs one window, so none of them shows there.

The specification now gives the schedule of a tuple whose steps lie in two
windows (Lane memory and reads, Cursor schedule) and derives from it the page
time of a lane whose cursors read two windows a tuple (Throughput, Two-window
page time). Field A is byte 0 of the tuple and field B byte 32. Only 110 such
tuples fit side by side, so the page for the figure holds 808 tuples of 33
bytes, each starting one byte after the one before. In the slowest order the
cursors can settle in, every second read waits two cycles and four cursors
take four tuples every 13 cycles. With the fill, the restart and the walker's
turn counted in full a lane needs 2,768 cycles a page, and a cycle for each of
the 101 line-pointer windows sets the limit at 2,869.

The new bench run ``+test=two_window +seed=12`` sends 32 such pages with the
input full and holds every lane to 2,869 cycles a page. Both design
descriptions list it. On the unchanged RTL it passes in Verilator and in the
second simulator with the same figures:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Lane
     - Pages measured
     - Cycles a page
   * - 0
     - 6
     - 2,692.8
   * - 1
     - 5
     - 2,753.0
   * - 2
     - 5
     - 2,772.2
   * - 3
     - 5
     - 2,778.0

The figure assumes the slowest order of the cursors, four tuples every 13
cycles, and the lanes do not keep to it. A probe of lane 0 on a copy of the
RTL showed one page in that order and one in the 12-cycle order, lengthened to
13 by each line-pointer read. The run takes 25 us of simulated time and 2.5 s
under Verilator in sign-off's bench check of the lane, where the twelve runs
take 26.9 s together (22.0 s at the top), within the budget of 40 s.
Sign-off's lock, design and bench checks pass at both levels.

Each mutant was made by hand in lane 0 alone, on copies of the RTL, and the
new run was repeated on each:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutant in lane 0
     - Lane 0, cycles a page
     - Run
   * - none
     - 2,692.8
     - passes
   * - 90 in cursor 0, buffer 0
     - 2,839.2
     - passes
   * - 90 in cursor 0, buffer 1
     - 2,839.2
     - passes
   * - 92 in cursor 3
     - 2,692.8
     - passes
   * - seed-2 16 in cursor 2
     - 2,692.8
     - passes
   * - seed-2 100 in cursor 1
     - 2,692.8
     - passes
   * - 13 in cursor 1
     - 3,431.0
     - fails

No mutant of the four is caught. Mutant 90 slows lane 0 by 146 cycles a page,
but the limit lies 176 cycles above the unchanged lane 0. With one buffer
cursor 0 asks for field B's window only after field A's has arrived and gone
to its check, so it needs 15 cycles for a tuple instead of 11. The three other
cursors take the tuples it leaves. The figure counts a cycle for every
line-pointer window and the restart and the turn in full, and the lanes are
often in the faster 12-cycle order. Whichever buffer carries the change, the
figures are the same. The limit stays as derived.

Mutants 92, 16 and 100 leave every figure unchanged. They act only when a
miss finds both buffers evictable. A cursor empties both buffers when it
takes a tuple, so a tuple's first miss finds two empty buffers, which are
alike, and its second miss finds the first buffer still held by field A's
queued step. The choice needs a third window that misses after the steps of
the first two have left the queue, for example on the replay path, where the
queue is flushed before each step.

The run fails on a bad input. Lane mutant 13 of the default draw (cursor 1
never idle) made by hand in lane 0 gives:

::

   lane 0: 4 pages, 3431.0 cycles a page
   ERROR lane 0 took 3431.0 cycles a page, more than 2869.0, test two_window (at 25139.0 ns)

Sign-off's mutant check of the lane with the new run in the bench:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane draw
     - Before
     - After
   * - seed 3, all modules
     - 27 of 30
     - 27 of 30
   * - seed 3, control
     - 17 of 20
     - 17 of 20
   * - default, all modules
     - 30 of 30
     - 30 of 30
   * - default, control
     - 17 of 20
     - 17 of 20

The seed-3 draw keeps lane 1, 3 and 21, and 90, 92 and 99 in control logic,
and the default draw keeps 91, 103 and 106 in control logic. In the default
draw sign-off now lists the new run as the one that caught mutant 13. The
top's draws were not run again.

Review draws, seed 3
--------------------

The review runs of release 1.1 drew both levels with ``--seed 3`` on the
release checkout (runs/release-1.1.rst). The lane's draw caught 27 of 30
over all modules and 17 of 20 in control logic, the top's 27 of 30 and 19 of
20, all above the bars of 26 and 14. Each set aside one mutant by sign-off's
rule for RAM pins (lane 11, a bank row register, and top 12, lane 3's bank
enable in reset) and drew another in its place.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Caught by, or why it survives
   * - lane 1
     - bit 1 of the predicate's cursor-select rotation inverted as it is
       stored
     - After a grant to cursor 0, cursor 1 loses its turn to cursors 2 and
       3, and after cursor 1 or 3 it keeps or gains one. A cursor offers a
       result at most once a walk, so every result is still taken within
       three granting cycles. Only the order of results that meet changes,
       the kind of change of lane 103. Timing only.
   * - lane 3
     - the clock of configuration word 6's clock gate (high word of
       ``constant_b``) inverted
     - The gate then passes the falling edge, so the word is loaded half a
       cycle early from the same registered data, which holds for the whole
       cycle. Configuration words arrive only while the lane is empty, and
       nothing reads the word in that half cycle, so every output of a
       simulation without delays changes at the same edge. In silicon the
       change would make a half-cycle path, which is a matter for timing
       analysis. No port test can show it.
   * - lane 21
     - bit 4 of the bank arbiter's rotation stuck at 0
     - Reader 4 (cursor 3) never counts as following the last winner, so it
       is granted only when no reader after the last winner asks. A cursor
       asks at most once a step and holds its tuple while it waits, and the
       other readers stop asking once their cursors are idle, so every wait
       ends. Grants change order only where reads meet, the kind of change
       of lane 106. Timing only.
   * - lane 90
     - the test for an empty or full buffer inverted in cursor 0's
       ``evictable``, for one of its two window buffers
     - That buffer is never reserved, and cursor 0 works with one window
       buffer. Every walk ends with the same fields. The two-window run
       (above) sees lane 0 slow from 2,692.8 to 2,839.2 cycles a page with
       the change made by hand, inside its limit of 2,869. Timing only.
   * - lane 92
     - the condition of cursor 3's ``recent_q`` update inverted
     - It changes only which of two evictable buffers a miss replaces, as
       lane 16 and 100 do (above). Timing only.
   * - lane 99
     - ``op != TRUE`` dropped from cursor 0's ``field_b_variable``
     - Cursor 0 then takes field B's header as a field header when field B
       is a variable field with op TRUE. Such a field is not read, so the
       commit sets the header count from field A alone (``K`` + 1), and
       field B's header is walked only when its index is at most field A's.
       At field A's index the check is field A's own. Below it the field's
       data ends where the next header starts, and that header must lie in
       the tuple, so the data fits whenever the tuple is otherwise well
       formed. The byte count that it writes feeds only field B's compare,
       which op TRUE ignores. No output changes. This rests on reasoning,
       not on a proof.
   * - top 4
     - bit 40 of field B's value lost on lane 0's cursor 2 in the
       predicate's select
     - Caught by the boundary run since group 2 (below).
   * - top 11
     - the ingest buffer's ``read_started_q`` stuck at 1
     - The page bus data register then loads on every cycle rather than
       only after a read. The lanes take it only with ``bus_valid``, which
       the distributor's own read pipeline sets, so no output changes. Only
       the register's activity rises.
   * - top 29
     - lane 1 cursor 3's ``recent_q`` always set to buffer 1 on an update
     - Which buffer a miss replaces, as lane 92. Timing only.
   * - top 107
     - lane 3 cursor 3's first step not marked last when field A is fixed
       and field B is not read
     - The walk then ends through ``walk_empty`` a cycle or more later, the
       change of seed-2 lane 12. The cursor rate run caught that one in
       every lane's cursor 2. Here only lane 3's cursor 3 changes, which
       takes a tuple only while the other three are busy, and lane 3 stays
       inside the limit. Timing only.

Top mutant 4 led to group 2 of the boundary run. Field A and field B are
8-byte fixed fields, each compared EQ with all ones. For every bit a page
holds a tuple in which both values are all ones and two in which that bit
alone is cleared in one field, so a bit that is lost or stuck on the way
from a cursor to the compare changes a record. Pages 1 to 3 start with one to
three more matching tuples, which moves each kind of tuple onto other
cursors, and each page is sent four times. The same change made by hand in
lane 0 alone on a copy of the RTL fails the boundary run:

::

   record 6: received match seq 46 lane 0 lp 24 off 3696 replay 0 value ffffffffffffffff
   record 6: expected match seq 46 lane 0 lp 18 off 3792 replay 0 value ffffffffffffffff
   ERROR records of page 46 differ from the model, test boundary (at 10184.5 ns)

Both levels were drawn again with the two bench changes, with ``--only
mutants`` on the release layout's netlists:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Review run
     - With both changes
   * - top, seed 3, all modules
     - 27 of 30
     - 28 of 30
   * - top, seed 3, control
     - 19 of 20
     - 19 of 20
   * - lane, seed 3, all modules
     - 27 of 30
     - 27 of 30
   * - lane, seed 3, control
     - 17 of 20
     - 17 of 20
   * - top, default, all modules
     - 28 of 30
     - 28 of 30
   * - top, default, control
     - 17 of 20
     - 17 of 20
   * - lane, default, all modules
     - 30 of 30
     - 30 of 30
   * - lane, default, control
     - 17 of 20
     - 17 of 20

The top's seed-3 draw keeps 11 and 29, and 107 in control logic. The lane's
keeps 1, 3 and 21, and 90, 92 and 99 in control logic. The default draws keep
their survivors (top 1, 29, 101, 102 and 108, lane 91, 103 and 106). All
twelve bench runs pass in both simulators.

Release 1.2 record run
----------------------

The record run of 44ec973, with the result packer's reorder entries on clock
gates, drew the same default mutants at both levels and caught the same
number: top 28 of 30 and 17 of 20, lane 30 of 30 and 17 of 20. The
survivors are those of 1.1 (top 1, 29, 101, 102 and 108, lane 91, 103 and
106), and the arguments above stand. Top 29, the reset of ``evt_replay``,
now sits at line 232 of ``rtl/pse_result_packer.sv``, which the gates moved.

Review draws, seed 4
--------------------

The review runs of release 1.2 drew both levels with ``--seed 4`` on the
release checkout (runs/release-1.2.rst). The lane's draw caught 26 of 30
over all modules and 19 of 20 in control logic, the top's 28 of 30 and 19
of 20, against bars of 26 and 14. Sign-off set aside one mutant at each
level by its rule for RAM pins (lane 7, a bit of a bank row register, and
top 19, an address pin of a bank in lane 3) and drew another in its place,
and proved three top mutants equivalent (21, 30 and 90).

We ran each survivor again with sign-off's own mutant build (its
``+signoff_mutant`` switch) through the rate runs, and on copies of the
bench and the RTL with probes or a single change. The copies stay outside
the project, because the bench is locked for this release.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Mutant
     - Change
     - Why it survives
   * - lane 4
     - field B's op read as 5 where the compare tests for 4 (less or
       equal)
     - Field B's less-or-equal compare always fails. No run of the bench
       compares field B that way: random configurations draw each field's
       op from 1 to 6, and a probe that lists every page's ops found op 4
       on field B in none of the 12 runs. With field B forced to op 4 in a
       copy of the bench, the random run with seed 8 fails on its first
       page with the change and passes without it. A miss of the bench
       (below).
   * - lane 18
     - cursor 0's step outside the tuple waits for a free buffer before it
       enters the queue
     - The change of seed-2 lane 107 in another cursor. It reads nothing
       either way. The workload, cursor rate and two-window runs give the
       same figures with and without it. Timing only.
   * - lane 22
     - cursor 3's field B step not marked last when both fields are fixed
     - With both fields fixed no header is read (``K + 1`` is 0), so the
       step after field B is invalid and the walk ends through
       ``walk_empty`` once the cursor's pipeline is empty, as seed-2 lane
       12. Records are unchanged in all 12 runs. The two-window run is the
       only timed one with both fields fixed, and its lanes end a page every
       2,553.6 to 2,678.8 cycles against 2,692.8 to 2,778.0 without the
       change, inside the limit of 2,869. Why the lanes come out faster was
       not traced.
   * - lane 26
     - bit 9 of slot 0's skipped count in the result packer also loaded
       when slot 1's page-end entry is allocated
     - Slot 0's page-end record then carries bit 9 of slot 1's count. That
       needs a slot-0 page-end record that is still waiting when the walker
       has finished the page in slot 1, and counts that differ in bit 9
       (512 or more skipped line pointers on one side). The boundary and
       protocol runs have pages with up to 763 skipped pointers, but their
       records leave before the next walk ends. A copy of the bench catches
       it (below). A miss of the bench.
   * - lane 98
     - cursor 3's ``sequence_end_q`` loaded in every cycle
     - It differs from the RTL only while the step in the sequence register
       neither moves on nor is replaced. The bits enter only the in-tuple
       test of a fixed step, and a valid fixed step never waits there,
       which the proof for seed-2 lane 17 and top 100 shows (Proofs). No
       new proof was run for this change. The rate runs give the same
       figures.
   * - top 25
     - bit 11 of lane 3 cursor 1's step address read as 1 in its window hit
       test
     - A step in the lower 2 KB of the page misses a buffer that holds its
       window and reads the window again, which costs only time (the rate
       runs move by less than a cycle a page). A wrong hit needs a buffer
       that holds the window 2,048 bytes above the step, from the same
       tuple, and only a replay walks back down a tuple. A probe in every
       cursor found that case in none of the 12 runs, whose random tuples
       are at most 600 bytes long. A miss of the bench.
   * - top 29
     - the test for an empty or full buffer inverted in lane 1 cursor 2's
       ``evictable``, for one of its two buffers
     - That buffer is never reserved, as seed-3 lane 90. The two-window
       run's lane 1 ends a page every 2,761.5 cycles against 2,753.0,
       inside 2,869. Timing only.
   * - top 105
     - lane 3 cursor 1 may evict a buffer whose window is still on its way
     - It acts only on a miss after a flush has left a granted read
       without a step, and the miss then takes the buffer used less
       recently, which is the other one unless that one also waits for a
       window. A probe found the first case 8 times in the 12 runs, in
       other cursors, each time with the other buffer free. With the same
       change made by hand in both buffers of every cursor, all 12 runs
       pass and no miss takes a buffer whose window is on its way. If one
       did, the late window would mark the buffer full with the old data.
       A miss of the bench.

The copy of the bench for lane 26 sends 24 workload pages, then pages of
10 and of 600 unused line pointers with three tuples each, alternating on
every lane, with ``res_ready`` high in 1% of cycles. The result buffer
fills, each lane waits for credit, and a page-end record stays in the lane
while the next page is walked. With the change in sign-off's build:

::

   record 1: received end seq 46 lane 0 status 0 tuples 3 matched 1 skipped 88 bad 0 replays 0 malformed 0
   record 1: expected end seq 46 lane 0 status 0 tuples 3 matched 1 skipped 600 bad 0 replays 0 malformed 0
   ERROR records of page 46 differ from the model, test skipmix (at 100027.5 ns)

Without the change the same run passes. For lane 4, the copy with field B
at op 4 gives:

::

   record 0: received end seq 0 lane 0 status 0 tuples 56 matched 0 skipped 12 bad 2 replays 0 malformed 0
   record 0: expected match seq 0 lane 0 lp 4 off 3756 replay 0 value 0000000023000001
   ERROR records of page 0 differ from the model, test random (at 1809.5 ns)

The seed-4 draws thus show four places the bench does not reach. They
stay open until the bench may change again:

- no run compares field B with less-or-equal (lane 4);
- no page-end record waits in a lane through the walk of the next page
  with a skipped count that differs in bit 9 (lane 26);
- no tuple is long enough for a replay to come back 2 KB below a window
  that a buffer still holds (top 25);
- no miss after a flush finds both buffers waiting for windows (top 105).

The first two fail with the cases above. The other two need directed pages
that have not been written.

Directed cases for the seed-4 gaps
----------------------------------

The bench now reaches the four places that the seed-4 draws left open. Sign-off
allows a bench twelve runs and it has twelve, so each case is played at the end
of the run whose subject it shares, after that run's own pages and before its
counter check. Each case page goes out four times in a row, which reaches every
lane.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Mutant
     - Case
   * - boundary
     - lane 4
     - Field B alone decides the match by less-or-equal, unsigned on eight
       bytes and then signed on two. A page holds values below, at and above
       the constant and both ends of the range, four times over.
   * - protocol
     - lane 26
     - Each lane takes a page of 600 unused line pointers in slot 0 and one of
       10 in slot 1, each ending in one replayed tuple of the slow case
       configuration.
   * - replay
     - top 25
     - Tuples of 2,080 bytes whose header 0 disagrees, so that the replay
       reads header 1 at byte 14 while the window of its predicted place, byte
       2,062, is asked for or held. Four pages of 64 pointers put the tuple at
       four alignments.
   * - replay
     - top 105
     - Tuples of 90 bytes whose predicted headers take two windows and whose
       replay misses both right after the flush. Two pages of 100 pointers to
       five tuples, one for each place of header 0 in its 8-byte word.

The page-end case depends on the order of the two pages. The distributor gives
an empty lane's first page slot 0, so the page of 600 lands there. The walker
hands out its replayed tuple at line pointer 600 and closes the page. A probe
of each lane's result packer shows the page end of slot 1 allocated 23 cycles
later, while the replay of eight headers a window apart holds the page end of
slot 0 in the reorder buffer until 56 cycles after its allocation, in all four
lanes. The two page ends wait together for 33 cycles. A page of 512 or more
unused pointers takes as many cycles to walk, so the page walked second has to
be the short one. The case therefore shows a change that writes slot 0's count
from slot 1's, as mutant 26 does, but not the reverse.

The replay cases need windows that a flush leaves behind. In the first,
expected length 2,052 for field 0 puts header 1 at byte 2,062, and tuples that
hold 4 there send the replay to byte 14. The unchanged cursor finds byte 14 in
the window of header 0. With mutant 25, buffer 0's row compare reads byte 14
as byte 2,062, and when buffer 0 holds that window the record carries the
value of the header that stands there instead.

The second does not need both buffers waiting, as the gap was first described.
Header 1 is predicted at byte 32, three words into the window of header 0,
where its ten bytes do not fit, so the cursor asks for a second window. Header
2 at byte 34 lies in both windows and its hit goes to buffer 0. When header 0's
window is in buffer 0, that buffer is then the one used last. Header 0 holds 60,
and the replay's header 1 at byte 70 lies in neither window. If the second
window's grant waited a cycle or more behind another reader, that window is
still on its way in buffer 1 when the miss comes, and no step holds it. The
unchanged cursor cannot evict it and takes buffer 0. With mutant 105 buffer 1
may be evicted and is the one used less recently, so the miss takes it, the late
window marks it full, and the replay reads header 0's data (all 8'h11) as a
header past the tuple. A cursor's tuples alternate between the two buffers, so
half of them can meet the mutant.

A copy of the RTL with probes in every cursor counted the states in which each
mutant acts in the replay run. The wrong hit of top 25 arises 32 times in each
of the 16 cursors, and the eviction of top 105 17 to 26 times in each. The
review's probes found the first in none of the other runs, and the second
only as misses whose victim was the free buffer.

``make bench-mutants`` builds each survivor as a patch from tests/mutants/ on a
copy of rtl/, top 25 and 105 in cursor 1 of lane 3 alone as drawn, and runs the
case's run in the second simulator without and with it. It takes about 10 s:

::

   caught  lane-4 by +test=boundary +seed=3: ERROR records of page 70 differ from the model, test boundary (at 14437.5 ns)
   caught  lane-26 by +test=protocol +seed=10: ERROR records of page 229 differ from the model, test protocol (at 94957.5 ns)
   caught  top-25 by +test=replay +seed=4: ERROR records of page 15 differ from the model, test replay (at 5927.5 ns)
   caught  top-105 by +test=replay +seed=4: ERROR records of page 31 differ from the model, test replay (at 9160.5 ns)

The records that differ:

::

   lane 4:   received end seq 70 lane 0 status 0 tuples 28 matched 0 skipped 0 bad 0 replays 0 malformed 0
             expected match seq 70 lane 0 lp 0 off 4080 replay 0 value 0000000000000001
   lane 26:  received end seq 229 lane 0 status 0 tuples 1 matched 0 skipped 88 bad 0 replays 1 malformed 0
             expected end seq 229 lane 0 status 0 tuples 1 matched 0 skipped 600 bad 0 replays 1 malformed 0
   top 25:   received match seq 15 lane 0 lp 6 off 1000 replay 1 value a95f1eb238dc65ee
             expected match seq 15 lane 0 lp 6 off 1000 replay 1 value 56a0e14dc7239a11
   top 105:  received match seq 31 lane 0 lp 70 off 3714 replay 1 value 00000000243d9edb
             expected match seq 31 lane 0 lp 69 off 3714 replay 1 value 00000000243d9edb

On the bench of 1b031ca, before the cases, all four runs pass with their
mutants, and the target fails with ``MISSED`` for each. It also fails when a
mutant is paired with a run that cannot catch it (lane 4 with the replay run).

The cases add 2 us of simulated time to the boundary run (14 to 16 us), 5 us to
the replay run (5 to 10 us) and 2 us to the protocol run (93 to 95 us), about
half a second in Verilator. The second simulator's twelve runs take 14 s, as
before. All twelve runs pass in both simulators.

Sign-off's seed-4 draws on 09cc620, with ``--only bench,coverage,mutants``
(runs/signoff/pse_lane-1.3-seed4-bench.txt,
runs/signoff/pse_top-1.3-seed4-bench.txt). Sign-off does not take
``--release`` with ``--only``, so the release bars were not applied. Both draws
are the review's, mutant for mutant.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Review run
     - With the cases
   * - lane, seed 4, all modules
     - 26 of 30
     - 28 of 30
   * - lane, seed 4, control
     - 19 of 20
     - 19 of 20
   * - top, seed 4, all modules
     - 28 of 30
     - 29 of 30
   * - top, seed 4, control
     - 19 of 20
     - 20 of 20

Lane 4 and 26 are now caught by the boundary and protocol runs, top 25 and 105
by the replay run. The survivors left are lane 18, 22 and 98 and top 29, each
argued in the table of the review draws above: lane 18 reads nothing either
way, lane 22 ends its walk a cycle or more later through ``walk_empty``, lane
98 changes only a bit that a waiting fixed step would use and no fixed step
waits, and top 29 leaves one buffer of its cursor unused. All four change only
timing inside a lane or nothing at all. No case was tried for them.

Sign-off's lock, design, bench, coverage and mutant checks, as CI runs them,
pass at both levels with the cases. The default draws are unchanged: lane 30 of
30 and 17 of 20 (survivors 91, 103 and 106), top 28 of 30 and 17 of 20
(survivors 1, 29, 101, 102 and 108).
