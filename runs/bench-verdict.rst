The bench's verdict
===================

A failure found in the last time step of a test was printed as BENCH FAIL,
and the bench then printed BENCH PASS as its last line. ``fail()`` called
``$finish``, which lets the rest of the time step run, and the end of the
test printed the pass line without looking at the failure flag. Every
runner treats any BENCH FAIL in the log as a failure, so no failing run was
passed, but the log contradicted itself.

Fix
---

Every error goes through one function, which counts it, prints it as an
ERROR line and calls ``$finish``. The verdict is printed in a ``final``
block alone, after every process of the last time step has run: BENCH FAIL
with the first error and the count if there was any, BENCH FAIL if the test
never reached its end, and BENCH PASS otherwise.

Broken expectation
------------------

In a scratch copy of the repository the lane rate limit of the workload run
was set to 500 cycles a page, which every lane misses (510.8 to 513.2), and
the check sits at the very end of the test.

With the old bench, ``make bench-verilator``::

   BENCH FAIL lane 0 took 512.0 cycles a page, more than 576 (at 57603.0 ns, test workload)
   BENCH PASS
   9 passed, 1 failed

With the new bench, ``make bench-verilator``::

   ERROR lane 0 took 512.0 cycles a page, more than 576, test workload (at 57603.0 ns)
   ERROR lane 1 took 510.8 cycles a page, more than 576, test workload (at 57603.0 ns)
   ERROR lane 2 took 511.5 cycles a page, more than 576, test workload (at 57603.0 ns)
   ERROR lane 3 took 513.2 cycles a page, more than 576, test workload (at 57603.0 ns)
   BENCH FAIL lane 0 took 512.0 cycles a page, more than 576, test workload (4 errors)
   9 passed, 1 failed
   make: *** [tb/bench.mk:45: bench-verilator] Error 1

The log holds no BENCH PASS. The sign-off command's bench check on the same
copy::

   fail run/test=workload: BENCH FAIL lane 0 took 512.0 cycles a page, more than 576, test workload (4 errors)
   SIGNOFF FAIL pse_top (not signed off): 0 passed; failed: bench

On the unchanged bench both levels' bench checks pass (13 of 13 items,
``bench_page_cycles`` 142.6). With the test-mode reset added to the reset
run, the ten runs take 22.8 s at the top and 17.6 s at the lane
(``rtl_simulation_s``, on a loaded machine), against 19.5 s in the last
whole sign-off and the budget of 40 s. The same bench passes sign-off's
gate-level check at both levels on the present netlists (20 of 20 items
each), and all ten runs pass in the second simulator.
