Static drop of the top's grid
=============================

The top's whole sign-off at RTL freeze (run 47, layout of commit 2a2239a)
read 2.091% of static drop on VSS against the top's share of 2.0%::

    fail drop/VSS: 2.091 % (at most 2), 14.6 mV at u_slice1 (234.361, 494.465)

The runs below are ``signoff run ... --only ir`` (with slack and electrical
where the layout changed) into a folder of their own under the build folder.
Each slice counts with the 124.2 mW of its own whole sign-off (run 46), whose
report the ir check reads from ``build/signoff/csir_slice``. A first rerun
without that report counted the slices at 0 mW and read 0.43%, which says
nothing about the grid.

Cause
-----

The slices draw 497 of the block's 504 mW, and sign-off reads the drop at
each slice's supply node. On run 47's layout (``so_1``) the east slices
read worse on VSS than on VDD, and the west slices alike on both:

======== ========= ========= ========= =========
Rail     u_slice0  u_slice1  u_slice2  u_slice3
======== ========= ========= ========= =========
VDD (mV) 12.14     10.87     12.53     11.32
VSS (mV) 12.12     14.64     11.46     14.06
======== ========= ========= ========= =========

The VSS bump columns stood on every second VSS strap from the first, at
x = 4.32 + 34.56 k um. The first column sat on the die's west edge, with half
of its reach outside the die, and the last at 315.36 um, 31 um short of the
east edge. Over the east slices (x from 178.8 to 346.0 um) that left four
VSS columns against five of VDD, which started at 24.20 um. The other two
suspects are even: the M7 to M6 vias onto the slices' pins count 1,330
arrays of six cuts for each slice and rail on both rails (counted in the
DEF), and the VSS straps stand 2.6 um from the VDD ones at the same pitch.

Fix
---

``scripts/bump_sources.py`` now places each rail's columns on the straps that
leave the most even margins at the west and east edges, so every slice lies
under five columns of each rail. That alone, on run 47's layout
(``so_ira``), brought VSS to 1.87% and left VDD at 1.79%, too close to the
limit. The integration notes derive the rest: the M8 and M9 mesh of 1.6 um
straps every 17.28 um per rail spreads the current like a sheet of 4.3 ohm
a square, and the VDD drop of the first and the last row of the table
below puts about 8 mV of the 12.5 mV in it. The straps of both layers now
come in pairs every 8.64 um, which halves that sheet resistance. M8 and M9
carry no signals, so the denser straps cost only vias, and sign-off's grid,
routing and placement checks pass on the new layout (``so_4``). The new
grid with the old bump columns (``so_irb``, on the layout of commit
dcef450) showed the offset again, VSS 1.40% against VDD 1.22%, with the
east slices worst on VSS.

===================================== ============ ============ ===========
Grid and bump columns (run, layout)   VDD          VSS          worst VSS
===================================== ============ ============ ===========
17.28 um, VSS from the west edge      12.5 mV,     14.6 mV,     u_slice1
(so_1, 2a2239a)                       1.79%        2.09%
17.28 um, even margins                12.5 mV,     13.1 mV,     u_slice0
(so_ira, 2a2239a)                     1.79%        1.87%
8.64 um, VSS from the west edge       8.5 mV,      9.8 mV,      u_slice1
(so_irb, dcef450)                     1.22%        1.40%
8.64 um, even margins                 8.6 mV,      8.9 mV,      u_slice0
(so_4, dcef450)                       1.23%        1.27%
===================================== ============ ============ ===========

Sign-off's DRC and LVS pass on the new GDS (``so_5``, 469 of the die's 2,345
windows). The markers in rules that stock blocks also break, which are not
judged, rose from 387,361 in run 47 to 480,426, 189,491 of them in
V7.M8.AUX.2 at the M7 to M8 vias, of which the denser M8 straps have twice
as many.

The final grid leaves 5.1 mV of the 14 mV share to spare on the worse rail.
The bumps, 130 a rail, carry about 6 mA each. Current density in the straps
and vias is not judged by sign-off, and the kit gives no limit for it, so it
was not checked. The slices' own 1.0% share was not rerun here.
