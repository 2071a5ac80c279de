Top spine column: record links
==============================

The top did not globally route: the 12 um spine column between the west and
east slices had far more north-south nets than tracks (runs 12 to 14). This
record covers the cause, the RTL and floorplan changes that mended it, and
the top's first detailed route. Every layout run here used the same slice
views, built in this checkout from the placed slice (``make synth-slice
floorplan-slice place-slice abstract-slice``) and held in a copy while the
top's RTL changed. Timing is at SS with 5% derates and 30 ps of setup
uncertainty, hold at FF, on estimated wires up to global route and on
extracted parasitics after the route.

Cause
-----

The baseline (commit ad4ce72) was placed, clock-tree built and globally
routed again with these views. The global route stopped with congestion as
before, and the router named the cause: 1,280 nets must cross the edge of
the column beside the south pair (x 162.4 to 175.0 um, y 30.8 to 323.8 um),
where it counts 1,024 tracks.

We counted the nets across the edge of each half of the column in the placed
top, by the unit that drives them, following repair buffers back to their
source. Of the 1,277 nets across the south half's edge, 988 carried records:
the south station's ``est_`` registers to the egress FIFOs (about 400), the
200-bit stream from the north merge to egress (378 pieces after repair) and
the north merge itself (101). The hop bus to the south station (108) and the
south configuration (96) came next. The north half had fewer nets across its
edge (928), but most of the overflow: the north merge's 1,600 FIFO flops had
spread over the whole north half of the column, so its 192-bit beats ran the
length of the pair beside the stations and the south pair's runs. Tracks over
the adjusted capacity in the congestion report, summed by place (the report
stops at 10,304 entries, so these are lower bounds):

=============================== ========== ==========
Part of the column              vertical   horizontal
=============================== ========== ==========
beside the north pair           39,661     106
beside the south pair           9,493      40
column in the channel and strip 420        23
over the slices                 0          60
=============================== ========== ==========

A record is sent at a low duty cycle: one 256-beat record per hop per slice,
against about 20,700 cycles a hop at four lanes. Full-width record paths in
the column were the cause, and a narrower hop bus would have removed less
than a tenth of the south half's nets while throttling ingest.

Fix
---

Each slice pair now has a merge (``csir_pair_merge``) beside its slices'
``est_`` pins, whose 4-beat FIFOs register the pins directly. It sends one
beat at a time to egress as four 48-bit pieces on a 57-wire link, under four
beats of credit, and egress (``csir_link_receiver``, two of them) gathers the
pieces into a FIFO a link. Commit 682c856 made that change; global routing
still failed with 29,551 tracks over, 29,073 of them beside the north pair.

Three further changes cleared the north half (commit 4e88483). Regions keep
each merge in the south 171 um of its pair's column, beside the ``est_``
pins, and each station above it. The south pair's hop, configuration and
status runs each got a register in the north strip and one in the channel,
40 um west or east of the column, so each run between them is a straight
line on M7 over a north slice; registers in the channel alone left the runs
in the column, since each hop bus net also feeds the north station. Each
merge takes a registered copy of its station's reset, after the long reset
net to the moved merge missed setup by 42 ps at global route. Global routing
then passed, and the first detailed route left 475 violations, all on M6 and
V6 at the south pair's pin edges:

=================================== ======
Violation                           Count
=================================== ======
short, M6                           407
metal spacing, M6                   30
cut spacing, V6                     17
end-of-line keep-out, M6            17
end-of-line spacing, M6             4
=================================== ======

The south slices stood at y = 30.48 um, a quarter of an M6 pitch off the
top's tracks, where the north pair stood on them. The slices now stand on
the 0.192 um grid that the M4 and M6 tracks share (commit ccc0221), which
also keeps the north-south channel at 11.94 um. The same commit sends each
beat's top samples first: their pins are the southernmost, so the link
leaves the merge at its south end instead of running 120 um north first.

Results
-------

The final runs are of commit ccc0221. Global routing ends with 59 gcell
edges over the adjusted capacity by 59 tracks in all, every one of them with
free tracks left, and the detailed route with no violations (an empty
violation report). Nets across the
edge of each half of the column went from 1,277 to 527 (south) and from 928
to 759 (north); the plan's section "Spine column" gives them by source.

================================ =================== ===================
Figure                           before (ad4ce72)    after (ccc0221)
================================ =================== ===================
synthesized cells                18,801              17,835
cells, placement                 23,657              21,616
setup WNS / TNS, placement (ps)  +109.0 / 0          +114.5 / 0
hold WNS, placement (ps, ideal)  +10.2               +13.7
cells, clock tree                28,349              24,951
setup WNS / TNS, clock tree (ps) +45.8 / 0           +82.4 / 0
hold WNS, clock tree (ps)        +9.7                +4.6
global route                     failed, congestion  passed
tracks over adjusted capacity    49,803 (at least)   59
gcell edges over free tracks     --                  0 (2 before repair)
cells, global route              --                  30,673
setup WNS / TNS, global route    --                  +15.1 / 0
hold WNS, global route (ps)      --                  +6.2
router violations                not routed          0
setup WNS / TNS, route (ps)      --                  +0.9 / 0
hold WNS, route (ps)             --                  +6.8
================================ =================== ===================

The top bench passes unchanged (``signoff run signoff/csir_top.toml --only
lock,design,bench``: 13 of 13, ``bench_hop_cycles`` 20,731 as before), as do
the slice's bench run through the top and the spine bench. The spine bench
now checks each record's latency to the port (8 cycles from slices 0 and 1,
7 from slices 2 and 3) and that a record's beats leave every fourth cycle; a
link given one credit instead of four failed it (7 to 9 cycles), and a
receiver with its pieces in the wrong order failed its record data check.
The south slices' hop latency rose from four to five edges, and the bench's
check was changed to match.

What failed and what was not checked
------------------------------------

Setup after the route holds by 0.9 ps, on the register clock's crossing
(``u_crossing.reg_toggle`` to ``u_crossing.load_config``). The route of
commit 4e88483 missed by 237.7 ps on the same crossings (TNS -46,849 ps).
Its global route, still crowded beside the north pair, gave the clk trunk's
wire into the channel 177 ps (585 ps of slew), against 42 ps in run 28 and
26 ps once routed, so clk reached the crossing registers about 240 ps
earlier after the route while clk_reg's short tree did not move. The two
routes since met the crossings by 39.6 and 0.9 ps, so the balance of clk_reg
against clk across the routed trunk has little margin. Global route still adds 2,660 hold buffers, most of them on scan
paths.

The landing checks (``make ci``, 15 steps, now with the top's global route)
pass, the clock-tree and routed netlists of the top are equivalent to the
RTL, the four-state reset simulation and the top's scan shift through all
36 chains pass. Not run: the early sign-off check of the top, timing in the
shift mode, flat timing with the slices' parasitics, IR drop, the GDS and
sign-off.
The slice views come from the placed slice, so the figures at the slice pins
rest on its placed timing models.
