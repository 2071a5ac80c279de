Slice placement and clock tree at full size
===========================================

The complete slice (all engines, eight lanes) was synthesized, placed and
given its clock tree by ``make cts-slice`` on the RTL of the working tree at
commit 6bd35d7. The floorplan took the outline from 63% utilization of the
scan netlist at 1:1.8, which came to 183.2 x 329.9 um, since the slice has
163,209 synthesized cells against the 70,000 of the plan. All 37,720 flops
were swapped for scan flops and stitched into eight chains of about 4,715
flops after the first global placement. Timing is at SS with 5% derates and
30 ps of setup uncertainty, on estimated wires; hold is at FF.

An earlier run on the RTL of commit d1015d5 (basis registers with a
1,024-bit column read in flops) stopped at placement. The basis register
file has since been cut from 34,413 to 17,896 cells.

============================== ============ ============ ============
Figure                         d1015d5      6bd35d7      6bd35d7
                               placement    placement    clock tree
============================== ============ ============ ============
synthesized cells              178,773      163,209      163,209
cells in the layout            186,573      188,266      195,408
outline (um)                   184.0 x      183.2 x      183.2 x
                               331.6        329.9        329.9
utilization                    64.9%        65.5%        67.3%
SLVT share                     13.0%        14.7%        16.2%
setup WNS / TNS (ps)           +0.6 / 0     -9.5 / -62   +13.8 / 0
hold WNS at FF (ps)            -9.3 ideal   -6.4 ideal   +4.9
============================== ============ ============ ============

The worst setup paths at placement run through the reciprocal square root's
Newton steps; behind the clock tree they are in the MAC lanes::

    Startpoint: u_rsqrt.y1_square[1]$_DFF_P_
    Endpoint: u_rsqrt.t1[14]$_DFF_P_
                                  -9.5   slack (VIOLATED)
    Startpoint: g_lane[2].u_lane.in_sum_q[16]$_DFF_P_
    Endpoint: g_lane[2].u_lane.mul_k2[20]$_DFF_P_
                                  13.8   slack (MET)

The tree has 329 to 373 ps of insertion and 43 ps of skew
(``CTS-0901 ... skew 43.1 ps, largest slew at a register 38.3 ps``). Hold
repair added about 5,000 buffers, most of them between neighbouring flops of
a scan chain, whose scan inputs keep their hold check in functional mode.
The memories hang on the nearest leaf of the tree, so they are clocked with
the flops around them, and their 50 ps input hold is bought with buffers,
not with the 20 ps of early clock that the plan asks for.

Timing closes, but the slice is too large for sign-off on this machine
(about 110,000 cells a level), so the size is what this run decides: the
plan must cut the slice before the outline is frozen.

Not checked: routing, extracted parasitics, the shift mode, and congestion
beyond the placement's overflow of 0.099.
