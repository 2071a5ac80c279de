Static channels (runs 76 and 83)
================================

A static channel should stitch: every hop agrees with its prediction, so the
phase *p* of the alignment stays near (32767, 0) and the 24 expanded bins of
each record follow the channel. The plan ("Static channels") sets the bound
at a turn within 0.05 rad and an error of at most -20 dB for every record from
the fifth on. The design misses it, and the miss stays open.

Cases and figures
-----------------

Two cases were added, ``static_flat`` (every bin of antenna *a* equal to one
value g[*a*], I and Q normal with 400 LSB standard deviation) and
``static_multipath`` (three paths at delays 0, 2.3 and 5.1 bins, powers 0.5,
0.3 and 0.2). Each sends twelve hops of one user, hop indices 0 to 3 three
times, with ``LAMBDA`` 0x7800, ``EPS`` 0x0100 and ``DELTA`` 0x0040.
``turn`` is the angle of the record's measured bins against the channel (the
angle of *p*), and ``error`` the energy of the 24 expanded bins' difference
from the channel, after their best common phase, over the channel's energy.
``python3 runs/static_channel_attempts.py`` prints every record's figures.
Worst figures of records 5 to 12:

============================== ============= ============= ============= =============
Fit                            flat, turn    flat, error   paths, turn   paths, error
============================== ============= ============= ============= =============
as designed                    3.00 rad      -3.4 dB       2.10 rad      -0.3 dB
A, loads from the subspace     0.117 rad     -11.9 dB      0.857 rad     -1.2 dB
B, toward the reference        0.464 rad     -11.5 dB      0.448 rad     -5.5 dB
C, B with graded loads         0.061 rad     -19.7 dB      0.299 rad     -6.7 dB
============================== ============= ============= ============= =============

As designed, the flat case turns by -0.20 to -0.37 rad a hop and reaches
-3.00 rad at the twelfth record. The multipath case turns by -0.12 to
-0.43 rad a hop (once +0.17 rad) and reaches -2.10 rad. The testbench
runs ``static_flat`` and ``static_multipath`` give the same records bit for
bit, and the same figures.

Cause
-----

The start basis's eight columns, seen on eight neighbouring bins, have a
Gram matrix with a diagonal near 1/4 and a condition near 1e11, so the
loading ``EPS`` (at least 1/64) decides the coefficients in the directions
that the hop barely sees. It pulls them toward zero, and by an amount and a
phase that depend on the hop index. The alignment turns each hop onto the
previous hop's coefficients, which were pulled another way, so the record
turns a little further every hop. ``python3 runs/static_channel_float.py``
repeats this without rounding. With a fixed basis that spans the channel's
paths exactly, the loaded fit still turns the flat case by 0.20 rad a hop at
-5.3 dB, so the loading alone drives the drift.

A second limit sits in the tracking. The record's 24 expanded bins lie in
the span of the basis, so the covariance sees the channel's part outside
that span only on the eight measured bins of each hop, and the basis does not
learn it. On the multipath case the channel's energy outside the tracked
basis is -17.9 dB of the whole after 12 hops and -18.2 dB after 48, and
the expanded bins come no closer than about that.

Attempts
--------

Each attempt was written into the reference model's arithmetic (16-bit
Gram matrix, the pivot floor, the 12-bit coefficients) in
``runs/static_channel_attempts.py``, and none went into the RTL.

* A loads column *k* of the Gram matrix with ``EPS`` << *s_k*, where *s_k*
  is the previous pass's norm ratio of column 0 to column *k* in powers of
  two, and 15 for a replaced column. This is the prior of a linear MMSE fit,
  with the tracked subspace's energies as the coefficients' variances. The
  flat case no longer drifts, but the turn alternates by 0.12 rad with the
  hop index, and the multipath case drifts as before, since its weaker paths
  are loaded away.
* B pulls the fit toward the aligned reference instead of toward zero:
  (*G* + ``EPS``) *c'* = *p* *z* + ``EPS`` *cref*, with *p* from the
  measured bins against the prediction (rho = sum of conj(*cref*) *z*). With
  a fixed basis this converges to the channel (-42 dB on the flat case and
  -33.5 dB on the multipath case at the twelfth record, in floating point),
  so it mends the first cause. On the tracked basis it stops at the second
  limit, and the frame that the second hop takes from the first hop's poor
  expansion stays, so *p* settles near -0.37 rad on the flat case.
* C is B with column *k* loaded by ``EPS`` << 2\ *k*, a prior that favours
  the basis's first columns. It comes closest on the flat case (0.061 rad
  and -19.7 dB) and gains least on the multipath case.

B would need the fit to make two passes over the antennas, one for rho and
one for the solve, and the alignment's product would move into the fit.
None of the three meets the bound on the multipath case, so the RTL was not
changed, and the expected records of the locked cases stay as they were.

Run 83: an arithmetic that stitches, and does not fit the outline
-----------------------------------------------------------------

Floating-point runs showed that a fit toward the reference converges only
if the phase errors of the alignment do not add up from hop to hop and if
the loading of the reference follows what earlier hops measured, and that on
a hop index not measured before the prediction is an extrapolation, off by
0.3 to 0.45 rad on these cases, whose phase error stays between hop indices
for good, since no hop measures two of them. Commits 781f3ce to 7ce031f
therefore changed the arithmetic in five places, in the model, the RTL, the
unit and top testbenches and the plan:

* the fit predicts the hop's bins from the reference, turns the reference
  onto the hop with *p*, and solves (*G* + *G'* / 2 + ``EPS``) *d* = *z* for
  the correction that the residual asks for, with *G'* the Gram matrix of
  the user's earlier bins;
* *p* compares the hop with that prediction, and a hop on an index that the
  user has not measured keeps its phase;
* the reference stays in the phase of the hop that made it;
* the covariance updates only the blocks that the hop's bins touch with a
  measured partner, so expanded bins never meet each other;
* the basis is held until every hop index has been measured.

Both static cases then meet the bound, in the model and bit for bit in the
testbench (``make check-static`` on commit 1a138a6):

======================== ============= ============= ============= =============
Run 83, records 5 to 12  flat, turn    flat, error   paths, turn   paths, error
======================== ============= ============= ============= =============
worst                    0.022 rad     -36.5 dB      0.018 rad     -28.5 dB
======================== ============= ============= ============= =============

A review of the changed plan, by cases worked through the model, found
channels that still do not stitch, all from one property: a step of phase or
gain between hop indices is never measured, so nothing pulls it back. A path
at 8 bins or more (outside the start span) turns by 2.6 to 3.1 rad from the
first round's extrapolation, a first round that arrives turned keeps its
steps, and a jump to another channel, a change of level or slow fading leave
new ones (0.14 to 3.1 rad). A path at 12.3 bins is also lost by the tracked
basis after about 30 hops, which the arithmetic before did not do.

The cost is in the fit. It makes a first pass over the antennas on a measured
index and predicts twice, so it takes 6,490 cycles at four lanes against
3,379, and it grew from 13,236 to 28,296 cells. The covariance now computes
at most 4 of its 10 blocks and takes 4,453 cycles against 9,254, so the
longest hop would be 23,820 cycles of 24,576. The slice, laid out from an
empty build folder in its frozen outline, does not route:

=========== ========== ======== ========== =========== ==========
Stage       WNS (ps)   Hold     Violations Util. (%)   Cells
=========== ========== ======== ========== =========== ==========
synthesis   --         --       --         --          135,591
placement   +29.9      -1.2     --         70.1        151,409
clock tree  +7.9       +6.2     --         73.1        160,601
global      -147.9     -135.1   --         --          --
route       -169.6     -69.1    5,377      73.5        162,251
ECO         -146.3     -2.2     14,481     75.3        171,773
=========== ========== ======== ========== =========== ==========

Global routing was congested where the fit, the lanes and the operand router
meet, near the middle of the slice, and its worst paths ran from the fit's
operand select into the lanes' input sums. After the ECO stage the worst
paths are detours of the reset and the Gram-Schmidt operands, and most
violations are end-of-line and spacing rules. The slice flow took 71
minutes, which would also have taken CI past its budget. The design
therefore went back to release 1.2's arithmetic (commit 9a808b5), and a fit
with far fewer cells is the next step before the arithmetic can return.

What stands
-----------

* ``tests/model/test_model.py``: ``test_static_channel_stitches`` fails on
  the bound for both cases and is marked as a strict expected failure of
  that miss alone. A design that meets the bound makes it fail the test run.
  ``test_static_records_are_the_case_records`` holds the model's records to
  the cases' ``expect.hex``.
* The top testbench runs ``static_flat`` and ``static_multipath`` compare
  each record with the model's and with the channel, and fail on the bound
  with 16 errors each. ``make check-static`` (82 to 84 s, in CI) passes only
  while both fail on the bound alone. The case ``static_bound_met``, whose
  channel is its own records, passes the bound and makes the target fail.
* The miss is listed in the README, and ``tb/pending`` holds it as
  ``check-static`` with its figures, as the specification's locked list now
  does.
