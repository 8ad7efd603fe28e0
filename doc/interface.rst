Interface
=========

This note gives what is seen at the ports and registers of ``pse_top`` and at
the ports of the lane partition ``pse_lane``. A testbench can be written from
it and from the page and record formats in the specification. Every time is
in cycles of ``clk`` unless it says otherwise, and every multi-byte field is
little endian.

The note describes both revisions of the specification. Revision 1 is
release 1.2. Seen from the ports and registers, revision 2 differs in two
places only: ``ID`` reads a new value (`Register map`_), and a match record
carries the two field results in bits 63:62 (the specification, Records).

Top ports
---------

All signal ports are on the south edge, in the order given in
`South-edge pin order`_.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz. Every port except the ``s_axi_`` group is timed
       against it.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk``. Minimum length 16
       cycles.
   * - ``axi_clken``
     - in
     - 1
     - Phase of the AXI clock from the SoC clock controller (see
       `AXI clock phase`_).
   * - ``pg_valid``, ``pg_ready``
     - in, out
     - 1, 1
     - Page word handshake. A word transfers at a rising ``clk`` edge with
       both high.
   * - ``pg_first``, ``pg_last``
     - in
     - 1, 1
     - Mark the first (word 0) and last (word 127) word of a page.
   * - ``pg_data``
     - in
     - 256
     - Page word. Byte ``i`` of the word is ``pg_data[8*i+7:8*i]``; word
       ``w`` holds page bytes ``32*w`` to ``32*w+31``.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Result record handshake to host DMA.
   * - ``res_data``
     - out
     - 128
     - Result record (see the specification, Records).
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI reset, active low, asynchronous. Minimum length 16 ``clk``
       cycles.
   * - ``s_axi_aw*``
     - 
     - 
     - ``awvalid`` (in), ``awready`` (out), ``awaddr[11:0]`` (in).
   * - ``s_axi_w*``
     - 
     - 
     - ``wvalid`` (in), ``wready`` (out), ``wdata[31:0]`` (in),
       ``wstrb[3:0]`` (in).
   * - ``s_axi_b*``
     - 
     - 
     - ``bvalid`` (out), ``bready`` (in), ``bresp[1:0]`` (out).
   * - ``s_axi_ar*``
     - 
     - 
     - ``arvalid`` (in), ``arready`` (out), ``araddr[11:0]`` (in).
   * - ``s_axi_r*``
     - 
     - 
     - ``rvalid`` (out), ``rready`` (in), ``rdata[31:0]`` (out),
       ``rresp[1:0]`` (out).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Low in functional mode. High, it bypasses the reset
       synchronizers and opens the AXI clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains. Chain ``i`` runs through lane ``i / 4``'s chain
       ``i % 4`` and then a share of the top's flops.

The AXI4-Lite ports run on ``axi_clk``, which is ``clk`` gated to every other
cycle. AWPROT and ARPROT are not provided, and the slave ignores the
protection type.

AXI clock phase
~~~~~~~~~~~~~~~

The interconnect's 500 MHz clock rises at every second ``clk`` edge, at edges
``2k``. The SoC clock controller launches ``axi_clken`` high from ``clk`` edge
``2k-2`` and low from edge ``2k-1``, so that ``axi_clken`` is sampled high at
edge ``2k-1``, one edge before each interconnect rising edge, and low at the
other edges. The engine registers ``axi_clken`` on ``clk`` with no reset and
uses the register as the enable of the clock gate, so ``axi_clk`` rises at
edges ``2k``, together with the interconnect clock. The register has no
reset, so ``axi_clk`` keeps running through either reset. With ``axi_clken``
held high the gate passes every ``clk`` edge, which is only allowed in test
mode.

Handshakes
----------

Every valid/ready pair follows the AXI rules. A source holds valid and the
payload until the transfer, and a sink may raise or drop ready at any time.
``pg_ready`` and ``res_valid`` are driven from registers. Neither depends on
the other side's valid or ready in the same cycle.

The page port accepts words while the engine is configured and a page slot
has room. ``pg_ready`` is low only:

- from two ``clk`` edges after ``rst_n`` falls until a commit has finished
  after the reset ends,
- while no page is open and a commit is pending, so that the commit sees a
  page boundary. This holds whichever word closed the last page, the 128th
  or an early or late one with ``pg_last``,
- while no page is open and no ingest slot is free,
- after the open page reaches 127 words while a commit is pending or no
  other slot is free, in every second cycle until the next word is taken,
  and in the cycle after that word, whatever it is,
- for one cycle at the second edge after the ``COMMIT`` write handshake,
  also when a page opened at the edge before,
- while more than four closed pages wait for a lane (the queue holds eight),
  with or without a page open, which needs many framing-error pages in a
  row.

``pg_ready`` is high again within three ``clk`` cycles after each case ends.

The result port offers records in the order the merge took them. Records of
one page come in line-pointer order and end with the page-end record. The
pages of one lane (``res_data[5:4]``) end in the order they were sent to it.
Records of different lanes interleave freely, so pages complete in any
order. With
``res_ready`` held high, ``res_valid`` may stay high in every cycle.

Register map
------------

Addresses are byte addresses. ``awaddr[1:0]`` and ``araddr[1:0]`` are
ignored. A write uses ``wstrb`` as byte enables on read-write registers. RO is
read only, RW read-write, WO write only (reads return 0). "AXI side" registers
live on ``axi_clk`` and answer during a core reset. "Core side" registers
answer ``SLVERR`` with no effect while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Address
     - Name
     - Access
     - Side
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - AXI
     - [7:0] revision, [31:8] 0x505345 (table below).
   * - 0x004
     - ``STATUS``
     - RO
     - AXI
     - [0] core reset active. [1] configured. [2] commit busy. [3] engine
       empty (ingest, lanes, the lane-to-merge paths, merge, result buffer
       and ``res_`` register).
       Bits 1 to 3 read 0 while the core is in reset. Bit 3 follows a page
       word taken on ``pg_``, and the last page-end record leaving on
       ``res_``, within four ``clk`` cycles, and after a core reset it reads
       1 from the fourth ``clk`` edge after bit 0 clears.
   * - 0x010
     - ``PREFIX``
     - RW
     - AXI
     - [7:0] ``prefix_len``, bytes of fixed prefix in each tuple. [8]
       ``combine``: 0 AND, 1 OR.
   * - 0x020 + 4j
     - ``EXPLEN[j]``
     - RW
     - AXI
     - j = 0 to 7. [11:0] expected length of variable field j in bytes.
   * - 0x040
     - ``FIELD_A``
     - RW
     - AXI
     - Descriptor of predicate field A (see below).
   * - 0x044
     - ``CONST_A_LO``
     - RW
     - AXI
     - Constant A, bits 31:0.
   * - 0x048
     - ``CONST_A_HI``
     - RW
     - AXI
     - Constant A, bits 63:32.
   * - 0x050
     - ``FIELD_B``
     - RW
     - AXI
     - Descriptor of predicate field B.
   * - 0x054
     - ``CONST_B_LO``
     - RW
     - AXI
     - Constant B, bits 31:0.
   * - 0x058
     - ``CONST_B_HI``
     - RW
     - AXI
     - Constant B, bits 63:32.
   * - 0x070
     - ``COMMIT``
     - WO
     - core
     - Writing 1 to bit 0 starts a commit. Writing 0 has no effect and
       answers ``OKAY``.
   * - 0x100 + 8i
     - ``COUNT_LO[i]``
     - RO
     - core
     - i = 0 to 11. Counter i, bits 31:0. The read takes a snapshot of bits
       47:32 for ``COUNT_HI``.
   * - 0x104 + 8i
     - ``COUNT_HI[i]``
     - RO
     - core
     - [15:0] bits 47:32 of counter i as of the last ``COUNT_LO`` read of
       any counter.

``ID`` by revision:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Revision
     - Release
     - ``ID``
   * - 1
     - 1.2
     - 0x5053_4501
   * - 2
     - 1.3
     - 0x5053_4502

Reset values of the read-write registers are 0. Bits that a register does
not define read 0 and ignore writes. Every other address answers ``SLVERR``
to reads and writes, and so does a write to a read-only register. Neither has
an effect.

A core-side access answers ``SLVERR`` when its address handshake completes
at any edge from the third ``clk`` edge after ``rst_n`` falls through the
second edge after it rises, the edges at which ``STATUS`` bit 0 reads set.

Field descriptor (``FIELD_A``, ``FIELD_B``):

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Name
     - Meaning
   * - [0]
     - ``kind``
     - 0 fixed field in the prefix, 1 variable field.
   * - [3:1]
     - ``width``
     - Fixed field width minus one (1 to 8 bytes). Ignored for a variable
       field.
   * - [6:4]
     - ``index``
     - Variable field index k, 0 to 7. Ignored for a fixed field.
   * - [7]
     - ``signed``
     - Compare as a two's complement value of the field's width.
   * - [15:8]
     - ``offset``
     - Byte offset of a fixed field from the tuple start. Ignored for a
       variable field.
   * - [18:16]
     - ``op``
     - 0 TRUE, 1 EQ, 2 NE, 3 LT, 4 LE, 5 GT, 6 GE, 7 FALSE. The field is
       compared as ``field op constant``.

Counters:

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - i
     - Name
     - Counts
   * - 0
     - ``pages_in``
     - Pages opened by the ingest, good or not.
   * - 1
     - ``pages_framing``
     - Pages closed with a framing error.
   * - 2
     - ``pages_done``
     - Page-end records leaving the lanes.
   * - 3
     - ``tuples``
     - Normal line pointers within bounds, handed to cursors.
   * - 4
     - ``matches``
     - Match records leaving the lanes.
   * - 5
     - ``replays``
     - Mispredicted tuples replayed.
   * - 6
     - ``malformed``
     - Tuples whose fields or headers lie past the tuple.
   * - 7
     - ``lp_skipped``
     - Unused, redirect and dead line pointers.
   * - 8
     - ``lp_bad``
     - Normal line pointers out of bounds.
   * - 9
     - ``records_out``
     - Records transferred on the result port.
   * - 10
     - ``pg_stall``
     - Cycles with ``pg_valid`` high and ``pg_ready`` low.
   * - 11
     - ``res_stall``
     - Cycles with ``res_valid`` high and ``res_ready`` low.

Counters count ``clk`` events, wrap at 2\ :sup:`48`, and clear at a core
reset. An AXI reset leaves them. A ``COUNT_LO`` read whose address handshake
is at ``clk`` edge r returns every port event (``pages_in``,
``pages_framing``, ``records_out``, ``pg_stall``, ``res_stall``) of the edges
up to r - 3, and none later.

AXI4-Lite behaviour
-------------------

- The slave takes a write when both ``awvalid`` and ``wvalid`` are high,
  raising ``awready`` and ``wready`` together for one ``axi_clk`` cycle. It
  offers ``bvalid`` in the next ``axi_clk`` cycle and holds it until
  ``bready``. It takes no new write while a response is waiting.
- The slave takes a read with ``arready`` for one cycle and offers ``rvalid``
  in the next ``axi_clk`` cycle, holding it until ``rready``. It takes no new
  read while a response is waiting.
- A read and a write whose address handshakes happen in the same ``axi_clk``
  cycle are both served. The read returns the register's value from before
  the write.
- A request whose valid falls before its ready edge, as a master's does
  when its reset asserts, is not a transfer. It has no effect and gets no
  response, and a ``COUNT_LO`` read dropped that way takes no snapshot.
- ``bresp`` and ``rresp`` are ``OKAY`` (0) or ``SLVERR`` (2).
- While ``s_axi_aresetn`` is asserted (after its two-cycle synchronizer)
  ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low. A
  response waiting when the AXI reset asserts is dropped.

Commit
------

The programmed registers (``PREFIX`` to ``CONST_B_HI``) do nothing until a
commit copies them into the active configuration. A write of 1 to
``COMMIT``:

1. answers ``SLVERR`` with no effect if the core is in reset or a commit is
   already busy, else ``OKAY``. A write of 0 to bit 0, or with ``wstrb[0]``
   low, answers ``OKAY`` and has no effect, also while a commit is busy, and
   ``SLVERR`` only during a core reset,
2. sets commit busy. From this write until the copy, every write to a
   programmed register and every further commit answers ``SLVERR`` with no
   effect,
3. stops new pages at the next page boundary. ``pg_ready`` is decided ahead
   of the word, so a page whose first word is taken at the edge right after
   the COMMIT write handshake, or a ``pg_first`` inside an open page, still
   opens a page, which runs under the old configuration like every page
   opened before the copy. From the second edge after the write on,
   ``pg_ready`` stays low while no page is open until the copy,
4. waits until the ingest buffer, the distributor, every lane, every
   lane-to-merge path and the merge are empty (every page opened before the
   commit has its page-end record in the result buffer),
5. copies the programmed registers into the active set in one ``clk`` cycle,
   sends the active set to the lanes, sets configured, clears commit busy,
   and admits pages again. No page word can reach a lane before the last
   configuration word, whose path is shorter. Commit busy covers the whole of this step, so a
   write during the broadcast also answers ``SLVERR``, and busy and
   configured are never both low after a commit was taken.

With ``res_ready`` high, every page opened before a commit has left on
``res_`` before ``STATUS`` shows the commit done.

An AXI reset during steps 2 to 4 cancels the commit. The active
configuration and the configured bit stay as they were, and pages are
admitted again if the engine was configured.

A read of a programmed register returns the programmed value, never the
active one.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - ``COUNT_LO`` read in the cycle its counter counts
     - The read returns the value before the count. The snapshot holds the
       high bits of that same value.
   * - Two ``COUNT_LO`` reads before a ``COUNT_HI`` read
     - ``COUNT_HI`` of either counter returns the snapshot of the last
       ``COUNT_LO`` read.
   * - Commit while pages flow
     - Pages opened before the commit run under the old configuration,
       pages opened after it under the new one. No page mixes them.
   * - Programmed register write during a busy commit
     - ``SLVERR``, no effect.
   * - Read and write on the same cycle
     - Read returns the old value.
   * - Read whose address handshake follows a write's, before the write's
       response
     - Returns the written value.
   * - Fill port and cursor on one page bank
     - The fill port wins. The reader retries in the next cycle.
   * - Several readers on the banks in one cycle
     - One read is granted each cycle, by rotating priority among the
       walker and the cursors.
   * - Several lanes with a record at the merge
     - Round-robin grant among lanes, one record per cycle. Within a lane,
       order is kept.
   * - Ingest write and distributor read on one ingest bank
     - The write wins. The read waits one cycle, and the page bus has a
       gap of one cycle.
   * - Several lanes with a free slot
     - The distributor picks the next lane in rotation after the last one
       it served, and the last one again when only it has a free slot. The
       rotation's start after a core reset is left open. Pages go to lanes
       in sequence-number order, so each lane ends its pages in that
       order.

Lane partition ports
--------------------

``pse_lane`` is placed four times. All its pins are on its south edge. Every
output is driven from a register and every input is captured in a register
before any logic, except ``rst_n``, ``scan_en`` and ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's core reset
       synchronizer through one register of the lane's station, so the lane
       enters and leaves reset one cycle after the top.
   * - ``fill_valid``
     - in
     - 1
     - A page word for this lane.
   * - ``fill_slot``
     - in
     - 1
     - Page slot (0 or 1) that the word belongs to.
   * - ``fill_word``
     - in
     - 7
     - Word number in the page.
   * - ``fill_data``
     - in
     - 256
     - Page word.
   * - ``fill_seq``
     - in
     - 32
     - Page sequence number, sent with every word and read with word 127.
   * - ``fill_bad``
     - in
     - 1
     - Framing error, valid with word 127. A bad page is sent as word 127
       alone, whose ``fill_data`` has no meaning.
   * - ``rec_valid``
     - out
     - 1
     - A record on ``rec_data``, one cycle.
   * - ``rec_data``
     - out
     - 128
     - Record. Bits [5:4] are 0 here and the merge sets the lane number.
   * - ``rec_credit``
     - in
     - 1
     - One merge FIFO entry freed, high for one cycle after the merge's
       grant of this lane. The lane starts with four credits.
   * - ``cfg_valid``
     - in
     - 1
     - A configuration write, only while the lane is empty.
   * - ``cfg_addr``
     - in
     - 5
     - Lane configuration word (see the specification).
   * - ``cfg_data``
     - in
     - 32
     - Configuration data.
   * - ``slot_release``
     - out
     - 1
     - A page slot is free again, one cycle.
   * - ``slot_index``
     - out
     - 1
     - The slot released.
   * - ``evt_page``, ``evt_tuple``, ``evt_match``, ``evt_replay``,
       ``evt_malformed``, ``evt_skip``, ``evt_bad_lp``
     - out
     - 1 each
     - One-cycle event pulses for the counters.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - The lane's four scan chains.

South-edge pin order
--------------------

This order is fixed before the first floorplan and is never changed. Pins run
west to east along the south edge. A bus runs from bit 0 in the west to its
highest bit in the east.

1. ``pg_valid``, ``pg_ready``, ``pg_first``, ``pg_last``, ``pg_data[0]`` to
   ``pg_data[255]`` (the buffer manager's order)
2. ``clk``, ``rst_n``, ``s_axi_aresetn``, ``axi_clken``
3. ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``,
   ``scan_out[0]`` to ``scan_out[15]``
4. ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[0..11]``,
   ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[0..31]``,
   ``s_axi_wstrb[0..3]``, ``s_axi_bvalid``, ``s_axi_bready``,
   ``s_axi_bresp[0..1]``, ``s_axi_arvalid``, ``s_axi_arready``,
   ``s_axi_araddr[0..11]``, ``s_axi_rvalid``, ``s_axi_rready``,
   ``s_axi_rdata[0..31]``, ``s_axi_rresp[0..1]`` (the interconnect's order)
5. ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[127]`` (the
   DMA's order)

The lane's pins follow the same rule on the lane's south edge: ``fill_``
group, ``clk``, ``rst_n``, ``scan_``, ``test_mode``, ``cfg_``, ``slot_``,
``evt_``, then ``rec_``.
