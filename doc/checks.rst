Design checks
=============

Three checks hold the design to rules of the specification that neither the
testbench nor the equivalence check covers: the page path latency with the
merge's one-cycle select, known control outputs after reset, and scan shift
through every chain. Each is a make target in ``checks/checks.mk``, and each
has a companion ``-bad`` target that breaks a copy of its input under
``build/checks`` and passes only if the check then fails for the part that
was broken. Nothing under ``rtl/`` or in the flow's output is changed.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Target
     - Input
     - Method
     - Run time
   * - ``check-page-path``
     - RTL of ``pse_top`` with its lanes
     - SBY, bounded
     - 66 s
   * - ``check-reset-x``
     - RTL, then ``1_synth.v`` of both levels
     - simulation
     - 2 s
   * - ``check-scan``
     - ``6_repair.v`` of both levels and their chain reports
     - simulation
     - 12 s

The simulations run through ``sim_run`` and ``sim_netlist_run``, which
``tools/tools.mk`` must define with the arguments (file list, top, seed,
plusargs), the second for netlists with the kit's cell models and no specify
timing. Netlists are simulated with the RVT models of
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, on copies in which every LVT
and SLVT cell takes the RVT name of the same function.

Page path
---------

The specification counts the page path from the edge at which an ingest SRAM
samples its read address to the edge at which the lane's banks take the
word, at most 7 edges. The merge must take a record from a lane FIFO head to
the result buffer's write register in the cycle of its grant.

We prove both with SBY on the real top-level RTL rather than by counting
registers in the synthesized netlists. A register count shows how deep a
path is, but not that the word written is the word read, that it lands at the
right row of all four banks, or that its write enable arrives with it, and
the proof shows all of these. The netlists are tied to the RTL by the flow's
equivalence check.

The wrapper ``checks/page_path/page_path_check.sv`` holds a complete
``pse_top``. The SRAM wrappers, the clock gate and the modules listed under
``cut/`` in ``sources.f`` are reduced to their ports, so their outputs are
free in every step: configuration, registers, counters, and the lane's
walker, cursors, predicate, packer, crossbar and configuration. This only
adds behaviour, so a pass holds for the real modules too. We observe the
SRAM wrappers' pins, which are the macros' pins.

- ``page`` starts from an arbitrary state with ``rst_n`` high, so it covers
  every state the engine can be in, not just the cycles after a reset. After
  three steps, in which the reset synchronizers flush, the solver picks one
  read of the ingest buffer. Its data is the SRAM output after that edge. The
  property is that the same 256 bits are written into the lane that the
  distributor chose for the read, with the word's row in all four banks, at
  most ``LIMIT`` = 7 edges later. The depth is 13 steps.
- ``merge`` starts from a reset, because the FIFO bookkeeping must be
  consistent. The lanes' records are free, with the lane's side of the credit
  loop assumed (four credits from its reset). The solver follows one record
  and counts the credits of the records ahead of it. When its own credit
  arrives, which is the grant registered on the edge that loads the write
  register, the result SRAM must be written in the same step with that
  record and the lane's number in bits [5:4]. Every other record carries one
  value of the solver's choice, which keeps the proof small and still tells
  a wrong entry or a mix of entries from the followed one. The depth is 12
  steps, which takes each lane's FIFO through a full turn of its pointers.
- ``page_cover`` shows a followed read for each of the four lanes and
  ``merge_cover`` a followed record for each lane that had two or more
  records ahead of it.

With ``LIMIT`` set to 5 the proof still passes and with 4 it fails, so the
longest page path is 5 edges, as the specification counts it.

What is left out:

- The merge proof is bounded from reset. Twelve steps cannot fill the result
  buffer, so ``space_ok`` is never low in it.
- The order of configuration words and page words after a commit is not
  checked.
- The path is proven on the RTL only. Timing of the path between placed
  lanes is the timer's business.

Reset to known outputs
----------------------

After both resets have been held for the minimum of 16 cycles, every control
output must be known. ``checks/reset_x/reset_x_bench.sv`` holds both resets
low for 16 ``clk`` edges with every other input idle and ``axi_clken``
launched high from even edges and low from odd ones, releases both, and
watches 55 signals for 64 cycles:

- ``pg_ready``, ``res_valid``, ``s_axi_awready``, ``s_axi_wready``,
  ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``,
- at each lane's pins ``fill_valid``, ``cfg_valid``, ``rec_valid``,
  ``rec_credit``, ``slot_release`` and the seven ``evt_`` pulses.

Each must be known, and each must be low, since the engine is unconfigured
and nothing is requested. The lane pins have the same names in the RTL and
in a netlist, so one bench serves both runs. The netlist run takes the top's
``1_synth.v`` with the lanes from the lane's own ``1_synth.v``.

What is left out: a reset of one domain alone, a reset in the middle of
traffic, data outputs (``res_data`` and ``s_axi_rdata`` may be X while their
valid is low), and the netlists after scan insertion. The RTL run is
X-optimistic where an ``if`` reads an unknown condition, which the netlist
run does not share.

Scan shift
----------

With ``scan_en`` and ``test_mode`` high, a pattern shifted in at
``scan_in[i]`` must leave ``scan_out[i]`` after exactly the chain's length.
``checks/scan/scan_chains.py`` first traces each chain in the netlist from
its scan input, through buffers and inverters that repair inserted, through
the lanes at the top, to its scan output. The count of flops at each level
must equal the flow's ``5_scan_chains.rpt``. The trace also gives each
chain's inversion, since every SDFH stage stores the complement of its scan
input and repair replaced some buffers on the chains by inverter pairs, and
it fails if a top chain ends on a reset synchronizer's first stage.

``checks/scan/scan_bench.sv`` then drives a different xorshift sequence into
each chain and compares every output bit from the first one due on. An
output that is known before the first bit is due fails too, because the
flops start unknown, so a chain shorter than its report cannot pass.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Chains
     - Stages
     - Inversion
   * - ``pse_lane``
     - 4
     - 1,863 each
     - every chain inverts
   * - ``pse_top``
     - 16
     - 2,280 or 2,281
     - chains of 2,281 stages invert

The check uses ``6_repair.v`` of both levels by default. ``SCAN_STAGE=final``
runs it on the routed lane, which passed as well.

What is left out: capture cycles, the timing of ``scan_en`` and of the shift
clock (the simulation has no delays), and chain balance, which is only
printed.

Seen to fail
------------

The broken copies are made by patches in ``checks/bad/`` or, for the scan
check, by ``scan_chains.py break``. Each ``-bad`` target took 20 s or less.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Target
     - Broken copy
     - Result
   * - ``check-page-path-bad``
     - Three more registers in each lane station
       (``station_extra_stages.patch``)
     - ``page`` fails at step 11, the followed word not written by edge 7
   * - ``check-page-path-bad``
     - The merge's select registered before the result buffer
       (``merge_registered_select.patch``)
     - ``merge`` fails at step 6, a credit without its write
   * - ``check-reset-x-bad``
     - ``rvalid_q`` in ``pse_regs`` without its reset
       (``regs_rvalid_no_reset.patch``)
     - ``s_axi_rvalid`` is X from 3 cycles after the release
   * - ``check-scan-bad``
     - The scan input of the middle flop of chain 1 left open, in the lane's
       netlist and in the top's
     - Chain 1 fails at both levels and the other chains pass

Each ``-bad`` target looks for the failure it expects in the log. A broken
copy that does not elaborate or run makes the ``-bad`` target fail.
