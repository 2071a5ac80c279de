The top on the built slice
==========================

Until now the top was laid out against views of the placed slice, with a
1.5 fF stand-in for the load of each slice clock pin. It is now built against
the views that the slice's ECO stage gives (``SLICE_VIEW_FROM = eco``), one
session a corner, from the functional constraints without driving cells:
the abstract, Liberty at SS, TT and FF, the netlist and the SPEF. The runs
below are ``make gds-slice abstract-slice gds-top`` at commit ca4b69c.

Clock tree
----------

The slice's timing model gives the earliest and latest register clock
arrival (256 and 417 ps at SS), but the slice's port budgets count from the
mean. The views therefore carry the mean register arrival of each corner
beside the model (314.1 ps at SS from the ECO stage of commit 3e3cd1b), and
the top's tree brings each slice pin's arrival plus that mean to the top's
target. The first try read the insertion delay from the model with a pattern
that expected a scalar; the routed slice's model has a table, so the delay
came out as 0, the slices were clocked about 410 ps late and the top missed
setup by 140 ps on the scan outputs of the south slices.

With the built views the landing gate showed shift-mode hold at -65.8 ps on
the register block: in test mode the register domain takes ``clk`` through
its multiplexer, whose ``clk`` input hung on a leaf of the north tap, so its
registers came about 140 ps after the core registers that feed them along
the chains. A second hold repair in shift mode, read over the functional
constraints, made functional setup 512 ps worse and was dropped. The
multiplexer now takes ``clk`` from the input of its tap, ahead of the tap's
own tree, and shift hold at the tree stage is within a few ps.

Route and ECO
-------------

The top's last hold miss after the route (-26.6 ps at FF) was a scan input
fed from one of the long runs that the flow keeps free of buffers, which
repair may not touch. The top's ECO stage now puts a chain of delay buffers
in front of such a pin, one for each 8 ps missed.

============== ========== ========== ========== ========== ========= =========== =======
Stage          Setup WNS  Setup TNS  Hold WNS   Hold TNS   Cells     Utilization DRC
============== ========== ========== ========== ========== ========= =========== =======
place          +105.7     0          +12.0      0          21,718    14.7%       --
cts            +55.1      0          -4.0       -4.0       24,611    15.6%       --
grt            +14.8      0          -27.1      -27.1      29,047    16.7%       --
route          +20.1      0          -14.1      -14.1      29,047    16.7%       0
eco            +19.6      0          +6.7       0          30,016    16.9%       0
============== ========== ========== ========== ========== ========= =========== =======

Global routing left 92 gcell edges over the adjusted capacity by one track
each, all with free tracks. The landing gate of the ECO stage passes in both
modes. The slice pins' figures rest on the slice's timing model, which holds
no path inside the slice; flat timing below reads both netlists.

GDS
---

The first stream of the top held the slice as an empty cell: the stream
reader takes relative LEF and GDS paths from the DEF's folder, so it found
neither the slice's abstract nor its layout and drew a stand-in with only a
warning. The merge script now passes absolute paths and fails on any master
that comes out empty and is not a black box; the top's GDS holds the four
slices with their layout (303 MB).

Flat timing
-----------

``make spef-slice spef-top check-flat-timing CHECK_STAGE=eco
CHECK_TOP_SPEF=build/csir_top/eco.spef CHECK_SLICE_SPEF=build/csir_slice/eco.spef``
reads the top's ECO netlist with the slice's ECO netlist in each of the four
instances, the top's SPEF and the slice's SPEF on each instance, both trees
propagated, one corner and mode a session. Port budgets at the top count
from the mean arrival of the top's own registers (250.6 ps at SS). Every
session passes:

============ ============== ============= =====================
Session      Setup WNS (ps) Hold WNS (ps) Endpoints
============ ============== ============= =====================
SS, func     +7.2           +20.0         245,746
SS, shift    +1,272.1       +15.5         245,742
FF, func     --             +4.4          245,741
FF, shift    --             +4.4          245,737
============ ============== ============= =====================

The worst setup and hold endpoints lie inside the slices (Gram-Schmidt
column registers) and match the slice's own timing; the top's worst is
+11.1 ps of setup and +6.6 ps of hold at FF. Across the slice edge, by port
group (worst of the four slices, functional mode):

================ ============== ==================
Port group       Setup, SS (ps) Hold, FF (ps)
================ ============== ==================
hop inputs       +214.5         +59.0
hop_release      +502.3         +51.8
cfg, rst_n       +114.5         +72.5
est outputs      +299.3         +39.7
sts outputs      +239.5         +47.2
est_credit       +266.3         +100.4
scan             +79.8          +121.6
================ ============== ==================

These figures revised the slice's port budgets once (the plan, "Slice port
budgets"): none had to move, and they are frozen.

Scan port budgets
-----------------

The top's early sign-off check, run once its configuration named the slice's
views, failed its constraint check: the scan ports had 0 ps outside in
functional mode, and a timed port needs a budget above zero. They got 100 ps
first (commit 3af35ff), then 10 ps (commit fadba09), which is enough. The top
was laid out again with each; the last:

============== ========== ========== ========== ========== ========= =======
Stage          Setup WNS  Setup TNS  Hold WNS   Hold TNS   Cells     DRC
============== ========== ========== ========== ========== ========= =======
place          -138.2     -678.8     +12.4      0          21,682    --
cts            +35.0      0          +9.3       0          24,587    --
grt            +13.4      0          +2.7       0          31,441    --
route          +12.7      0          +6.3       0          31,441    0
eco            +12.2      0          +6.7       0          31,930    0
============== ========== ========== ========== ========== ========= =======

The placement figure is before the tree, with ideal clocks and mean wire
values, on the configuration runs from the north strip to the channel
(``u_delay_cfg_north`` to ``u_delay_cfg_channel``), which the flow keeps
free of buffers so that they take M7 over a north slice; after the tree
they hold. The 5% bound on placed timing that the trial netlist met is
therefore missed at placement on these runs alone. The early check and the
landing gate pass.

Flat timing on this top no longer passes everywhere: setup -3.4 ps at SS in
func on two ingest registers fed from the ``s_axis_srs_`` inputs, and hold
-2.2 ps at SS in shift at ``u_regs.write_ready``; FF hold is +4.4 ps in
func and +4.0 ps in shift, and every slice port group keeps at least
+23.3 ps of setup and +42.9 ps of hold. The top's sign-off found the same
shift-mode hold miss (s_axil_awvalid to ``write_ready``, -2.2 ps at SS), so
the top's ECO stage now also reads the shift constraints and puts delay
buffers where hold at SS or FF is under the 5 ps margin; one buffer went in
front of ``write_ready`` (commit 84e35a4), and flat shift hold at SS is now
+2.0 ps. The setup miss stayed at first, while the flat script took its
port reference from the top register nearest the mean arrival of the top's
own registers, 419.6 ps at SS, and the top's views gave a mean of 705.1 ps.

The cause was the order of the flat script: it read the constraints, and so
chose the reference register, before the SPEFs, on arrivals without wire
delay. With the parasitics read first, the mean arrival of the top's 8,138
registers is 667.4 ps at SS (midway between early and late, as the sign-off
procedure takes it; the views give the late arrival, 705.1 ps, and our own
timing of the top's ECO stage gives 662.8 ps midway). The reference register
chosen without wires sat 33 ps later than the mean once the wires were read,
which took that much from the input ports' budgets. Rerun on the same
layouts (slice ca4b69c, top 84e35a4), ``make check-flat-timing
CHECK_STAGE=eco`` with both SPEFs passes all six checks:

======= ====== ============== ============== ==============
Session Mean   Setup          Hold           Was
======= ====== ============== ============== ==============
SS func 667.4  +7.2 (slices)  +20.0          -3.4 / +20.0
SS shft 671.5  +1,079.2       +6.7           -- / +2.0
FF func 405.1  --             +4.4           -- / +4.4
FF shft 409.2  --             +4.4           -- / +4.0
======= ====== ============== ============== ==============

Mean arrivals in ps; slacks in ps over every endpoint. The flat_timing row
leaves ``signoff/pending``.

Whole sign-off of the top
-------------------------

``signoff run signoff/csir_top.toml -j 4 --record`` ran on the top of commit
dcd8cb7 (its layout is that of commit 84e35a4) with the slice's views and
GDS of commit ca4b69c. Three earlier starts were stopped as soon as a check
showed a fault of the configuration or the layout, each mended before the
next: the two synchronous clocks and the reset synchronizers were not
declared (crossings), the constant AXI4-Lite responses and unread byte
offset were not allowed (structure), a shift-mode hold miss of 2.2 ps at SS
(slack), and 2.36% of drop on VSS with bumps on every third strap (IR). In
the last run every check but electrical passed that reported: lock,
placement, size, structure, design, equivalence, grid, rtl, parasitics,
bench, slack (36 items), corners, crossings, constrained, clocks,
exceptions, SDC, macros, coverage, routing, power, LVS, gate-level
simulation, IR drop (1.72% at the bump array) and mutants (7 of 7). Its
summary is in ``signoff/csir_top-dcd8cb7.txt`` beside this record.

electrical fails on slew: 164 pins over 0.32 ns at SS (66 at FF), worst
0.623 ns at the channel ends of the configuration runs that leave the north
strip unbuffered to cross a north slice on M7, the rest on the scan
enable's tree; and one port, ``s_axil_araddr[5]``, meets logic with no
buffer. A repair of the long runs in the ECO stage put its buffers far from
the wires and cost 136 ps of setup, so it was dropped. Both stand in
``signoff/pending``. DRC passed after 58 minutes, and the run ended::

    SIGNOFF FAIL csir_top (not signed off): 26 passed; failed: electrical,
    levels; open: goals

levels fails because the slice's own run says FAIL, and goals stays open on
the Gram-Schmidt gap (255 against 40). Setup slack is +29.4 ps and hold
+2.8 ps against the slice's model; power is 492.7 mW at TT with the four
slices. The figures are in ``runs/signoff.csv``.

