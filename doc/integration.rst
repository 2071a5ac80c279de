Integration notes
=================

The CSI reconstructor reaches chip integration as one hardened block,
``csir_top``, built in ASAP7. It holds four copies of the hardened slice
``csir_slice`` in two columns, with the spine's own logic in a column between
them and in a strip along the north and south edges. Hops come in on a
96-bit AXI4-Stream at the north edge, records leave on a 192-bit
AXI4-Stream at the south edge, and software reaches the registers over
AXI4-Lite. The block runs on a core clock of 1.05 GHz and a register clock
at half that rate.

This note gives what the SoC needs to place the block, feed and clock it,
test it and time its ports. What is seen at the ports and registers is
specified in the interface specification (Maipo-CSIR interface), and the
design in the plan (Maipo-CSIR plan). The RTL is that of
commit 7acd7fa with the field writes of five slice units rewritten at
constant ranges (commit 4b572ce) and, in release 1.2, clock gates on every
memory and on the engines' register groups and no product shift in the
MAC lanes, each proved equal to the earlier RTL. This note is that of
release 1.2 (run record "Release 1.2"). The release run built the release
from an empty build folder, and its layouts are the same files as those of
the record runs. The figures come from those layouts, numbered as in the
run table, except where a section names an earlier run. The release runs
73 and 75 end **SIGNOFF PASS** at both levels.

Floorplan
---------

============== ======================== ==============================================
Level          Die (um)                 Core
============== ======================== ==============================================
``csir_slice`` 167.184 x 301.320        the die (50,376 um2), of which 16,994 um2 are
                                        its 16 memories
``csir_top``   346.464 x 667.440        the die less 0.27 um at the north and south
                                        edges (231,057 um2), of which 201,504 um2 are
                                        the four slices
============== ======================== ==============================================

The origin is the lower left corner of the die. The slices stand as
follows:

============ =========== =========== ================== =========
Instance     Position    Orientation Lower left (um)    Pins face
============ =========== =========== ================== =========
``u_slice0`` north-west  R0          (0, 343.488)       east
``u_slice1`` north-east  MY          (178.848, 343.488) west
``u_slice2`` south-west  R0          (0, 30.336)        east
``u_slice3`` south-east  MY          (178.848, 30.336)  west
============ =========== =========== ================== =========

The spine column between the two columns runs from x = 167.184 to
178.848 um (11.664 um), and the channel between the north and south pairs
from y = 331.656 to 343.488 um (11.832 um). The north strip above the
north pair holds ingest, the register block with its clock crossing and
the entry of both clocks, and the south strip below the south pair holds
egress.

Layers
~~~~~~

===== ============================================ ==============================================
Layer ``csir_slice``                               ``csir_top``
===== ============================================ ==============================================
M1    cell rails                                   cell rails
M2    signals, rails doubled                       signals, rails doubled
M3    signals                                      signals
M4    signals, signal pins, memory pins and rails  signals
M5    signals, supply straps north to south        signals, signal pins, supply straps in the
                                                   spine's areas
M6    signals, signal pins, supply straps east to  signals, supply straps in the spine's areas
      west, supply pins
M7    not used                                     signals, signal pins, supply straps over the
                                                   whole die
M8    not used                                     supplies only
M9    not used                                     supplies only, supply pins
===== ============================================ ==============================================

The slice's abstract obstructs M1 to M6 over its whole outline, so the top
reaches a slice only at its pins and crosses it on M7 alone. The top's
abstract obstructs M1 to M9 over its whole outline. Nothing of the SoC may
cross the block, and the SoC's supplies reach it only at the M9 straps
through the bump array (section "Power grid and bumps").

Runs on M7 over the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~

M7 runs north to south, and over a slice it is the only layer free for the
top. The south pair's hop, configuration and status buses each have one
register in the north strip and one in the channel, 40 um to the side of
the spine column, so that a run between them can be a straight M7 line over
a north slice. In the DEF of run 45, 104 nets use M7 over a slice, each
across its whole height: 96 configuration and 6 status runs over
``u_slice1`` and 2 hop-bus runs over ``u_slice0``. No other signal uses M7
over a slice, and none crosses the south pair. Each line goes from one
BUFx4f run buffer to another, placed in the first free row beyond the
slice's halo on either side, and keeps a free track on each side (a spacing
rule of 0.096 um). The worst slew at the far end of a line was 0.259 ns at
SS when the buffers came in (runs 39 and 40, run record "Slew and port
buffers at the top"), and the top's electrical check passes in release run 75.

The top's M7 supply straps (0.544 um wide, 8.64 um apart) also cross every
slice, and join the slices' M6 supply pins from above.

Pins
----

Every signal pin of the slice stands on its spine edge, on M4 and M6 by
turns, in one order from north to south: ``hop_``, ``cfg_``, ``clk``,
``rst_n`` and the test pins, ``sts_``, ``scan_``, ``est_``. The order is
written once, in the slice's floorplan script. A mirrored copy keeps every
pin's y, so its pins face the spine column in the same order, and each one
lines up with the station or merge register that serves it. ``clk`` stands
at mid-edge.

The top's pins stand along the north and south edges, centred on the spine
column 0.384 um apart, on M5 and M7 by turns. Ingest, AXI4-Lite, both
clocks, both resets and the test pins are on the north edge, with ``clk``
and ``clk_reg`` next to each other at the column's axis. Egress is on the
south edge.

The tables below are generated from the abstracts of runs 60 and 61 by
``scripts/integration_tables.py`` (``make integration-tables``), and
should not be edited by hand. A pin group split by another, such as
``s_axis_srs_tdata`` around the clocks, has a row for each part.

.. include:: integration_tables.inc
   :start-after: .. begin top pins
   :end-before: .. end top pins

.. include:: integration_tables.inc
   :start-after: .. begin slice pins
   :end-before: .. end slice pins

The supply pins of both levels, from the same generator:

.. include:: integration_tables.inc
   :start-after: .. begin supply pins
   :end-before: .. end supply pins

Clocks
------

============= ========= ===================================================
Port          Period    Source
============= ========= ===================================================
``clk``       952 ps    core clock, 1.05 GHz
``clk_reg``   1904 ps   ``clk`` divided by two in the SoC's clock
                        generator, rising with every other rising edge of
                        ``clk``
============= ========= ===================================================

Both clocks must run through every reset. The two are timed as one family
of synchronous clocks, and configuration and events cross between them on
the ``clk`` edge that is also a ``clk_reg`` edge, so the phase relation is
part of the function. A ``clk_reg`` that rises with a falling edge of
``clk``, or drifts, breaks it. In test mode the register domain runs on
``clk`` through its clock multiplexer, and ``clk_reg`` may stop.

``clk`` enters in the middle of the north edge, and a trunk of buffers runs
down the spine column to the channel between the pairs. There it splits into
a branch that ends in a buffer beside each slice's ``clk`` pin and a branch
with a tap beside each pair, one in each strip and one in the channel, below
which the tree builder works. The top's tree is balanced to the slices'
registers rather than to their pins: a slice counts at its pin's arrival
plus the mean register arrival that its view gives beside its timing
model. ``clk_reg`` has its own tree in the north strip, balanced to
``clk`` at the crossing registers. The top's clock tree stage of release
1.2's layout brought every group to a target of 706.0 ps at SS, on wires
estimated from placement, with 134 delay buffers (707.7 ps and 142 in
release 1.1).

Arrival at the slices
~~~~~~~~~~~~~~~~~~~~~

The tables in this section are timed by OpenSTA on the top's hand-off
netlist and SPEF, with each slice as its timing model, in functional mode
with propagated clocks and the 5% derates of the constraints, one corner a
session (``scripts/clock_arrival.tcl``, run by ``make integration-tables``
on the views of runs 60 and 61). Times count from the edge at the block's
``clk`` pin. For each slice the table gives the early and late arrival at
its ``clk`` pin, the slew there, the earliest and latest register arrival
inside the slice that its model gives at that slew, the slice's mean
register arrival, and the sum, which is the window in which the slice's
registers are clocked.

.. include:: integration_tables.inc
   :start-after: .. begin slice clock arrival
   :end-before: .. end slice clock arrival

At SS the four pins lie within 19.5 ps of each other (late arrival 445.1 to
464.6 ps), the north pair about 19 ps after the south pair. That is well
inside the 48 ps that the slice's budgets leave for the difference between
the pairs (section "Frozen slice SDC"). The arrivals inside a slice rest on
its timing model, which takes the memories' typical view at every corner,
so they are estimates.

Arrival at the top's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's own
registers, midway between their early and late arrival, as the sign-off
command computes it. The slices' registers are not counted. A register
that ``clk`` reaches only through the register domain's multiplexer counts
for ``clk_reg``.

.. include:: integration_tables.inc
   :start-after: .. begin top clock arrival
   :end-before: .. end top clock arrival

The port budgets below assume that the SoC clocks the registers on the far
side of the ingest and egress streams together with the block's own
registers, that is, this mean after the edge reaches the block's ``clk``
pin (743.9 ps at SS), and the AXI4-Lite master likewise for ``clk_reg``
(674.4 ps at SS). Any difference adds to one side's budget and takes as much
from the other's.

The register clock's window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_reg`` may reach its pin a little before or after the ``clk`` edge that
it rises with. A later ``clk_reg`` adds to the setup slack of paths from
``clk`` to ``clk_reg`` and to the hold slack of paths from ``clk_reg`` to
``clk``, and takes as much from the other two. The worst slack of each kind
therefore bounds the offset at the pins:

.. include:: integration_tables.inc
   :start-after: .. begin clk_reg window
   :end-before: .. end clk_reg window

Over the three corners, ``clk_reg`` must rise at its pin between 44.9 ps
before and 103.2 ps after the ``clk`` edge that it rises with. These limits
already carry the 30 ps setup and 8 ps hold uncertainty, and both bind at
FF. The window was measured on one layout and moves with each: on the
layouts of release 1.1 it was 42.8 ps early to 72.0 ps late, on the layout
of commit 2a2239a 50.9 ps early to 84.5 ps late, and on that of commit
fadba09 56 ps early to 67 ps late.

Timing models
~~~~~~~~~~~~~

Each level's hand-off view gives the earliest and latest clock arrival at
its registers in its Liberty model, and the mean late arrival beside it (the
``.insertion`` file that the top's tree reads). The clock tree paths below
are the models' values for an ideal edge at the pin. The minimum period is
the one that the model states, from the paths inside the level.

.. include:: integration_tables.inc
   :start-after: .. begin clock models
   :end-before: .. end clock models

The slice's model states 944.1 ps at SS, only 7.9 ps inside the period, and
its paths through the memories rest on their typical view, so that figure
is an estimate.

Resets
------

============= ============== ==================================================
Reset         Minimum length Synchronized
============= ============== ==================================================
``rst_n``     8 cycles of    on ``clk`` at each end of the spine, then through
              ``clk``        one register in each station and one in each slice
``rst_reg_n`` 8 cycles of    on ``clk_reg`` for the register block, and on
              ``clk_reg``    ``clk`` at each end of the spine for the joint
              (16 of         reset
              ``clk``)
============= ============== ==================================================

Both resets are active low and may be asserted and released at any time.
Each pin enters a two-flop synchronizer on its clock, followed by one more
register, so assertion and release both take effect two to three cycles of
that clock after the pin moves. The handshake outputs take the reset one
cycle ahead of the logic behind them, so no port accepts a transfer while
that logic is in reset. Because assertion is synchronized too, a pulse
shorter than its minimum length can be missed. The minimum lengths, and what
each reset does alone, are given in the interface specification ("Clocks and
resets"). The top testbench applies each reset at that length, alone and
together, in mid-traffic, at each phase of the register clock and with an
access in the first cycle after it ends (runs ``resets``, ``reset_joint``
and ``reset_phase``).

A core reset alone withdraws a beat that ``m_axis_csi_`` has on offer, which
AXI4-Stream allows only in the reset of the interface. The sink must accept
this if it stays out of reset, and the interface specification ("Clocks and
resets") says what the port sends afterwards.

At power-up both resets must be asserted together, since the detector that
tells the core domain which of its edges is also a ``clk_reg`` edge is
cleared by the joint reset alone. Both clocks must run while they are
asserted. In test mode both synchronized resets are held inactive.

The constraints bound only each reset's wire to its first synchronizer
stage, to one period of its clock (2 ns in shift mode), with no hold check.
The SoC must meet no other timing on them.

Test
----

============ =============== ============== =====================================
Mode         ``scan_en``     ``test_mode``  ``clk``
============ =============== ============== =====================================
``func``     0               0              952 ps, with ``clk_reg`` at 1904 ps
``shift``    1               1              5 ns (200 MHz), with the register
                                            domain on ``clk``
============ =============== ============== =====================================

Every flip-flop but the two stages of each reset synchronizer is a scan flop
on a chain, and every clock gate has its test enable on ``scan_en``.
``test_mode`` may change only while ``clk`` is stopped. No constraint set
covers capture (``scan_en`` low with ``test_mode`` high), so its speed has
not been timed.

The block has 36 chains. Chain *k* runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 31 go through the slices, chain 8 *s* + *c*
through chain *c* of ``u_slice`` *s*, and chains 32 to 35 stay in the
spine. ASAP7's scan flop has only an inverted output, so a chain of odd
length inverts.

=============================== ========================== ======= ==========
Chains                          Where                      Flops   Inverting
=============================== ========================== ======= ==========
8 *s* + 0, 1, 2, 4, 5, 6        slice *s*, *s* = 0 to 3    3,816   no
8 *s* + 3, 7                    slice *s*                  3,817   yes
32 to 35                        spine                      2,032   no
=============================== ========================== ======= ==========

That is 130,248 scan flops, and a load of the longest chain takes 3,817
shift cycles (19.1 us at 200 MHz). The figures come from ``make
check-scan-top`` on the layouts of release 1.2, which traced every chain
in the netlists and shifted a pattern through all 36 in simulation (Checks
beside sign-off, "Results on the routed levels").

Port budgets
------------

The budgets count from the mean clock arrival at the block's own registers
(section "Clocks") and are given in ps and as a share of the period of the
port's clock. Inputs are driven by a BUFx4 and outputs carry 10 fF in the
top's constraints. A maximum input delay is the part of the period taken
outside the block before the pin. A maximum output delay is the part left
for the SoC after the pin.

=============================== =========== ======== ================ ================ ================ ================
Ports                           Clock       Mode     Input max        Input min        Output max       Output min
=============================== =========== ======== ================ ================ ================ ================
``s_axis_srs_``                 ``clk``     func     430 ps (45.2%)   50 ps (5.3%)     430 ps (45.2%)   0
``m_axis_csi_``                 ``clk``     func     480 ps (50.4%)   50 ps (5.3%)     480 ps (50.4%)   0
``s_axil_``                     ``clk_reg`` func     950 ps (49.9%)   50 ps (2.6%)     950 ps (49.9%)   0
``scan_en``, ``test_mode``,     ``clk``     func     10 ps (1.1%)     0                10 ps (1.1%)     0
``scan_in``, ``scan_out``
every port but clocks and       ``clk``     shift    2,000 ps (40.0%) 50 ps (1.0%)     2,000 ps (40.0%) 0
resets
=============================== =========== ======== ================ ================ ================ ================

In functional mode the test ports carry nothing, and their 10 ps leaves the
rest of the period for the slices' chains, which end across the die from
these pins. ``rst_n`` and ``rst_reg_n`` have no budget (section "Resets").

The top's release sign-off (run 75) meets setup and hold in both
modes at every corner (worst +67.5 ps setup at SS and +9.9 ps
hold at FF). The
ingest registers behind ``s_axis_srs_`` have a clock tap of their own near
the spine registers' mean arrival, and their port paths keep at least 12 ps
of hold at every corner in the ECO stage's own timing (run 61's layout, run record
"Hold at the top's ingest ports").

Frozen slice SDC
----------------

One constraint file, ``constraints/csir_slice.func.sdc``, with
``constraints/csir_slice.shift.sdc`` for scan shift, holds for all four
instances. The slice is timed and laid out once, in R0, and the same views
are placed four times. It holds in MY because the mirror keeps each pin's y
and changes nothing inside the slice. It holds for the north and the south
pair because every budget counts from the slice's own mean register arrival,
and the spine's share of each path carries an allowance of 48 ps for the
difference in clock arrival between the pairs. The routed top shows 19.5 ps
of that difference at SS (section "Clocks").

Both ends of every slice port are registered, in the slice and in the
station or merge beside it. The spine gets half the period (476 ps) plus the
48 ps allowance as input and output delay on every port, and the slice keeps
the other 398 ps after the 30 ps of setup uncertainty. The minimum delays
are 0, so each input meets hold inside the slice on its own. The plan
derives these figures ("Slice port budgets"). The inputs are driven by a
BUFx2 and the outputs carry 5 fF.

The budgets were to be revised once from the first flat timing with
extracted parasitics. That run (both levels after their ECO stage at commit
ca4b69c) left every group a margin across the slice's edge at every corner
and in both modes, so no budget moved. The present budget therefore stands
in both columns below, and the file has not changed since commit 428c05c.
The first flat timing's worst slack over the four slices is given for each
group. ``make integration-tables`` writes the table with the lines around
it from the flat timing of a release's own layouts, and names those layouts.

.. include:: integration_tables.inc
   :start-after: .. begin slice port groups
   :end-before: .. end slice port groups

``scan_en`` and ``test_mode`` have the budget of ``cfg_*`` and ``rst_n``.
Each mode's constraints set both constant, so the flat timing gives them no
group and they have no row.

Power grid and bumps
--------------------

============== ===================================================================
Level          Grid
============== ===================================================================
``csir_slice`` M1 rails doubled on M2 at the row pitch (0.54 um), M5 straps
               0.12 um wide and M6 straps 0.288 um wide with each rail every
               4.32 um, and the supply pins on the M6 straps. The memories' M4
               rails are joined from M5.
``csir_top``   M1 and M2 rails with M5 and M6 straps as in the slice where the
               spine's cells stand. Over the whole die, M7 straps 0.544 um wide
               and M8 and M9 straps 1.6 um wide, one pair of each every
               8.64 um. The slices are joined from M7 to their M6 pins.
============== ===================================================================

VDD and VSS come in at a regular bump array on the block's M9 straps. M9
straps run north to south and M8 straps east to west, VSS at 4.32 um and
VDD at 6.92 um from the die's west (or south) edge, plus multiples of
8.64 um. The bumps are 16 um pads, each over an M9 strap of its rail:

==== ============================ ============================
Rail x of the bump columns (um)   y of the bump rows (um)
==== ============================ ============================
VDD  15.56 + 34.56 k, k = 0 to 9  25 + 50 j, j = 0 to 12
VSS  21.60 + 34.56 k, k = 0 to 9  50 + 50 j, j = 0 to 12
==== ============================ ============================

Each bump feeds its strap over the pad's length, at three points 6 um
apart, 390 points for each rail. ``scripts/bump_sources.py`` writes them
from the block's DEF into the top's sign-off configuration, with each
rail's columns placed to leave even margins at the west and east edges, so
that every slice lies under five columns of each rail.

The sizes follow from the block's current. The grid was sized when the top
drew 502 mW (run 61; 504 mW in runs 47 and 54),
about 0.8 A at the slow corner's 0.63 V, over 0.231 mm2, or 3.5 A/mm2, and
nearly all of it flows into the slices. The rows of the two rails alternate
25 um apart, which leaves 9 um between pads, and the columns stand four
strap pitches (34.56 um) apart, so a bump always lands on a strap of its
rail. Each rail has 130 bumps, and each bump serves 34.56 x 50 um and
carries about 6 mA.

Sign-off takes M8 and M9 at 0.401 ohm a square. Straps of width w every p
for each rail spread the current like a sheet of 0.401 p / w ohm a square,
which is 4.3 ohm at a pitch of 17.28 um and 2.2 ohm at 8.64 um. A sheet fed
at points drops in proportion to its sheet resistance and to the current of
one bump, about 6 mA x 4.3 ohm / 2 pi, or 4 mV, at 17.28 um, and a few times
that between the bumps. The limit is 14 mV at the 0.7 V of the typical
corner, where sign-off judges the drop. With straps every 17.28 um the
slices read up to 12.5 mV on VDD, and the two grids' results put about 8 mV
of that in the M8 and M9 mesh and 4.5 mV below it, in M7, the vias and the
slices' pins, which the pitch does not change. At 8.64 um the mesh's share
halves. VSS had read worse than VDD because its bump columns started at the
west edge, so that the east slices lay under four VSS columns against five
of VDD:

=============================== ============== ==============
Grid and bump columns           VDD drop       VSS drop
=============================== ============== ==============
17.28 um, VSS columns from the  12.5 mV, 1.79% 14.6 mV, 2.09%
west edge (run 47)
17.28 um, even margins          12.5 mV, 1.79% 13.1 mV, 1.87%
(layout of run 47)
8.64 um, even margins           8.6 mV, 1.23%  8.9 mV, 1.27%
(run 54)
8.64 um, even margins, layout   8.55 mV, 1.22% 8.84 mV, 1.26%
of the changed RTL (run 61)
=============================== ============== ==============

The tries are those of the run record "Static drop of the top's grid".
Release 1.2 draws 232.8 mW, and the top's drop falls to 0.56% (VDD) and 0.58% (VSS)
(release run 75).

The 3% static drop of the specification is shared between the levels,
since their drops add: 1.0% inside the slice and 2.0% in the top's grid.
Both figures assume the memories' stated power (1.4 mW for each 256x128,
0.9 mW for each 256x64 and 0.7 mW for each 128x64), so they are estimates.

============== ======= ==================================================== ==========
Level          Limit   Static drop                                          Run
============== ======= ==================================================== ==========
``csir_slice`` 1.0%    0.38% (2.68 mV) VDD, 0.35% VSS, fed at its M6 pins   73
``csir_top``   2.0%    0.58% (4.03 mV) VSS, 0.56% VDD, on the grid above    75
============== ======= ==================================================== ==========

Power
-----

Power is the sign-off command's figure at TT, with the activity of the
sustained workload in the top testbench (``+test=workload``), the run that
also measures the throughput. The slice's run takes the activity of
``u_slice0``, and the top counts each of its four slices at that figure.

============== ============ ===============================================
Level          Power        Run
============== ============ ===============================================
``csir_slice`` 56.35 mW     73, activity of ``u_slice0`` (budget 85 mW)
``csir_top``   232.8 mW     75, four slices at their own figure and the
                            spine (budget 350 mW)
============== ============ ===============================================

The activity comes from a simulation without cell delays, so glitch power is
left out. The memories count with their stated power alone, so both
figures are estimates. The memory model charges its clock pin on every
edge, so most of the memories' share in release 1.1 (123.7 mW a slice) went
with their clock gates; that saving is the model's (run record "Power
recovery").

Hand-off views
--------------

``make handoff`` builds, from the routed block after its ECO stage:

============================================== ==================================
File                                           Contents
============================================== ==================================
``build/csir_top/csir_top.gds``                layout with the slices' layout
                                               inside, and the memories as black
                                               boxes that the SoC's memory views
                                               fill
``build/csir_top/views/csir_top.lef``          abstract
``build/csir_top/views/csir_top_ss.lib``,      timing model at each corner, each
``_tt.lib``, ``_ff.lib``                       written in a session of its own
``build/csir_top/views/csir_top_*.insertion``  mean register clock arrival of
                                               each corner
``build/csir_top/views/csir_top.v``            netlist (the slices as cells)
``build/csir_top/views/csir_top.spef``         extracted parasitics of the top
``build/csir_slice/views/``                    the slice's abstract, models,
                                               ``.insertion`` files, netlist and
                                               SPEF
``constraints/csir_top.func.sdc``,             constraints of each mode
``constraints/csir_top.shift.sdc``
============================================== ==================================

``make integration-tables`` then writes the generated tables of this note
again from those views, and the slack of the slice's port groups from the
flat timing that ``make signoff`` left in ``build/checks/flat_timing.txt``.
``INTEGRATION_SOURCE`` and ``INTEGRATION_FLAT_SOURCE`` give the text that
names the views and the layouts of that flat timing.

Open items
----------

Nothing is open. Both levels end SIGNOFF PASS in release 1.2's runs with
``--release`` (runs 73 and 75), with the power budget
among the goals, and no item stands in ``tb/pending``. Flat timing of both
levels passes in all twelve sessions (setup +7.9 ps at SS, hold
+5.3 ps at FF, in the release run's own checks).

The slice's timing, its model and the clock arrivals inside it rest on the
memories' typical-only timing view, with 10% derates on the memories, so
every slack and arrival that passes through a memory is an estimate. That
covers the slice's sign-off slack (+20.3 ps setup and +4.5 ps
hold, release run 73).
Power and static drop at both levels take the memories' stated power, so
they are estimates too.
