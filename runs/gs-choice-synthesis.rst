Slice synthesis with the Gram-Schmidt choice ahead
==================================================

A Gram-Schmidt column that fell under the norm floor only at its last
projection, or whose first DFT candidate was rejected, took 67 to 433 cycles
from the last entry of one column to the first of the next, against 40. The
tail of a column has room for the eight update batches of one job only, so
the job has to be known before they start. The engine now judges a column
from its last coefficient, N' - \|p\|^2 against 2^14 + N0/256, and keeps a
primary and a backup candidate projected ahead in two more columns of its
registers, with floors that make one of the two keep more than 1/16 of its
energy (plan, "Replacement chosen before the last updates"). The model and
every vector follow the new rule.

The slice was synthesized at four lanes with the project's synthesis script
at the SS corner, on commit f05f4bc, and on the same tree with the previous
Gram-Schmidt engine.

========================= ============ ==========
Unit (csir_slice)         previous     choice
========================= ============ ==========
Gram-Schmidt              27,275       34,395
MAC lanes                 18,769       18,438
covariance engine         15,907       15,651
fit engine                13,129       13,387
slice top (edge, glue)    12,167       10,942
reference transform       10,818       10,749
other units               16,595       16,400
**total**                 114,660      119,962
========================= ============ ==========

The engine holds 2,838 more flip-flops, 2,048 of them in the candidate
columns. The other units moved by up to 1,200 cells between the two runs with
no change of their own. The slice grew by 5,302 cells (4.6%). Two earlier
versions came out larger:

========================================================== ==============
Gram-Schmidt engine                                        cells
========================================================== ==============
a pair of squarers for each of the two coefficients        38,922
one pair shared, squares summed in the test cycle          36,891
candidates read through a multiplexer of their own         34,395
========================================================== ==============

In the first, the squares' path ended at -151 ps in the synthesis estimate.
In the second, the lanes' operand read over ten columns took a 7-bit index,
and synthesis built the eight columns' read (64 wide) and the candidates'
into one, with about 2,100 more OA332 cells than before. With the
candidates' read on its own no Gram-Schmidt path is among the 20 worst of
the estimate. The worst path is in the covariance engine at -186.4 ps,
against -163.5 ps in the lanes in the previous run. Neither changed, so
these estimates move by some tens of ps between runs.

================================ ============ ============
Bench figure (four lanes)        previous     choice
================================ ============ ============
largest gap, regular column      37           37
largest gap, replaced column     67 to 433    40
``FIGURE gs_gap_cycles``         255          40
Gram-Schmidt pass, slice bench   830          1,380
``FIGURE hop_cycles``            20,731       21,153
================================ ============ ============

Both benches of the sign-off configurations pass with ``--only
lock,design,bench`` at both levels, with bench_gs_gap_cycles=40. The unit
testbench gives 33 and 36 cycles at eight lanes. It also ran once on 96
random low-rank W of the model tests' generator (six sets of 16, not kept
as vectors), bit-exact and with every gap within 40.

Not done: the slice has not been laid out again, so its placement, timing
and whole sign-off stand on the previous netlist.
