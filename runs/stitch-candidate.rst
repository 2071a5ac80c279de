Static channels beyond the plan's two cases, and the sustained workload (runs 101 to 108)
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

The first candidate (run 103)
-----------------------------

The first candidate changed the model in four places. The subspace iteration
ran from the first hop. A hop on a new index next to a measured one was
turned across that edge by a three-tap linear predictor along the bins,
estimated from the hop's own samples and run from the reference's three bins
beyond the edge into the hop's first bin. The reference was rebuilt from the
record's measured bins and the old reference at the earlier bins, projected
onto the new basis. Gram-Schmidt shifted each arriving column up to 2^11 and
kept columns down to 2^-10 of their start norm. On the plan's two cases and
the two new ones it met the bound in five draws (worst 0.045 rad, three paths).

A wider set of channels, levels, settings and hop orders showed where it was
weak. ``python3 runs/stitch_study.py 5 runs/stitch_candidate1.patch`` runs
the first candidate on the cases of the table below (run 107):

* The projection is the reference's least-squares fit only when the basis is
  orthonormal over the measured bins, which it is not before all four
  indices are measured. After the first hop the reference reproduced its own
  bins poorly, the more so at low levels, and the predictor's taps (up to 2.7 on three paths) carried that error into the
  junction, whose error then stays with its index for good. Three paths
  reached 0.099 rad at half level, 0.228 rad at a quarter, 0.083 rad with
  ``DELTA`` 0x100 and 0.587 rad with 0x7FFF.
* An all-zero hop entered the reference as zeros and cut every later
  junction across it: 0.083 rad after an all-zero first hop, 2.522 rad with
  an all-zero hop on index 1.
* A hop on an index with no measured neighbour keeps its own phase, so a hop
  order that is not a sweep leaves a step between groups of indices when the
  hops are turned (0.895 rad in order 0, 2, 1, 3).
* Its reference transform added about 800 cycles a hop, past the budget in
  the plan's longest hop, and the fit had to write its coefficients
  elsewhere, because the reference rows now keep the old reference.

The revised candidate (run 108)
-------------------------------

``runs/stitch_candidate.patch`` now holds the revision. It keeps the first
candidate's subspace iteration and Gram-Schmidt changes, and differs in three
places.

1. The junction runs the other way. The predictor is estimated on the hop's
   samples in the direction away from the hop, runs from the hop's three bins
   at the edge into the neighbour's nearest bin, and rho sums the reference
   there against the prediction. The predictor's gain then acts on the hop's
   samples, which are exact to their rounding, and the reference's error
   enters once. The predictor is factored with the fit's Cholesky, pivot
   floor and substitution.
2. Until all four indices are measured, the new reference is solved rather
   than projected: the same target is taken at 16 bits and solved with the
   Gram matrix of the new basis over the measured bins, loaded with 16 on
   the diagonal, again with the fit's Cholesky. With all four measured the
   basis is orthonormal over the measured bins and the projection is the
   solution.
3. An all-zero hop measures nothing. It gets its record, and the user's state
   stays as it was.

``python3 runs/stitch_study.py 5`` prints the worst figures from the fifth
record on (the fifth hop that carries samples), twelve hops, for the present
arithmetic and the candidate (run 108). Draw 0 of the first four cases is the
committed case, draws 1 to 4 are new, and each entry is the worst angle in
rad and the worst expanded-bin error in dB. Both candidate patches apply to
the model of commit 8cccaf6, and the study script of that commit runs them.

===================================== ===== ================ ================
Case                                  Draws Present          Candidate
===================================== ===== ================ ================
flat                                  0-4   0.023 / -36.5    0.005 / -39.6
three paths                           0-4   0.041 / -25.7    0.027 / -25.2
path at -0.5 bins                     0-4   1.230 / -4.5     0.003 / -39.0
flat, every hop turned                0-4   2.494 / +1.8     0.005 / -35.3
path at 5.5 bins                      --    0.166 / -16.9    0.003 / -40.7
path at 12 bins                       --    3.138 / +1.8     0.006 / -39.8
three paths, first round turned       --    2.935 / +2.2     0.022 / -28.0
three paths, every hop turned         --    2.939 / +1.7     0.011 / -25.6
three paths, half level               --    0.028 / -25.3    0.016 / -24.4
three paths, quarter level            --    0.030 / -23.0    0.034 / -21.2
path at -0.5 bins, quarter level      --    1.642 / -3.0     0.030 / -25.5
paths at 0 and 12 bins                --    0.371 / -1.8     0.031 / -28.1
four paths                            --    0.013 / -25.2    0.011 / -24.6
three paths, noise 4 LSB              --    0.024 / -25.3    0.049 / -25.6
three paths, ``DELTA`` 0x100          --    0.027 / -26.4    0.017 / -25.2
three paths, ``DELTA`` 0x7FFF         --    0.018 / -27.1    0.047 / -23.6
three paths, ``EPS`` 0x400            --    0.033 / -24.0    0.017 / -25.9
flat, all-zero first hop              --    0.006 / -36.7    0.002 / -39.6
flat, all-zero hop on index 1         --    0.360 / -8.1     0.002 / -16.3
three paths, order 3,2,1,0, turned    --    2.947 / +1.9     0.025 / -27.1
three paths, order 0,2,1,3            --    0.017 / -26.7    0.011 / -25.9
three paths, order 0,2,1,3, turned    --    2.915 / +1.9     0.905 / -4.5
===================================== ===== ================ ================

The candidate meets the bound in every case but the last two. With an
all-zero hop on index 1 in the first round, indices 2 and 3 are first
measured without a measured neighbour, and the fifth measured record (index
1's first) expands to -16.3 dB; the records after it are within the bound.
In order 0, 2, 1, 3 with turned hops, index 2 keeps its own phase, and
nothing later joins it to index 0. Both remain open. A second junction
against the neighbour above, turning that group's reference when a hop joins
two groups, mended the flat channel in these orders but not three paths in a
trial run, because the covariance keeps the blocks that were written across
the step, so it was left out. Noise of 4 LSB and
``DELTA`` 0x7FFF keep little margin (0.049 and 0.047 rad).

Hardware plan
-------------

The reference transform needs the old reference, so the fit can no longer
write its coefficients over the reference rows. The revision keeps every
memory as it is and uses the estimates memory, which is free while no record
is in it:

* The fit writes the coefficients of antenna *a* to estimates row 4 *a* + 3,
  and the align reads them there before the stitch writes that antenna's
  record rows. The fit therefore starts once the previous record has left.
* The reference transform reads the record's hop row 4 *a* + *h* and writes
  either the reference (all four indices measured) or the 16-bit target of
  antenna *a* to two of its other rows.
* The reference solve is a second run of the fit engine, with the Gram matrix
  of the new basis over the measured bins. It reads the targets and writes
  the reference rows. It runs only in a user's first round, whose hops are
  the shortest.
* The junction runs in the fit engine on a hop on a new index, in place of the
  prediction that a measured index has, with the fit's Cholesky on a 3x3
  matrix.
* The hop writer flags an all-zero hop, and the sequencer ends it after the
  stitch.

Not done
--------

The candidate is not in the RTL, the bench or the expected records yet, so
``make check-static`` still fails on the early path and the turned flat
channel, as ``tb/pending`` lists. With the patch, the model's tests of the
held basis, of a new index's own phase and of the Gram-Schmidt floor state
the old rules and fail, as do the committed vectors of every case with a
tracked hop. The added cycles are estimated, not run. The reference transform
sums the hop's bins against the new basis (about 1,000 cycles at four lanes)
but only 24 earlier bins instead of 32 for *M*, about 800 cycles more in all,
which takes the plan's longest hop from 23,827 to about 24,630 cycles at four
lanes, 0.2% over the budget of 24,576. The sustained workload's tracked hops
(19,403 cycles on average) keep a margin of about 4,300 cycles.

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

The power check alone on this workload first gave no verdict: the slice's
four netlists simulate about 100 ns of the run a second, so the workload
needs about 70 minutes against the check's 40. With the sign-off's
time-outs tripled (``patience = 3``, commit 74fe403) runs 105 and 106
measure the power over the tracked window on the layouts of runs 89 and 92:

==================== ============================== ===========
Level                Power                          Budget
==================== ============================== ===========
``csir_slice``       55.07 mW (clock 7.21, memories  85 mW
                     25.08, leakage 2.30)
``csir_top``         215.84 mW, each slice counted   350 mW
                     at its last whole run's
                     52.13 mW
==================== ============================== ===========

The top's check takes each slice's figure from the slice's last whole
sign-off, not from a power check alone, so with run 105's figure the top
would come to 227.6 mW. Neither is a whole sign-off yet. A whole sign-off
now also runs this workload eight times on the netlists in its gate-level
check, which will make it hours longer.
