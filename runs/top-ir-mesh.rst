Top: power mesh for the lanes' current
======================================

The top's first whole run failed its share of the static drop, and its drc
found the M9 straps too wide::

    fail drop/VDD: 1.9439 % (at most 1.5), 13.6 mV at u_lane1 (159.525, 213.117)
    fail drop/VSS: 2.2147 % (at most 1.5), 15.5 mV at u_lane0 (55.701, 212.733)
    M9.W.5: 141 markers (12 um straps against a maximum width of 2 um)

Sign-off adds each lane's power from the lane's own run, 34.5 mW, and feeds
it into the middle of each of the lane's 25 M6 pins a rail, about 2 mA a
pin. The largest loss was across M8 to the nearest M9 column, which lay
10.8 um from ``u_lane0``'s middle on VSS and 7.0 um from ``u_lane1``'s on
VDD, the two worst points. M8 ran every 21.6 um and M7 over the lanes every
10.8 um.

The fix, in ``flow/pse_top/pdn.tcl``: M8 at 1.6 um every 5.4 um on each rail,
each row 1.158 um from the lanes' pin rows of its rail, which cuts the
sideways resistance of M8 four times. M7 over the lanes every 5.4 um, the
lanes' own pitch. Each bump pad lands on three 2 um M9 straps 5 um apart,
and each strap is a source of sign-off's analysis. The cut pitches from
M6 to M7 and M8 to M9 stay as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - First mesh
     - Denser mesh
   * - Drop, VDD
     - 1.94%
     - 0.89% (6.26 mV)
   * - Drop, VSS
     - 2.21%
     - 0.96% (6.73 mV)
   * - M9.W.5 markers
     - 141
     - 0
   * - Setup slack at SS, extracted, flow
     - +63.3 ps
     - +42.9 ps
   * - Global-route edges over the held-back share
     - 8
     - 31 (one track each)

The VDD figure is from ``signoff run --only power,ir`` on a scratch copy of
the configuration with each lane's power set to 34.5 mW by hand, because the
lane's own run was in progress and had emptied its folder, and the top then
counted each lane at 0 mW (0.59%, a false pass). The VSS figure is from
sign-off's drop script run by hand on the same inputs. The rules from M6 to
M9 were checked with the flow's deck over the whole die. The layers below
M6 and a whole run of the top have not been run on this layout, so both
drop items stay open. Synthesis reran in this build, because a constraint
file had changed, so the loss of setup slack is not the mesh's alone.
