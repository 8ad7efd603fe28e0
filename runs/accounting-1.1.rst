Area and power accounting, release 1.1
======================================

We counted the cells of both levels of release 1.1 by kind and by the stage
that added them, asked which pins and which modes need the hold buffers and
why design repair buffered the nets that it did, and split the workload power
of sign-off by kind. The layouts are those of 25d9447, which release 1.1
rebuilt byte for byte. The power comes from the sign-off record run of
25d9447, at TT on the workload run (``test=workload``, 57,603 ns).

Every figure below comes from the tables in ``runs/accounting/1.1/``, which
the following command wrote, with the scratch folder outside the build::

  make accounting ACCOUNTING_NAME=1.1 SIGNOFF_OUT=<sign-off output of the run> \
    ACCOUNTING_WORK=<scratch folder>

The generator fails unless the standard-cell area equals sign-off's
``cell_area_um2`` and the power adds up to sign-off's ``power_mw``. Both
matched (4,771.305 and 4,955.188 um2, 34.660 and 203.259 mW). A second
run of the committed generator from an empty scratch folder took 83 s with
two jobs and wrote the same tables to the byte.

Cells by kind
-------------

Cell area is the standard-cell area without taps, fillers and macros. Kinds
are read from instance and cell names.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Kind
     - Lane cells
     - Lane um2
     - Top cells
     - Top um2
   * - Logic
     - 15,464
     - 1,621.1
     - 14,249
     - 1,225.9
   * - Flops
     - 7,452
     - 2,717.0
     - 6,681
     - 2,451.8
   * - Clock gates
     - 25
     - 13.0
     - 17
     - 11.1
   * - Tie cells
     - 0
     - 0
     - 10
     - 0.4
   * - Port buffers
     - 484
     - 38.4
     - 523
     - 41.0
   * - Scan enable tree
     - 166
     - 32.6
     - 272
     - 29.8
   * - Clock tree
     - 398
     - 78.4
     - 364
     - 64.7
   * - Hold buffers
     - 1,658
     - 135.7
     - 5,024
     - 412.5
   * - Design-repair buffers
     - 2
     - 0.2
     - 4,434
     - 417.6
   * - Setup-repair buffers
     - 1,155
     - 96.9
     - 2,866
     - 251.9
   * - Setup repair's rebuilt logic
     - 359
     - 38.1
     - 520
     - 48.5
   * - **Cell area**
     - **27,163**
     - **4,771.3**
     - **34,960**
     - **4,955.2**
   * - At synthesis
     - 23,328
     - 3,822.4
     - 21,386
     - 3,206.9
   * - Taps (not in cell area)
     - 1,144
     - 33.4
     - 6,292
     - 183.5

The flops grow by 25% in area between synthesis and the layout, because the
scan swap replaces each by its scan twin. Hold and design-repair buffers
together are 16.8% of the top's cell area and 2.8% of the lane's.

Comparing the instance sets of the stage databases gives the stage that
added each cell of the routed layout. Stages 2 to 5 (floorplan, scan swap,
placement and stitching) are counted together.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Level and kind
     - Stages 2 to 5
     - Repair
     - Clock
     - Global route
     - Route repair
   * - Lane hold buffers
     - 0
     - 0
     - 980
     - 673
     - 5
   * - Lane setup-repair buffers
     - 686
     - 168
     - 301
     - 0
     - 0
   * - Top hold buffers
     - 0
     - 5
     - 1,353
     - 3,666
     - 0
   * - Top design-repair buffers
     - 0
     - 170
     - 0
     - 4,264
     - 0
   * - Top setup-repair buffers
     - 2,522
     - 212
     - 132
     - 0
     - 0

The top's cell area rose from 4,228.5 to 4,955.0 um2 at the global-route
stage, which added 3,666 hold buffers (300.7 um2) and 4,264 design-repair
buffers (403.0 um2). Detailed routing and fill add no cell.

Hold buffers
------------

Method
~~~~~~

We grouped each hold buffer by the worst hold path through it in the flow's
own reading of the functional mode, at SS and FF, the two corners that the
flow repairs at. The group follows the end of that path first (a lane input
pin, an SRAM pin, a scan input) and otherwise its start (a lane output, an
input port, or a register, by unit). A netlist walk from each buffer through
buffers and combinational cells to the sequential pins and ports that it
feeds gives the ends that each group reaches.

To see which mode and corner need them, we removed every hold buffer of a
level in a scratch session and timed the rest on the placement estimate with
the flow's scale factors. We counted the ends that then miss hold (slack
below 0, with the constraints' 8 ps hold uncertainty) in the flow's reading
of the functional mode at SS and FF, and in sign-off's reading of the
functional and shift modes at SS, TT and FF. The flow's reading leaves both
test controls free and, at the top, adds the lane port budgets. Sign-off's
reading holds the test controls in each mode, times the lanes by their views
alone and times the clock gates without the condition on their clock arc.

The method approximates in four ways:

- The wires are estimated from the placement, not extracted. With every
  buffer in place the estimate finds no end under 0 ps and one end at the
  top under the flow's 10 ps margin, against sign-off's worst hold of
  +10.3 ps (lane) and +9.8 ps (top).
- All hold buffers go at once, so an end is counted once, whichever buffer
  it needed, and the count says nothing about how many buffers an end needs.
- Removing the buffers lightens the load on their drivers, which speeds the
  paths a little and so favours a violation.
- Each end falls into the group of its worst path only.

Groups
~~~~~~

The columns on the right give the ends in each group that miss hold once
every hold buffer is removed. Worst slack is the median, over the group's
buffers, of the worst hold slack through the buffer at SS or FF in the
flow's reading, with the buffers in place.

.. list-table:: Top
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Group
     - Buffers
     - um2
     - Added at global route
     - Worst slack (ps)
     - Flow SS
     - Flow FF
     - Func FF
     - Shift FF
   * - Lane inputs ``fill_``
     - 1,471
     - 124.0
     - 1,467
     - 63.4
     - 0
     - 0
     - 0
     - 0
   * - Lane inputs ``cfg_``
     - 153
     - 12.5
     - 153
     - 63.2
     - 0
     - 0
     - 0
     - 0
   * - Registers behind lane ``rec_``
     - 735
     - 57.3
     - 557
     - 50.2
     - 484
     - 205
     - 0
     - 0
   * - Registers behind lane ``slot_``
     - 17
     - 1.3
     - 12
     - 54.0
     - 2
     - 2
     - 0
     - 0
   * - Registers behind lane ``evt_``
     - 33
     - 2.5
     - 32
     - 57.7
     - 1
     - 0
     - 0
     - 0
   * - Registers behind ``pg_``
     - 669
     - 57.5
     - 24
     - 18.4
     - 211
     - 249
     - 249
     - 249
   * - Registers behind ``s_axi_``
     - 181
     - 16.4
     - 27
     - 21.8
     - 58
     - 59
     - 59
     - 59
   * - Registers behind ``axi_clken``, ``res_ready``, ``scan_en``
     - 7
     - 0.5
     - 2
     - 16.6 to 92.1
     - 1
     - 1
     - 1
     - 1
   * - SRAM input pins
     - 152
     - 12.0
     - 2
     - 34.3
     - 0
     - 12
     - 12
     - 12
   * - Scan paths (SI)
     - 368
     - 28.9
     - 152
     - 43.3
     - 9
     - 9
     - 0
     - 0
   * - Register to register in ``u_merge``
     - 723
     - 56.6
     - 723
     - 73.6
     - 0
     - 0
     - 0
     - 0
   * - Register to register in ``u_config``
     - 512
     - 42.7
     - 512
     - 46.1
     - 0
     - 0
     - 0
     - 0
   * - Register to register, other units
     - 3
     - 0.2
     - 3
     - 27.8 to 28.4
     - 0
     - 0
     - 0
     - 0
   * - **All**
     - **5,024**
     - **412.5**
     - **3,666**
     -
     - **766**
     - **537**
     - **321**
     - **321**

.. list-table:: Lane
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Group
     - Buffers
     - um2
     - Added at global route
     - Worst slack (ps)
     - Flow SS
     - Flow FF
     - Func FF
     - Shift FF
   * - Registers behind ``fill_``
     - 601
     - 55.8
     - 38
     - 17.1
     - 270
     - 280
     - 280
     - 280
   * - Registers behind ``cfg_``
     - 75
     - 6.4
     - 0
     - 14.1
     - 37
     - 37
     - 37
     - 37
   * - Registers behind ``rec_credit``, ``rst_n``, ``scan_en``
     - 4
     - 0.3
     - 1
     - 16.3 to 36.8
     - 0
     - 0
     - 0
     - 0
   * - SRAM input pins
     - 127
     - 10.8
     - 9
     - 22.7
     - 0
     - 36
     - 36
     - 36
   * - Scan paths (SI)
     - 850
     - 62.3
     - 624
     - 24.1
     - 4
     - 4
     - 4
     - 4
   * - Register to register in ``u_page_bank``
     - 1
     - 0.1
     - 1
     - 26.0
     - 0
     - 0
     - 0
     - 0
   * - **All**
     - **1,658**
     - **135.7**
     - **673**
     -
     - **311**
     - **357**
     - **357**
     - **357**

Without the buffers, sign-off's functional mode would miss hold at 270, 303
and 321 ends of the top at SS, TT and FF, and its shift mode at 266, 303 and
321. At the lane both modes give 311, 320 and 357. The lane's shift counts
equal its functional ones because the kit's scan flops check hold at D
whatever the scan enable holds, and the lane's hold ends are D pins behind
its inputs. In the flow's reading at FF, 563 lane ends and 1,014 top ends
would sit under the 10 ps margin.

Why they are there
~~~~~~~~~~~~~~~~~~

**Lane inputs at the top (1,624 buffers, 136.5 um2, 0.39 mW).** No end
behind them misses hold in any reading, and none comes within 10 ps, even
with every hold buffer removed. The worst path through half of them still
has 63 ps of hold slack. All but four came from the hold repair of the
global-route stage. At the start of that repair the top's worst hold slack
was +0.06 ps, and 463 ends were under the 10 ps margin. The repair added
3,645 buffers, nearly eight an end, and the paths through most of them
reach ends that met the margin. That repair pads ends that already meet the
margin, which the route repair stage avoids by repairing only the ends that
miss it. The 1,235 buffers between registers of ``u_merge`` and
``u_config`` have the same history and the same result (no end needs them,
median worst slack 74 and 46 ps).

**Top registers behind the lane outputs (785 buffers, 61.1 um2).** These
are needed only under the lane port budgets. On the path from
``u_lane2/rec_data[121]`` to ``u_merge.entry_q[2][371]`` at SS without
buffers, the lane's clock pin sees the edge at 137.5 ps and the merge
register at 329.6 ps. The budget lets the output change 159.1 ps after the
lane's clock pin (the view's mean tree path of 151.1 ps and the 8 ps
uncertainty, with the lane SDC's minimum output delay of 0), so the end
misses by 19.8 ps. The lane's view gives that output 274.9 ps after its
clock pin, and sign-off's reading of the same path holds +111.5 ps. The
flow's reading misses more of these ends at SS (484) than at FF (205).

**Lane registers behind ``fill_`` and ``cfg_`` (676 buffers, 62.2 um2).**
The lane SDC starts both groups at the mean clock arrival with a minimum
input delay of 0. On ``fill_data[120]`` at FF the reference register sees
the edge at 95.6 ps and the capturing register at 114.8 ps, and with the
8 ps uncertainty, an 8 ps hold time and a 12 ps port buffer the end misses
by 22.5 ps. Sign-off times the lane on the same constraints, so these
buffers are needed. At the top, the stations that drive these pins keep at
least 10 ps over the lane budgets at SS and FF without a single hold
buffer, so a minimum input delay in the lane SDC could spend some of that
margin.

**Inputs of the top (``pg_`` and ``s_axi_``, 850 buffers, 74.0 um2).** As in the
lane, the input budgets start at the mean arrival with no minimum delay,
and 249 and 59 ends miss at FF without buffers in every reading. These were
mostly added at the clock stage and are needed.

**SRAM input pins (152 at the top, 127 in the lane).** These are needed at
FF only (12 and 36 ends). The SRAMs have a typical view only, derated by
10%, so their hold times are themselves estimates.

**Scan paths (368 at the top, 850 in the lane).** The flow times the scan
inputs in the functional mode with ``scan_en`` free. Without buffers 4 lane
ends and 9 top ends miss hold there, and 207 lane ends and 180 top ends are
under the 10 ps margin. In sign-off's shift mode 4 lane ends and no top end
miss. Nearly all of these buffers (816 of 850 in the lane) sit on paths
with more than 20 ps of hold slack, so most of them serve the margin.

Design-repair buffers
---------------------

We followed each design-repair buffer back to the first driver that is not
one, and took the net that this driver has once the buffers are gone. Each
such net is placed by where it runs (into a lane or SRAM pin, over the
footprint of a lane or SRAM, or clear of every macro) and by its length
against the longest unbuffered wire that the repair takes for the kit's
buffers (173.5 um, half-perimeter of its pins). We then removed all
design-repair buffers in a scratch session and checked every Liberty limit
on the placement estimate at SS.

.. list-table:: Top
   :header-rows: 1
   :widths: 26 13 17 11 11 11 11

   * - Where
     - Length
     - Liberty limit broken without buffers
     - Nets
     - Buffers
     - um2
     - mW
   * - Clear of macros
     - under 173.5 um
     - none
     - 2,438
     - 3,134
     - 299.1
     - 1.434
   * - Clear of macros
     - under 173.5 um
     - slew
     - 10
     - 30
     - 3.0
     - 0.001
   * - Clear of macros
     - longer
     - none or slew
     - 15
     - 52
     - 5.1
     - 0.019
   * - Into a lane pin
     - under 173.5 um
     - none
     - 382
     - 471
     - 38.2
     - 0.131
   * - Into a lane pin
     - longer
     - none or slew
     - 11
     - 33
     - 3.3
     - 0.001
   * - Into an SRAM pin
     - under 173.5 um
     - none
     - 243
     - 398
     - 36.4
     - 0.305
   * - Over an SRAM
     - any
     - none or slew
     - 277
     - 316
     - 32.5
     - 0.344
   * - **All**
     -
     -
     - **3,376**
     - **4,434**
     - **417.6**
     - **2.236**

No net of the top runs over a lane, since the lanes stand in a row along
the north edge with the top's cells south of them. Without the buffers 27
nets break the slew limit of 320 ps (85 buffers), and none breaks a
capacitance or fanout limit. The 3,134 buffers on short nets clear of every
macro that break no limit are 71% of the design-repair buffers, 6.0% of the
top's cell area and 1.43 mW. Without their buffers these nets have a median
worst slew of 104 ps and 320 ps at most.

The layout tool's log of the global-route stage counts 546 long wires and
3,959 nets under its own rule for nets into or over blocks, and 4,264
buffers in 3,597 nets. By our count only 913 nets touch or cross a macro.
That rule is the tool's own, tighter than the Liberty limits, and we did not
reproduce it, so the buffers that it alone asked for are known only as those
that no limit, length or macro explains. The lane's two design-repair buffers sit on
short nets whose worst slew would be 242 and 248 ps without them.

Power
-----

Sign-off's instance table holds each instance's power at TT on the
workload's activity. Sign-off adds to it each SRAM's power from the
specification's estimate (3 mW for a 256x64 and 5 mW for a 256x128 SRAM at
1 GHz) and, at the top, each lane's power from the lane's own run. The SRAM
figures are therefore estimates. The clock network is the tree's buffers
with the clock gates. The power of the flops' clock pins stays inside the
registers' internal power, since the table gives one figure per instance.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Lane mW
     - Lane share
     - Top mW
     - Top share
   * - Clock tree
     - 2.933
     - 8.5%
     - 3.679
     - 1.8%
   * - Clock gates
     - 0.014
     - 0.0%
     - 0.014
     - 0.0%
   * - Registers
     - 6.360
     - 18.3%
     - 8.307
     - 4.1%
   * - Logic
     - 1.301
     - 3.8%
     - 0.768
     - 0.4%
   * - Hold buffers
     - 0.229
     - 0.7%
     - 0.693
     - 0.3%
   * - Design-repair buffers
     - 0.001
     - 0.0%
     - 2.236
     - 1.1%
   * - Setup-repair buffers and rebuilt logic
     - 0.339
     - 1.0%
     - 1.610
     - 0.8%
   * - Port buffers, scan enable tree, tie cells
     - 0.104
     - 0.3%
     - 0.166
     - 0.1%
   * - SRAMs, from their Liberty views (estimate)
     - 11.379
     - 32.8%
     - 17.149
     - 8.4%
   * - SRAMs, specification's estimate
     - 12.000
     - 34.6%
     - 30.000
     - 14.8%
   * - Lanes, each at the lane's own 34.66 mW
     -
     -
     - 138.638
     - 68.2%
   * - **Total**
     - **34.660**
     - **100%**
     - **203.259**
     - **100%**

The top's own standard cells draw 17.47 mW, of which design-repair buffers
are 12.8% and hold buffers 4.0%. The design-repair buffers draw nearly three
times as much as the top's logic, mostly switching power on the nets that
they drive.

Leakage is 0.525 mW in the lane and 0.783 mW at the top, and the SRAMs'
views give nearly all of it (0.516 and 0.773 mW). The standard cells leak as
follows (fillers and taps left out).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Flavour
     - Lane cells
     - Lane uW
     - Top cells
     - Top uW
   * - L
     - 3,299
     - 5.74 (61%)
     - 3,719
     - 5.48 (55%)
   * - R
     - 23,864
     - 3.63 (39%)
     - 31,241
     - 4.42 (45%)
   * - SL
     - 0
     - 0
     - 0
     - 0

Clock gates
~~~~~~~~~~~

We traced each gate's output through the tree's buffers to the registers
and gates behind it. Enable activity is the workload's toggle data that
sign-off's activity step wrote for its power run. A share is the fraction
of clock cycles with the enable high.

- Lane: 2,931 of 7,452 registers (39.3%) are behind one of 25 gates. The
  eight cursor buffer gates (256 registers each) are open in 2.4 to 2.5% of
  cycles, the two walker buffer gates (256 each) in 1.2 to 1.4%, and the
  15 configuration word gates (5 to 32 registers) in 0.002%.
- Top: 642 of 6,681 registers (9.6%) are behind one of 17 gates. The clock
  divider's gate makes ``axi_clk`` and is open half the time, with 100
  registers and the 15 register bank gates behind it. Those pass 0.045% of
  the ``axi_clk`` pulses to 9 to 32 registers each. The configuration gate
  (271 registers) is open in 0.002% of cycles.

The lane's registers draw 6.36 mW, 56% of the lane's standard-cell power,
although they toggle little, and 61% of them take every clock edge.

Threshold flavours
------------------

Standard cells without fillers and taps, in the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Flavour
     - Lane cells
     - Lane area
     - Top cells
     - Top area
   * - L
     - 3,299 (12.1%)
     - 409.1 um2 (8.6%)
     - 3,719 (10.6%)
     - 402.8 um2 (8.1%)
   * - R
     - 23,864 (87.9%)
     - 4,362.2 um2 (91.4%)
     - 31,241 (89.4%)
     - 4,552.4 um2 (91.9%)
   * - SL
     - 0
     - 0
     - 0
     - 0

What the flow could change
--------------------------

- The hold repair of the global-route stage (and of the clock stage) could
  repair only the ends that miss the margin, as the route repair stage
  does. At the top, 2,865 hold buffers (236.3 um2, 4.8% of the cell area,
  about 0.39 mW) sit on paths where no end misses hold in any mode or
  corner without them, and 2,860 of them came from that stage.
- The lane SDC's minimum output delay of 0 makes the top pad the paths
  behind the lane outputs (785 buffers) that sign-off's reading does not
  need. A minimum output budget that the lane keeps would remove them.
- The lane's minimum input delay of 0 on ``fill_`` and ``cfg_`` costs the
  lane 676 buffers, while the top has at least 10 ps in hand on those pins.
- Design repair at the global-route stage put 3,134 buffers on 2,438 nets
  that no Liberty limit, length or macro explains, at 6.0% of the top's
  cell area and 1.43 mW. The layout tool's own rule for nets into or over
  blocks is the likely cause, and its setting deserves a look.
- Scan inputs take 850 lane buffers and 368 top buffers for a handful of
  ends that miss hold, mostly to keep the 10 ps margin on paths that only
  shift uses.

None of these changes has been tried, so the savings are upper bounds read
off this layout, not results of a rebuild.

Not measured
------------

- The power of the flops' clock pins, which the instance table does not
  separate from the rest of their internal power.
- Glitch power, since the activity comes from a run without cell delays.
- The SRAMs' power, of which we have only estimates, and the lanes' power
  at the top, which is the lane's own run times four.
- Hold on extracted wires without the buffers. The counts above come from
  the placement estimate.
- The layout tool's rule for nets into or over blocks, and which buffers it
  alone asked for.
- Which hold buffers each end needs. We removed them all at once.
