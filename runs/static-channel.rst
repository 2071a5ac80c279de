Static channels (runs 76 and 83)
================================

A static channel should stitch: every hop agrees with its prediction, so the
phase *p* of the alignment stays near (32767, 0) and the 24 expanded bins of
each record follow the channel. The plan ("Static channels") sets the bound
at a turn within 0.05 rad and an error of at most -20 dB for every record from
the fifth on. Run 76 showed that the design missed it. Run 83 is the mended
arithmetic (plan, "One hop"), which meets it in the model and in the
testbench.

Cases and figures
-----------------

``static_flat`` holds every bin of antenna *a* at one value g[*a*], I and Q
normal with 400 LSB standard deviation, and ``static_multipath`` three paths
at delays 0, 2.3 and 5.1 bins with powers 0.5, 0.3 and 0.2. Each sends twelve
hops of one user, hop indices 0 to 3 three times, with ``LAMBDA`` 0x7800,
``EPS`` 0x0100 and ``DELTA`` 0x0040. ``turn`` is the angle of the record's
measured bins against the channel (the angle of *p*), and ``error`` the
energy of the 24 expanded bins' difference from the channel, after their best
common phase, over the channel's energy. Worst figures of records 5 to 12:

======================== ============= ============= ============= =============
Arithmetic               flat, turn    flat, error   paths, turn   paths, error
======================== ============= ============= ============= =============
before (run 76)          3.00 rad      -3.4 dB       2.10 rad      -0.3 dB
attempt A                0.117 rad     -11.9 dB      0.857 rad     -1.2 dB
attempt B                0.464 rad     -11.5 dB      0.448 rad     -5.5 dB
attempt C                0.061 rad     -19.7 dB      0.299 rad     -6.7 dB
mended (run 83)          0.022 rad     -36.5 dB      0.018 rad     -28.5 dB
======================== ============= ============= ============= =============

Four more draws of each channel, in the model, give 0.022 to 0.025 rad and
-36.1 dB at worst on the flat channel and 0.019 to 0.030 rad and -25.3 dB on
three paths.

Cause
-----

The start basis's eight columns, seen on eight neighbouring bins, have a Gram
matrix with a diagonal near 1/4 and a condition near 1e11, so the loading
``EPS`` (at least 1/64) decided the coefficients in the directions that the
hop barely sees. It pulled them toward zero, by an amount and a phase that
depend on the hop index, and the alignment turned each hop onto the previous
hop's coefficients, so the record turned a little further every hop. With a
fixed basis that spans the channel's paths, the loaded fit still turned the
flat case by 0.20 rad a hop at -5.3 dB (``python3
runs/static_channel_float.py``, floating point). The tracking added a second
limit: the record's 24 expanded bins lie in the span of the basis, and the
covariance took them against each other, so on three paths -17.9 dB of the
channel's energy stayed outside the tracked basis.

Attempts
--------

Three fits were tried in the model's integer arithmetic (the prototypes ran
against the reference model of commit 22c78a1 as
``runs/static_channel_attempts.py``). A loaded column *k* with ``EPS`` <<
*s_k* from the tracked energies, B pulled the fit toward the aligned
reference, (*G* + ``EPS``) *c'* = *p* *z* + ``EPS`` *cref*, and C was B with
graded loads. B converged on a fixed basis but kept the frame that the second
hop took from the first hop's poor expansion, and none of them touched the
second limit, so all three missed the three-path case.

Fix
---

Floating-point runs then showed three more causes, each of which alone keeps
a static channel from meeting the bound:

* A fit toward the reference converges only if the loading of the reference
  follows what earlier hops measured. The fit now solves for a correction of
  the turned reference from the hop's residual, with the Gram matrix of the
  earlier bins at half weight (*G* + *G'* / 2 + ``EPS``), which makes the
  loaded matrix well conditioned once two hop indices are known.
* The alignment's phase errors add up when the reference carries the record's
  phase. The reference now keeps the phase of the hop that made it, and *p*
  compares the hop with the prediction at its own bins.
* On a hop index that the user has not measured, the prediction is an
  extrapolation, off by 0.3 to 0.45 rad on these cases, and an alignment to it
  leaves a step between hop indices that no later hop can measure, since no
  hop sees two indices. Such a hop now keeps its phase.

For the second limit, the covariance takes the expanded bins only against
measured bins, so every block rests on measured data, and the basis is held
until every bin has been measured. In the float version this brought the
three-path case's channel outside the basis from -18.8 dB to -40 dB at the
first tracked hop. Without the hold, the partly written covariance made the
flat case turn by 0.64 rad.

The integer arithmetic in the model gives the figures in the table. The
testbench runs ``+test=static_flat`` and ``+test=static_multipath`` give the
same records bit for bit (every record matches ``expect.hex``) and the same
figures. The five locked cases' ``expect.hex`` were written again from the
mended model, with their stimuli, configurations and record order unchanged.

What the fix costs
------------------

The fit now makes a first pass over the antennas for rho on a measured index
and predicts twice: 6,490 cycles at four lanes against 3,379. The covariance
computes only the blocks that the hop updates: 4,453 cycles at most against
9,254. The longest hop that the schedule allows is 23,820 cycles of 24,576 at
four lanes (plan, "Schedule of one hop").

The review of the changed plan (design review, "Static-channel review") found
channels that still do not stitch, all from one property: a step in relative
phase or gain between hop indices is never measured, so nothing pulls it
back. A path outside the start span (a delay of 8 bins or more) leaves such
steps after the first round, a first round that arrives turned keeps them,
and a jump to another channel, a change of level or slow fading makes new
ones. At 12.3 bins the tracked basis also loses the path after about 30
hops, which the arithmetic before the change did not. These stand as open
findings, and two of them as expected failures of the model's tests.

Run 83: the first RTL of the mended arithmetic
----------------------------------------------

In the first RTL (commit 1a138a6) the fit grew from 13,236 to 28,296 cells,
and the slice, laid out from an empty build folder in its frozen outline, did
not route:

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
paths were detours of the reset and the Gram-Schmidt operands, and most
violations were end-of-line and spacing rules. The slice flow took 71
minutes. The design went back to release 1.2's arithmetic on the main line
(commit 9a808b5) while the fit was made leaner.

Run 84: the same arithmetic with a leaner fit
---------------------------------------------

Commit 644acb8 keeps each antenna's reference in the fit's state buffer,
reads it again for the turns, adds the earlier bins' halves with one adder
pair a lane, and sends the lanes only registered operands and selects. The
fit takes 21,677 cells against 28,296 and the slice 127,271 against 135,591,
with the same records and 5 more cycles on the worst fit. Laid out in the
frozen outline from an empty build folder, the slice routes: global routing
at -7.7 ps, detailed routing to 0 violations at -35.0 ps, and after the ECO
stage setup +7.1 ps and hold +4.6 ps at 72.3% utilization, with no router
violation. The top, the equivalence proofs and sign-off were not run on it.

What stands
-----------

* ``tests/model/test_model.py``: ``test_static_channel_stitches`` passes for
  both cases, and ``test_static_records_are_the_case_records`` holds the
  model's records to the cases' ``expect.hex``.
* ``make check-static`` (in CI) passes only if the model tests pass and both
  testbench runs match every record and meet the bound. The case
  ``static_bound_missed``, whose channel.hex is the flat channel turned by
  0.1 rad at hop index 2's bins, makes it fail.
