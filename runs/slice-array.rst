The column file as an array
===========================

The revised slice did not route because the global placer laid the
Gram-Schmidt column file (320 entries of 32 registers, each entry with its
own clock gate) in a thin L round the south basis memory's north-east
corner, and every read, write and clock net of the file passed that corner
(``revised-signoff.rst``). The file is now placed by the flow itself before
global placement (``flow/csir_slice/column_file.tcl``, sourced by the
placement stage where the block's settings name it in ``place_ahead``).
Each entry takes one row of a box west of the MAC lanes: its clock gate at
the west end, then its 32 registers in bit order, spread evenly over the
box's width. The 320 entries are spread evenly over the box's 459 rows, so
the free rows between them take the read multiplexers. The cells are FIRM
through both global placements, the scan chains are stitched by place as
before, and the cells are set back to PLACED for legal placement and
repair. The box is 64 x 124 um (1 to 65 um by 88 to 212 um), which leaves
the file's cells 48% of it.

The order of the rows decides whether it routes. With each MAC lane's
entries together (run 140, the same box and draw), global routing failed::

    [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill, up to 170% near (62.7, 144.8) um.
      With 135001 tracks over 115% and 16374 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion lay inside the array, on the registers' QN nets. Synthesis
builds the read multiplexers from first gates that take entries of one
column (6,472 of the 6,602 gates that read two entries or more), either
one lane's batches or the four lanes of one batch. With the lanes apart,
those gates joined entries 31 um apart, and each such net took a vertical
wire across the array. With the columns one after the other, and the
entries of one write bus (one lane) together within each column, the first
gates stay within a column's 12 um of the array (run 141). Of the 207
gcells that run 142's congestion report shows over 115% of their capacity,
8 lie in the array. The crowding that is left lies in a band across the
middle of the slice (y about 120 to 165 um), worst at the north end of the
estimate memories' stack (x 140 to 167 um, y 128 um), and none of it over
the basis memories.

Run 141 used a first version of the script that counted a row's taps
outside the box as room and then took the room back row by row, and run
142 is the committed script (commit 050ca20) at the placer's draw 2. A
change that small moves the result: setup after global routing came to
+21.4 ps in run 141 and -18.9 ps in run 142.

Run 142, global routing, detailed routing and the ECO stage::

    [INFO GRT-9010] 5099 gcell edges exceed the adjusted capacity by 5229 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:11:24, elapsed time = 00:02:25, memory = 3320.70 (MB), peak = 3320.70 (MB)
    eco: routed round 1, setup 9.9 ps at SS, hold 4.2 ps at FF

and its landing gate (``make -f Makefile -f ci.mk ci-gate-slice``), 13 of 13
items::

    pass     csir_slice_func_setup                WNS 9.9 ps, TNS 0.0 ps at SS
    pass     csir_slice_func_hold                 WNS 4.2 ps, TNS 0.0 ps at FF
    pass     csir_slice_router_violations         0 in build/csir_slice/reports/eco.drc.rpt
    pass     csir_slice_shift_setup               WNS 2625.8 ps, TNS 0.0 ps at SS

The floorplan and scan check (``ci-floorplan-slice``) passes 22 of 22 on
the placed slice, with eight chains of 3,888 or 3,889 flops. The worst
setup path after the ECO stage is in the fit (``u_fit.load_count[0]`` to
``u_fit.cov_addr[4]``), and after global routing it ran from the align
engine to a lane's operand register.

========================================= ========================= ===================
Slice, placer draw 2                      Runs 114 and 132 (before) Run 142 (array)
========================================= ========================= ===================
Tracks over the adjusted capacity (grt)   21,170                    5,229
Tracks over 115% (grt)                    4,952                     none reported
Overflow at the first incremental pass    22,871                    16,245
Setup after global routing                -126.3 ps, TNS -16.9 ns   -18.9 ps, TNS -51.7 ps
Hold after global routing                 -15.0 ps                  +4.8 ps
Router violations after the route         2,292 (run 116)           0
Setup after the ECO stage                 -36.9 ps, TNS -4.9 ns     +9.9 ps, TNS 0
Hold after the ECO stage                  +2.3 ps                   +4.2 ps
Router violations after the ECO stage     4,625                     0
Cells after the ECO stage                 161,465                   146,429
Utilization after the ECO stage           --                        68.8% (22,980.7 um2)
Landing gate                              fails on two items        13 of 13 pass
Sign-off setup at SS (func)               -22.3 ps (run 118)        +23.8 ps (run 148)
Sign-off hold at FF                       --                        +4.0 ps (run 148)
========================================= ========================= ===================

At eight threads run 142's stages took 134 s (placement), 165 s (clock
tree), 126 s (global routing), 209 s (detailed routing, 145 s of it the
router itself) and 180 s (ECO stage), about 14 minutes, against the 97
minutes of run 116's layout steps.

Placer draws
------------

The draw was tried again once the array worked, because the figures that
had chosen draw 2 came from the layout without it. Runs 143 to 146 are
draws 1, 3, 4 and 5 of the same netlist and box, through global routing
(tracks over the adjusted capacity):

=== ==== ==================== ========================== ======= ====================================
Run Draw Tracks over capacity Setup after global routing Cells   ECO stage
=== ==== ==================== ========================== ======= ====================================
143 1    7,085                -59.0 ps, TNS -374.5 ps    146,136 --
142 2    5,229                -18.9 ps, TNS -51.7 ps     144,511 +9.9 ps, hold +4.2 ps, 0 violations
144 3    5,608                -19.3 ps, TNS -24.0 ps     144,953 --
145 4    7,264                +7.1 ps, TNS 0             147,258 +10.3 ps, hold +4.9 ps, 0 violations
146 5    5,212                -64.8 ps, TNS -6.2 ns      147,336 --
=== ==== ==================== ========================== ======= ====================================

Every draw routes globally without a warning of tracks over 115%, and
hold after global routing is +4.8 to +5.5 ps in all of them. Draw 4 is the
only one that meets setup after global routing, so it was taken through
the route and the ECO stage too (run 145): it ends within 0.4 ps of draw 2
with 1,197 cells more. Draw 3 is no better than draw 2. On this RTL draw 2
was kept, with the least overflow but one and the fewest cells.

Sign-off's timing checks
------------------------

Run 147 is sign-off's slack and electrical checks on run 142's ECO stage
(``signoff run signoff/csir_slice.toml --only slack,electrical -j 8``,
about 27 minutes). Slack passes every item, setup +24.0 ps at SS and hold
+4.0 ps at FF, and fails only because ``tb/pending`` still lists the
slice's setup miss of run 118. The electrical check fails one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

In this placement the timing-driven global placement had put one repair
buffer on ``rst_n`` before ``buffer_ports``, which then left the port as it
was, and the repairs after it hung an AND gate and an inverter on the
port's net beside it. An ECO edit that gives such a port a buffer of its
own, as the top's ECO stage does, cleared the item on this placement (run
147 again after it: electrical 13 of 13, slack setup +23.8 ps and hold
+4.0 ps). The layout that the flow keeps is of placer draw 4 on the RTL
with the stitch's expansion from the reference (``mended-layout.rst``), in
which every one of the slice's 385 port nets meets only buffers, so that
edit is not part of the flow.

Not done
--------

Runs 140 to 147 are of the RTL before the stitch's expansion from the
reference. The box was not moved or resized, the read multiplexers were
not placed by the script, and the file's rows were not tried in other
orders than the two above. The layout of the present RTL and its sign-off
are in ``mended-layout.rst``.
