The revised hop arithmetic in the RTL (runs 112 to 117)
=======================================================

The revised candidate of run 108 is now the reference model, with one rule
added. The candidate left hop order 0, 2, 1, 3 with turned hops far
outside the plan's stitch bound, because index 2 keeps its own phase and
nothing later ties it to index 0. The join below closes that case, and the
model with it is what the RTL now follows.

The join in the model (run 112)
-------------------------------

A hop on a new index with measured indices on both sides is turned onto the
index below by its junction, as before. A second junction across the upper
edge, with the predictor run the other way, measures the run of measured
indices above the hop against the hop, and turns that run by
*w* = *p* conj(*t*) onto the hop (*p* the hop's own turn, *t* the phase of
the upper junction). The turn is applied to the run's basis rows and to the
covariance blocks between the measured indices below and the run, before the
stitch, so the record, the reference and the later iterations all see one
phase.

``python3 runs/stitch_study.py 5 runs/stitch_without_join.patch`` runs the
study's cases on the committed model (commit 815a31f) and on the same model
with the join taken out (the patch makes ``join`` return nothing). Each entry
is the worst angle in rad and the worst expanded-bin error in dB from the
fifth record on, over draws 0 to 4 for the first four cases.

===================================== ===== ================ ================
Case                                  Draws Without join     With join
===================================== ===== ================ ================
flat                                  0-4   0.005 / -39.6    0.005 / -39.6
three paths                           0-4   0.027 / -25.2    0.027 / -25.2
path at -0.5 bins                     0-4   0.003 / -39.0    0.003 / -39.0
flat, every hop turned                0-4   0.005 / -35.3    0.005 / -35.3
path at 5.5 bins                      --    0.003 / -40.7    0.003 / -40.7
path at 12 bins                       --    0.006 / -39.8    0.006 / -39.8
three paths, first round turned       --    0.022 / -28.0    0.022 / -28.0
three paths, every hop turned         --    0.011 / -25.6    0.011 / -25.6
three paths, half level               --    0.016 / -24.4    0.016 / -24.4
three paths, quarter level            --    0.034 / -21.2    0.034 / -21.2
path at -0.5 bins, quarter level      --    0.030 / -25.5    0.030 / -25.5
paths at 0 and 12 bins                --    0.031 / -28.1    0.031 / -28.1
four paths                            --    0.011 / -24.6    0.011 / -24.6
three paths, noise 4 LSB              --    0.049 / -25.6    0.049 / -25.6
three paths, ``DELTA`` 0x100          --    0.017 / -25.2    0.017 / -25.2
three paths, ``DELTA`` 0x7FFF         --    0.047 / -23.6    0.047 / -23.6
three paths, ``EPS`` 0x400            --    0.017 / -25.9    0.017 / -25.9
flat, all-zero first hop              --    0.002 / -39.6    0.002 / -39.6
flat, all-zero hop on index 1         --    0.002 / -16.3    0.002 / -16.3
three paths, order 3,2,1,0, turned    --    0.025 / -27.1    0.025 / -27.1
three paths, order 0,2,1,3            --    0.011 / -25.9    0.010 / -25.9
three paths, order 0,2,1,3, turned    --    0.905 / -4.5     0.015 / -24.2
===================================== ===== ================ ================

Without the join the figures are those of run 108's candidate. The join acts
in three of the cases (at index 1's first hop in both cases of order
0, 2, 1, 3 and in the case with the all-zero hop on index 1), and it moves
only the turned one into the bound::

    committed: 1 of 38 miss the bound
    stitch_without_join.patch: 2 of 38 miss the bound

The rows' hop orders are a small sample, so
``python3 runs/stitch_study.py --orders 3 runs/stitch_without_join.patch``
takes every one of the 24 orders of the four indices, with three paths and
with the flat channel, every hop turned, three draws each. Without the join
92 of the 144 miss the bound, all in the 16 orders whose first round
measures an index with no measured neighbour (all six in 14 of them, four of
six in orders 0,3,1,2 and 0,3,2,1). With the join none of the 144 miss, and
the worst figures are 0.041 rad and -21.6 dB::

    committed: 0 of 144 miss the bound
    stitch_without_join.patch: 92 of 144 miss the bound

Three other ways to make the turn were tried first, as patches of the model
before the join (commit 59d93b1), on the same rows and orders:

=========================================== ================= ==============
Model                                       Order 0,2,1,3,    Orders missed
                                            turned            (of 144)
=========================================== ================= ==============
none (run 108)                              0.905 / -4.5      92
basis rows only                             0.199 / -15.3     44
basis rows, crossing blocks set to zero     0.088 / -12.6     48
hop with no measured neighbour left out     0.027 / -1.9      96
basis rows and crossing blocks (the join)   0.015 / -24.2     0
=========================================== ================= ==============

* With the basis rows turned alone, the covariance still holds the old step
  in the blocks across it, and each subspace iteration pulls the run back
  towards it. The angle grows again to 0.20 rad by the tenth hop.
* Setting the crossing blocks to zero keeps the phase (0.09 rad at most) but
  throws away what the covariance had learned across the step. With
  ``LAMBDA`` 0x7800 the blocks fill again too slowly, and the expanded bins
  stay at -13 to -16 dB up to the twelfth record.
* Treating a hop with no measured neighbour like an all-zero hop keeps every
  index on one phase, but it puts off the user's first full round. In order
  0, 2, 1, 3 the fifth to seventh records then expand onto indices that hold
  no reference (-1.9 to -5 dB), and every order with such a hop misses.

What stays missed
-----------------

An all-zero hop that leaves a gap in the first round still misses. With the
all-zero hop on index 1, the fifth measured record is index 1's first, and it
expands onto the other indices at -16.3 dB, although its angle (0.002 rad)
and every later record are within the bound. In order 0, 3, 1, 2 with the
third hop all-zero, the records before index 1 is measured carry the step
between index 0 and indices 2 and 3, and every draw of ten misses, with or
without the join. From the hop that closes the gap every record is within
the bound. Neither case is a static channel, since one of its hops carries no
samples.

Order 0, 2, 1, 3 keeps thin margins where the sweep is already close to the
bound. Ten more draws of each case (seeds 7000 to 7009, turned and not
turned) give these misses with the join, against 10 of 10 in every turned
case without it:

============================== =================== =========== ==============
Case, ten draws                Order 0,2,1,3,      Not turned  Order 0,1,2,3,
                               turned (worst)                  turned
============================== =================== =========== ==============
three paths, quarter level     6 (0.045 / -19.4)   0           1
three paths, ``DELTA`` 0x7FFF  7 (0.099 / -17.7)   0           3
four paths                     4 (0.053 / -17.6)   7           0
============================== =================== =========== ==============

Three paths at full level, with noise of 4 LSB, with ``EPS`` 0x400 and the
path at -0.5 bins miss in none of the ten turned draws. Four paths miss on
the expanded bins in this order without turns as well, so that margin is the
order's and not the join's. At a quarter level and with ``DELTA`` 0x7FFF the
upper junction's error adds to a margin that the sweep already misses now and
then. These ten-draw runs use the study's cases and figures, but the study
script does not run them, and the three tried patches are not kept.

RTL, layout and sign-off
------------------------

The RTL follows the model's hardware plan (run record "Static channels
beyond the plan's two cases", section "Hardware plan"), with the join added:
the fit engine runs the second junction and gives *w*, and the align engine
turns the run's basis rows and crossing covariance rows, one row a cycle,
before the stitch. The reference transform keeps *M'* in one shift register
a lane and writes its results as the lanes give them, which makes it 2,117
cells smaller than before on its own synthesis.

Run 113 is the testbenches on the revised RTL (commit f26af8c; the fit's
later rewrite of its lag operands, eb861fd, synthesizes to the same
netlist). Every unit testbench passes at four and eight lanes, the new
sequencer testbench included, the slice testbench passes at both, the
top-level testbench passes its twelve runs in Verilator (9.1 min), and
``make check-static`` passes all five static cases, each matching
``expect.hex`` in all twelve records:

=========================== ==================== ==================== =====
Figure                      Mended (run 101)     Revised (run 113)    Limit
=========================== ==================== ==================== =====
``hop_cycles``, 4 lanes     19,403               19,971               24,576
``gs_gap_cycles``           40                   40                   40
slice tracking, 4 lanes     --                   19,465 mean, 21,890  --
slice tracking, 8 lanes     --                   12,715 mean, 14,460  --
longest tracked hop, plan   23,827               24,535               24,576
=========================== ==================== ==================== =====

Two faults were found on the way. The fit read the reference solve's
targets in another packing than the reference transform wrote: each unit
testbench passed against its own generator, and the slice testbench failed
from each user's second record until the fit took the transform's packing.
The mutant flow's netlist reader merged the junction's lag operands, written
as a loop over a shared variable, into the hop read register, so the
mutants' testbench did not build (``BLKANDNBLK``); as a generate loop of
wires they synthesize to the same netlist and the reader takes them.

Run 114 is the slice's layout of the revised netlist (126,950 cells
synthesized). Global routing passed but overflowed far more than the mended
netlist's (9,671 tracks over the adjusted capacity at commit 8cccaf6), and
the overflow moved with the placer's draw:

==== ================ ================= =========================
Draw Overflow (edges)  Tracks over 115%  Route stage
==== ================ ================= =========================
1    30,804           8,553             global routing failed
2    21,170           4,952             detailed routing ran
3    27,480           6,131             --
4    27,356           5,484             --
5    25,241           5,388             --
==== ================ ================= =========================

Every draw is worst over the south basis memory's north-east corner
(about 100, 81 um), where the memory rows leave M5 and M6 alone to the
wires that the Gram-Schmidt column file, the operand router and the new
write buses of the align engine (basis and covariance) and of the fit and
the reference transform (estimates) bring together. Two tries on draw 1 and
2 did not help: the basis memories' pin edge kept clear by 4 or 8 um
(29,873 and 27,301 edges), and a strip of lower density along the memory
rows, which the legal placement refused over the row-end taps. The flow
pins draw 2, although after global routing its setup slack is -126.3 ps
(TNS -16.9 ns), on Gram-Schmidt paths from the issue registers through
their select tree to the lane operands, where draw 1 had +4.2 ps. Its
detailed route came down to 2,721 violations after five
iterations in 20 minutes at three threads, more slowly than the trial
netlist of commit e302b44, which routed clean in 8 minutes. The outcome of
the landing run's route and the whole sign-off of both levels are not in
this record.

Run 115 is the slice's mutants check alone on the revised RTL (``signoff
run signoff/csir_slice.toml --only mutants``, commit 7d2be70): 24 of 30
caught (80%, against 85% and 26 of 30), control 16 of 20. Two mutants hung
the bench and count as caught. The six survivors:

* 0: the reset value of the Gram-Schmidt engine's ``preload_on`` inverted
  in one bit;
* 4 and 27: the align engine's ``record_row`` index, a constant bit and
  its ``hop_done`` term;
* 20: the estimates memory's ``ce`` stuck at 1;
* 22: the fit's ``rho_sticky_i`` stuck at 1;
* 25: a bit of the Gram-Schmidt saturation compare of lane 2 stuck at 1.

The check could not try the survivors for equivalence (its ABC run
aborted on an assertion). None has a better test yet, so ``tb/pending``
lists the miss.

Run 116 is the slice's layout steps of the landing run, run alone on a
clean clone at eight threads (commit 1edf2d2, ``make -f Makefile -f ci.mk
ci-gate-slice``, 97 minutes). The detailed route stopped itself after ten
rounds at 2,292 violations (the count fell from 1,378 to 1,440 in its last
16 passes), and the ECO stage ended with 4,625 violations and setup at
-36.9 ps (TNS -4.9 ns) at SS, hold +2.3 ps at FF, 161,465 cells. The
landing gate fails on those two and passes every other item. Both stand
in ``tb/pending``. The cause is the congestion of run 114; no fix of it
was tried yet.

Run 117 is the landing run on a clean clone of commit 1edf2d2 (``.ci/run``,
eight threads, empty HOME). Every step passed through ``ci-handoff``, the
slice's gate with its two misses listed, but ``ci-mutants-top`` failed
because the top now catches 26 of 30 (86.7%, control 17 of 20) and
``tb/pending`` still listed the top's old miss of 25 of 30. The row goes.
The slice's ECO stage alone took 3,487 s of the run's about 2 h 45 min.
