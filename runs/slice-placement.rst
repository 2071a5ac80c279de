Slice placement at full size
============================

The complete slice (all engines, eight lanes) was synthesized and placed by
``make place-slice`` on the RTL of the working tree at commit d1015d5. The
floorplan took the outline from 63% utilization of the scan netlist at 1:1.8,
which came to 184.0 x 331.6 um, since the slice has 178,773 cells against
the 70,000 of the plan. All 37,665 flops were swapped for scan flops and
stitched into eight chains of 4,708 or 4,709 flops after the first global
placement. Timing is the placement estimate at SS with ideal clocks, 5%
derates and 30 ps of setup uncertainty.

Setup closes at placement. The worst paths are inside the reciprocal square
root's Newton steps and the covariance engine's multiplies, none at the
ports::

    Startpoint: u_rsqrt.h1[3]$_DFF_P_
    Endpoint: u_rsqrt.p1[10]$_DFF_P_
                                   0.6   slack (MET)
    Startpoint: u_cov.lambda[1]$_DFFE_PP_
    Endpoint: u_cov.multiply_ri[31]$_DFF_P_
                                   2.7   slack (MET)

================================ ==========
Figure                           Value
================================ ==========
cells (after scan and repair)    186,573
cell area                        28,571 um2
memory area                      16,994 um2
utilization                      64.9%
SLVT share                       13.0%
setup WNS / TNS at SS            +0.6 / 0 ps
hold WNS at FF, ideal clocks     -9.3 ps
global placement overflow        0.099
unconstrained endpoints          0
================================ ==========

The hold misses are port inputs with no hold time credited to the spine,
which the clock tree stage repairs. The slice is too large for sign-off on
this machine (about 110,000 cells a level), so the size, not timing, is what
this run decides: the plan must cut the slice before the outline is frozen.

Not checked: clock tree, routing and congestion beyond the placement's
overflow.
