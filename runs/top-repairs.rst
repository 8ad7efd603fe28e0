Revision 2 repairs: the top laid out again
==========================================

Three faults of the top's RTL in release 1.3 are repaired in revision 2's
RTL patch (doc/eco.rst, The change in the RTL), and the flat timing check
now fails on a lane port budget. The lane keeps its ECO on release 1.2's
layout. The top ECO of 1.3 had goals of 20 cells and 20 nets and used 4 and
8. We estimated the repairs at about 15 more cells and 30 more nets, beyond
those goals, so the top is laid out again from the patched copy by the
unchanged flow. This
record covers the two layouts of the top in the working build, the sign-off
probe on the second, and the two record runs on clean checkouts, of 0091c33
and of c2f9854.

First layout
------------

The first layout of the repaired top missed setup at SS by 122.8 ps. The
flow's final report at sign-off's reading::

     slack levels  cells  wires wire_um  start -> end
    -122.8      5    106     10    84.2  s_axi_arvalid -> u_counters.snapshot_high[7]$_DFFE_PP_/D
    -122.6      5    106     10    82.4  s_axi_arvalid -> u_counters.snapshot_high[3]$_DFFE_PP_/D
    ...
     -44.8      5     58     10    84.2  s_axi_arvalid -> u_counters.snapshot_high[7]$_DFFE_PP_/D

The repair of the AXI slave qualified the ``COUNT_HI`` snapshot strobe with
the port's ``arvalid``. The strobe is high for a whole ``axi_clk`` cycle and
the snapshot registers sat in ``pse_counters`` on ``clk``, so the port, with
900 ps of input delay against ``axi_clk``, reached them at the middle
``clk`` edge of the AXI cycle, 100 ps later. No constraint could make that
path real. We moved the snapshot register into ``pse_regs`` on ``axi_clk``:
it takes the counter's high word from the same selection as the low word,
on the edge on which a ``COUNT_LO`` read completes, and only a core reset
clears it. The path from the counters to it is the one that the low word
already takes to ``s_axi_rdata``.

Second layout and probe
-----------------------

The second layout met timing in the flow's reading (+65.2 ps setup at SS).
``signoff run --only slack,electrical`` passed with +65.4 ps setup and
+1.3 ps hold. A whole sign-off of the top in the working build then passed
28 checks and failed two that the build itself explained:

- ``levels``: no run of the lane had judged its GDS in that build.
- ``record``: the top's recorded figures were release 1.2's, and
  ``power_mw`` read 63.0 mW against 197.47, because without the lane's own
  run the lanes' power was not counted. ``excepted_endpoints`` read 2,304
  against 2,306.

Both record runs below ran with ``--record``, which writes the new figures.

Record run of 0091c33
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 0091c33 gave
SIGNOFF PASS for ``pse_lane_eco`` (29 passed) and ``pse_top`` (29 passed,
with ``levels`` and the lanes' power counted, 197.44 mW). Two of the
project's own steps failed for faults of their own, which the move of the
top onto the ECO'd lane's views had exposed:

- ``make equivalence-pse_top`` ended UNCHECKABLE-SETUP (exit 4), because the
  proof runs in its job folder and the lane's view was named relative to
  the checkout. Every library is now passed by absolute path (dcd8287), and
  the proof of the same netlist gave EQUIVALENT in 5 s.
- ``make view-flat`` swapped the lane's SS view for the corner's only where
  it lay in ``build/pse_lane/views``, so its FF run read the ECO'd lane's SS
  view and gave gaps of up to -156.35 ps. The swap now matches the view by
  file name (c2f9854). On the same layouts the FF run reads
  ``pse_lane_FF.lib``, and the largest gap is -12.87 ps, at SS.

Record run of c2f9854
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of c2f9854 with
an empty build folder took 68 minutes and exited 2, on ``make view-flat``
alone:

- The lane's base layout and its ECO gave the DEFs of release 1.3 (MD5
  ``de9f1062a715`` and ``884ca02a99d6``), and the top's final DEF was the
  one of the working build and of the run of 0091c33 (``54128408b359``).
- SIGNOFF PASS for ``pse_lane_eco`` (29 passed, frozen figures as in 1.3:
  36 cells added, 72 nets rerouted, no start cell moved) and for ``pse_top``
  (29 passed, ``levels`` reading the lane's run). Excerpts are in
  runs/signoff/pse_lane_eco-c2f9854-record.txt and
  runs/signoff/pse_top-c2f9854-record.txt, and the figures in
  runs/signoff.csv.
- Both proofs gave EQUIVALENT, the lane's on its ECO netlist and the top's
  on its stitched netlist, and the lane's proof failed on the swapped copy.
- ``make eco-bench-bad``, the page path and merge proofs and the X check on
  revision 2's RTL, and every check of ``make checks-eco`` passed, each with
  its broken copy failing, but view-flat: 42 of 80 lane port groups within
  2 ps, largest -12.87 ps, against 47 of 80 and +4.83 ps in 1.3. The four
  ``scan_in`` groups at SS differ by -12.6 to -12.9 ps on the new top, where
  1.2 gave -2.4 to -2.2 ps on the layout that 1.3 kept
  (runs/trace-1.2.rst). It stays open in ``signoff/pending``.

.. list-table:: The top in 1.3 and at c2f9854 (sign-off and the project's own checks)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.3 (top ECO)
     - c2f9854 (new layout)
   * - Setup, worst, SS
     - +70.7 ps
     - +65.4 ps (``u_ingest.sequence_q``)
   * - Hold, worst
     - +2.0 ps (FF)
     - +1.3 ps (FF, shift, ``pg_data[235]``)
   * - Synthesized cells, placed cells
     - 21,370, 27,009
     - 21,181, 26,626
   * - Cell area of the top's own cells
     - 4,210.2 um2
     - 4,171.3 um2
   * - Workload power, TT
     - 197.50 mW
     - 197.44 mW
   * - Static IR drop
     - 0.94%
     - 0.94%
   * - Flat, setup SS and hold FF
     - +14.3 ps, +2.0 ps
     - +14.3 ps, +2.5 ps
   * - Skew, SS and FF
     - 35.0 ps, 35.1 ps
     - 32.9 ps, 26.3 ps
   * - Mutants, default draw
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Lane view against flat
     - 47 of 80
     - 42 of 80

``make handoff`` on another clean checkout of c2f9854 exited 0 after 46
minutes, every standalone SDC within 0.001 ps of sign-off's worst slack
(top ``func`` SS setup 65.366 ps, ``shift`` FF hold 1.298 ps). A CI dry run
of ``.ci/run`` with an empty HOME on a clean checkout of 7905826, whose code
is that of c2f9854 but for the fixes of the proof and view-flat, which CI
does not run, passed in 15 minutes.

Repairs and their cases
-----------------------

Each repair has a directed case in the revision 2 bench and a copy of the
RTL patch with that repair taken out (``eco/unmended/``). ``make
eco-bench-bad`` in the record run::

    passes as it must  revision2 +test=commit_close +seed=14: BENCH PASS
    fails as it must  ingest_ready +test=commit_close +seed=14: BENCH FAIL page 1 opened at 727.5 ns, 5 cycles after the write of a commit, and ran the old configuration, test commit_close (1 errors)
    passes as it must  revision2 +test=result_drain +seed=15: BENCH PASS
    fails as it must  result_space +test=result_drain +seed=15: BENCH FAIL res_valid was low in 166 of 500 cycles with res_ready high after a DMA stall filled the result buffer, test result_drain (1 errors)
    passes as it must  revision2 +test=axi_dropped +seed=16: BENCH PASS
    fails as it must  axi_handshake +test=axi_dropped +seed=16: BENCH FAIL pg_ready fell on an idle engine 7.5 ns after the valids of an access that the AXI reset dropped rose, test axi_dropped (1 errors)

Without the result buffer's repair, the stalled workload ran at 171.4
cycles a page after the stall, and at 142.6 with it. Each unmended copy is
caught by its own case alone, and every other run passes on it. The
``COUNT_HI`` snapshot of a dropped read is not seen at the ports in a run of
bench length, since bits 47:32 of every counter stay 0.

Budget check
------------

``make flat-timing`` now fails on a negative budget margin of any copy.
``make flat-timing-budget-bad`` runs ``func`` at FF with a copy of the lane
SDC whose data inputs have a 500 ps minimum and whose outputs a 0 ps
maximum, and passes only if every copy fails on both sides and on nothing
else. It failed with 88 budget lines (22 port groups in each copy), as it
must. On the release 1.3 layouts the least margins were +136.6 ps setup and
+22.0 ps hold, and on the new top +112.8 ps (``rst_n`` of ``u_lane0``, SS)
and +18.7 ps (``fill_data`` of ``u_lane2``, FF). Every copy keeps its
budgets (doc/constraints.rst, Margins in the four copies).

Not run
-------

- No ``--release`` run on the new top. Its review draw (``--seed 6``)
  passed at the bars, 27 of 30 and 14 of 20, with survivors that are argued
  only in part (runs/mutant-survivors.rst).
- The top's hold buffers were not counted by cause on the new layout (``make
  accounting`` reads the base lane's sign-off output, which this chain no
  longer writes).
