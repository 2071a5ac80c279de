Layout of the expansion from the reference (runs 180 to 189)
============================================================

Both levels were laid out once more on the RTL whose stitch expands the
indices measured before from the reference (``reference-expansion.rst``),
with the Gram-Schmidt column file placed as an array (``slice-array.rst``).
Every stage ran at eight threads, except the first build of the top (four).
Synthesis gives the slice 128,565 cells, and the netlist is the same at four
and at eight threads.

Slice: the placer's draw (runs 182 to 186)
------------------------------------------

At placer draw 2, which the array's runs had kept, the slice routed with no
violation but ended its ECO stage 3.2 ps short of setup (run 182)::

    eco: routed round 1, setup -9.5 ps at SS, hold 4.8 ps at FF
    eco: routed round 2, setup -3.1 ps at SS, hold 4.7 ps at FF
    ...
    eco: routed round 6, setup -3.2 ps at SS, hold 4.6 ps at FF

The worst path runs from ``u_cov.factor_b[1]`` to ``u_cov.product[23]``, and
the routed rounds from the third on found nothing more to repair. Sign-off's
slack check on the same layout read setup +12.9 ps and hold +4.2 ps (run
183, ``--only slack``), but the slice's timing view for the top is written
from the ECO stage's own extraction. Through it the top's minimum period
missed by the same 3.2 ps (run 180).

The netlist was therefore placed at draws 3 and 4 in build folders of their
own, both through the ECO stage:

==== ==== ============================ ======= ============ ==========
Run  Draw ECO setup / hold (ps)        Cells   Utilization  SLVT share
==== ==== ============================ ======= ============ ==========
182  2    -3.2 (TNS -12.3) / +4.6      150,149 70.1%        12.4%
185  3    +11.2 / +4.3                 148,868 70.0%        13.3%
184  4    +11.3 / +5.1                 148,607 69.7%        13.7%
==== ==== ============================ ======= ============ ==========

All three left no router violation. The flow takes draw 4 (commit
4a3b103). Built again from the floorplan in the project's own build folder
(run 186), the slice repeats run 184 exactly, and its landing gate passes 13
of 13 items (setup +11.3 ps, hold +5.1 ps). Floorplan to ECO took about 16
minutes.

Every one of the slice's 385 port nets meets only buffers or inverters in
this layout, so the port-buffer item that failed on draw 2 before the
expansion from the reference (``slice-array.rst``, run 147) does not arise.

Top: hold buffers by the port buffers (runs 180, 181 and 187)
-------------------------------------------------------------

The top built on run 182's slice passed its landing gate (setup +43.1 ps,
hold +20.0 ps), but sign-off's electrical check found 39 pins over the slew
limit at SS in both modes (run 180, ``--only slack,electrical``)::

    fail slew/func/SS: 39 pins over; worst u_ingest._1504_/B2 0.4195 ns (at most 0.32)

Each was a hold buffer (``HB1xp67``) that the ECO stage's hold repair had
put beside an input port's buffer at x = 168 um, driving two ingest
registers' gates at x = 97 um, 71 um away. The ECO stage now moves every
new hold buffer whose loads lie more than 20 um from it to the middle of its
loads, before its changes are legalized and routed, so the port buffer
drives the long wire (commit 78c6b45). It moved 57 buffers, and the
electrical check then passed with 0.297 ns at worst (run 181).

On run 186's slice the top (run 187) passed its landing gate, 13 of 13
items, with setup +12.2 ps and hold +12.4 ps. Its hold repair put no buffer
far from its loads this time. Sign-off's slack and electrical checks both
pass (``--only slack,electrical -j 3``):

========================== ================== ==================
Item                       Run 180            Run 187
========================== ================== ==================
setup at SS                +45.9 ps           +32.3 ps
hold at FF                 +11.8 ps           +10.6 ps
minimum period, slice view -3.2 ps            met
worst slew at SS           0.4195 ns, 39 pins 0.3193 ns
========================== ================== ==================

The worst slew of run 187, at ``run_middle_27792/A`` (a run buffer half way
along a long run in the spine column), is within 0.7 ps of the limit. The
top has 32,448 cells at 17.1% utilization and an SLVT share of 5.4%.

Sign-off and the landing steps (runs 188 to 190)
------------------------------------------------

Run 188 was the slice's whole sign-off on run 186's layout (``signoff run
signoff/csir_slice.toml -j 8 --record``). The machine's memory ran out
after 14 minutes, with the run's own process at 18.7 GB and its timing and
simulation jobs beside it, and the kernel stopped the run. By then lock,
placement, size, design, grid, structure, bench (15 of 15), crossings and
equiv (6 of 6) had passed. A whole run at eight jobs does not fit in this
machine's 47 GB, so the checks were run again in groups, each with its own
``--out`` and the record renewed for the checks that it ran:

=== ====================================================== ===================================
Run Checks (``--only``)                                    Result
=== ====================================================== ===================================
190 lvs, drc, routing, parasitics, slack, electrical       all pass; setup +28.5 ps at SS,
    (slice, ``-j 6 --record``)                             hold +3.8 ps at FF; DRC on 106 of
                                                           527 windows
191 macros, corners, coverage, clocks, sdc,              macros, corners, coverage and rtl pass;
    constrained, exceptions, rtl (slice, ``-j 3``)         the others had not finished when
                                                           the run was stopped
192 power, ir (slice, ``-j 2 --record``)                   not finished: the workload's
                                                           gate-level activity run was still
                                                           going when the run was stopped
193 size, placement, bench (slice); size, placement,      all pass; 20,018 cycles a tracked
    bench, slack, electrical (top), ``--record``           hop at both levels
195 routing (top, ``-j 3 --record``)                      pass, 6 of 6
=== ====================================================== ===================================

The record (``runs/signoff.csv``) now holds the slice's slack, wire
length, synthesized cells, cell area and bench figures and the top's
slack, cell area, wire length and bench figures of these runs. The power
figures are still those of the earlier layouts.

Run 194 is our own checks on the two ECO stages: ``make checks`` with
``CHECK_STAGE=eco``, the flat timing again with both levels' extracted
parasitics (12 of 12 sessions, setup +12.2 ps at SS and hold +5.1 ps at
FF), ``make equiv-slice-units`` (19 of 19 units equivalent, 2,684 s at two
jobs) and ``make equiv-top-layout`` (EQUIVALENT). The first flat timing
of that run was given no parasitics and failed, which is the check's own
behaviour without them, not a fact of the layout. The equivalence bounds'
fit proof passed in 77 s inside ``equiv-slice-units`` and ran for 57
minutes without an answer in ``make checks``, where it was stopped, so it
counts as not passed there. On a fresh clone of commit 7eceadf the same
proof ran for 16 minutes without an answer beside the other runs and was
stopped too. Its run time varies that much from run to run on the same
input, and it was not looked into further.

Run 189 is the first landing steps on a fresh clone of commit 4a3b103
(``make -f Makefile -f ci.mk ci-model ci-lint ci-lane-shift ci-static
ci-units ci-gate-proofs ci-function-slice ci-function-top``, and
``ci-equiv-rtl`` beside them). All of them passed, the RTL patch since
release 1.1 included.
