Integration notes
=================

These notes are for the chip team that places ``pse_top`` in the SSD
controller. The block's function is in the specification, its ports,
registers and pin order in the interface note, and its budgets in the
constraints note.

Hand-off views
--------------

``make handoff`` rebuilds every view from the checkout into
``build/handoff/``. Nothing below is committed, since each view is built.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``pse_top.gds``
     - The routed top with the four lanes and all SRAMs merged in
   * - ``pse_top.lef``
     - Abstract of the top: outline, pins on the south edge, M1 to M7
       blockages, M8 and M9 supply straps
   * - ``pse_top_{SS,TT,FF}.lib``
     - Timing views of the top, one corner a session, written from the
       func constraints without the driving cell
   * - ``pse_top.v``, ``pse_lane.v``
     - Routed netlists of both levels
   * - ``pse_top_{SS,FF}.spef``, ``pse_lane_{SS,FF}.spef``
     - Extracted parasitics; a lane's are read with ``-path`` for each of
       ``u_lane0`` to ``u_lane3``
   * - ``pse_top_func.sdc``, ``pse_top_shift.sdc``
     - The block's constraints by mode

Outline and pins
----------------

The outline is a 3:2 rectangle with the long edge south, and every signal
pin is on the south edge in the order of the interface note. The order is
fixed and will not change. The buffer manager abuts the page port, and host
DMA sits one block away from the result port. No signal pin is on another
edge, so the other three edges can abut anything that keeps clear of M1 to
M7 at the boundary.

Clocks
------

- ``clk`` is the only clock pin. The AXI clock is made inside the block from
  ``clk`` and ``axi_clken``, and both are timed as one synchronous system.
- The SoC clock controller must launch ``axi_clken`` high from ``clk`` edge
  ``2k-2`` and low from ``2k-1`` for an interconnect clock that rises at
  edges ``2k``. With the other phase the block's AXI clock runs in antiphase
  to the interconnect, and no check inside the block can see it. The
  chip's STA must time ``axi_clken`` against ``clk`` with the 500 ps budget
  of the constraints note.
- The insertion delay of ``clk`` inside the block is reported with the
  block's timing views. The interconnect's clock must be balanced to the
  same point for the AXI budgets of 900 ps to hold.

Resets
------

Both resets are asynchronous inputs with their own synchronizers, and each
must be held for at least 16 ``clk`` cycles. Either may be applied alone.
A core reset loses every page whose page-end record has not left, and the
buffer manager must then send those pages again. Sequence numbers restart
at 0, and the engine takes pages only after software commits a
configuration.

Power
-----

The block is fed over its M9 straps from a bump array of 12 um pads, VDD
and VSS in alternate columns 20 um apart and 30 um apart along a column, as
the constraints note gives it. The static IR drop budget of 2.5% per rail is
shared as 1.5% from the bumps to the lanes' and SRAMs' pins and 1.0% inside
a lane. The SRAM power figures behind it (3 mW for each 256x64 and 5 mW for
each 256x128 at 1 GHz) are estimates, so the drop is an estimate too.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Shift needs
``scan_en`` and ``test_mode`` high and ``clk`` at 10 ns or slower. In test
mode the reset synchronizers are bypassed, so the resets act directly, and
the AXI clock equals ``clk``. Every scan stage inverts, so a chain's output
polarity follows its length, which the flow's chain report lists.

Known limits
------------

- The SRAMs have typical timing views only. Timing through them is derated
  by 10% at every corner, and figures that rest on them are estimates.
- The status of every check, and what is not signed off yet, is in the
  README and in ``signoff/pending``.
