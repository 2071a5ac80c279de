Slice synthesis at four lanes, revision 2
=========================================

The slice of revision 2 was synthesized at four lanes with the project's
synthesis script at the SS corner against the functional constraints, on
the RTL of commit b939465. Revision 2 drops the basis register file: the fit,
the stitch, the subspace iteration and the reference transform read B from
the basis memory, and Gram-Schmidt holds its eight columns itself.

The slice comes out at 114,660 cells, against about 133,000 for the same
slice with the basis register file (an earlier trial synthesis of the
revision-1 frame at four lanes with the same script, not recorded here). The
plan asks for about 90,000, so the slice is still about 25,000 cells above it.

========================= =========== ===========
Unit (csir_slice)         revision 1  revision 2
========================= =========== ===========
Gram-Schmidt              25,812      27,275
MAC lanes                 21,228      18,769
covariance engine         16,124      15,907
fit engine                13,141      13,129
slice top (edge, glue)    9,568       12,167
reference transform       10,016      10,818
align engine              6,789       5,552
reciprocal square root    3,708       3,589
operand router            3,073       2,916
subspace engine           2,449       1,768
basis registers           17,852      --
other units               under 1,200 each
**total**                 133,026     114,660
========================= =========== ===========

Synthesis puts logic that joins two units into the slice top. Of its 12,167
cells about 4,200 sit between the Gram-Schmidt column file and the reference
transform (the 256-bit read of one bin out of 32) and about 3,900 between the
fit engine and the lanes (its operand selection and the rounding it forwards).

The fit engine no longer holds B_h: every Gram operation meets its basis row
as it arrives from the memory, and four entries of prefetch serve the
right-hand sides. Without that the engine would be about 4,300 cells larger.
The align engine holds c' of one antenna and the next instead of one pair and
the next. The fit takes 3,377 cycles and the stitch 3,380 at four lanes
(3,344 and 3,375 in revision 1).

The same script gives 156,905 cells at eight lanes.

The timing figures are estimates before any repair. The worst slack is
-164 ps, on the accumulate path of the MAC lanes behind the product shift,
which no engine uses (every engine drives a shift of zero, but the lane
still builds the shifter). Removing the shift from the lane would save about
250 cells a lane, by a trial synthesis of the lane alone.

Not done: placement of the revision-2 slice.
