Static channels beyond the plan's two cases, and the sustained workload (runs 101 to 104)
=========================================================================================

The mended hop arithmetic meets the plan's stitch bound on ``static_flat``
and ``static_multipath``, but the slice must stitch any static channel, and
hops that carry a common phase of their own must be aligned to the
prediction. Two cases now show that it does not, and a candidate change of
the arithmetic that meets the bound on both was worked out in the model.
The RTL is not changed yet, so the miss stands in ``tb/pending``.

The two cases
-------------

``static_early_path`` is one path half a bin early (delay -0.5 bins, 49% of
its energy inside the start basis), and ``static_turned`` the flat channel
with every hop turned by a common phase of its own (``turns.hex``). Both
send twelve hops of one user, hop indices 0 to 3 three times, with
``LAMBDA`` 0x7800, ``EPS`` 0x0100 and ``DELTA`` 0x0040. A turned case is
judged on each record's own coherence: the angle of its measured bins
against the channel, less that of its expanded bins. On the present RTL both
bench runs match ``expect.hex`` in all 12 records and miss the bound from
the fifth record on (``make check-static``, commit 79de418):

========================= ======================= ==========================
Case                      Worst angle             Worst error of expanded bins
========================= ======================= ==========================
``static_early_path``     1.224 rad (record 8)    -4.49 dB
``static_turned``         0.872 rad (coherence)   -5.68 dB
========================= ======================= ==========================

Four more draws of each in the model reach 1.22 to 1.86 rad and -2.3 dB on
the early path, and 1.76 to 3.09 rad and +2.4 dB on the turned channel.

``ci-static`` holds the plan's two cases to the bound, and lets the two new
ones fail only while ``tb/pending`` lists ``check-static`` (commit 11f051a).
Their model tests are expected failures with strict marks, so they fail
``ci-model`` as soon as they pass.

Cause
-----

Floating-point runs of the hop arithmetic (the prototypes of
``runs/stitch_study.py``) separate three causes.

* A hop on a hop index that the user has not measured keeps its own phase.
  Its phase against the other indices then stays in the reference for good,
  since no later hop measures two indices. On ``static_turned`` these are
  the hops' random phases.
* While the basis is held at the start basis, the reference cannot hold a
  path outside the start span over more than one hop index. The first
  round's fits leave a compromise of up to 1.5 rad between indices, which
  later rounds keep, because each hop turns the whole reference onto its
  own index. With the basis held, the early path keeps 1.75 rad in floating
  point as well.
* The fit's correction changes the reference at the earlier bins too (by
  -11 to -14 dB of the channel in the first round), so the reference carries
  the fit's compromise instead of what was measured there.

The candidate
-------------

``runs/stitch_candidate.patch`` changes the model in four places:

1. The subspace iteration runs on every hop. Blocks of the covariance that
   no hop has written yet are zero, so the new basis first spans the
   measured bins and grows with every new hop index.
2. A hop on a hop index that the user has not measured, next to one that it
   has, is turned across that edge. The hop's own samples give a three-tap
   linear predictor along the bins (normal equations at 16 bits, factored as
   the fit's matrix with a pivot floor at 2^-12 of the mean diagonal entry),
   which is exact for up to three paths and falls back to a lower order for
   one or two. It runs from the reference's three bins beyond the edge into
   the hop's first bin, and rho is the sum over antennas of the prediction
   against the sample. A hop index with no measured neighbour keeps its
   phase.
3. The new reference is the record's measured bins at the hop's bins and
   the old reference at the bins measured before, in the new basis, summed
   over the measured bins only. The fit's correction no longer enters the
   reference, and a static channel's reference holds exactly the last
   measurement of every index.
4. Gram-Schmidt shifts each arriving column of *W* up until its largest part
   reaches 2^11, and its relative floor falls from 2^-8 to 2^-10 of the
   column's start norm. With the basis tracked from the first hop, the
   covariance's second and third directions sit inside columns that its
   first one dominates, and the old floor replaced them by DFT columns.

``python3 runs/stitch_study.py`` applies the patch to a copy of the model
and prints the worst figures of records 5 to 12, present and candidate, in
integer arithmetic. Draw 0 is the committed case, draws 1 to 4 are new, and
the last four rows are cases of the design review (run 103):

=================================== ==== ================= =================
Case                                Draw Present           Candidate
=================================== ==== ================= =================
flat                                0    0.022 / -36.5     0.007 / -40.2
three paths                         0    0.018 / -28.5     0.018 / -25.6
path at -0.5 bins                   0    1.224 / -4.5      0.004 / -39.6
flat, every hop turned              0    0.872 / -5.7      0.005 / -39.5
flat                                1-4  0.023 / -36.5     0.009 / -34.7
three paths                         1-4  0.041 / -25.7     0.045 / -25.5
path at -0.5 bins                   1-4  1.230 / -4.5      0.011 / -39.4
flat, every hop turned              1-4  2.494 / +1.8      0.010 / -37.1
path at 5.5 bins                    --   0.166 / -16.9     0.011 / -40.8
path at 12 bins                     --   3.138 / +1.8      0.018 / -37.8
three paths, first round turned     --   2.935 / +2.2      0.020 / -26.2
three paths, every hop turned       --   2.939 / +1.7      0.028 / -26.8
=================================== ==== ================= =================

Each entry is the worst angle in rad and the worst error in dB; rows 1-4
give the worst of the four draws. The three-path case keeps the least
margin: 0.045 rad in one draw.

What failed on the way: aligning a new index to the start basis's
extrapolation (0.45 rad off on a flat channel, from eight bins), a lag
correlation across the edge (0.17 rad on three paths), the fit's own
expansion as the reference's earlier bins (-15 dB at records 5 and 6), the
predictor solved by its adjugate, which rounding spoils when one path
makes the matrix rank-deficient (1.5 rad on the early path, with the old
Gram-Schmidt floor and 0.17 rad on three paths), and the predictor's taps
at the matrix's scale, which saturate on three paths (0.7 rad an edge).

Not done
--------

The candidate is not in the RTL, the bench or the expected records. With
the patch, 24 of the model's 50 tests at commit 79de418 fail: the committed vectors of every
case with a tracked hop (their records follow the old arithmetic), the
tests of the held basis and of the first visit's phase, which state the old
rule, and three Gram-Schmidt tests whose counts and orthogonality bounds
follow the old floor. Its cost in cycles is estimated, not run: the
predictor's sums take about 4,600 lane operations (about 1,150 cycles at
four lanes) on a new index only, inside the 1,458 cycles by which a fit on
a new index is shorter than one on a measured index; the reference's new
term adds about 800 cycles to every hop, which takes the plan's longest hop
from 23,827 to about 24,630 cycles at four lanes, 0.2% over the budget of
24,576. The fit must then write its coefficients to the estimates memory,
because the reference rows keep the old reference until the reference
update, and the fit waits for the previous record to leave instead of the
stitch.

The sustained workload
----------------------

The bench's ``workload`` run now sends the case ``sustained``: users 0 to 3
and 16 to 19, two a slice, each with hop indices 0 to 3 three times on
slowly moving random multipath, 96 hops in user order with no gap at
ingest and an always-ready sink (commits 2ee07bb and 8fd30fa). From each
user's fifth hop on every hop is on a measured index with all four
measured. ``FIGURE hop_cycles`` is taken over those tracked hops alone,
and both levels' power over the time from which every slice has started
its first tracked record (``FIGURE tracked_from_ns``, commit e857138).

========================== ====================== =========================
Figure                     Two-hop users (run 90) Sustained workload
========================== ====================== =========================
``hop_cycles``, 4 lanes    14,025                 19,403
slices' means              --                     19,335 to 19,471
slices' longest            --                     20,337 to 20,566
``gs_gap_cycles``          37                     40
cycles simulated           28,760                 437,306
========================== ====================== =========================

Run 101 is the sign-off's lock, design, bench and coverage checks of both
levels on the bench of commit 40fa68a: every check passes, with
``bench_hop_cycles`` 19,403 at both levels, and the bench's twelve runs take
270 s in Verilator against the 40 s that sign-off asks for. The workload
alone takes 77 s on the simulator.
