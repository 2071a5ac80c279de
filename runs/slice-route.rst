Slice global and detailed routing
=================================

The four-lane slice of revision 2 (synthesis at commit b939465, 114,660
cells) was taken from its clock tree to global routing several times, and
then to detailed routing. Each trial changed one thing, found from the
congestion report, the hold paths or the router's log of the one before.
Timing is at SS with 5% derates and 30 ps of setup uncertainty on
global-route parasitics; hold is at FF. "Edges over" counts the global
router's gcell edges above the capacity left after the 25% adjustment,
after the repair's incremental route; every trial had free tracks on all of
them.

=== ======================================== ========== ========== ========== ==========
Try Change                                   Setup WNS  Hold WNS   Edges over Result
=== ======================================== ========== ========== ========== ==========
1   first global route (commit 5bf8bc9)      -0.3       -21.2      16,049     hold on GS
2   routability-driven placement (d268f3b)   -10.1      -19.6      14,617     hold on GS
3   GS padding 2 sites, memory clock early   +10.4      -0.5       13,773     trial
4   as 3, memory rows on the M4 grid         +10.5      -12.1      21,029     routed, below
5   as 4, each GS clock gate split to 8      -37.0      -2.6       21,586     dropped
6   as 4, placement density 0.66             +10.5      -12.1      21,029     no change
7   as 4, GS padding 4 sites (cc0c24a)       +11.3      -7.1       13,764     taken
=== ======================================== ========== ========== ========== ==========

Congestion sat over the Gram-Schmidt column file in every trial: 8,192 scan
flops of the eight columns, bit-sliced along the height of the core's middle
band, between x = 0 and 60 um and y = 100 and 180 um. In the first trial the
hold misses were all on the column registers' gated clock nets, with one
leaf buffer at 115.7 ps::

    Endpoint: u_gram_schmidt.g_column[7].g_entry[8].entry_value[3]$_DFF_P_
     115.7  294.4 ^ clkbuf_leaf_1_u_gram_schmidt__01464_/Y (BUFx8_ASAP7_75t_L)
                                 -19.6   slack (VIOLATED)

Padding the Gram-Schmidt cells and hanging the memories' clock pins one
buffer ahead of their flops (review finding R11) took that hold to -0.5 ps
and about 1,800 hold buffers off.

The first detailed route (try 4, before the memory rows moved) stopped at
once: 1,752 pins of the memories turned S and FS had no access point. Those
rows stood on the 48 nm grid, but a memory turned upside down puts its M4
pins half a track off it. The rows now start 24 nm up.

Try 4 then ran eight iterations in 35 minutes and stopped there, by hand:

============ ======== ======== ======== ======== ======== ======== ======= =======
Iteration    1        2        3        4        5        6        7       8
============ ======== ======== ======== ======== ======== ======== ======= =======
violations   72,412   55,895   16,864   11,065   10,288   --       8,088   9,082
============ ======== ======== ======== ======== ======== ======== ======= =======

Of the 10,288 violations after the fifth iteration, 5,110 lay in one 20 um
square (x = 20 to 40 um, y = 140 to 160 um), which held 125 of the 260 clock
gates, 170 clock buffers and 412 column flops. Each entry's 32 bits span
about 100 um of height, so all 256 gates find their loads' centre in the
same place. Splitting each gate into four clones by height (try 5) moved the
gates out but left the congestion as it was, and cost 37 ps of setup on a
memory write path, so it was dropped. The placer raised a density of 0.66
to 0.80 by itself (GPL-0302: the cells fill 0.79 of the free area once the
memory channels and keep-outs are taken out), so try 6 equals try 4.

The router's routability check on try 7 predicts a clean route::

    The design will route. A first detailed routing leaves 78539 violations
    among 144915 nets ... The tightest area, (44.5, 171.0) (46.7, 173.3) um,
    asks for 119% of what detailed routing fills with ease; 22% of the die
    asks for over 100%

The placement of try 7 is the slice's routed run, with detailed routing
bounded to 90 minutes so that a route that does not close leaves its
violations for the ECO stage and this record.

Straps and the routed slice
---------------------------

The congestion left in try 7 came from the power grid, not from the cells.
The M5 straps stood every 2.16 um, and their via stacks down to the M2 rails
at every crossing took M3 and M4 tracks across the whole column file. Two
trials from the floorplan on (four-site padding kept) showed it:

======================================= ========== ========== ========== ==========
Trial                                   Setup WNS  Hold WNS   Edges over Router left
======================================= ========== ========== ========== ==========
M5 every 4.32 um, 63% utilization       +13.2      +3.8       4,459      1,191
M5 every 4.32 um, 60% utilization       +10.1      +7.4       722        1,163
======================================= ========== ========== ========== ==========

Both routes gave up at about 1,200 violations, nearly all at the pin edges of
the three hop register files (``pins or wires hemmed in by obstructions or
supply wires``, ``more nets than tracks``). Their pins stand on every third
M4 track along 20 um of edge. The slice was built at 63% with the wider
straps and a soft keep-out of 4 um beside the register files' pins
(commit 935203b, ``make route-slice`` then ``make eco-slice``):

============== ========== ========== ========== ========== ========= ===========
Stage          Setup WNS  Setup TNS  Hold WNS   Hold TNS   Cells     Utilization
============== ========== ========== ========== ========== ========= ===========
place          +28.8      0          -10.7      -729.7     128,747   64.3%
cts            -18.1      -108.9     +2.8       0          133,742   66.7%
grt            -13.9      -23.5      -47.2      -1,388.1   139,349   67.9%
route          -52.5      -378.3     -64.8      -3,569.3   139,349   67.9%
eco            +1.5       0          +6.2       0          144,422   69.0%
============== ========== ========== ========== ========== ========= ===========

Figures at route and eco are on extracted parasitics, the others on
estimates. Global routing had 4,008 edges over the adjusted capacity. The
detailed route ended at 1,371 violations (``DRT-9910 ... this layout does
not close``), 1,098 of them within 0.1 um of the register files' pin edge at
x = 146.88 um, and the ECO stage's 4,329 hold buffers and resized cells left
2,183 after it rerouted 1,111 nets. The slice is therefore routed but not
clean, and the soft keep-out did not help: buffers from repair stand in it.

The worst setup path after routing starts in the Gram-Schmidt issue counter,
and the hold misses are between column registers on gated clock branches
whose leaf buffers drive about 100 um of wire (115 ps at FF on one), since
each entry's 32 bits run the height of the bit-sliced file. The ECO stage
closed both on extracted parasitics.

Not done: a clean route. The register files' pin edge needs room that no
placement setting gave; the next run moves the M5 strap pair that stands
3 um in front of it, or turns the files so that their pins face a channel.

The register file's view
------------------------

The violations at the register files were not a matter of room. Of the
1,371 left by run 10, 1,098 stood between x = 146.88 and 146.96 um, that is
inside the file's outline, within 0.08 um of its pin edge. The report names
the file's own power rails and the file itself::

    Metal Spacing  net:_20201_ net:VSS                       146.915 189.360 - 146.928 189.408  M4
    Metal Spacing  net:_20201_ inst:u_mem_hop.g_part[2].u_regfile  146.915 189.408 - 146.980 189.432  M4

The register file's view leaves its M4 obstruction 0.1 um short of the pin
edge, while its M4 power rails start 0.048 um in and its pins are 0.024 um
deep. The router saw the strip in between as free and led the pins' access
wires into it, beside the rails. The views of both memories cover their pins
with the M4 obstruction from the edge, and no violation stood at their pins.
The layout now reads a copy of the register file's view, made by the
Makefile from the kit's, whose M4 obstruction starts at the edge as theirs
do. The copy forbids more than the kit's view, so a route that is clean
against it is clean against the kit's. Nothing else changed (commit 3e3cd1b,
``make gds-slice``):

============== ========== ========== ========== ========== ========= =========== =======
Stage          Setup WNS  Setup TNS  Hold WNS   Hold TNS   Cells     Utilization DRC
============== ========== ========== ========== ========== ========= =========== =======
place          +26.0      0          -10.5      -741.9     128,143   64.5%       --
cts            +0.5       0          +1.4       0          135,062   67.8%       --
grt            -0.1       -0.1       -36.8      -1,682.0   140,510   68.8%       --
route          +7.0       0          -37.6      -2,021.1   140,510   68.8%       0
eco            +6.8       0          +5.5       0          144,349   69.5%       0
============== ========== ========== ========== ========== ========= =========== =======

Global routing left 3,289 gcell edges over the adjusted capacity by 3,385
tracks, all with free tracks. The detailed route closed with no violation,
and the ECO stage added or resized 3,844 cells for hold and routed them with
none. The SLVT share is 17.6% after the ECO stage (18.1% at global route,
where repair swaps for setup). The landing gate of the ECO stage
(``make gate-slice``) passes in both modes: no query of either mode's
constraints matches nothing, no endpoint is unconstrained, setup +6.7 ps and
hold +5.5 ps in func, +2,586.6 ps and +5.5 ps in shift, every memory fixed
in the core, placement legal, every supply pin connected, every net wired,
no router violation. The gate was seen to fail each of its checks on a
database and constraints broken on purpose (a memory moved out of the core,
a supply pin and a net's wire taken off, a query of a missing port, output
delays left out, a 500 ps clock, one violation in the router's report).

The router warns of 35 places where metal lies within half a spacing of the
die's edge, such as the pin of ``est_data[185]``; the slice abuts no other
block, and the top's router sees these wires in the abstract.
