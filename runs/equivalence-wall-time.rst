Equivalence wall time
=====================

The lane's equivalence proof runs in CI as part of ``ci-flow``, with a wall
limit of 600 s passed to the checker. A run that reaches the limit gives no
answer and fails CI, so we timed the job under load to see how close it
comes. Every run below proved the lane equal to the RTL, and the times are
the checker's own wall time for the job, at the rule's 4 threads unless
noted. The machine has 15 cores and was shared with other builds throughout.

Runs
----

The job was timed alone, beside ``make function`` in a second build folder
(the bench, coverage and mutant checks of both levels, 13 minutes), and
beside busy loops. During the ``function`` build the job was started 19
times, from the first second to the end of the top's mutant runs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 22 28

   * - Load beside the job
     - Runs
     - Load average (1 min)
     - Wall time, min / median / max
   * - Other builds only
     - 4
     - 4.5 to 5.9
     - 11.5 / 12.4 / 13.2 s
   * - ``make function``
     - 19
     - 5.8 to 21.8
     - 10.5 / 12.7 / 24.7 s
   * - One busy loop per core (15)
     - 3
     - 9.6 to 22.4
     - 19.6 / 25.3 / 26.4 s
   * - Two busy loops per core (30)
     - 3
     - 26.9 to 39.2
     - 33.7 / 37.1 / 54.9 s

Each run used 22 to 34 s of CPU. The synthesis stages that the job takes
as hints keep the search short. With the hints taken out of the job file, the same proof took
115 s alone and 222 s beside one busy loop per core, with about 295 s of
CPU in both.

The thread count gives no protection against load. Beside one busy loop per
core the job took 29.7 s at 1 thread, 22.4 s at 2, 20.9 s at 4 and 16.9 s
at 8, so giving the job more threads only takes a larger share of a machine
that others are using, and no cores are reserved for it.

Limit
-----

With hints, the worst time under a CI-like load was 26.4 s, and even at
twice as many busy loops as cores the job stayed under a tenth of the old
limit. The only case that came near 600 s is a search without usable hints
on a loaded machine. We set the limit (``EQ_WALL``) to 900 s, about four
times the 222 s of that case, to avoid a failure there for no design reason.
A job that hangs now holds CI for 15 minutes at most, well inside its
180 minutes.

After the change the rule passed twice, in 10.4 and 10.3 s, with 900 s in
the job file.

Failing check
-------------

A limit of 5 s was passed to the real rule on the command line, in our own
build folder. The checker stopped after 5.07 s without an answer, the rule
failed and wrote no pass file::

   make BUILD=... EQ_WALL=5 .../pse_lane/equivalence/pass
   make: *** [tools/tools.mk:47: .../pse_lane/equivalence/pass] Error 1

The rule's two commands by hand in a scratch job folder, with a 5 s limit,
ended the same way, and the recipe's test of the exit status failed.

Not checked
-----------

- The search without hints was not timed at two busy loops per core. The
  hinted runs slowed by 1.5 to 2.1 times from one loop per core to two,
  which puts it at roughly 330 to 470 s, under the new limit but close to
  the old one. This estimate is not a measurement.
- Hints that fail to serve were imitated by deleting them from the job
  file. No real run was seen to lose them.
- The placement stages of our build were rebuilt twice during the series,
  because flow files in the checkout changed. The job's times did not move
  with the rebuilt netlists.
