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
file has since been cut from 34,413 to 17,896 cells. A later run on commit
d73354a, where the RTL sets four lanes, is the last column; its placement
also repairs once more from the legal places.

============================== ============ ============ ============ ============ ============
Figure                         d1015d5      6bd35d7      6bd35d7      d73354a      d73354a
                               placement    placement    clock tree   placement    clock tree
============================== ============ ============ ============ ============ ============
lanes                          8            8            8            4            4
synthesized cells              178,773      163,209      163,209      114,660      114,660
cells in the layout            186,573      188,266      195,408      125,731      131,021
outline (um)                   184.0 x      183.2 x      183.2 x      163.3 x      163.3 x
                               331.6        329.9        329.9        294.3        294.3
utilization                    64.9%        65.5%        67.3%        63.9%        66.1%
SLVT share                     13.0%        14.7%        16.2%        7.9%         9.7%
setup WNS / TNS (ps)           +0.6 / 0     -9.5 / -62   +13.8 / 0    +17.3 / 0    +15.7 / 0
hold WNS at FF (ps)            -9.3 ideal   -6.4 ideal   +4.9         -9.4 ideal   +5.1
============================== ============ ============ ============ ============ ============

The slack figures of the first two placements were read with the timer's
worst slack, which can leave out port paths after repair in the same
session; their report files agree with them here. The later figures come
from every endpoint.

The worst setup paths at placement run through the reciprocal square root's
Newton steps; behind the clock tree they are in the MAC lanes::

    Startpoint: u_rsqrt.y1_square[1]$_DFF_P_
    Endpoint: u_rsqrt.t1[14]$_DFF_P_
                                  -9.5   slack (VIOLATED)
    Startpoint: g_lane[2].u_lane.in_sum_q[16]$_DFF_P_
    Endpoint: g_lane[2].u_lane.mul_k2[20]$_DFF_P_
                                  13.8   slack (MET)

At eight lanes the tree has 329 to 373 ps of insertion and 43 ps of skew
(``CTS-0901 ... skew 43.1 ps, largest slew at a register 38.3 ps``), at four
lanes 300 to 325 ps and 25 ps. Hold repair added about 5,000 and 3,600
buffers, most of them between neighbouring flops of
a scan chain, whose scan inputs keep their hold check in functional mode.
The memories hang on the nearest leaf of the tree, so they are clocked with
the flops around them, and their 50 ps input hold is bought with buffers,
not with the 20 ps of early clock that the plan asks for.

Timing closes at every size. At four lanes the slice is 114,660 cells, still
a little above the 110,000 that sign-off fits on this machine, so the size
is what these runs decide: the slice must shrink a little more, or the
sizing parameter go below its range, before the outline is frozen.

The constraints and taps of the placed slice (the d73354a placement before
the second repair) passed the early sign-off checks in both modes
(``signoff run signoff/csir_slice.toml --early build/csir_slice/place.def``,
590 s). A first try failed ``sdc`` because the configuration gave no port
budgets and named only one mode; both are now in it::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL csir_slice (not signed off): 5 passed

Not checked: routing, extracted parasitics, the shift mode, and congestion
beyond the placement's overflow of 0.099.
