Release 1.2 runs
================

Release 1.2 gives back the area and power that release 1.1 carried from the
pessimism of 1.0 (runs/accounting-1.1.rst, runs/area-power-recovery.rst).
The outline, the pin order and every target of the specification are those
of 1.1. The lane's hold budgets, the repair margins, the layout tool's hold
and neighbour settings and the clock gates of the lane's reorder entries
are new.

Record run
----------

We cloned 44ec973 into an empty folder with an empty build folder and ran
``make signoff SIGNOFF_FLAGS=--record``. It built both levels from the RTL
to GDS and ran the sign-off command on each and then the project's own
checks. The final DEFs equal those of the working build to the byte, built
at other times.

Both levels gave SIGNOFF PASS (lane 28 checks passed, top 29, none failed
or open), and ``record`` wrote 13 and 14 figures to runs/signoff.csv. The
lane's sign-off took 23.8 min and the top's 68.3 min on eight cores, beside
other jobs. Excerpts are in ``runs/signoff/pse_lane-1.2-record.txt`` and
``runs/signoff/pse_top-1.2-record.txt``. The project's own checks passed in
the same run: page path and merge, X after reset, scan shift through all
chains, flat timing in both modes at SS and FF (+18.0 ps setup, +2.0 ps
hold, every lane port of the four copies within its new budget by at least
+136.6 ps of setup and +22.0 ps of hold), skew across the hierarchy 35.0 ps
at SS and 35.1 ps at FF (1.1: 29.2 and 24.7 ps), no SLVT, and the floorplan
and scan targets. ``make`` exited 0 after 130 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Lane 1.1
     - Lane 1.2
     - Top 1.1
     - Top 1.2
   * - Setup, SS, worst mode
     - +105.4 ps
     - +18.0 ps
     - +100.2 ps
     - +70.7 ps
   * - Hold, worst corner and mode
     - +10.3 ps
     - +0.7 ps (SS)
     - +9.8 ps
     - +2.0 ps (FF)
   * - Cell area
     - 4,771.3 um2
     - 4,519.0 um2
     - 4,955.2 um2
     - 4,209.9 um2
   * - Cells at synthesis
     - 23,328
     - 22,069
     - 21,386
     - 21,370
   * - Workload power, TT (estimate)
     - 34.66 mW
     - 33.60 mW
     - 203.26 mW
     - 197.47 mW
   * - Static IR drop, worse rail (estimate)
     - 0.33%
     - 0.36%
     - 0.97%
     - 0.94%
   * - Mutants, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The mutant survivors of the default draw are those of 1.1 (top 1, 29, 101,
102 and 108, lane 91, 103 and 106; runs/mutant-survivors.rst). The top's
drc ran on the same 250 of 1,247 windows and judged no marker.

The lane's worst hold is at SS and TT, from ``cfg_data[29]`` to its input
register, with the lane's own 20 ps input minimum. The flow repairs hold in
every scene to 2 ps, and sign-off read 1.3 ps less on that path, inside the
error that the margin was derived from (flow/README.rst, Repair margins).
In the four placed copies the same inputs arrive at least 22.0 ps later than
their minimum at FF (flat timing).

Cells and power by kind
-----------------------

``make accounting`` on the record run's layouts and sign-off output wrote
``runs/accounting/1.2/``. The cells, area and power of each kind stand
against 1.1 in doc/release.rst. The hold buffers by the pins that they
protect, for every group that had more than 100 in either release:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - 1.1
     - 1.2
     - Cause of the change
   * - Lane, registers behind ``fill_``
     - 601
     - 102
     - input minimum 20 ps
   * - Lane, scan paths (SI)
     - 850
     - 12
     - padding of met ends
   * - Lane, SRAM inputs
     - 127
     - 104
     -
   * - Top, lane inputs ``fill_`` and ``cfg_``
     - 1,624
     - 14
     - uncertainty once, padding
   * - Top, registers behind lane ``rec_``
     - 735
     - 66
     - output minimum 30 ps
   * - Top, ``u_merge`` and ``u_config`` register to register
     - 1,235
     - 0
     - padding of met ends
   * - Top, scan paths (SI)
     - 368
     - 158
     - padding of met ends
   * - Top, registers behind ``pg_``
     - 669
     - 757
     - unchanged cause
   * - Top, registers behind ``s_axi_``
     - 181
     - 181
     - unchanged cause
   * - Top, SRAM inputs
     - 152
     - 425
     - one buffer step, see below

Two groups stay over 200 at the top. The page inputs have the
specification's minimum of 0 against the mean clock arrival, and the ingest
registers that take them stand at the south edge, clocked about 20 ps after
the mean at FF (the record's ``u_ingest.word_data_q[5]`` at 222 ps against
a reference register at 200 ps), so each of 256 data bits and the framing
inputs needs about 35 ps of delay: two buffers each. Clocking those
registers earlier at the port would be the fix at the cause, and was not
tried. The SRAM inputs need the macros' hold time of about 50 ps at every
corner, and their clock pins arrive after the registers that feed them.
Their group grew from 152 to 425, 322 of them added at global route, and
373 lie on paths with more than 20 ps of hold slack after routing.

``make accounting-sram-hold`` times the top's SRAM input ends at FF as the
repair at global route reads them (the clock-stage database, routed
globally, on the estimate) and on the final database with its extraction
(runs/accounting/1.2/sram_hold.csv, from the record run of 44ec973). Of
828 ends, 203 (202 of them write-data pins) are under the 2 ps margin at
global route, by 3.2 ps at the median and 13.0 ps at most, and the timer
charges them 11 to 32 ps of clock skew (24 ps at the median, after the
common-path credit). The 527 ends with 5 ps or more read the same slack
after routing (0.2 ps apart at the median), so the estimate is not the
cause. The ends under the margin came out 33.5 ps better on average. A
buffer that the repair puts on such a pin drives the wire to the SRAM,
about 7 fF, and adds 37 to 40 ps at FF:

::

      Cap   Slew  Delay   Time   Description
      1.2   15.7   37.6  218.2 v u_result_buffer.write_data_q[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      1.5    7.2   16.1  234.3 v hold8558/Y (BUFx2_ASAP7_75t_R)
     14.2   33.8    9.7  244.0 ^ _22867_/Y (INVx3_ASAP7_75t_R)
      7.2   27.0   40.3  284.3 ^ hold9267/Y (BUFx2_ASAP7_75t_R)
            20.7    2.1  286.4 ^ u_result_buffer.u_bank0.u_ram/wd_in[90] (fakeram_256x128)
                          25.5   slack (MET)

The same end reads -5.4 ps at global route before the repair.

So the SRAM group is set by the step of one buffer on a loaded wire, not
by a misread slack. A smaller step (a delay at the register's side of the
wire, or clocking the SRAMs earlier against their registers) would cover
the same misses with fewer cells. Neither was tried for this release.


Release run
-----------

Release 1.2 is commit d8684d3, which holds the record. We cloned it into
an empty folder with an empty build folder and ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt both levels, and the final DEFs equal
the record run's to the byte (lane ``de9f1062a715``, top ``a2f3bb4d9ad1``,
MD5). Both levels gave SIGNOFF PASS under the release bars, with nothing
open (lane 29 checks passed, top 30, ``record`` 15 of 15 and 16 of 16
figures within 2% of the record). The lane's sign-off took 21.7 min and the
top's 56.2 min. Excerpts are in ``runs/signoff/pse_lane-1.2.txt`` and
``runs/signoff/pse_top-1.2.txt``. The project's own checks passed in the
same run with the record run's figures (flat timing +18.0 ps setup and
+2.0 ps hold, skew 35.0 and 35.1 ps, no SLVT), and ``make`` exited 0 after
109 minutes.

``make handoff`` ran on another clean checkout of d8684d3 at the same
time. It exited 0 after 99 minutes and wrote every hand-off file of both
levels. Each standalone SDC gives sign-off's worst slack within 0.001 ps at
every level, mode and corner (``pse_lane_func_SS`` setup 17.960 ps, hold
0.733 ps; ``pse_top_func_FF`` hold 2.023 ps), the flat runs in the hand-off
pass in both modes at SS and FF, and its lane budget table is the one in
doc/constraints.rst.

Review runs
-----------

Both levels ran again on the release checkout with ``--release --seed 4``,
which draws other drc windows and other mutants, one level at a time on 12
cores.

- The lane gave SIGNOFF PASS (29 checks passed, record 15 of 15), with drc
  on 36 other windows (no judged marker; 15,477 markers in rules that stock
  blocks break too) and mutants 26 of 30 over all modules and 19 of 20 in
  control logic, against bars of 26 and 14. It took 16.5 minutes
  (``runs/signoff/pse_lane-1.2-seed4.txt``).
- The top gave SIGNOFF PASS (30 checks passed, record 16 of 16), with drc on
  250 other windows (no judged marker; 135,509 markers in rules that stock
  blocks break too) and mutants 28 of 30 and 19 of 20, three more proved
  equivalent. It took 43.7 minutes (``runs/signoff/pse_top-1.2-seed4.txt``).

Every survivor of both draws is argued in runs/mutant-survivors.rst (Review
draws, seed 4). Lane 18, 22 and 98 and top 29 change only timing or act
on nothing that is used. Lane 4 and 26 and top 25 and 105 show four places
that the bench does not reach: field B compared with less-or-equal, a
page-end record that waits through the next page's walk with a skipped
count that differs in bit 9, a replay that comes back 2 KB below a window
still held, and a miss that finds both window buffers waiting after a
flush. Copies of the bench with field B at less-or-equal, and with
skip-heavy pages behind a slow result port, catch lane 4 and lane 26. The
bench is locked for this release, so neither case landed, and the four
places stay open.
