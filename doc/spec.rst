Kaufbeurix-PSE specification
============================

Kaufbeurix-PSE is the page scan and filter engine of a computational-storage
SSD controller. It takes 4 KB slotted row-format pages from the SSD's DRAM
buffer, evaluates a two-field predicate on every tuple, and returns one
128-bit record for each matching tuple and one page-end record for each page.
It is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as a
top level ``pse_top`` with four placed copies of one lane partition
``pse_lane``. Ports and registers are in the interface note.

This specification covers two revisions. Revision 1 is release 1.2.
Revision 2 adds each field's result to the match record and reads 2 in the
revision byte of ``ID``. It is made as a functional ECO on the routed
layouts of release 1.2 (ECO plan for revision 2) and will be release 1.3.
Everything else, including ports, pin order, clocks, modes, port budgets,
outline, floorplan, SRAMs and every target, is the same in both revisions.

Data flow
---------

A page moves through the engine as follows:

1. The buffer manager streams 128 words of 256 bits on the ``pg_`` port. The
   ingest frames the page on ``pg_first`` and ``pg_last``, gives it the next
   sequence number and writes it into one of four ingest slots.
2. The distributor picks a lane with a free page slot and sends the page on
   the page bus, one word per cycle, to that lane's fill port.
3. The fill port writes each word across the lane's four page banks.
4. The line-pointer walker reads the page header and the line-pointer array
   and hands each normal tuple to a free cursor.
5. A cursor reads the tuple's length headers and predicate fields, replays
   the tuple when a header disagrees with the schema, and passes the fields
   to the shared predicate evaluator.
6. The result packer retires tuples in line-pointer order, builds a match
   record for each match, and ends the page with a page-end record. When the
   page-end record leaves the lane the page slot is released.
7. The merge takes the four lanes' records into the result buffer, which
   drains to host DMA on the ``res_`` port.

Units
-----

Top (``pse_top``):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``pse_ingest``
     - Page framing, sequence numbers, four ingest slots, ``pg_ready``.
   * - ``pse_ingest_buffer``
     - 4 x 256x128 SRAMs as two 256-bit banks by word parity, one write and
       one read a cycle. The write always wins a bank conflict and the read
       waits a cycle.
   * - ``pse_distributor``
     - Two credits per lane, rotating lane choice, page read and page bus
       drive.
   * - ``pse_lane_station``
     - One per lane. Registers the lane's page bus, ``cfg_`` bus and reset
       on the way from the strip to the lane.
   * - ``pse_merge``
     - Four-entry record FIFO per lane, fed by credit, and a round-robin
       arbiter whose grant and 128-bit select complete in one cycle.
   * - ``pse_result_buffer``
     - 2 x 256x128 SRAMs as a 512-entry FIFO banked by entry parity, and the
       ``res_`` output register.
   * - ``pse_regs``
     - AXI4-Lite slave on ``axi_clk`` with the programmed registers.
   * - ``pse_config``
     - Commit, active configuration and its broadcast on the ``cfg_`` bus.
   * - ``pse_counters``
     - Twelve 48-bit event counters.
   * - wrappers
     - ``pse_sram_256x128``, ``pse_clock_gate``, ``pse_clock_divider``,
       ``pse_reset_sync``.

Lane (``pse_lane``):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``pse_page_bank``
     - 4 x 256x64 SRAMs behind ``pse_sram_256x64``, two page slots.
   * - ``pse_fill_port``
     - Writes one page word a cycle into all four banks, ahead of every
       reader.
   * - ``pse_bank_arbiter``
     - One window read a cycle, rotating priority among walker and cursors.
   * - ``pse_read_crossbar``
     - Rotates the four bank words into window order for the reader.
   * - ``pse_lp_walker``
     - Header and line-pointer checks, tuple dispatch, skip and bad counts.
   * - ``pse_cursor``
     - ``CURSORS`` copies. Predicted reads, header checks, replay, field
       extraction.
   * - ``pse_predicate``
     - One evaluator shared by the cursors. Two compares of up to 8 bytes
       and a combine.
   * - ``pse_result_packer``
     - In-order retire from a reorder buffer, records, the ``rec_`` credit
       and slot release.
   * - ``pse_lane_config``
     - The lane's copy of the active configuration.

``CURSORS`` is a parameter of ``pse_lane``, 4 by default, and 3 to 5 are
supported. With 3 cursors the service-time budget below holds full rate
only for tuples of 43 bytes or more. This is a sizing rule, not a
limit seen at the ports.

Size
----

Sizes here are standard cells after synthesis, without SRAMs, taps and
fill. Repair, hold buffers and the clock tree come later and are not
counted. The requirements estimate the block at about 118,000 cells, as four
lanes of about 26,000 and 14,000 of the top's own.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ``CURSORS``
     - Lane cells
     - Lane flops
     - Lane cell area (um2)
     - Block cells
   * - 3
     - 19,044
     - 6,215
     - 3,127
     - 97,639
   * - 4
     - 23,328
     - 7,452
     - 3,822
     - 114,775
   * - 5
     - 27,632
     - 8,704
     - 4,519
     - 131,991

The block is four lanes and the top's own 21,463 cells. Every lane has its
four 256x64 SRAMs at any cursor count, and the block has 22 SRAMs. A cursor
adds about 4,300 cells and 1,240 flops to a lane. Four cursors meet the
throughput for 32-byte tuples and give the block count nearest the
estimate, 2.7% under it.

The top's own cells come out well above the estimate, while a lane comes
out under it:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit
     - Cells
     - Flops
   * - ``pse_ingest``
     - 986
     - 343
   * - ``pse_ingest_buffer``
     - 849
     - 280
   * - ``pse_distributor``
     - 1,419
     - 495
   * - ``pse_lane_station``, four
     - 2,704
     - 1,348
   * - ``pse_merge``
     - 7,280
     - 2,050
   * - ``pse_result_buffer``
     - 2,960
     - 831
   * - ``pse_regs``
     - 1,370
     - 369
   * - ``pse_config``
     - 714
     - 331
   * - ``pse_counters``
     - 2,835
     - 628
   * - Clock and reset (``pse_clock_divider``, two ``pse_reset_sync``)
     - 13
     - 5
   * - The rest
     - 333
     - 1
   * - Top's own, flat
     - 21,463
     - 6,681

Synthesis flattens the top, so each unit was synthesized alone against its
own clock. Their flops agree exactly with the flat netlist's. The rest row
is the flat count less the units. It holds the top's own commit-idle logic
and one flop, and the net effect of optimizing across the unit boundaries.

These are the sizes of revision 1. Revision 2 adds 16 flops and a few
dozen cells to each lane, and a few cells to the top, in its ECO rather than
by synthesis.

The top is mostly registers. ASAP7's flops with a scan twin have only an
inverted output and registers keep their polarity, so about one inverter
comes with each flop (6,334 at the top). The merge's sixteen 128-bit FIFO
entries and their one-cycle select are a third of the top, and the counters,
result buffer and stations most of the remainder. We therefore plan with
about 21,500 cells for the top and 23,300 for a lane, 114,800 for the block.

Page format
-----------

A page is 4,096 bytes, little endian, in the layout of a PostgreSQL heap page
(PostgreSQL documentation, Database Page Layout).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bytes
     - Name
     - Use here
   * - 0 to 11
     - 
     - Not read.
   * - 12 to 13
     - ``pd_lower``
     - End of the line-pointer array, in bytes from the page start.
   * - 14 to 23
     - 
     - Not read.
   * - 24 to ``pd_lower - 1``
     - line pointers
     - 4 bytes each. Line pointer ``n`` (from 0) is at ``24 + 4n``.

A line pointer is a 32-bit word ``lp``: ``lp_off = lp[14:0]``,
``lp_flags = lp[16:15]``, ``lp_len = lp[31:17]``. Flags are 0 unused, 1
normal, 2 redirect and 3 dead. Only normal line pointers are tuples. The
others are skipped and counted, whatever their offset and length.

The header is good when ``24 <= pd_lower <= 4096`` and ``pd_lower`` is a
multiple of 4. The page then has ``(pd_lower - 24) / 4`` line pointers, at
most 1,018. A normal line pointer is within bounds when
``lp_off >= pd_lower`` and ``lp_off + lp_len <= 4096``. The tuple is the bytes
``lp_off`` to ``lp_off + lp_len - 1``.

Tuple format
------------

A tuple starts with a fixed prefix of ``prefix_len`` bytes, in which fixed
fields sit at schema offsets. Variable fields follow, each a 2-byte length
header ``L`` and ``L`` bytes of data. Offsets below count from the tuple
start ``t = lp_off``, and the tuple ends at ``e = lp_off + lp_len``.

The schema gives an expected length ``x[j]`` for each variable field j. The
predicted place of header j is

``h[0] = prefix_len``, ``h[j+1] = h[j] + 2 + x[j]``.

Predicate fields
~~~~~~~~~~~~~~~~

Each of the fields A and B is one of:

- a fixed field: ``width`` bytes (1 to 8) at ``offset``. It is well formed
  when ``offset + width <= lp_len``.
- variable field ``k``: its first ``min(L[k], 8)`` data bytes. It is found
  as follows.

A field whose ``op`` is TRUE or FALSE is not read and cannot make a tuple
malformed. Let ``K`` be the highest variable field index used by a field that
is read, or none.

Predicted path. For every j from 0 to ``K``: header j lies in the tuple
(``h[j] + 2 <= lp_len``) and its value equals ``x[j]``. When this holds for
every j, field k's data starts at ``h[k] + 2`` with length ``x[k]``, and must
end within the tuple (``h[k] + 2 + x[k] <= lp_len``).

Checking only header k is not enough. With ``prefix_len`` = 8, ``x`` = [4, 4,
4] and the predicate on field 2, a tuple whose field 0 holds 10 bytes puts
field 1's header (value 4) at byte 20, the predicted place of field 2's
header. Every header from 0 to ``K`` is checked for that reason.

Replay. When any header from 0 to ``K`` disagrees with ``x`` or lies past the
tuple, the tuple is mispredicted and is replayed by walking the actual
headers: ``a[0] = prefix_len``, ``a[j+1] = a[j] + 2 + L[j]``, where ``L[j]``
is read at ``a[j]``. Each header must lie in the tuple
(``a[j] + 2 <= lp_len``), and field k's data starts at ``a[k] + 2`` with
length ``L[k]`` and must end within the tuple. A replayed tuple counts once
in ``replays``, whatever its outcome.

A tuple is malformed when a field that is read is not well formed by the
rule that applies (a fixed field past the tuple end, or on the replay path a
header or field data past the tuple end). A malformed tuple gives no match
record and counts in ``malformed``.

Value and compare
~~~~~~~~~~~~~~~~~

A field's value is its bytes read as a little-endian integer of ``W`` bytes,
``W = width`` for a fixed field and ``min(L[k], 8)`` for a variable field
(``W = 0`` gives 0). With ``signed`` set the value is sign-extended from bit
``8W - 1`` to 64 bits and compared as signed, otherwise zero-extended and
compared unsigned. The constant is the 64-bit register value as it is.

The field's result is ``value op constant``, TRUE for op TRUE and false for
op FALSE. The tuple matches when it is not malformed and ``resA AND resB``
(``combine`` = 0) or ``resA OR resB`` (``combine`` = 1) holds.

Configuration
-------------

The active configuration holds ``prefix_len``, ``combine``, ``x[0..7]`` and
the two field descriptors with their constants, as the interface note's
register map gives them. A commit copies the programmed registers into it
(interface note, Commit). So every page runs under exactly one
configuration, and pages opened before and after a commit are cleanly
separated. After a core reset the engine is unconfigured and keeps
``pg_ready`` low until the next commit finishes.

During the copy ``pse_config`` computes ``h[0..7]``, saturating at 4,096, and
``K``, and sends the lane configuration words below to all four lanes on the
``cfg_`` bus, one word per cycle. The lanes are empty at that time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``cfg_addr``
     - ``cfg_data``
   * - 0
     - [7:0] ``prefix_len`` (the lane uses ``h[0]``, which equals it), [8]
       ``combine``, [12:9] ``K + 1`` (0 when no variable field is read).
   * - 1
     - Field A descriptor, as ``FIELD_A``.
   * - 2, 3
     - Constant A, bits 31:0 and 63:32.
   * - 4
     - Field B descriptor.
   * - 5, 6
     - Constant B.
   * - 8 + j
     - [11:0] ``x[j]``, [28:16] ``h[j]`` (13 bits, 4,096 means past any
       tuple).

Records
-------

Every record is 128 bits. Bits [3:0] give its kind: 1 match, 2 page end.
Bits [5:4] give the lane and bits [39:8] the page sequence number, so the
host can match records to pages, which complete in any order.

Match record:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Contents
   * - [3:0]
     - 1
   * - [5:4]
     - Lane
   * - [6]
     - 1 if the tuple was replayed
   * - [7]
     - 0
   * - [39:8]
     - Page sequence number
   * - [49:40]
     - Line pointer number n
   * - [61:50]
     - ``lp_off`` bits 11:0, the tuple's byte offset in the page (an empty
       tuple at 4,096 shows 0)
   * - [63:62]
     - Field results in revision 2, 0 in revision 1 (below)
   * - [127:64]
     - Value of field A, extended as for the compare, or 0 when field A's
       op is TRUE or FALSE

Bits 63:62 of a match record by revision:

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bit
     - Revision 1 (release 1.2)
     - Revision 2
   * - [62]
     - 0
     - Field A's result
   * - [63]
     - 0
     - Field B's result

A field's result is ``value op constant`` as the evaluator decided it for
the tuple, from the replayed values when the tuple was replayed. Op TRUE
gives 1 and FALSE 0. With ``combine`` = 0 both bits of a match record are
1. With ``combine`` = 1 at least one is, and the host can tell which field
matched without reading the tuple again. A malformed tuple gives no record
in either revision.

Page-end record:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Contents
   * - [3:0]
     - 2
   * - [5:4]
     - Lane
   * - [7:6]
     - 0
   * - [39:8]
     - Page sequence number
   * - [43:40]
     - Status: 0 good, 1 framing error, 2 bad header
   * - [53:44]
     - Tuples handed to cursors
   * - [63:54]
     - Matches
   * - [73:64]
     - Line pointers skipped (unused, redirect, dead)
   * - [83:74]
     - Normal line pointers out of bounds
   * - [93:84]
     - Tuples replayed
   * - [103:94]
     - Tuples malformed
   * - [127:104]
     - 0

A page with status 1 or 2 has no tuple evaluated and all its counts are 0.
The page-end record is the same in both revisions. Its bits 63:62 are
bits 9:8 of the match count, not field results.

Framing and page numbers
------------------------

The ingest counts page sequence numbers from 0 after each core reset. Every
page that has a word accepted gets the next number and exactly one page-end
record.

- A word with ``pg_first`` opens a page. If a page is open, that page closes
  first with a framing error.
- A word with ``pg_last`` closes the open page.
- A word accepted while no page is open, without ``pg_first``, opens a page
  that has a framing error. This is the case after a core reset in mid-page.
- A page is good when it closes with exactly 128 words, ``pg_first`` on the
  first and ``pg_last`` on the last. Words past the 128th are dropped and
  the page has a framing error.

A page with a framing error is sent to a lane as word 127 alone with
``fill_bad`` set. The lane evaluates nothing and emits its page-end record
with status 1. A page whose header is bad gets status 2 from the walker.

Line pointers
-------------

The walker reads line pointers in order. Unused, redirect and dead ones are
counted in the page-end record and skipped. A normal one out of bounds is
counted and skipped. Each other one is handed to a cursor as a tuple. Bank
addresses are formed only from checked 12-bit offsets, so a bad page never
reads the other slot.

Lane memory and reads
---------------------

Byte address ``A`` of slot ``S`` lies in bank ``(A >> 3) & 3``, row
``S * 128 + (A >> 5)``, bytes ``A & 7`` of the bank's 64-bit word. A page word
``w`` fills row ``S * 128 + w`` of all four banks.

Readers (the walker and the cursors) read 32-byte windows. A window starts at
an 8-byte aligned address ``W`` of a slot and takes bank word ``i`` (i = 0 to
3) from bank ``((W >> 3) + i) & 3`` at the row of byte ``W + 8i``. Byte
addresses are 12 bits, so a window that would pass byte 4,095 wraps to the
start of the same slot. No check uses a byte past the tuple, so the wrapped
bytes are never used. A window holds any 25
bytes from ``W``'s 8-byte word onwards, so one read covers a 2-byte header
and an 8-byte field that start in the same 8-byte word.

The bank arbiter grants one window a cycle to one reader, by rotating
priority that moves to the reader after the one granted and stays put in a
fill cycle. The fill port has priority over every reader, so the page bus
never stalls. Read data reaches the reader four cycles after the grant, and
is routed by reader index.

The words of a good page arrive in order, word 127 last, and the walker
starts on a slot when its word 127 has been written. Filled slots are walked
in the order their word 127 arrived. The result packer allocates a reorder
entry to each tuple when the walker hands it out, and the page end takes an
entry of its own, so the walker stalls while all ``2 * CURSORS`` entries are
taken. A cursor takes a new tuple only when none of its reads is in flight.
``slot_release`` is raised in the cycle the page-end record leaves on
``rec_valid``.

The bank arbiter's rotation, the predicate evaluator's rotating choice of
cursor, the readers' wait bounds and the longest gap between retires change
only timing inside a lane, and the engine keeps up with the input with or
without them. They are checked by the cursor pipeline model, not at the
ports.

Cursor service time
~~~~~~~~~~~~~~~~~~~

A cursor's service time is the mean number of cycles from taking a tuple to
being free for the next, arbitration waits and replays included. It must not
exceed 15.0 cycles for the workload below (Throughput), which sets the size
of every cursor pipeline.

Cursor schedule
~~~~~~~~~~~~~~~

The walker hands out at most one tuple a cycle, to the lowest-numbered idle
cursor. A tuple whose steps lie in one window then moves through the cursor
as below, counted from the cycle in which the cursor takes it, when its read
is granted in the cycle it is asked for.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Cursor
   * - 0
     - Takes the tuple.
   * - 1
     - Holds the first step in its sequence register.
   * - 2
     - Looks the step up in its two window buffers. A miss reserves a
       buffer.
   * - 3
     - Asks for the window and is granted.
   * - 7
     - Holds the window and moves the step to its check.
   * - 8
     - Checks the step. The last step ends the walk and offers the fields to
       the predicate evaluator.
   * - 9
     - Is idle and takes the next tuple.

Each further step in the same window adds a cycle, and a read that waits for
its grant adds the wait.

A cursor keeps one window request open at a time, and it empties both window
buffers when it takes a tuple, so no tuple finds a window of the tuple before.
A tuple whose steps lie in two windows X and Y moves through the cursor as
below when both reads are granted in the cycle they are asked for.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Cursor
   * - 0
     - Takes the tuple.
   * - 1
     - Holds the first step in its sequence register.
   * - 2
     - Looks the first step up, misses and reserves a buffer.
   * - 3
     - Asks for window X and is granted. Looks the second step up, which
       misses and waits while the request is open.
   * - 4
     - Reserves the other buffer for the second step.
   * - 5
     - Asks for window Y and is granted.
   * - 7
     - Holds window X and moves the first step to its check.
   * - 8
     - Checks the first step.
   * - 9
     - Holds window Y and moves the second step to its check.
   * - 10
     - Checks the second step, which ends the walk.
   * - 11
     - Is idle and takes the next tuple.

The bank arbiter's rotation runs from the walker through cursors 0 to 3 and
back to the walker.

Between pages the walker runs as below, counted from the cycle in which it
hands out the last tuple of a page, when the next page is already filled.
Line pointer ``n`` lies in window ``(n + 6) / 8`` of the page.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Walker
   * - 2
     - Closes the page, whose end takes a reorder entry.
   * - 3
     - Asks for window 0 of the next page, which holds the header and line
       pointers 0 and 1.
   * - 4
     - Is granted window 0.
   * - 8
     - Holds window 0 and checks the header.
   * - 10
     - Hands out line pointer 0 and asks for window 1 (line pointers 2 to 9).
   * - 11
     - Hands out line pointer 1.
   * - 15
     - Hands out line pointer 2, the cycle after window 1 has arrived.

From then on the walker holds two line-pointer windows. Two cycles after it
has taken the last line pointer of one, it asks for the window after the
other.

Resets
------

Each domain has its own reset. Each passes through a two-stage synchronizer
on its own clock, assertion as well as release, with no asynchronous clear.
The synchronizer output is the reset of every control register in its domain
(valid bits, state, counters and credits; payload registers have none) and
gates every valid and ready output of the domain, so no port accepts or
offers a transfer while the logic behind it is in reset. A reset takes effect
at the second ``clk`` (or ``axi_clk``) edge after it falls: transfers can
still complete at the first two edges, and none completes from the third edge
after the fall to the second edge after the release. A transfer that
completes before that is part of the traffic that the reset discards. Test
mode bypasses both synchronizers.

Both clocks run during either reset. Either reset must be held for at least
16 ``clk`` cycles, which covers the synchronizer, the longest pipeline
station chain and eight ``axi_clk`` cycles. Only flip-flops are reset. SRAM
contents are not, and nothing reads a location before writing it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Ingest, lanes, merge and both buffers empty. ``pg_ready`` and
       ``res_valid`` are low. Counters clear. The engine becomes
       unconfigured, sequence numbers restart at 0, and a pending commit is
       dropped. A programmed-register write whose handshake is at the fourth
       ``clk`` edge after ``rst_n`` falls or earlier can still answer
       ``SLVERR`` for the dropped commit. AXI accesses to core-side registers answer ``SLVERR`` with no
       effect, while AXI-side registers work. After release the ingest takes
       words again only after a commit. Every page whose page-end record had
       not left on ``res_`` before the reset is lost.
   * - ``s_axi_aresetn`` alone
     - Programmed registers return to 0. AXI ready and valid outputs are low
       and a waiting response is dropped. A commit not yet copied is
       cancelled. The active configuration, counters and pages in flight are
       untouched.
   * - both
     - Both effects. The order of release is free.

Throughput
----------

The four lanes together must sustain one page every 144 cycles (about 28
bytes a cycle) through refresh pauses of the DRAM buffer of up to 400 cycles
every 3,900, for tuples of 32 bytes on average of which at most one in eight
is mispredicted. The input brings at most one word a cycle for 3,500 of every
3,900 cycles, a page every 142.6 cycles, so ``pg_ready`` may be low only in
the cases that the interface note lists, and a measured figure can be at most
1% better than the target.

- Each lane must finish a page every 576 cycles. Its fill takes 128. We
  budget 560 cycles a lane page, which leaves 432 for reading and 16 cycles
  of margin. The next page's header read overlaps the current page's drain.
- A page of 32-byte tuples holds about 113 tuples (4,072 bytes at 36 bytes
  with the line pointer). With four cursors each must retire a tuple every
  15.3 cycles. Three cursors at 43-byte tuples (86.6 tuples) need 15.0
  cycles, the binding case, so the cursor service time is at most 15.0
  cycles.
- Bank reads: about 15 windows of line pointers, one or two windows a tuple
  and replays, about 260 of the 432 free cycles.
- Refresh pause: during 3,500 active cycles the input gains about 3 pages
  over the lanes, which consume 2.8 pages during the 400-cycle pause. The
  four ingest slots hold that surplus, so the lanes stay fed through the
  pause and the input is not held off. This is the buffering idea of the
  DDR2 memory controller for punctuality guarantee (section on the proposed
  algorithm): the buffer keeps the consumer busy while the source refreshes.
- Results: at most one record a tuple, 452 records in 576 cycles over four
  lanes, 78% of the merge and DMA rate.

The sustained workload run of the testbench prints ``FIGURE page_cycles N``,
the mean cycles per page over at least ten refresh periods in steady state,
counting the pages taken on ``pg_`` or the page-end records on ``res_`` in
those periods, whichever is fewer. It must be at most 144. The same run then keeps the input full without
refresh pauses, so that each lane ends pages at its own rate, and measures
every lane from its page-end records. Each must be at most 576 cycles a
page.

Cursor-limited page time
~~~~~~~~~~~~~~~~~~~~~~~~

The shortest tuples give a lane the most cursor work per page. With field A
a 1-byte fixed field at offset 0 and field B not read, a 1-byte tuple is well
formed, and a page holds 814 of them (4,072 bytes at 5 bytes a tuple with its
line pointer). Each tuple needs one window, so by the cursor schedule a
cursor takes a tuple every 9 cycles, and four cursors take four every 9
cycles while their reads are granted at once. With both page slots kept
full, a lane ends such a page at most every:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Term
     - Cycles
   * - Cursors, 814 x 9 / 4
     - 1,831.5
   * - Fill of the slot that the previous page released, which holds every
       read
     - 128
   * - Restart after the fill, with the walker and four cursors granted one
       a cycle
     - 4
   * - Walker's turn from the last tuple of a page to the first of the next
     - 10
   * - Cursor-limited page time
     - 1,973.5
   * - Line-pointer windows 1 to 102, one cycle each
     - 102
   * - Limit
     - 2,075.5

The fill, the restart and the turn are counted in full, although the cursors
finish the reads already granted when the fill starts, and the last tuples
of a page overlap the turn. Without a fill or a line-pointer read in the way
the cursors' reads never meet, because each cursor asks three cycles after
it takes a tuple and the walker hands out one tuple a cycle. A line-pointer
read that meets a cursor's read is granted first when that cursor does not
follow the last reader granted in the rotation, and the cursors then lose a
cycle. The limit therefore adds a cycle for each window that the walker
reads during the page. Line pointer 813 lies in window 102.

The cursor rate run of the testbench sends such pages with the input full,
so both slots of every lane stay full, and measures every lane from its
page-end records. Each must be at most 2,075.5 cycles a page. With three
cursors the cursor term is 814 x 9 / 3 and the limit 2,686 cycles. No limit
is stated for five cursors.

Two-window page time
~~~~~~~~~~~~~~~~~~~~

A tuple whose fields lie in two windows costs a cursor two reads. With field A
a 1-byte fixed field at offset 0 and field B a 1-byte fixed field at offset
32, field B always lies past the 32-byte window that holds field A, and a
tuple is well formed from 33 bytes. Only 110 such tuples fit side by side in a
page. By the count below a lane would need at most 513.5 cycles for that page,
about the 512 cycles in which the input brings it one, so its slots would not
stay full. Line pointers may share tuple bytes, and the page for this figure
starts each tuple one byte after the one before. It holds 808 tuples of 33
bytes from byte 3,256, where the line-pointer array ends.

Four cursors that take tuples in four consecutive cycles ask for their first
windows in cycles 3 to 6 (two-window schedule above). Cursor 0 asks for its
second window in cycle 5, together with cursor 2's first, and the rotation
grants the first windows in turn and the four second windows in cycles 7 to
10. Each second read waits two cycles, so a cursor takes 13 cycles a tuple.
The cursors are idle again in four consecutive cycles and the order repeats,
four tuples every 13 cycles. Counted by the same schedule from every order
in which four cursors can start within eight cycles
(``model/cursor_schedule.py``), the cursors settle at four tuples in 11, 12
or 13 cycles, so 13 is the slowest. With both page slots kept full, a lane
ends such a page at most every:

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Term
     - Cycles
   * - Cursors, 808 x 13 / 4
     - 2,626
   * - Fill of the slot that the previous page released, which holds every
       read
     - 128
   * - Restart after the fill, with the walker and four cursors granted one
       a cycle
     - 4
   * - Walker's turn from the last tuple of a page to the first of the next
     - 10
   * - Two-window page time
     - 2,768
   * - Line-pointer windows 1 to 101, one cycle each
     - 101
   * - Limit
     - 2,869

The fill, the restart and the turn are counted in full, as for one-window
tuples. A line-pointer read delays the reads waiting behind it by at most a
cycle, and it can move the cursors from one order into another. With cursors
2, 3 and 0 in consecutive cycles and cursor 1 three cycles later, for example,
each cursor loses one cycle to a wait and the four take four tuples every 12
cycles. Line pointer 807 lies in window 101.

The two-window rate run of the testbench sends such pages with the input
full and measures every lane from its page-end records. Each must be at most
2,869 cycles a page. With three cursors the cursor term is 808 x 13 / 3 and
the limit 3,744.3 cycles. No limit is stated for five cursors.

Latency
-------

Page path: from the ``clk`` edge at which the ingest SRAM samples its read
address to the edge that writes the word into the farthest lane's bank, at
most 7 cycles. Counting edges after the read edge: the distributor output
register captures the SRAM data at edge 1, the lane's station at edge 2, the
lane's ``fill_`` input register at edge 3, the page bank's SRAM input
register at edge 4, and the bank write at edge 5. Two cycles are spare for a
second station.

Merge: the arbiter's grant and the 128-bit select from the FIFO heads to the
result buffer's write register complete in one cycle. The lane-to-merge
distance is covered by the lane's registered ``rec_`` outputs and the credit
loop.

Clocks and modes
----------------

``clk`` enters at the middle of the south edge. ``axi_clk`` is ``clk`` through
the clock gate in ``pse_clock_divider``, whose enable is ``axi_clken``
registered on ``clk`` (interface note, AXI clock phase). The generated clock
is declared on the gate's output with edges 1, 2 and 5 of ``clk``, and paths
between ``clk`` and ``axi_clk`` are synchronous and timed.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Settings
   * - ``func``
     - ``scan_en`` and ``test_mode`` low, ``clk`` 1.0 ns, ``axi_clk``
       2.0 ns.
   * - ``shift``
     - ``scan_en`` and ``test_mode`` high, ``clk`` 10 ns. Every clock gate is
       open and ``axi_clk`` equals ``clk``.

Skew across the hierarchy is the spread of clock arrival over every
flip-flop of both levels, in func mode at each corner, and must be at most
100 ps. The SRAMs' clock pins are reported apart. The SLVT share counts
standard cells without taps, fill and decap, for each level and for the
whole design, and must be at most 35%.

DFT
---

Full scan. Each lane has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. ASAP7's scan flop has only an inverted output, so every
stage inverts and a chain's polarity follows its length and the inverters on
its path. The top has 16 chains, each a lane chain followed by a
share of the top's flops, so chains are about equal. Reset synchronizers are
bypassed by ``test_mode``. Functional clock gates take ``scan_en`` on their
test enable, and the AXI clock gate takes ``test_mode``. Registers that load
seldom run on gated clocks, among them the line-pointer and cursor windows
and each reorder entry of the result packer, whose allocation fields and
result fields have a gate each. No chain ends on a synchronizer's first
stage.

In revision 2 each reorder entry keeps its two field results in scan flops
on its result gate, 16 a lane. Lane chain 2 takes them beside the entries,
so it is 16 stages longer than the lane's other chains, and top chains 2,
6, 10 and 14, which run through it, are 16 stages longer than in revision 1.
Sixteen inverting stages leave a chain's polarity as it was.

Floorplan
---------

The die is a 3:2 rectangle with the long edge south. The four lanes stand in
one row along the north side in R0, ``u_lane0`` in the west to ``u_lane3`` in
the east, with channels of at most 10 um. Each lane's pins face the top's
strip from the same side, so the four contexts differ only in their distance
along the strip. The top's strip runs along the south. The ingest buffer
stands west of the die's centre line above the page pins and the result
buffer east of it above the result pins. The distributor runs along the
strip's north side under the lanes, and the merge sits under the middle two
lanes. Every signal pin is on the south edge, in the order of the interface
note.

In a lane the four banks stand along the north side, pins facing the arbiter
and crossbar, with the fill port, the ``rec_`` FIFO and the lane's pins at
the south edge. SRAMs keep R0 or MY, with their pin edge facing the logic
that uses them.

Lanes route signals and their own grid on M1 to M6, with power pins on M6.
The top routes signals on M1 to M7. Power uses M8 and M9 as a mesh fed at
bump positions on M9, with M7 straps only where the mesh joins the lanes' M6
pins. Utilization at RTL freeze is 54% in lanes and top, with a lane
counted at the top as a macro by its footprint.

Static IR drop is judged on each rail at the nominal supply of 0.7 V, with
the power of the workload run at the typical corner, as the sign-off run
computes it. The requirements' 2.5% per rail is shared as 1.5% at the top,
from the bumps to the lanes' and SRAMs' pins, and 1.0% inside each lane,
judged at the lane's own level.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit b18244b. The outlines below follow from 54% of
the synthesized areas at that commit and stay fixed from then on, as does the
south-edge pin order of the interface note. Every build must reproduce both
dies to within one site.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Level
     - Die (um)
     - Core (um, lower left to upper right)
   * - ``pse_top``
     - 422.982 x 281.880 (3:2, long edge south)
     - (2.160, 2.160) to (420.822, 279.720)
   * - ``pse_lane``
     - 95.850 x 133.380
     - (1.080, 1.080) to (94.770, 132.300)

Utilization counts standard cells and macros by their footprint over the
core. Sites are 0.054 um wide and rows 0.27 um high, and the die adds four
rows (1.08 um) round the lane's core and eight (2.16 um) round the top's.

In the lane, the synthesized cells (3,822.4 um2) and the four banks
(4 x 16.72 x 42 um, 2,809.0 um2) need a core of 12,280 um2 at 54%. The core
is 1.4 times as high as wide, the shape that lets four lanes fill the top's
width, so it is 93.66 um wide, above the 86.9 um that the row of banks
needs. Rounded up to 1,735 sites this is 93.690 um. The height is then
485.46 rows, rounded to 485 and raised to an even count, 486 rows
(131.220 um). Utilization is 53.9%.

At the top, the top's own cells (3,212.8 um2), the six buffer SRAMs
(6 x 16.72 x 84 um, 8,426.9 um2) and the four lanes by their footprint
(4 x 12,784.5 um2) need a core of A = 116,255 um2. With the margin m of
2.16 um, a 3:2 die gives a core of width w the height 2/3 (w + 2m) - 2m, so

``w = (m + sqrt(m^2 + 6A)) / 2 = 418.67 um``,

which rounds to 7,753 sites (418.662 um) and a die 422.982 um wide. The core
height 2/3 x 422.982 - 4.32 = 277.67 um rounds to 1,028 rows (277.560 um),
and the die is 281.880 um high. Utilization is 54.0%. The row of lanes with
three 8 um channels takes 407.4 um of the core's width.

The top's width is close to a rounding step. More than 3,217.8 um2 of the
top's own cells would add a site, so the die is fixed at freeze and not
derived again in later builds.
