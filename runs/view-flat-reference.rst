Lane view against flat timing on the top of revision 2
======================================================

The record run of c2f9854 left ``make view-flat`` at 42 of the 80 lane port
groups within 2 ps, largest -12.87 ps, where release 1.3 gave 47 of 80 and
+4.83 ps on its top layout. The top had been laid out again for the repairs
of revision 2. We traced the groups outside the band on the record build of
c2f9854 and mended two causes: one in the check, one in the top's clock
stage.

Trace
-----

Flat minus view slack on the record build of c2f9854, in ps, over the four
copies:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Groups
     - SS (setup)
     - FF (hold)
   * - Inputs but ``scan_in``
     - -1.8 to -1.5
     - +1.0 to +2.2
   * - ``scan_en``/``test_mode``/``scan_in``
     - -12.9 to -12.6
     - +8.6 to +9.7
   * - Outputs
     - +2.1 to +4.6
     - -2.1 to -0.9

**Reference registers.** The ``scan_in`` groups start at top ports. The
top's SDC takes their input delay from the reference register that
sign-off's port procedures give it, the register nearest the mean clock
arrival. We read the choice and the mean in both runs of each corner:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - View run
     - Flat run
   * - Registers counted
     - 6,304 (the top's 6,300 and the four lanes' clock pins)
     - 36,188 (both levels)
   * - Mean arrival, SS
     - 315.35 ps
     - 326.60 ps
   * - Reference, SS
     - ``u_station2.fill_data[143]``, 315.35 ps
     - ``u_lane2/g_cursor[0].u_cursor.g_buffer[0].data_q[19]``, 326.60 ps
   * - Mean arrival, FF
     - 191.61 ps
     - 200.27 ps
   * - Reference, FF
     - ``u_merge.entry_q[1][203]``, 191.61 ps
     - ``u_lane3/u_lp_walker.g_buffer[0].data_q[11]``, 200.27 ps

On this layout the lanes' registers arrive at 326.8 to 333.6 ps on average
at SS, against 315.5 ps for the top's own, so the flat run's reference lies
11.25 ps later at SS and 8.66 ps later at FF. With the -1.5 ps and +1.1 ps
that every other input group shows, that is the whole gap. The view does
not enter it: both runs time the same top port against registers that the
tree clocks apart. On the layout that 1.3 kept the two means lay within
about a picosecond, which is why the groups read -2.2 to -2.4 ps there.

**Lane clock pins.** The other input groups reach +2.1 to +2.2 ps at FF in
``u_lane2`` and ``u_lane3`` only. The tree drove the four lane clock pins
from a BUFx12f, a BUFx8, a BUFx4f and a BUFx4f. The view gives the pin one
lumped load, and the flat run the lane's wire up to its root buffer. At FF,
on the worst ``fill_seq`` hold path::

   view, u_lane0:  9.834   15.823  106.236 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   flat, u_lane0:  7.979   14.625  105.038 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   view, u_lane2: 17.123   18.865  100.790 ^ clkbuf_leaf_2_clk/Y (BUFx4f_ASAP7_75t_L)
   flat, u_lane2: 17.871   16.329   98.254 ^ clkbuf_leaf_2_clk/Y (BUFx4f_ASAP7_75t_L)

The BUFx12f reads 1.2 ps slower in the view run, the BUFx4f 2.5 ps, and the
group's gap follows: +1.1 ps at ``u_lane0`` and +2.1 ps at ``u_lane2``.
The 1.2 trace (runs/trace-1.2.rst) found the same at ``u_lane1`` behind a
BUFx4f.

**Outputs.** The output groups at SS, +2.1 to +4.6 ps, come from inside the
lane as traced on 1.2: its clock root drives five cells right behind a
58 um wire, and the view's output arcs drive the top's nets as one load.
They need the lane's next full layout.

Mends
-----

- The check (ae1e77b). The view run writes the reference register that it
  was given for each clock to ``view_CORNER/references.txt``, and the flat
  run is given the same one. The limit of 2 ps and the 80 groups stay. Each
  run stops when the SDC asked for no reference register, or the flat run
  for a clock that the view run did not record. We saw it fail with the
  file missing and with a record that lacked ``clk``::

     FAIL reference registers of the view run is missing: /nonexistent
     FAIL Error: func.sdc, 44 the view run gave no reference register for clk

  ``make view-flat-bad`` still fails as it must: 40 groups apart, largest
  -214.61 ps.
- The top's clock stage. Once the tree stands, each buffer that drives a
  lane's clock pin becomes a BUFx12f (``flow(partition_clock_buffer)`` in
  ``flow/pse_top/clock.tcl``, carried out by ``flow/lib/clock.tcl`` before
  the constraints are read again and the repairs run). The lane sets no
  such buffer, and its layout rebuilt byte for byte with the new
  ``flow/lib/clock.tcl`` (final DEF MD5 ``de9f1062a715``). A copy of the
  c2f9854 top's netlist with the three buffers swapped, on the same SPEF,
  had put every FF group within 1.3 ps before we laid the top out again.

Results
-------

.. list-table:: ``make view-flat``
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Build
     - Within 2 ps
     - Largest
     - ``scan_in``, SS
     - Inputs, FF
     - Outputs, SS
   * - 1.3 (top ECO)
     - 47 of 80
     - +4.83
     - -2.4 to -2.2
     - +1.1 to +2.1
     - +2.1 to +4.6
   * - c2f9854
     - 42 of 80
     - -12.87
     - -12.9 to -12.6
     - +1.0 to +2.2
     - +2.1 to +4.6
   * - c2f9854, check mended
     - 48 of 80
     - +4.57
     - -1.8 to -1.5
     - +1.0 to +2.2
     - +2.1 to +4.6
   * - New top layout, record run of 6d2e8e4
     - 60 of 80
     - +4.39
     - -1.6
     - +1.1 to +1.2
     - +2.2 to +4.4

On the new layout every input group at both corners and every output group
at FF agree within 1.6 ps. The 20 output groups at SS stay outside the band
and keep the row in ``signoff/pending``.

The new top
-----------

The top was laid out in the working build first. ``signoff run`` on it gave
SIGNOFF PASS (30 passed, ``record`` comparing the figures of c2f9854 within
their bounds). Then ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean
checkout of 6d2e8e4 with an empty build folder, and ``make handoff`` on
another.

- The record run took 74 minutes and exited 2, on ``make view-flat`` alone.
  The lane's base layout and its ECO gave the DEFs of release 1.3 (MD5
  ``de9f1062a715`` and ``884ca02a99d6``), and the top's final DEF was the
  working build's (``0c80848229cb``).
- SIGNOFF PASS for ``pse_lane_eco`` (29 passed, figures unchanged) and
  ``pse_top`` (29 passed, ``record`` writing). Excerpts are in
  runs/signoff/pse_lane_eco-6d2e8e4-record.txt and
  runs/signoff/pse_top-6d2e8e4-record.txt, the figures in runs/signoff.csv.
- Both proofs gave EQUIVALENT and the swapped copy failed. The revision 2
  bench's failing cases, the page path and merge proofs, the X checks, the
  scan shift through every chain, flat timing, skew, Vt mix and the
  floorplan checks passed, each with its broken copy failing.
- ``make handoff`` exited 0 in 48 minutes, on the same final DEFs. Every
  standalone SDC gave sign-off's worst slack within 0.001 ps (top ``func``
  SS setup 67.960 ps, ``func`` and ``shift`` FF hold 2.181 ps).

.. list-table:: The top at c2f9854 and at 6d2e8e4
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - c2f9854
     - 6d2e8e4
   * - Setup, worst, SS
     - +65.4 ps
     - +68.0 ps (``u_ingest.sequence_q``)
   * - Hold, worst
     - +1.3 ps (FF, shift)
     - +2.2 ps (FF, both modes, an ingest buffer SRAM's inputs)
   * - Placed cells, cell area of the top's own cells
     - 26,626, 4,171.3 um2
     - 26,424, 4,148.1 um2
   * - Workload power, TT
     - 197.44 mW
     - 197.38 mW
   * - Static IR drop
     - 0.94%
     - 0.94% (VSS), 0.87% (VDD)
   * - Flat, setup SS and hold FF
     - +14.3 ps, +2.5 ps
     - +14.3 ps, +2.2 ps
   * - Skew across the hierarchy, SS and FF
     - 32.9 ps, 26.3 ps
     - 27.0 ps, 24.9 ps
   * - Least lane budget margin, setup and hold
     - +112.8 ps, +18.7 ps
     - +129.1 ps, +19.6 ps
   * - Lane view against flat
     - 42 of 80, -12.87 ps
     - 60 of 80, +4.39 ps

A CI dry run of ``.ci/run`` with an empty HOME on a clean checkout of
34e1db9, whose code is that of 6d2e8e4, passed in 17 minutes. Not run: a
review draw of mutants on 6d2e8e4. The RTL and the bench are those of
c2f9854, whose review draw (``--seed 6``) stands
(runs/mutant-survivors.rst). The top's hold buffers were not counted by
cause on this layout either.
