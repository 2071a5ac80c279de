Hold at the top's ingest ports
==============================

The top's whole sign-off at RTL freeze (run 47, layout of commit 2a2239a)
missed hold on two ingest registers at SS, and flat timing of the same
layout missed by 2.1 ps at FF on eleven of them::

    fail hold/func/SS: -0.000638 ns (at least 0), s_axis_srs_tdata[37] to u_ingest.slot0[37]$_DFFE_PP_/D; 2 of 16921 endpoints miss, by 0.000902 ns in all

The ECO stage had read more than 12 ps on the same paths, so its hold repair
left them alone. The runs below are ``make eco-top`` on the commits named,
judged with ``signoff run signoff/csir_top.toml --only slack,ir,electrical``
(and clocks, grid, routing and placement for the last) into a folder of its
own under the build folder: ``so_0`` is run 47's layout timed again,
``so_4`` the layout of commit dcef450.

Two causes
----------

The input budgets count from the register nearest the mean clock arrival
of the top's registers, and sign-off picks that register with one corner
loaded and its own extracted wires. The ECO stage read the constraints once,
before its extraction and with SS and FF loaded together, so it counted from
another register. Its extraction also differs from sign-off's on the long
clock nets: the trunk stage from ``clk_trunk`` to ``clk_centre`` took
81.5 ps with our parasitics and 101.7 ps with sign-off's (both read in
OpenROAD on the same layout), and the north strip lies four such stages
further down the trunk than the channel. OpenROAD's extraction of the ECO
stage's DEF, with the kit's via resistances, gives a SPEF identical to
sign-off's apart from its date.

The ingest registers also sat late. In sign-off's parasitics their mean
arrival was 24.9 ps after the mean over the spine's registers at SS
(769.7 against 744.8 ps) and 20.2 ps after it at FF. With 5% derates and no
common path credited between an input's reference register and the
capture register, the hold check at SS compared the reference's early
arrival (696.0 ps) with the ingest register's late one (816.3 ps).

Fix
---

The registers behind the ``s_axis_srs_`` inputs and ahead of
``s_axis_srs_tready`` (226 of them) now hang on a clock tap of their own in
the north strip, fed from the end of the north trunk, and the tree stage
brings that tap to the mean over the spine's registers, as the slice does
with its port tree. After the ECO stage, one session a corner and mode
(``flow/csir_top/ports.tcl``) reads the stage's database, the parasitics
that OpenROAD extracts afresh from its DEF (``flow/csir_top/extract.tcl``),
and then the mode's constraints, with that corner alone loaded. It names
the reference register that it took in
``reports/eco.ports.STEP.CORNER.MODE.txt``. The first session trims the
port tap's delay chain by whole buffers, should it be more than half a
buffer off the mean at SS; the others give every port path under 12 ps a
BUFx2 in front of the first load after the port's own buffer, one a round,
so that other paths into the register keep their time. Only the new cells
are legalized, and only their nets are routed again. The 12 ps cover the 4
to 6 ps by which flat timing can read worse than one level alone, and the
wires that each session's own routing moves.

The sessions after the ECO stage read the block's settings without the
long-run step of its setup script. That step takes out buffers on a long
run's nets as repair buffers, and the ECO's own hold buffers on the scan
branch of ``u_pipe_link``'s run to egress counted as such: a first try that
read the whole setup script lost them, and the stage's report read
-26.4 ps at FF on ``u_merge_north.u_fifo_b.g_entry[2].entry_q[164]``.

On the final layout the port tap needed no trim (1.4 ps early at SS), and
the sessions added 44 delay buffers:

===== ===== ============= ==================================== =======
Mode  Corn. Before (ps)   Worst before                         Added
===== ===== ============= ==================================== =======
func  SS    +23.5         ``u_ingest.slot1[85]``               0
shift SS    +6.4          ``u_regs.s_axil_rvalid``             5
func  TT    +14.9         ``u_ingest.slot1[85]``               0
shift TT    +9.9          ``u_regs.restart_pending[23]``       4
func  FF    +9.2          ``u_ingest.slot1[28]``               15
shift FF    +9.1          ``u_regs.s_axil_arready``            20
===== ===== ============= ==================================== =======

Reference registers
-------------------

The register that the ECO session took against the one in sign-off's
constraints as read (``timing/MODE/CORNER/sta.tsv`` of ``so_4``). Where they
differ, both belong to the same unit, and their clock arrivals in sign-off's
parasitics differ by 0.05 ps or less at SS and FF and match to the
picosecond at TT. Many registers sit within a fraction of a picosecond of
the mean, and each later session's buffers move it a little.

===== ===== ====================================================== ======================================================
Mode  Corn. ECO session                                            Sign-off
===== ===== ====================================================== ======================================================
func  SS    ``u_ingest.slot0[94]``                                 ``u_ingest.slot1[92]``
shift SS    ``u_ingest.slot1[56]``                                 ``u_ingest.slot1[57]``
func  TT    ``u_egress.read_slot[4]``                              ``u_egress.slot_data0[174]``
shift TT    ``u_egress.slot_data1[88]``                            ``u_egress.slot_data1[179]``
func  FF    ``u_egress.u_receive_south`` fifo entry 2 bit 28       ``u_egress.u_receive_south`` fifo entry 1 bit 184
shift FF    ``u_egress.u_receive_south`` fifo entry 2 bit 195      ``u_egress.u_receive_south`` fifo entry 2 bit 80
===== ===== ====================================================== ======================================================

On ``clk_reg`` both took ``u_regs.cut_count[12]`` at SS,
``malformed_count[1]`` at TT and ``malformed_count[5]`` at FF. Before the
change, on run 47's layout, sign-off counted from
``u_merge_north.u_fifo_a.g_entry[0].entry_q[36]`` at SS, and the ECO session
read the constraints before its wires.

Results
-------

Sign-off's slack on the port paths (from the inputs, in its parasitics) and
its worst hold and setup over all endpoints. The worst hold on the new layout
is a scan input inside egress, ``u_receive_north`` fifo entry 1 to entry 2
bit 73, which the ECO stage's own repair holds at its 5 ps margin.

============================= ================ ================
Figure                        so_0 (2a2239a)   so_4 (dcef450)
============================= ================ ================
port hold, func SS/TT/FF (ps) -0.6/+2.1/+0.6   +26.2/+17.9/+12.3
port hold, shift SS/TT/FF     +2.4/+3.0/+1.3   +21.7/+17.0/+13.2
hold, all, func SS/TT/FF      -0.6/+2.1/+0.6   +26.0/+13.2/+4.2
hold, all, shift SS/TT/FF     +2.4/+3.0/+1.3   +21.7/+13.2/+4.2
setup, func SS (ps)           +84.5            +64.8
ingest registers after the    +24.9/+20.2      +0.5/+9.4
spine's mean, SS/FF (ps)
electrical                    pass             pass
ECO stage cells               29,987           29,993
============================= ================ ================

The stage's own figures (``reports/eco.summary``) are now timed on the
last session's OpenROAD parasitics: setup +48.1 ps at SS and hold +4.2 ps
at FF, against run 45's +68.6 and +4.7 ps on ours. The route stage reads
+53.9 ps of setup and -28.3 ps of hold (run 44: +83.0 and -28.9 ps).

The worst setup path is now ``u_crossing.load_config`` to
``u_crossing.g_config[1].delta_q[9]`` (+64.8 ps), in the north strip, where
the north tap lost the ingest registers and was balanced again. The landing
gate passes in both modes (``make gate-top``: setup +43.6 ps, hold +5.3 ps in
our own extraction). Flat timing (``make check-flat-timing`` with
``CHECK_STAGE=eco`` and both levels' SPEF) now passes hold everywhere: +18.9
and +20.5 ps at SS, +4.0 ps at FF in both modes, where the worst endpoint is
a memory input inside the slices (``u_mem_est`` ``wd_in[33]``) and the top's
registers read +5.3 ps. Its setup at SS still misses by 52.7 ps inside
``u_slice3``, as listed. The ECO stage's DEF has sha256
ababc00e8dcaf9ca26069da8900dc50e9f8328e72303968b8d3662deb772b2b7.

The ECO stage's netlist is proved equal to the RTL (``make
equiv-top-layout EQUIV_LAYOUT_STAGE=eco``), and sign-off's DRC, LVS and macros
checks pass on the new GDS (``so_5``). Not run: the rest of the whole
sign-off (power beyond the drop, mutants, bench), and the slice, which was
not rebuilt. The two rows of
``signoff/pending`` for the port hold and the VSS drop now fail as rows
under which nothing fails, and are left to be removed.
