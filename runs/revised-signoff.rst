Sign-off of the revised arithmetic
==================================

Run 118 is ``make signoff`` on a clean checkout of commit 71f56cf, the
first whole sign-off of both levels on the revised RTL. Both levels end
SIGNOFF FAIL. The slice's failures, apart from the mutants row that
``tb/pending`` already held, were these::

    csir_slice:lvs:shorts: 328 shorts: _16889_ to net4629 to u_gram_schmidt._04409_, ...
    csir_slice:lvs:opens: 4 of 167777 nets open: net32684 (u_gram_schmidt._32080_/A1 ...
    csir_slice:parasitics:SS: 4 of 167738 loaded nets have no or partial parasitics
    csir_slice:slack:setup/func/SS: -0.022311 ns (at least 0), u_fit.jsum[3]$_DFFE_PP_/QN to
        g_lane[2].u_lane.in_sum_q[13]$_DFF_P_/D; 112 of 64523 endpoints miss, by 0.9544 ns in all
    csir_slice:routing:rules/Corner_Spacing/M2: 13 ...   (and 31 more items)
    csir_slice:drc:rule/M4.S.2: 298 ...   M5.S.2: 128   M2.S.6: 2   (and 3 more items)
    csir_slice:faults:fit_shift_top_bit: patch exited with 1: 1 out of 1 hunk FAILED
    csir_slice:record:bench_hop_cycles: 19971, recorded as 21153 (within 423)
    csir_slice:record:cell_area_um2: 24119, recorded as 23163 (within 463)

and the top's::

    csir_top:electrical:slew/func/SS: 1 pins over; worst run_receive_37/A 0.3281 ns (at most 0.32)
    csir_top:slack:min_period/func/SS: -0.036849 ns (at least 0), u_slice0/clk
    csir_top:slack:hold/func/FF: -0.010335 ns, u_regs.g_slice_cfg[3].delta_q[12] to
        u_crossing.g_config[3].delta_q[12]; 39 of 16921 endpoints miss
    csir_top:drc:rule/M4.S.2: 206 ...   M5.S.2: 96   M2.S.6: 2   (and 3 more items)
    csir_top:record:hold_slack_ns: -0.010335, recorded as 0.009853

The layout items of the slice (LVS, parasitics, routing, DRC and setup)
all come from the congested route of runs 114 and 116. The ECO stage left
4,625 router violations. The four opens lie in the Gram-Schmidt unit's
cells by the south basis memory's north-east corner (110 to 112 um by 80
to 91 um), and the shorts that the report names are on that unit's nets
and clock nets. The top's minimum period is the slice's own
setup miss seen through its view. The top's hold misses were repaired
(runs 134 and 135 below); its slew miss and its DRC items were not looked
into in this round.

Deliberate test bugs
--------------------

Four of the slice's sixteen deliberate test bugs no longer applied to the
revised fit and reference update. Each was written again for the present
RTL with the same bug: ``fit_shift_top_bit`` (the shift of ``rho_work_i``
fills with zeros, in the normalization step that now serves the junction
sums too), ``ref_update_conjugate``, ``ref_update_round_half`` and
``ref_update_field_index``. Run 119 (``signoff run signoff/csir_slice.toml
--only faults``, commit 35a5135, four threads) caught 16 of 16 in 1,688 s,
every one by the bench's workload run (55 to 88 errors for the four
rewritten ones).

Record
------

The revised RTL shortens the sustained workload's tracked hops, so the
bench's figures moved off the record (19,971 cycles a hop against 21,153).
Runs 130 and 131 are the bench and goals checks with ``--record``
(``signoff run signoff/csir_slice.toml --only bench,goals --record``, and
the same for the top, commit 6935d27): the bench passes 15 of 15 items on
the slice and 16 of 16 on the top, and each level's record takes
``bench_hop_cycles`` 19,971, ``hop_lane_cycles`` 79,884 against the goal of
98,304, and ``bench_tracked_from_ns`` 157,968. The goals check fails in
these runs only for the figures that they leave out (die area and power).
The layout's figures stay as recorded: the slice's cell area and the top's
hold slack stand in ``tb/pending`` until a layout closes.

Run 132 repeats the slice's route and ECO stages at eight threads from the
same netlist and settings (commit 6935d27): setup -36.9 ps (TNS -4,891.3
ps), hold +2.3 ps, 161,465 cells and 4,625 router violations, as in run 116, so the pinned draw
repeats exactly.

Run 134 builds the top again on run 132's slice (``make eco-top``, commit
979c4e5, 16 minutes at twelve threads) and runs its timing checks alone
(``signoff run signoff/csir_top.toml --only slack,electrical``). It gives
run 118's figures: hold -10.3 ps at FF on 39 endpoints, the minimum period
of the slice's view and the slew on ``run_receive_37/A``. Every hold miss
is a path of the configuration crossing from ``clk_reg`` to ``clk``::

     347.6 ^ u_regs.g_slice_cfg[3].delta_q[12]$_DFFE_PP_/CLK
     528.9 ^ u_crossing.g_config[3].delta_q[12]$_DFFE_PP_/D   data arrival
     539.2   data required time
     -10.4   slack (VIOLATED)

The ECO stage's hold rounds and the landing gate time the layout on the
router's own extraction, and on it these paths meet the stage's 20 ps
margin (the gate reports hold +20.0 ps at FF). The stage's final report,
on the parasitics that OpenROAD extracts from the DEF, gives -10.4 ps, as
sign-off does. The hold sessions that run on that extraction repair only
paths from the input ports.

Run 135 takes the crossing into those sessions: the hold session at each
corner and mode also repairs the paths from ``clk_reg`` to ``clk``, with a
delay buffer in front of the capturing register (``flow/csir_top/ports.tcl``).
At FF in func mode it put in 114 delay buffers, and the other five sessions
none::

    before: 886 port paths, worst -10.37 ps at u_crossing.g_config[3].delta_q[12]$_DFFE_PP_/D, margin 12.0 ps
    after: 114 delay buffers, worst 12.15 ps at u_crossing.g_config[3].lambda_q[3]$_DFFE_PP_/D

========================== ============ ============
Top, ECO stage             Run 134      Run 135
========================== ============ ============
Setup at SS (sign-off)     +61.8 ps     +61.8 ps
Hold at FF (sign-off)      -10.3 ps     +12.1 ps
Hold endpoints that miss   39           0
Landing gate               13 pass      13 pass
========================== ============ ============

Sign-off's slack check (``--only slack,electrical``) now fails only the
minimum period of the slice's view, and its electrical check the one slew.

Placement trials
----------------

A colour map of the placement of run 114's draw (cells by unit, with the
global router's congested gcells over them) shows the cause of the
congestion. The Gram-Schmidt column file (10,815 cells, 3,854 um2) lies in
a thin L: a band about 30 um tall along the south memory row from x = 12
to 135 um, bent round the south basis memory's north-east corner into the
south-east pocket between that memory and the estimate memories. Every
entry's bits and its gated clock run along the whole L, so the file's
read, write and clock nets all pass the corner, which is where the
overflow is. Placing the mended netlist of commit 39b2c90 again (run 120)
shows its file in an L as well, but a wide one, in the north-east pocket
and a 60 um band below it.

Runs 121 to 129 tried to hold the file, or the whole unit, to one box with
a placement region (``runs/placement_region.patch``; a region's rows are
closed to every other cell, clock and hold buffers among them, so the
boxes leave every few rows out for those). All are at placer draw 2 from
the same netlist. Figures are those of the global router's last estimate
(GRT-9012), and overflow is that of the incremental route's first pass
(GRT-0752). Run 114 is the flow as it stands, placed again.

=== ====================================================== ================== =========== ==============================================================
Run Region (x by y in um, rows in and out)                 Over 115% (tracks) Edges short Result
=== ====================================================== ================== =========== ==============================================================
114 none                                                   4,952              0           routed globally, overflow 22,871
121 file, 0-62 by 85-216, all rows, file padded            --                 --          placement fails: others need 104.5% of the rows left
122 file, 0-48 by 85-216, 6 and 1, file not padded         126,901            16,838      fails; 8,667 nets cross the region's east edge on 5,559 tracks
123 none; padding on the file alone                        --                 --          routed globally, overflow 29,578
124 whole unit, 0-85 by 85-216, 6 and 1, not padded        16,253             5           fails; overflow 48,043
125 whole unit, 0-138 by 85-165, 6 and 1, not padded       68,365             3,057       fails; 3,131 nets leave the south-east pocket
126 file, north-east pocket and 70-145 by 160-216, 3 and 1 27,521             4,190       fails at the register files
127 file, south-east pocket and 70-137 by 85-141, 3 and 1  95,640             17,125      fails
128 file, 0-59 by 85-216, 3 and 1                          28,125             8           fails
129 reference update in the south-east pocket, 5 and 1     36,246             39          fails
=== ====================================================== ================== =========== ==============================================================

The file cannot be boxed apart from its read multiplexers and clock
buffers, which are not named by the file (run 122), and the whole unit
takes a third of the slice's cell area, so every box that holds it moves
the congestion to the box's edge (runs 124, 125). A region for another unit
in the south-east pocket only moved the crowding north of the pocket (run
129). None of these is taken, and the flow stays as run 114.

Run 133 tried the floorplan instead: the estimate memories' stack moved
one memory (44.5 um) north along the spine edge, so that the south-east
pocket opens to the east below it (in ``flow/csir_slice/floorplan.tcl``,
each estimate memory at ``($index + 1) * $step``). Global routing passed,
but the crowding moved under the stack (137% near 153.9, 65.0 um), with
7,751 tracks over 115% and an overflow of 36,255 at the incremental
route's first pass, against 4,952 and 22,871 for the flow as it stands.
Setup was -187.0 ps and hold -153.7 ps after global routing. It is not
taken either.

Not done in this round: another order of the memories in their rows, a
column file with less wiring, and a layout of the top on the revised
slice. The
misses of run 118 stand in ``tb/pending`` with their figures.
