Workload at three cursors
=========================

The sizing parameter ``CURSORS`` is 4, and 3 to 5 are accepted. At 3 cursors
full rate must still hold for tuples of 43 bytes or more, which is the
binding case of the cursor's 15.0-cycle service time. ``make
bench-cursors3`` builds the bench with every lane at ``CURSORS`` = 3 and runs
the sustained workload with 43-byte tuples, refresh pauses of 400 cycles
every 3,900 and host DMA always ready. It is a recorded study, not a sign-off
run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload run, commit e97a459
     - ``CURSORS`` = 4, 32-byte tuples
     - ``CURSORS`` = 3, 43-byte tuples
   * - ``FIGURE page_cycles``
     - 142.6
     - 142.6
   * - Target
     - at most 144
     - at most 144

Both figures equal the input's own rate, a page every 142.6 cycles, which is
what the DRAM buffer can deliver through its refresh pauses. The engine
keeps up at either size and the input limits both runs, so the runs show no
margin beyond it. They measure pages ended over ten whole refresh periods
after three periods of warm-up, and count no page that the input has not
delivered.
