Integration notes
=================

The CSI reconstructor is handed to chip integration as one hardened block,
``csir_top``, with its four ``csir_slice`` instances inside. This note gives
what the SoC needs to place it, clock it, feed it and read its views. The
ports and registers are specified in the interface specification, and the
design in the plan.

Outline and layers
------------------

============================ ===============================================
Item                         Value
============================ ===============================================
die                          346.464 x 667.440 um, origin at its lower left
core                         the die less 0.27 um at the north and south edges
signal layers                M1 to M7, with pins on M4 and M6
supply layers                M8 and M9 only, with the supply pins on M9
pins                         ingest, AXI4-Lite, clocks, resets and test on the
                             north edge, egress on the south edge, each group
                             centred on the spine column
============================ ===============================================

The SoC may route over the block on M8 and M9 only where its own supply mesh
lines up with the block's straps (below). No signal may cross the block.

Clocks
------

``clk`` runs at 952 ps. ``clk_reg`` is ``clk`` divided by two in the SoC's
clock generator and rises with a rising edge of ``clk``. The two are timed
as synchronous, so their edges at the block's pins must stay close: measured
on the routed block (commit fadba09), ``clk_reg`` may reach its pin up to
56 ps before or 67 ps after the ``clk`` edge that it rises with, at both
corners. The SoC should hold it within 40 ps either way.

The port budgets count from the mean clock arrival at the block's own
registers, midway between their early and late arrival. The hand-off views
give the late arrival beside each timing model, about 40 ps above that mean
at SS (flat timing at SS puts the mean at 701.1 ps):

====== ===========================
Corner Mean register clock arrival
====== ===========================
SS     740.7 ps
TT     557.9 ps
FF     450.6 ps
====== ===========================

The SoC's clock tree should meet the block's ``clk`` pin early by that much
against the registers on the other side of the ingest and egress streams.

Resets and test
---------------

Both resets are asserted and released asynchronously at the pins and are
synchronized inside, for assertion and release, on their own clocks. Their
minimum lengths and what each does alone are in the interface
specification. At power-up both must be asserted together.

``scan_en``, ``test_mode``, ``scan_in[35:0]`` and ``scan_out[35:0]`` serve
36 chains (eight in each slice, four in the spine), shifted at 200 MHz with
2 ns on each side of every test port. In test mode the register domain runs
on ``clk``, so ``clk_reg`` may stop.

Power
-----

VDD and VSS come in at a regular bump array on the block's M9 straps. M9
straps run north to south and M8 straps east to west, both 1.6 um wide with
one pair every 8.64 um: VSS at 4.32 um and VDD at 6.92 um from the die's
west (or south) edge, plus multiples of 8.64 um. M7 straps of 0.544 um at the
same pitch take the current down to the slices' M6 supply pins and to the
spine's cells. The bumps are 16 um pads, each over an M9 strap of its rail:

==== ============================ ============================
Rail x of the bump columns (um)   y of the bump rows (um)
==== ============================ ============================
VDD  15.56 + 34.56 k, k = 0 to 9  25 + 50 j, j = 0 to 12
VSS  21.60 + 34.56 k, k = 0 to 9  50 + 50 j, j = 0 to 12
==== ============================ ============================

Each bump feeds its strap over the pad's length. The block's sign-off judges
the static drop of the top grid at these points, against 2.0% of the supply
(the slices' own grids take 1.0% more). ``scripts/bump_sources.py`` writes
the feed points from the block's DEF, with each rail's columns placed to
leave even margins at the west and east edges, so that every slice lies
under five columns of each rail.

The sizes follow from the block's current. The top draws 504 mW (run 47),
about 0.8 A at the slow corner's 0.63 V, over 0.231 mm2, or 3.5 A/mm2, and
nearly all of it flows into the slices. The rows of the two rails alternate
25 um apart, which leaves 9 um between pads, and the columns stand four
strap pitches (34.56 um) apart, so a bump always lands on a strap of its
rail. Each rail has 130 bumps, and each bump serves 34.56 x 50 um and
carries about 6 mA.

Sign-off takes M8 and M9 at 0.401 ohm a square. Straps of width w every p
for each rail spread the current like a sheet of 0.401 p / w ohm a square,
which is 4.3 ohm at the first pitch of 17.28 um and 2.2 ohm at 8.64 um. A
sheet fed at points drops in proportion to its sheet resistance and to the
current of one bump, which is 6 mA x 4.3 ohm / 2 pi, or 4 mV, at the first
pitch, and a few times that between the bumps. The limit is 14 mV at the
0.7 V of the typical corner, where sign-off judges the drop. With the first
grid the slices read up to 12.5 mV on VDD, and the two grids' results put
about 8 mV of that in the M8 and M9 mesh and 4.5 mV below it, in M7, the
vias and the slices' pins, which the pitch does not change. At 8.64 um the
mesh's share halves:

=============================== ============== ==============
Grid and bump columns (run)     VDD drop       VSS drop
=============================== ============== ==============
17.28 um, VSS columns from the  12.5 mV, 1.79% 14.6 mV, 2.09%
west edge (so_1, run 47's
layout)
17.28 um, even margins          12.5 mV, 1.79% 13.1 mV, 1.87%
(so_ira, run 47's layout)
8.64 um, even margins           8.6 mV, 1.23%  8.9 mV, 1.27%
(so_4, layout of commit
dcef450)
=============================== ============== ==============

The runs are those of the run record "Static drop of the top's grid".

Hand-off views
--------------

``make handoff`` builds, from the routed block after its ECO stage:

============================================== ==================================
File                                           Contents
============================================== ==================================
``build/csir_top/csir_top.gds``                layout, the slices' layout inside;
                                               the memories are black boxes that
                                               the SoC's memory views fill
``build/csir_top/views/csir_top.lef``          abstract
``build/csir_top/views/csir_top_ss.lib``,      timing model at each corner, each
``_tt.lib``, ``_ff.lib``                       written in a session of its own
``build/csir_top/views/csir_top.v``            netlist (the slices as cells)
``build/csir_top/views/csir_top.spef``         extracted parasitics of the top
``build/csir_slice/views/``                    the slice's abstract, models,
                                               netlist and SPEF
``constraints/csir_top.func.sdc``,             constraints of each mode
``constraints/csir_top.shift.sdc``
============================================== ==================================

The block is not signed off yet; the README lists what stands open.
