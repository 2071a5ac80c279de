Top clock tree and global routing
=================================

The top (synthesized netlist of the top-placement run, 18,801 cells) was
taken from its floorplan through the clock tree and into global routing by
``make cts-top grt-top`` with the slice views held in build/top_views, which
come from the placed slice. Timing is at SS with 5% derates and 30 ps of
setup uncertainty on estimated wires, hold at FF. The clock tree now closes
timing. Global routing does not: the spine column has too few north-south
tracks, so the grt stage stops with overflow and the route stage was not
reached.

Clock tree
----------

clk is now built as a trunk of placed buffers. It runs from the clk port,
moved to the north edge above the spine column, down the column to the
channel, and from there by equal north and south branches to taps beside each
slice pair and in each strip, with one more tap in the channel. Clock gates
get taps of their own, since the tree builder does not balance a gate's
branch against the free registers; a first run with gates and registers on
one tap had the egress output registers 200 ps before the gated FIFO entries
and missed setup by 96 ps on the output ports. The tree builder works only
below the taps. Each slice clk pin has a driver of its own on a separate
branch from the channel. The groups (taps, gated taps, slices, the register
clock behind its multiplexer) are then brought to the latest group's mean
arrival by delay buffers in front of each group, or in front of the spine
branch where every tap is early. clk_reg is brought to clk at the crossing
registers in the same way.

The slice views from the placed slice make two things unusable as they stand.
Their timing model gives no insertion delay (``max_clock_tree_path`` 0), and
the clk pin carries the clock pins of every slice register, 8.9 pF, which no
buffer drives: the first balanced tree put the slice pins at 3.0 to 3.2 ns
with 7.4 ns of slew, and every other group was padded to 3.5 ns. The flow now
times the net to each slice clk pin at 1.5 fF, the input of the BUFx12 that
the built slice has a micron inside its pin, and balances to the pin arrival
plus the model's insertion, which is 0 ps with these views. Once the views
come from the built slice (its tree has 283 to 307 ps), the same script
balances to them without change, and the load setting must go.

Final balance (last round of the cts log):

=============== ======= ==================
group           sinks   mean arrival (ps)
=============== ======= ==================
north strip     1,158   724.6
north pair tap  520     722.8
channel         558     723.5
north gates     1,584   721.1
south strip     800     716.7
south gates     3,176   719.7
south pair tap  170     716.3
each slice pin  1       713.2
clk_reg         384     705.6 (crossing registers 725.7)
=============== ======= ==================

The gated trees set the latency of about 720 ps; 196 delay buffers were
added. The balance stops after six rounds with the slices 11 ps and clk_reg
20 ps short of their targets. The clock wire estimate on M5 holds while the
tree is built, but the stage reads the constraints again afterwards, which
sets the kit's mean clock wire back for the repairs that follow (see below).

Global routing
--------------

Over a slice only M7 is free, and it runs north-south, so every net turns in
a strip, in the channel or in the 12 um spine column. The first global route
on the placed top of the previous record overflowed by about 102,000 tracks
in its congestion report, most of it horizontal: the strips were 4.32 and
8.64 um tall across the whole die, and the ports were spread over 338 um of
edge, so the ingest and egress logic lay in a thin line 338 um long. The
strips were made 21.6 and 30.24 um tall and the ports were put together
either side of the spine (clk and clk_reg on its axis), which left the
vertical overflow in the spine column.

The column then had to carry about 3,600 nets across its edge against about
1,800 tracks that the router counts there. Most of them were not the
stations' own: the placer kept every cell that no region names out of the
strip regions, so the buffers of the strips' nets, the north merge and
egress logic stood in the column. The stations and the north merge now have
regions in their halves of the column on either side of a 3 um lane, the
strips' regions leave bands along the slices and along the ports for
buffers, the M5 straps stand 4.32 um apart instead of 2.16, and three kinds
of long run (ingest to the hop pipeline, the south configuration delay to
the south station, the stream pipeline to egress) are kept free of
buffers so that they can take M7 over the slices. The router's count came
down to about 1,300 nets against 1,000 tracks in the south half of the
column, and the congestion report of the last global route (30 rounds,
congestion allowed, in a session of our own) shows::

    spine column, vertical: 9,903 gcell edges over, 44,474 tracks over
    elsewhere:              under 400 tracks over in all

Lowering the routing derate from 0.25 to 0.15 did not help, since the
placement moved with it, and was set back. A soft blockage over the lane made
the count worse (2,300 nets), as did pipeline-register regions in the
channel.

The power grid was checked against the plan on the way. It reaches M7, with
M8 and M9 for power only, and its via arrays between M6 and M7 (cut pitch
0.34 by 0.08 um) and between M8 and M9 (0.114 um) keep the spacing of the
deck. Two faults were mended: the core reached the die edge, so the edge
rails and the via stacks and straps on them stood 9 to 17 nm outside the die
(now half a row of core margin), and an M7 strap at an offset of 2.16 um lay
over the east slices' pin edge, which left 191 of their M6 pins with no
access for the router (now 4.32 um).

========================== ============= ============= =============
Figure                     previous      this run      this run
                           placement     placement     clock tree
========================== ============= ============= =============
die (um)                   338.7 x 614.0 338.7 x 653.4 338.7 x 653.4
setup WNS / TNS (ps)       +60.4 / 0     +98.9 / 0     +60.5 / 0
hold WNS at FF (ps)        +12.1 ideal   +9.7 ideal    +8.9
cells in the layout        24,432        23,511        27,865
utilization                29.3%         15.4%         16.7%
SLVT share                 5.7%          4.5%          3.3%
clock latency (ps)         --            --            705 to 725
global route tracks over   about 102,000 --            44,742
========================== ============= ============= =============

The utilization counts the taller strips, which are there for wires. The
previous clock tree stage missed setup by 3,957 ps; the global route figure
of the previous placement comes from a route of the placed database, before
any tree.

What failed and what was not checked
------------------------------------

The grt stage stops on the overflow above, so route-top and its fill were
not run by make. A detailed route of the overflowed global route, in a
session of our own with the stage's layers, gave up after about 12 rounds
and 9 minutes with 26,718 violations, every one of them inside the spine
column (x 160 to 178 um)::

    Short        M3 2,311   M5 2,969   M6 813   M7 3,342
    eolKeepOut   M3 2,342   M5 2,794
    Cut Spacing  V3 1,068   V4 842     V6 1,105

It shows the size of the fault, not a result. Its fill then stopped because
the fill list held only the LVT cells, and gaps between RVT cells found none;
the list now holds all three flavours, and fill of the clock tree stage's
database places 95,632 cells. Not checked: timing on global-route or extracted
parasitics, the shift mode, flat timing with the slices' parasitics, IR drop,
and sign-off. The figures at the slice pins rest on the placed slice's views
and the stand-in clock load.

What the column needs is more north-south tracks or less traffic: the
stations alone bring about 1,300 nets to its edge. A wider spine column or
signal wires on M8 over the slices would change the plan's limits; a
narrower record bus to the egress, or the egress FIFOs of the south pair in
the column, would change the RTL.
