Top placement and a failed clock tree
=====================================

The top (RTL of commit d73354a, 18,801 synthesized cells) was placed by
``make place-top`` around four slices from the slice's placed abstract and
timing models. The die is 338.7 x 614.0 um with a north strip of 4.32 um
and a south strip of 8.64 um, sized for the units held there by inclusive
regions (ingest, register block, crossing and reset logic north; egress
merge south).

The first placement with the regions missed by 2,223 ps: repair put the
buffers of the long ``rst_n`` wire over a slice, and legal placement moved
them up to 603 um (``max displacement 603.4 u``). A second repair from the
legal places, and the south reset synchronizers taken out of the south
region, closed it.

==================== ============== ==============
Figure               first          second repair
==================== ============== ==============
setup WNS / TNS (ps) -2223 / -54599 +60.4 / 0
hold WNS at FF (ps)  +13.3 ideal    +12.1 ideal
cells in the layout  23,543         24,432
SLVT share           3.6%           5.7%
==================== ============== ==============

The clock tree stage then failed: the tree builder made 166 levels for clk
(``CTS-0901 Latency 4365.4 - 4727.3 ps, skew 361.9 ps, largest slew at a
register 10726.4 ps``), and setup and hold miss by seconds of ns. The spine's
sinks lie in thin strips and 12 um channels between the slices, and the
register clock reaches its flops through the clock multiplexer cell, which
the builder saw as a clock of one sink. The top's tree needs its own trunk
down the spine column (the plan's taps beside each station and slice)
before it can be judged; that is not done.

Not checked: top routing, flat timing with the slices' parasitics.
