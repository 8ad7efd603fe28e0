Top: first whole sign-off
=========================

The first whole run of the top went for 76 minutes and was ended by hand
with drc still running, because the deck's 250 windows of 10 um would have
needed about 2.5 hours on four cores. Every check but four had finished:
timing at every corner and mode, clocks, electrical, the grid, placement,
macros, routing, lvs, power, gate-level simulation, crossings and the
equivalence checks passed. The lane's GDS inside the top is the lane's own,
which lvs confirmed.

Three checks failed.

- ``structure`` found the low address bits of both AXI channels unread and
  bit 0 of both response codes constant. The interface note has exactly
  that (byte addresses with bits 1:0 ignored, responses OKAY or SLVERR), so
  both are now listed under ``[[allow]]`` in ``signoff/pse_top.toml``.
- ``ir`` read 1.94% on VDD and 2.21% on VSS against the top's share of
  1.5%, both inside the lanes at about y = 213 um. The lanes' M6 straps reach
  the mesh only through the M7 straps over them, 10.8 um apart. This is open.
- ``drc`` had judged markers in the windows that finished. The most came
  from the stacked vias by which the strip's M5 straps reach the M8 mesh:
  two columns of V6 cuts 34 nm apart under the full 1.6 um of each M8 strap,
  and M6 pads as high as the strap, over the 0.64 um that M6 allows::

    V6 cuts   (305.003,136.113;305.035,136.145) (305.069,136.113;305.101,136.145) ...
    M6 pad    (304.992,135.574;305.112,137.146)

  Those stacks are now limited to four rows of cuts at an 80 nm pitch. On
  the floorplan the stack became one column of four V6 cuts 48 nm apart and
  an M6 pad 0.29 um high. The deck, run by hand on one window of the rebuilt
  top's GDS (300 to 310 um by 131 to 141 um, with the margin sign-off cuts),
  found no V6.S.1-2-3 and no M6.W.2 there, where the same window of the
  first layout had both. It still found M4.W.5 (10, all in the margin,
  which sign-off leaves out) and M9.W.5 (1, the 12 um VSS strap on M9 from
  x = 306.5 to 318.5 um). M9.W.5 is the deck's maximum M9 width
  of 2 um, which every 12 um strap under a bump column breaks, so those
  straps must be split into several of at most 2 um, and the drop read
  again. The other rules seen are not yet traced.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top sign-off
     - Figure
     - Limit
   * - Setup, hold, clocks, electrical
     - pass
     -
   * - IR drop VDD, VSS
     - 1.94%, 2.21%
     - 1.5%
   * - V6.S.1-2-3 markers (122 windows, own count)
     - 17,784
     - 0
   * - M6.W.2 markers (122 windows, own count)
     - 286
     - 0
   * - Run time, peak memory of the main process
     - 76 min (ended), 17.4 GB
     -

The top was rebuilt with the new stacks, but that layout has had no
sign-off run. mutants, levels and record did not finish, and drc remains
unjudged on either layout.
