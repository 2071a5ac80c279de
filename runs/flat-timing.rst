Flat timing at RTL freeze
=========================

Flat timing of the layouts at RTL freeze (the slice's ECO stage of commit
b722601 and the top's of commit 2a2239a, each with its own SPEF) failed setup
at SS in ``func`` by 52.7 ps on 16 Gram-Schmidt square registers of
``u_slice3`` (``primary_square_q``, ``column_square_q``). The same registers
met with +29.9 ps in ``u_slice0``, and also in ``u_slice1`` and ``u_slice2``.
The freeze record had put the gap on one AO21 arc of 6.7 ps, which leaves
most of the 82.6 ps unexplained. All runs below are on these layouts, in
copies of their netlists and SPEFs, with the flat timing script's loading
and constraints, at SS in ``func`` unless stated.

Side by side
------------

Both worst paths start at ``u_gram_schmidt.decide_2`` and end at
``primary_square_q[28]`` of the same instance. The clock paths leave the
top's tree at different branches, north for ``u_slice0`` and south for
``u_slice3``, and are the same cells from the slice's ``clk`` pin on. Times
are in ps, from ``report_checks -format full_clock_expanded``.

========================================== ============ ============ ==========
Point                                      ``u_slice0`` ``u_slice3`` difference
========================================== ============ ============ ==========
top branch, ``clk_slices_*_2/Y``           315.25       308.68       −6.57
``clk_slice_u_slice*/Y`` (BUFx24)          408.29       399.97       −8.32
slew at ``clkbuf_0_clk/A`` in the slice    14.84        14.24        −0.60
launch, ``decide_2/CLK`` (slew 43.54)      718.91       710.04       −8.87
capture, ``primary_square_q[28]/CLK``      1,581.23     1,573.35     −7.88
clock reconvergence pessimism              71.23        70.25        −0.98
data required time                         1,585.54     1,576.67     −8.87
data arrival time                          1,555.61     1,629.41     +73.80
data path from ``decide_2/CLK``            836.70       919.37       +82.67
slack                                      +29.93       −52.73       −82.66
========================================== ============ ============ ==========

The clocks move launch and capture together, so they take nothing from the
slack. The start point, the slew at the slice's clock pin and every clock
buffer inside the slice read the same. The whole difference lies on the data
path, whose first ten arcs (from ``decide_2`` through ``remap30362``,
``_40808_`` and ``_40844_``) read the same to 0.01 ps. The other eleven
differ:

============================= ============= ============= ============= ======== ==============
Arc in ``u_gram_schmidt``     Cell          ``u_slice0``  ``u_slice3``  added    switch together
============================= ============= ============= ============= ======== ==============
``_40845_`` B to Y            AO21x1        29.80         36.85         +7.05    yes
``_40846_`` B to Y            NOR2xp33      39.52         44.68         +5.16    yes
``_40862_`` A to SN           FAx1          78.57         98.40         +19.83   yes
``_43989_`` CI to CON         FAx1          39.64         48.23         +8.59    yes
``_44006_`` A to Y            NOR2xp33      46.53         47.45         +0.92    no
``_44014_`` A1 to Y           AO21x1        53.60         61.18         +7.58    yes
``_44020_`` A2 to Y           AO21x1        41.08         45.66         +4.58    yes
``_44098_`` B3 to Y           AO331x1       45.29         64.65         +19.36   yes
``_46991_`` C to Y            AO331x1       49.31         58.54         +9.23    yes
``_46992_`` B to Y            XNOR2xp5      31.21         31.52         +0.31    no
``_47011_`` B1 to Y           OAI22xp33     22.33         22.37         +0.04    no
total                                       476.88        559.53        +82.65
============================= ============= ============= ============= ======== ==============

Every net on the path has the same capacitance in both instances. The
first arc that differs, ``_40845_``, has the same input slew (25.24 ps) in
both, and its three inputs arrive at the same times relative to one another,
early and late. The delay calculation report (``report_dcalc``) shows what
the router's timer adds there in ``u_slice3`` and nowhere in ``u_slice0``, a
term for inputs that switch together on top of the table value. On
``_44098_``, B3 falling, the table gives 43.32 ps and the term adds 18.25 ps
of delay and 2.04 ps of slew (the report's lines stand in the tools folder's
notes). Eight arcs carry such a term in ``u_slice3``, and the three marked
"no" only pass on the slower slews. The AO21 arc of the freeze record is the
first of the eight.

What it was not
---------------

- Parasitics. ``report_parasitic_annotation`` finds 124 drivers without
  parasitics, 31 in each instance: the same full-adder outputs (``CON``,
  ``SN``) that load nothing, none on the path. Reading the slice SPEF onto the
  instances in the opposite order gives the same −52.73 and +29.93 ps.
- A mirrored copy. Flat timing reads netlists and SPEFs, no placement, so
  the orientation cannot enter.
- The clock. An assigned delay on ``clk_slice_u_slice3`` of 30 to 60 ps,
  which moves ``u_slice3``'s launch up to 744.8 ps, later than
  ``u_slice0``'s, leaves the slack at −52.73 ps.
- Threads. One thread reads the same.

The addition follows the instance's name. In a copy of the top netlist and
SPEF with the names ``u_slice0`` and ``u_slice3`` swapped, the instance now
called ``u_slice3`` sits in the north-west, on ``u_slice0``'s clock branch
and nets, and reads −52.73 ps, while the one called ``u_slice0`` reads
+29.93 ps. So the miss is no property of the layout. Which gates the router's
timer counts as switching together is not given in its help.

The sign-off timer
------------------

Sign-off times each level in openroad, whose timer adds no such delay. We
read the same netlists, SPEFs and constraints (the ones that the flat script
writes for its session) in OpenSTA 3.1.0 (``sta``), and in the router with
the addition turned off:

================================================ ============ ====================
Figure at SS, ``func``                           OpenSTA      router, addition off
================================================ ============ ====================
``decide_2`` to ``primary_square_q[28]``, both   +33.61       +33.58
worst setup, ``u_slice0/.../lane_b[61]``         +10.94       +10.93
mean ``clk`` arrival, 8,138 top registers        703.6        701.1, then 703.6
worst hold, ``u_ingest.slot0[89]``               +3.47        +0.97, then +3.3
session time and memory                          9 min 47 s,  about 40 s,
                                                 9.9 GB       2.5 GB
================================================ ============ ====================

At FF in ``func``, with the changed script, OpenSTA reads +0.11 ps of hold
at ``u_ingest.slot1[35]`` where the router reads +0.2 ps, and +265.1 ps of
setup at the top's registers where the router reads +265.2 ps. The two took
their port reference from different registers near the same mean
(``u_egress.slot_data0[137]`` at 427.8 ps and
``u_egress.u_receive_north.pieces[46]`` at 427.9 ps), whose early and late
arrivals spread differently, so the output ports' setup differs by 7.9 ps
(+266.0 against +258.1 ps at ``m_axis_csi_tdata[5]``). Such a choice moves
port figures by a few ps in either engine.

Register-to-register paths agree. Paths from the top's input ports did not at
first, because the flat script's own port reference procedure propagated
only the clock that it was asked for. With ``clk_reg`` still ideal, the
router read the ``clk`` registers' mean arrival as 701.1 ps, and 703.6 ps
once ``clk_reg`` was propagated too. OpenSTA read 703.6 ps both ways. The
sign-off helper propagates every clock before it takes the mean, and so does
the procedure now, which moves the input budgets 2.5 ps later at SS.

Fix
---

The flat script sources a timer setting from the tools folder right after
linking (``PNR_FLAT_TIMER``, commit 36217de), which turns the addition off.
A missing file fails the check as unable to run. The layout stages keep the
addition, which only makes their repair more cautious. The port reference
procedure propagates every clock (commit a6bb5e8). The check now also runs
at TT, times setup and hold at every corner, and reports each instance and
each port group of each instance on its own, with each instance's worst path
written out in full (commit 5f14eaf).

The check stays in the router rather than moving to OpenSTA. With the
addition off the two read the same figures, and an OpenSTA session takes 14
times as long and four times the memory.

Seen to fail
------------

``tests/cases/flat_timing_period/csir_top.func.sed`` sets ``clk`` to 940 ps
and ``clk_reg`` to 1,880 ps, 12 ps under the period. With the changed
script, at SS in ``func``::

    figure flat ss func all setup_wns_ps -1.1 tns_ps -7.3 failing 8 of 269358 endpoints
    FAIL flat ss func setup: worst slack -1.1 ps

The eight endpoints are ``lane_b[61]`` and ``lane_a[56]`` of the Gram-Schmidt
engine, in each of the four instances. A timer setting file that does not
exist ends in ``FAIL flat timing: cannot run``.

Figures
-------

``make check-flat-timing CHECK_STAGE=eco`` with both SPEFs. Before is the
script of commit c380c96 with the router's timer as it comes, which repeats
the freeze record's figures. That script had no TT sessions, so these were
run with its settings for this table. The middle column has the addition
off and the old port reference. Worst slack over all endpoints, in ps, with
the failing endpoints in brackets.

=============== ============= ============== ============= ===============
Session         Check         before         addition off  after (5f14eaf)
=============== ============= ============== ============= ===============
SS ``func``     setup         −52.7 (16)     +10.9         +10.9
SS ``func``     hold          +0.2           +1.0          +3.3
SS ``shift``    setup         +1,421.5       +1,421.5      +1,421.5
SS ``shift``    hold          +6.4           +7.2          +7.2
TT ``func``     setup         +164.4         +164.4        +166.1
TT ``func``     hold          −0.7 (4)       +0.3          +2.0
TT ``shift``    setup         +1,613.6       +1,613.6      +1,613.6
TT ``shift``    hold          +5.2           +6.1          +6.1
FF ``func``     setup         +243.9         +243.9        +258.1
FF ``func``     hold          −2.1 (11)      −1.8 (8)      +0.2
FF ``shift``    setup         +1,717.5       +1,717.5      +1,717.5
FF ``shift``    hold          +4.0           +4.0          +4.0
=============== ============= ============== ============= ===============

Inside each instance, setup at SS in ``func`` was +9.4 ps in ``u_slice0``
to ``u_slice2`` and −52.7 ps in ``u_slice3`` before, and is now +10.9, +11.0,
+11.0 and +11.0 ps, worst on ``lane_b[61]``. The +9.4 ps was
``u_gram_schmidt.scale_v[3]``, which reads +16.2 ps without the addition, so
the router's timer added to some paths of every instance, and far more to
those of ``u_slice3``. Hold inside every instance is +20.5, +13.1 and +4.0 ps
at SS, TT and FF in both modes, before and after.

The top's hold at the ingest registers behind ``s_axis_srs_`` now reads
+0.2 ps at FF (``u_ingest.slot1[35]``), +2.0 ps at TT and +3.3 ps at SS. The
top's own sign-off counts these budgets from another register and reads
−0.6 ps at SS, which stays listed.

By instance and port group
--------------------------

Worst slack of the paths through each port group, setup / hold in ps, from
the run of commit 5f14eaf. In ``func``:

=============== ================= ================= ================= =================
SS ``func``     ``u_slice0``      ``u_slice1``      ``u_slice2``      ``u_slice3``
=============== ================= ================= ================= =================
hop             273.3 / 237.9     239.9 / 232.1     322.4 / 207.8     297.8 / 196.7
hop_release     602.4 / 99.4      624.0 / 82.2      612.2 / 92.1      610.8 / 94.4
cfg             140.2 / 312.4     140.3 / 227.4     181.4 / 235.8     145.8 / 232.0
est             326.6 / 65.1      313.2 / 65.2      368.2 / 105.0     359.5 / 93.1
sts             253.7 / 112.8     293.1 / 97.1      263.1 / 208.8     279.4 / 94.7
est_credit      431.8 / 263.4     299.8 / 387.3     381.3 / 294.6     411.8 / 269.0
scan            191.5 / 246.1     150.7 / 225.4     137.5 / 358.0     121.0 / 396.3
inside          10.9 / 20.5       11.0 / 20.5       11.0 / 20.5       11.0 / 20.5
=============== ================= ================= ================= =================

=============== ================= ================= ================= =================
TT ``func``     ``u_slice0``      ``u_slice1``      ``u_slice2``      ``u_slice3``
=============== ================= ================= ================= =================
hop             494.9 / 148.0     475.6 / 146.0     542.3 / 117.0     525.7 / 106.9
hop_release     701.4 / 66.4      714.9 / 54.8      709.1 / 59.4      707.8 / 62.2
cfg             394.5 / 194.7     386.3 / 144.3     446.9 / 149.8     419.3 / 142.7
est             500.3 / 48.4      500.3 / 49.4      541.5 / 64.4      535.4 / 59.7
sts             474.6 / 77.5      496.4 / 67.7      467.1 / 146.8     474.7 / 66.2
est_credit      598.0 / 170.7     519.9 / 241.9     567.6 / 195.2     585.6 / 179.0
scan            412.7 / 160.3     384.0 / 154.5     334.1 / 279.4     335.5 / 285.0
inside          226.4 / 13.1      226.4 / 13.1      226.4 / 13.1      226.4 / 13.1
=============== ================= ================= ================= =================

=============== ================= ================= ================= =================
FF ``func``     ``u_slice0``      ``u_slice1``      ``u_slice2``      ``u_slice3``
=============== ================= ================= ================= =================
hop             615.5 / 92.2      605.0 / 91.5      664.1 / 64.8      652.4 / 56.6
hop_release     753.2 / 46.2      764.8 / 39.6      759.9 / 43.1      758.7 / 45.1
cfg             539.6 / 125.5     528.7 / 93.3      593.8 / 90.8      577.0 / 84.3
est             602.1 / 38.2      601.2 / 39.0      641.3 / 39.2      636.7 / 37.7
sts             593.9 / 56.9      611.4 / 48.9      581.4 / 108.7     584.7 / 49.0
est_credit      686.3 / 114.3     641.4 / 154.4     667.0 / 133.4     678.2 / 123.3
scan            535.3 / 103.9     516.9 / 112.2     441.5 / 216.1     449.4 / 227.0
inside          337.5 / 4.0       337.5 / 4.0       337.5 / 4.0       337.5 / 4.0
=============== ================= ================= ================= =================

In ``shift`` the hold figures of every group but ``scan`` equal those of
``func`` at the same corner, and setup is above 4,100 ps for every group but
``scan``. The ``scan`` group and the inside of each instance:

=============== ================= ================= ================= =================
``shift``       ``u_slice0``      ``u_slice1``      ``u_slice2``      ``u_slice3``
=============== ================= ================= ================= =================
SS scan         2,253.4 / 300.0   2,212.6 / 279.2   2,197.1 / 411.8   2,182.9 / 450.1
SS inside       2,344.8 / 20.5    2,285.7 / 20.5    2,197.1 / 20.5    2,192.7 / 20.5
TT scan         2,474.8 / 214.4   2,446.1 / 208.6   2,396.1 / 333.5   2,397.6 / 339.1
TT inside       2,543.0 / 13.1    2,508.6 / 13.1    2,405.1 / 13.1    2,402.6 / 13.1
FF scan         2,597.5 / 158.2   2,579.1 / 166.5   2,503.7 / 270.4   2,506.3 / 281.3
FF inside       2,656.9 / 4.0     2,627.0 / 4.0     2,513.9 / 4.0     2,506.3 / 4.0
=============== ================= ================= ================= =================

Not run
-------

OpenSTA was run at SS and FF in ``func`` only. The layouts were not changed,
so no sign-off run was made. Why the router's timer counts inputs as
switching together on some instances and not on others with the same cells
and wires was not found out.
