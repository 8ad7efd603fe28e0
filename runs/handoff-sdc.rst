Hand-off constraints against sign-off
=====================================

The committed constraints count every port budget from the mean clock
arrival at the registers through the sign-off command's own procedures, and
keep branches for the flow and for sign-off, so chip integration cannot read
them. ``make handoff`` writes a standalone SDC for each level, mode and
corner from the routed layout (``flow/handoff/sdc.tcl``), and times the
handed netlist, SPEF and SDC with sta (``flow/handoff/timing.tcl``). This
record compares those files with sign-off's own figures.

The runs below read the layouts that the whole sign-off of bda5fbe judged,
rebuilt from the checkout byte for byte: the lane's ``final.def`` with
SHA-256 ``cf78635c9d68`` and the top's with ``3804e156059f``. Sign-off's
figures are those of that run.

Causes and fixes
----------------

The first files added the reference register's clock arrival to each budget,
late for ``-max`` and early for ``-min``. That matched every lane port and
every top port on ``clk`` to 0.001 ps, but not the AXI ports. At a port the
timer also counts the source latency of the generated ``axi_clk`` through the
clock gate (197.0 ps early and 227.4 ps late at SS) and its reconvergence,
which the reference pin does not. The top's ``func`` SS hold then read
-45.7 ps on ``s_axi_rvalid``, where the committed constraints give
+151.4 ps. A second run now moves each port's number by the difference
between its worst slack there and under the committed constraints. The
AXI ports moved by the source latency (``-min`` inputs from 282.548 to
85.510 ps at SS), and every other port by at most 0.001 ps but seven.

Those seven are the top's ``pg_ready``, ``res_valid`` and the AXI ready and
valid outputs in ``shift``. Their worst setup path starts at a reset, whose
``set_max_delay -ignore_clock_latency`` drops the reference register's
arrival, so their ``-max`` numbers moved back to the bare 3000 ps. Paths from
the registers to those ports then read up to 334 ps less setup slack than
sign-off gives them. They keep over 3.4 ns in ``shift``, and no plain number
can hold both kinds of path.

The first files were also written in the flow's layout tool, whose timer
differs from sign-off's in two places on the lane at SS. It gave the clock
port's driving cell 11.9 ps where sign-off's timer gives 17.2 ps, and it
counted output budgets from the reference register's early arrival with a
reconvergence credit, so ``evt_bad_lp`` read 137.5 ps of setup slack against
162.0 ps. Both runs now use OpenROAD on the routed DEF, as sign-off does.

The kit's clock gates pass the clock on an arc with a ``when`` condition,
which the timer turns off with ``scan_en`` held at 1. With the kit's
libraries the lane's ``shift`` at SS had 2,931 unconstrained endpoints.
Sign-off removes that condition from the gates' clock arc, and ``make
handoff`` writes such copies of the sequential libraries for its runs.

The handed SPEF was at first the flow's own extraction, which holds more
capacitance than sign-off's from the same rules file (+9.6% over all nets
of the lane, +8.1% at the top, +13 to 15% on clock nets). The handed files
then gave up to 10.8 ps less setup slack than sign-off (lane ``shift`` SS),
and the top's ``func`` TT setup came out 4.1 ps above sign-off once
sign-off's SPEF was read with files written on the flow's. ``make handoff``
now hands over sign-off's extraction of each corner and writes the SDC
files on it, so it runs after ``make signoff``.

Results
-------

Worst slack in ps. Hand-off is sta on the handed netlist, SPEF and SDC of
the level, mode and corner, with the handed lane views at the top. The last
column is the largest difference between a port's worst slack in the
hand-off run and under the committed constraints, over every port, setup
and hold.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 22

   * - Level, mode, corner
     - Setup, sign-off
     - Setup, hand-off
     - Hold, sign-off
     - Hold, hand-off
     - Largest port difference
   * - lane func SS
     - 63.496
     - 63.496
     - 32.050
     - 32.050
     - 0.001
   * - lane func TT
     - 214.330
     - 214.330
     - 19.509
     - 19.509
     - 0.001
   * - lane func FF
     - 251.683
     - 251.684
     - 9.176
     - 9.176
     - 0.001
   * - lane shift SS
     - 5496.907
     - 5496.907
     - 32.050
     - 32.050
     - 0.001
   * - lane shift TT
     - 5642.058
     - 5642.058
     - 19.509
     - 19.509
     - 0.001
   * - lane shift FF
     - 5720.266
     - 5720.265
     - 9.176
     - 9.176
     - 0.001
   * - top func SS
     - 49.235
     - 49.235
     - 28.373
     - 28.373
     - 0.001
   * - top func TT
     - 171.661
     - 171.661
     - 11.505
     - 11.505
     - 0.001
   * - top func FF
     - 230.593
     - 230.594
     - 3.092
     - 3.092
     - 0.001
   * - top shift SS
     - 3461.211
     - 3461.211
     - 25.929
     - 25.929
     - 0.001
   * - top shift TT
     - 3628.636
     - 3628.636
     - 11.939
     - 11.938
     - 0.001
   * - top shift FF
     - 3723.907
     - 3723.907
     - 3.864
     - 3.864
     - 0.001

Every hand-off run gives sign-off's worst setup and hold slack to within
0.001 ps. ``make handoff`` in the release run of 661756c gave the same
figures (runs/release-1.0.rst). The timing run fails above 0.1 ps of port difference
(``HANDOFF_PORT_LIMIT``). With the ``-max`` delay of ``cfg_data[12]`` raised
by 5 ps in a copy of the lane's ``func`` SS file, it stopped with::

    FAIL cfg_data[12] differs by 5.000 ps from the committed constraints, over 0.1 ps

The library copy fails in the same way on a library that has no such
condition left.

The top's SPEF leaves 19 drivers unannotated, all without a load: the two
low address bits of each AXI address channel, bits 4 and 5 of each lane's
``rec_data``, and the unused carry and sum outputs of seven adder cells.

Open
----

- The seven ``shift`` outputs above carry the bare 3.0 ns, which is
  pessimistic for the paths from registers to them by the clock's insertion
  delay.
- The lane's Liberty views and the flat reports come from the flow's
  extraction, so they read a few ps less setup slack than the handed SPEF
  gives.
- ``make -j2 handoff`` with three threads a run took about 45 minutes
  beside a drc run. Most of it is the 24 OpenROAD runs, in each of which the
  port slack queries take about half.
