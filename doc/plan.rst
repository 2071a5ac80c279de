Maipo-CSIR plan
===============

The wideband CSI reconstructor sits between the SRS channel estimator and the
beamforming-weight engine of a massive-MIMO baseband SoC. The estimator
delivers one port-hop at a time: 64 antennas by 8 of the 32 frequency bins of
one user. We keep a rank-8 frequency basis for each of the 32 users, fit every
hop to it, align the hop's common phase to the user's prediction, and send a
record of all 32 bins for every antenna. Each hop also updates the user's
covariance, which moves the basis by one subspace iteration and a
Gram-Schmidt pass, so the basis follows the channel.

The block is built in ASAP7 as four copies of one hardened slice,
``csir_slice``, on a spine of top-level logic in ``csir_top``. Each slice owns
8 users. The ports, registers and reset behaviour are in the interface
specification. This page gives the structure, the arithmetic, the schedule of
one hop, the floorplan and the clocking.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ingest
     - spine, north
     - registers the 96-bit stream, checks hop length, routes each hop to
       slice *u*\ [1:0], keeps two hop-buffer credits per slice, takes
       restart bits
   * - north and south stations
     - spine column, beside the slices' ``hop_``, ``cfg_`` and ``sts_`` pins
     - boundary registers of the slices' ``hop_``, ``cfg_`` and ``sts_``
       buses
   * - north and south merges
     - spine column, beside the slices' ``est_`` pins
     - a 4-beat FIFO per slice, a round-robin merge of the pair's records,
       one record at a time, and the record link to egress, a quarter of a
       beat per cycle
   * - egress
     - spine, south
     - round-robin merge of the two record links, one record at a time, with
       a 4-beat FIFO per link; the framer that completes a cut record
   * - register block
     - spine, north, ``clk_reg``
     - AXI4-Lite registers, counters, restart bits, configuration copies
   * - sequencer
     - slice
     - runs the phases of each hop in order and keeps the per-user state
   * - MAC lanes, adder tree
     - slice
     - ``LANES`` complex 16x16 multipliers with 40-bit accumulators, and the
       sum across lanes
   * - reciprocal square root
     - slice
     - normalize, table seed, two Newton steps, 12-cycle pipeline
   * - phase engines
     - slice
     - fit, align and stitch, covariance, subspace iteration, Gram-Schmidt,
       reference transform; each drives the shared lanes while it runs
   * - hop writer, egress reader
     - slice
     - fill the hop ping-pong, stream the record out of the estimates memory

Memories
--------

Each slice holds 16 macros, 64 in the block.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Layout
   * - covariance
     - ``fakeram_256x128``
     - 8
     - one local user each: covariance in rows 0 to 159, reference in rows
       160 to 255
   * - basis
     - ``fakeram_256x128``
     - 2
     - four users each, 64 rows a user, row 2 *n* + (*k* >> 2) holds
       columns 4 (*k* >> 2) to 4 (*k* >> 2) + 3 of bin *n*
   * - hop ping-pong
     - ``fakeregfile_128x64``
     - 3
     - 192-bit rows, row *k* holds beat *k* of half 0 in [95:0] and of half 1
       in [191:96], written with the mask of one half
   * - estimates
     - ``fakeram_256x64``
     - 3
     - 192-bit rows, row *r* is record beat *r*

The covariance is stored as the upper block triangle of its 8x8 blocks: the
ten blocks (*I*, *J*) with *I* <= *J*, including both halves of the four
diagonal blocks. Block *b* (in the order (0,0), (0,1), (0,2), (0,3), (1,1),
(1,2), (1,3), (2,2), (2,3), (3,3)) takes rows 16 *b* to 16 *b* + 15, and entry
(*i*, *j*) sits in row 16 *b* + 2 (*i* mod 8) + ((*j* mod 8) >> 2), bits
32 (*j* mod 4) + 31 to 32 (*j* mod 4). This takes 160 rows rather than the 132
of a packed triangle. We chose it because the covariance and subspace phases
work on 8-wide bin groups, one lane per column, and an aligned block makes
every row read useful with no partial-row read-modify-write. The 512 reference
coefficients at 12-bit I and Q then fill the other 96 rows exactly: antennas
2 *p* and 2 *p* + 1 share rows 160 + 3 *p* to 162 + 3 *p* as one 384-bit word,
coefficient *k* of antenna 2 *p* + *e* at bits 24 (8 *e* + *k*) + 23 to
24 (8 *e* + *k*).

No memory row is read before it is written. A user whose valid bit is clear
takes its basis from the DFT table and has no reference, and its first hop
writes the covariance whole. Beside the valid bit, the exponent *E* and *MR*,
the state of a user holds its mask of measured hop indices: bit *h* is set
once the user has sent a hop of index *h* that carries samples since its
valid bit was last clear. An all-zero hop sets no bit.

Arithmetic
----------

Every operation below is exact integer arithmetic, so the reference model and
the RTL agree bit for bit, whatever the number of lanes and the order of the
sums. An accumulator holds an exact sum (40 bits for I and for Q), and
rounding happens only where a formula shows it.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Definition
   * - asr(*v*, *s*)
     - floor(*v* / 2^\ *s*) for *s* >= 0, *v* x 2^-\ *s* for *s* < 0
   * - rnd(*v*, *s*)
     - asr(*v* + 2^(*s* - 1), *s*) for *s* >= 1, else asr(*v*, *s*)
   * - sat\ *N*\ (*v*)
     - *v* limited to +/-(2^(*N* - 1) - 1), symmetric, so a conjugate never
       overflows
   * - *a* *b*, conj(*a*), \|\ *a*\ \|^2
     - complex product, conjugate and squared magnitude of (I, Q) integers

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale (integer for 1.0)
   * - hop sample *y*, record sample *x*, prediction *pr*, junction
       reference *u*
     - 12-bit I and Q
     - 2048
   * - junction prediction *jp*
     - 16-bit I and Q
     - 2048
   * - junction tap *w*
     - 16-bit I and Q
     - 4096
   * - junction matrix *GJ* and target *vJ*
     - 16-bit I and Q
     - free: both are shifted by the same *sJ* (the target by two more)
   * - residual *e*
     - 14-bit I and Q (a turned prediction's part reaches 2,895)
     - 2048
   * - basis *B*, orthonormal column *q*, phase *p*, transform *M*, join
       phase *ta* and turn *wa*
     - 16-bit I and Q
     - 32768
   * - Gram matrix *G*, Cholesky factor *L*
     - 16-bit I and Q
     - 16384
   * - reciprocal pivot *r*
     - 16-bit
     - 4096
   * - right-hand side *z*, solution *u*, correction *d*, turned reference
       *t*, coefficient *c*
     - 16-bit I and Q
     - 2048
   * - stored coefficient *cq*, aligned *c'*, reference *cref*
     - 12-bit I and Q
     - 128
   * - covariance *R*
     - 16-bit I and Q
     - 2^(15 + *E*), with the user's exponent *E* from 0 to 15
   * - subspace product *W*, Gram-Schmidt residual *v*
     - 16-bit I and Q
     - free: each column is normalized afterwards
   * - reference target *T*
     - 40-bit I and Q
     - 2^26

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

For an unsigned input *X* of up to 40 bits the unit returns (*m*, *k*) with
1/sqrt(*X*) close to *m* x 2^-15 x 2^-\ *k*, and *m* = 0 for *X* = 0.

1. *n* is the position of the leading one of *X*, *k* = floor(*n* / 2), and
   *xq* = asr(*X*, 2 *k* - 14), so 2^14 <= *xq* < 2^16.
2. The seed is *y* = T[*xq* >> 10], with
   T[*i*] = min(32767, floor(32768 / sqrt((*i* + 0.5) / 16) + 0.5)) for
   *i* = 16 to 63.
3. Two Newton steps, each *y2* = (*y* *y*) >> 15, *t* = (*xq* *y2*) >> 14,
   *h* = 98304 - *t*, *y* = min(32767, (*y* *h*) >> 16).

The result *m* = *y* lies between about 16384 and 32767.

One hop
~~~~~~~

The start basis is *F*\ [*n*][*k*] = (round(5792.618751 cos(2 pi *n* *k* / 32)),
round(-5792.618751 sin(2 pi *n* *k* / 32))) for *k* = 0 to 7, rounded half away
from zero (5792.618751 is 2^15 / sqrt(32)). For a hop of user *l* with index
*h*, *H* is the set of bins 8 *h* to 8 *h* + 7, and *B* the basis at the start
of the hop.

A hop has its own bins *H* and the user's earlier bins *H'*, the bins of
the hop indices in the user's mask other than *h* (none for a user whose
valid bit is clear).

Fit:

* *G*\ [*k*][*j*] = sat16(rnd(sum over *n* in *H* of conj(*B*\ [*n*][*k*])
  *B*\ [*n*][*j*], 16)) for *k* <= *j*, the lower half by conjugation, and
  *G'* the same sum over *H'* (0 if *H'* is empty).
* The loaded matrix is *A* = sat16(*G* + rnd(*G'*, 1)), taken per part, with
  ``EPS`` added to the diagonal's real part (saturated to 16 bits). The
  earlier bins enter with half the weight of the hop's own. Once they do,
  ``EPS`` above about 0x5800 saturates the diagonal, and the load that takes
  effect is 32767 - (*G* + *G'* / 2).
* Cholesky of *A*, for *j* = 0 to 7:
  *d* = max((*A*\ [*j*][*j*] << 14) - sum over *k* < *j* of
  \|\ *L*\ [*j*][*k*]\ \|^2, 2^21); (*m*, *s*) = rsqrt(*d*);
  *r*\ [*j*] = sat16(rnd(*m*, *s* - 11)); and for *i* > *j*,
  *t* = sat16(rnd((*A*\ [*i*][*j*] << 14) - sum over *k* < *j* of
  *L*\ [*i*][*k*] conj(*L*\ [*j*][*k*]), 14)) and
  *L*\ [*i*][*j*] = sat16(rnd(*t* *r*\ [*j*], 12)).
  The floor on *d* is half the smallest ``EPS``, so a pivot is never zero or
  negative.
* The prediction at the hop's bins, for a user with a reference:
  *pr*\ [*a*][*n*] = sat12(rnd(sum over *k* of *B*\ [*n*][*k*]
  *cref*\ [*a*][*k*], 11)) for *n* in *H*.
* rho = sum over antennas and *n* in *H* of conj(*pr*\ [*a*][*n*])
  *y*\ [*a*][*n*] if *h* is in the user's mask. Otherwise rho is the
  junction's (below) if *h* - 1 or *h* + 1 is in the mask, and 0 if neither
  is. Both fit in 34 bits.
* *s_r* = max(0, msb(max(\|rho.I\|, \|rho.Q\|)) - 14), with msb(0) = -1, and
  rho16 = asr(rho, *s_r*), *P* = \|rho16\|^2. If *s_r* = 0 and *P* < 2^16,
  *p* = (32767, 0). Otherwise (*m*, *s*) = rsqrt(*P*) and
  *p* = sat16(rnd(conj(rho16) *m*, *s*)).
* For each antenna *a*, with a reference:
  *t*\ [*k*] = sat16(rnd(conj(*p*) *cref*\ [*a*][*k*], 11)) and
  *e*\ [*n*] = *y*\ [*a*][*n*] - rnd(conj(*p*) *pr*\ [*a*][*n*], 15). Without
  one, *t* = 0 and *e* = *y*\ [*a*].
* *z*\ [*k*] = sat16(rnd(sum over *n* in *H* of conj(*B*\ [*n*][*k*])
  *e*\ [*n*], 15)); forward substitution
  *u*\ [*j*] = sat16(rnd(sat16(rnd((*z*\ [*j*] << 14) - sum over *k* < *j* of
  *L*\ [*j*][*k*] *u*\ [*k*], 14)) *r*\ [*j*], 12)); back substitution
  *d*\ [*j*] alike from *u* with conj(*L*\ [*k*][*j*]) for *k* > *j*, *j* from
  7 down to 0; *c*\ [*j*] = sat16(*t*\ [*j*] + *d*\ [*j*]) and
  *cq*\ [*a*][*j*] = sat12(rnd(*c*\ [*j*], 4)).

So the fit solves (*G* + *G'* / 2 + ``EPS``) *d* = *z* for the correction of
the reference that the hop's residual asks for, and *c* is the reference plus
that correction, in the hop's own phase. The bins measured before hold the
directions that the hop's eight bins barely see, where the Gram matrix alone
has a condition near 1e11. ``EPS`` now only keeps the correction small in the
directions that no measured bin sees, which on a user's first hop are most of
them. A user without a reference fits as (*G* + ``EPS``) *c* = *z*.

The conjugate turns the prediction onto the hop: a hop that sees the channel
turned by 90 degrees has rho = j \|pr\|^2 and *p* = -j.

Junction: a hop on an index that the user has not measured is turned onto
a measured neighbour across their common edge, the one below (*h* - 1) if
it is in the mask and the one above (*h* + 1) otherwise. The edge bin *b*
is 8 *h* - 1 below and 8 *h* + 8 above. Along the hop's bins towards that
edge, *s*\ [*a*][*m*] = *y*\ [*a*][8 *h* + 7 - *m*] for the neighbour below and
*y*\ [*a*][8 *h* + *m*] for the one above, *m* = 0 to 7, so *s*\ [*a*][8]
would be the sample at *b*.

* For *i* <= *l* in 0 to 2, sums over antennas and *m* = 3 to 7:
  *GS*\ [*i*][*l*] = sum of conj(*s*\ [*a*][*m* - 1 - *i*])
  *s*\ [*a*][*m* - 1 - *l*] and *VS*\ [*i*] = sum of
  conj(*s*\ [*a*][*m* - 1 - *i*]) *s*\ [*a*][*m*].
* *sJ* = max(0, msb(*t*) - 14), with *t* the largest magnitude among the
  parts of all *GS* and *VS* (at least 1). *GJ*\ [*i*][*l*] =
  asr(*GS*\ [*i*][*l*], *sJ*), the lower half by conjugation, and
  *vJ*\ [*i*] = asr(*VS*\ [*i*], *sJ* + 2). The target is two bits lower
  because the taps of three paths reach 3.
* The taps *w* solve *GJ* *w* = *vJ* by the fit's Cholesky (floor 2^21) and
  substitution on the 3 x 3 matrix.
* Per antenna, *jp* = sat16(rnd(sum over *i* of *w*\ [*i*]
  *s*\ [*a*][7 - *i*], 12)) and *u* = sat12(rnd(sum over *k* of
  *B*\ [*b*][*k*] *cref*\ [*a*][*k*], 11)), the reference at *b*.
* rho = sum over antennas of conj(*u*) *jp*.

Three taps predict up to three paths exactly. The taps act on the hop's own
samples, which are exact to their rounding, and the reference's error enters
once, at *b*. A first round in hop order 0 to 3 then takes the phase of its
first hop throughout. A hop with no measured neighbour keeps its own phase
(*p* = (32767, 0)), as does a user's first hop. The floor on *P* makes a hop
with no usable prediction keep its own phase too, for example an all-zero
hop.

Join: a hop on a new index *h* whose neighbours *h* - 1 and *h* + 1 are both
measured is turned onto the one below, as above. The measured indices from
*h* + 1 up to the first index not in the mask form the run above, and they
still carry the phase of the first hop among them. The join turns that run
onto the hop before the stitch:

* A second junction, against the neighbour above (edge bin 8 *h* + 8), gives
  its own rho, and *ta* is the phase that the fit's rule above makes of it,
  as *p* is made of the first.
* *wa* = sat16(rnd(conj(*ta*) *p*, 15)), taken per part. *ta* turns the hop
  onto the run, so conj(*ta*) turns the run onto the hop, and *p* the hop
  onto the neighbour below.
* Every basis entry of a bin of the run becomes sat16(rnd(*wa*
  *B*\ [*n*][*k*], 15)).
* Every stored covariance entry (*i*, *j*) with *i* in a measured index
  below the run and *j* in the run becomes sat16(rnd(conj(*wa*)
  *R*\ [*i*][*j*], 15)).

The covariance step is *R'* = *D* *R* *D*\ :sup:`H` with *D* = *wa* on the
run's bins and 1 elsewhere, and \|\ *wa*\ \|^2 taken as 1. The blocks
within the run therefore keep their entries, the hop's own blocks are
written afresh by the covariance phase, and the blocks of unmeasured indices
hold zeros, so no other entry changes. The turned basis and covariance stand for the old ones in the rest of the hop:
the stitch, the covariance update, the subspace iteration and the reference
transform. The reference *B* *cref* at the run's bins therefore turns by *wa*
too, through *M'*.

For example, in hop order 0, 2, 1, 3 index 2 is first measured with no
measured neighbour and keeps its own phase. The hop on index 1 joins it to
index 0 (the run is index 2 alone), and the hop on index 3 is then joined to
index 2 by the junction. A join needs an index that is still new between two
measured ones, so it happens at most once per user between restarts, in the
first round, and never on an all-zero hop.

Align: *c'*\ [*a*][*k*] = sat12(rnd(*p* *cq*\ [*a*][*k*], 15)), for the
expansion only. The fit leaves *cq* of antenna *a* in estimates row 4 *a* + 3,
packed as a record row's samples, and the align reads it there before the
stitch writes that antenna's record rows. The reference rows keep the old
reference, and the reference transform below makes the new one from the
record.

Stitch, the record:

* *x*\ [*a*][*n*] = sat12(rnd(*p* *y*\ [*a*][*n*], 15)) for *n* in *H*;
* *x*\ [*a*][*n*] = sat12(rnd(sum over *k* of *B*\ [*n*][*k*]
  *v*\ [*a*][*k*], 11)) for the other 24 bins, with *v* = *cref* at the
  bins of *H'* when *h* is not in the user's mask and its valid bit is set,
  and *v* = *c'* everywhere else.

Because the measured bins enter the record, the covariance sees energy outside
the span of *B*, and the basis can leave its starting span.

A hop on a new index fits eight bins that barely see the indices measured
before, so its *c'* expands them far from the channel, while the covariance
blocks that pair the hop's index with them are first written from this
record. The reference holds what the user measured there, so those blocks
start from it instead. *B* is the basis after the join's turn, so *B* *cref*
turns with the join. The align engine reads the two reference rows that
hold *cref* of an antenna (rows 160 + 3 (*a* >> 1) + (*a* & 1) and the one
after) while the previous antenna's rows run. On a hop index that the user
has measured, the record is expanded from *c'* alone.

Covariance: a hop updates the blocks (*I*, *J*) of the stored triangle with
*I* = *h* and *J* in the mask with *h* added, or *J* = *h* and *I* in it, four
blocks at most. They are new if *h* was not in the mask, so that every block
is first written when the later of its two hop indices is first measured. The
other blocks keep their entries. The record's expanded bins therefore enter
the covariance only against measured bins, never against each other, and the
basis learns the part of the channel outside its span from every block of
the covariance rather than from the eight measured bins alone.

* *PS*\ [*n*] = sum over *a* of \|\ *x*\ [*a*][*n*]\ \|^2 and *MS* = max of
  *PS*\ [*n*] over the bins of the mask with *h* added.
* The exponent: on a user's first hop, *E* is the largest value in 0 to 15
  with rnd(*MS*, 13 - *E*) <= 16383, or 0 if none does. Afterwards we test
  a candidate *E* against the peak of the new *S*, against the peak that
  the update would give and against the kept entries, all taken before any
  saturation. With *Su*\ (*E*) = rnd(*MS*, 13 - *E*), mu = 32768 - lambda
  and the kept peak *Kp*\ (*E*) = rnd(*MR*, *E_old* - *E*), bound(*E*) is
  max(*Kp*\ (*E*), *Su*\ (*E*)) for new blocks and
  max(*Kp*\ (*E*), rnd(decay(*MR*, *E* - *E_old*) + ((mu *Su*\ (*E*)) << 1),
  16)) otherwise. *E* fits under a limit if *Su*\ (*E*) <= 32767 and
  bound(*E*) <= limit. *E* rises by one if *E_old* < 15 and *E_old* + 1 fits
  under 16383, and stays if *E_old* fits under 32766. Otherwise it falls to
  the largest value below *E_old* that fits under 32766, or to 0 if none
  does. *MR* is the largest real diagonal entry of the stored covariance.
* decay(*v*, *d*) = ((lambda >> max(0, -1 - *d*)) *v*) << max(0, 1 + *d*).
  For a fall of two or more, lambda itself is shifted down, so the update
  never shifts its product to the right.
* In the updated blocks, *S* = sat16(rnd(sum over *a* of
  *x*\ [*a*][*i*] conj(*x*\ [*a*][*j*]), 13 - *E*)). A new block takes
  *R* = *S*, and an old one *R* = sat16(rnd(decay(*R_old*, *dE*) +
  ((mu *S*) << 1), 16)), with *dE* the exponent's change.
* In the other blocks *R* = sat16(rnd(*R_old*, -*dE*)), and a first hop
  writes them with 0.

After a weak first hop (*E* = 15, a channel of amplitude 3) a hop at normal
level takes *E* down by eleven in one step, to 4 for a channel of amplitude
450, so its *S* is exact from the start. With a single step a hop, tested against a
saturated *S*, the exponent of that user stayed at 15 and *S* stayed saturated
over the next 119 hops at lambda = 0x7800. The covariance engine tests one
candidate below *E_old* every five cycles on its own multiplier, so a fall
from 15 to 0 takes 75 cycles.

Subspace iteration: *Rp* is *R* with ``min(DELTA << E, 32767)`` added to each
diagonal real part (saturating), and *W*\ [*i*][*k*] =
sat16(rnd(sum over *j* of *Rp*\ [*i*][*j*] *B*\ [*j*][*k*], 20)). It runs
from a user's first hop. The blocks between bins not yet measured hold 0,
so there the load alone carries the basis. The fit and the covariance take
longer as the mask fills (section "Schedule of one hop").

Gram-Schmidt, modified, columns 0 to 7 in order. Column *k* of *W* arrives
shifted left by max(0, 11 - msb(*t*)) places, with *t* the largest
magnitude among its I and Q parts (no shift for a zero column), so that its
largest part is 2^11 or more. A weak column then keeps the precision of a
strong one. *N0* is the norm of the shifted column. The engine finds the largest part while *W*
arrives, and the column's norm pass does the shift.

* For each earlier column *j*: *pj* = sat16(rnd(sum over *n* of
  conj(*q_j*\ [*n*]) *v*\ [*n*], 15)) and *v*\ [*n*] = sat16(rnd((*v*\ [*n*]
  << 15) - *pj* *q_j*\ [*n*], 15)).
* The column is judged before its last projection. With *N'* the norm of *v*
  projected off *q*\ :sub:`0` to *q*\ :sub:`k-2` and *p* its coefficient on
  *q*\ :sub:`k-1` (*N'* = *N0* and *p* = 0 for column 0), it is regular if
  *N'* - \|\ *p*\ \|^2 >= 2^14 + asr(*N0*, 10). A regular column takes its
  last projection, *N* = sum over *n* of \|\ *v*\ [*n*]\ \|^2,
  (*m*, *s*) = rsqrt(*N*) and *q*\ [*n*] = sat16(rnd(*v*\ [*n*] *m*, *s*)).
* Otherwise it is replaced, and the event is counted. Two candidates are
  kept, each a DFT column projected off *q*\ :sub:`0` to *q*\ :sub:`k-2` in
  the same way. The primary is drawn from the lowest DFT column that is at
  least *k* and above every earlier primary, and one drawn below *k* is
  discarded when column *k* comes up. The backup is drawn downwards from DFT
  column 31. A pass starts with the primary F[:,0] and the backup F[:,31].
  After each projection a primary under 3 x 2^27 or a backup under 3 x 2^28
  is dropped, and its pool draws again. With *NP* the primary's norm and *pP*
  its coefficient on *q*\ :sub:`k-1`, the primary is taken if
  *NP* - \|\ *pP*\ \|^2 >= 2^26, and the backup otherwise. The one taken is
  projected off *q*\ :sub:`k-1` and normalized with its own norm as above,
  and its pool draws again.

Reference transform: the new reference holds, in the new basis *Bnew*, the
record at the hop's bins and the old reference at the bins measured before.

* *M'*\ [*k*][*l*] = sat16(rnd(sum over *n* in *H'* of
  conj(*Bnew*\ [*n*][*k*]) *B*\ [*n*][*l*], 15)). The sum leaves out the
  hop's own bins and the bins not measured.
* *T*\ [*a*][*k*] = ((sum over *l* of *M'*\ [*k*][*l*] *cref*\ [*a*][*l*])
  << 4) + sum over *n* in *H* of conj(*Bnew*\ [*n*][*k*]) *x*\ [*a*][*n*],
  with the first term 0 for a user without a reference.
* If the mask with *h* added holds all four hop indices,
  *cref*\ [*a*][*k*] = sat12(rnd(*T*\ [*a*][*k*], 19)).
* Otherwise the reference is solved: *z*\ [*k*] = sat16(rnd(*T*\ [*a*][*k*],
  15)), and *A* is the Gram matrix of *Bnew* over *H* and *H'* (as *G* of the
  fit) with 16 added to each diagonal real part (saturated). Cholesky of
  *A* and the substitution of the fit give *c*, and *cref*\ [*a*][*k*] =
  sat12(rnd(*c*\ [*k*], 4)).

With all four indices measured *Bnew* is orthonormal over the measured bins,
and *T* is the least-squares fit. Before that it is not, so the first round
solves, and the load of 16 (about 0.001) keeps the reference small in the
directions that the measured bins do not see. Because the reference holds
what the user measured, and not the fit's coefficients, the fit's compromise
between hop indices does not enter it, and it keeps the phase of the records.
The old basis stays in the basis memory until this step has read it, and the
new basis is written there row by row after each row of the old one has been
read.

All-zero hop: a hop whose every sample is (0, 0) measures nothing. It is
fitted, aligned and stitched as above, and its record is sent. The user's
state then stays as it was: no covariance, subspace iteration, Gram-Schmidt
or reference transform runs, and the mask and the valid bit do not change.
A restart with such a hop still clears the user, whose next hop is then its
first.

Static channels
~~~~~~~~~~~~~~~

On a static channel the hops should stitch. We set the bound at the fifth
record of a user: from there on, the angle of each hop's *p* must stay within
0.05 rad of 0, and the 24 expanded bins of each record must come within
-20 dB of the channel (the energy of their difference after the best common
phase, over the channel's energy). The bound holds at the static cases'
setting of ``LAMBDA`` 0x7800, ``EPS`` 0x0100 and ``DELTA`` 0x0040, and is
not promised at others. When every hop carries a common phase of
its own, a record is judged on its coherence instead: the angle of its
measured bins less that of its expanded bins, both against the channel as
turned for the hop, must stay within 0.05 rad.

Four parts of the arithmetic above serve it. The fit corrects the turned
reference with the hop's residual and gives the bins measured before half the
weight of the hop's own, so it does not pull the coefficients toward zero in
the directions that eight bins barely see. The junction turns a hop on a new
index onto its measured neighbour, and the join turns a measured run above
it onto the hop as well, so the first round's indices share one phase in any
hop order. The record of such a hop expands the indices measured before from
the reference, so the covariance blocks between them and the new index start
from what the user measured. The reference holds the records' measured bins, solved onto the
basis in the first round, so it carries no fit's compromise between indices.
The subspace iteration follows the covariance from the first hop, and the
covariance takes the expanded bins only against measured ones, so the basis
learns the channel's part outside the start span.

The static cases send twelve hops of one user, hop indices 0 to 3 in turn
unless stated, with ``LAMBDA`` 0x7800, ``EPS`` 0x0100 and ``DELTA`` 0x0040.
In the model, from the fifth record on, they give the figures below, and
every case meets the bound. The model tests of the static cases print them
record by record (``python3 -m pytest -q -s tests/model -k static``).

.. list-table::
   :header-rows: 1

   * - Case
     - Largest angle
     - Expanded bins
   * - ``static_flat``, one value an antenna
     - 0.002 rad
     - -45.3 to -42.9 dB
   * - ``static_multipath``, paths at 0, 2.3 and 5.1 bins
     - 0.005 rad
     - -43.6 to -41.8 dB
   * - ``static_early_path``, one path at -0.5 bins
     - 0.002 rad
     - -43.5 to -41.8 dB
   * - ``static_turned``, the flat channel with every hop turned
     - 0.001 rad (coherence)
     - -44.4 to -41.8 dB
   * - ``static_turned_order``, the three paths with every hop turned, hop
       indices 0, 2, 1, 3
     - 0.003 rad (coherence)
     - -43.1 to -39.8 dB
   * - ``static_four_paths``, paths at 0, 1.7, 3.9 and 6.2 bins
     - 0.005 rad
     - -42.7 to -40.8 dB
   * - ``static_four_paths_order``, the four paths, hop indices 0, 2, 1, 3
     - 0.006 rad
     - -42.7 to -41.3 dB

Four other draws of each of the first four channels give at worst 0.002 rad
and -42.0 dB on the flat channel, 0.003 rad and -37.8 dB on three paths,
0.004 rad and -41.1 dB on the early path, and 0.004 rad and -40.8 dB on the
turned flat channel. Ten other draws of the four paths, in both hop orders,
turned and not, give at worst 0.020 rad and -36.2 dB (run record "Expansion
from the reference").

``static_turned_order`` needs the join. Its third hop, on index 1, joins
index 2 to index 0, as does that of ``static_four_paths_order``. Without the
join, the junction would turn index 1 onto index 0 and index 3 onto index 2,
the two pairs would keep the step between the phases of their first hops,
and no later hop would measure across it. The model then gives 0.53 rad and
-8.9 dB from the fifth record on ``static_turned_order``.

Schedule of one hop
-------------------

The sequencer runs the phases of a hop in order, and each phase engine drives
the shared lanes, the reciprocal square root and the memory ports while it
runs. Every engine reads the basis from the basis memory: a row holds four
columns of one bin, so at four lanes one row a cycle keeps the lanes busy.
The covariance phase is bound by the estimates memory port and by the lanes.

.. list-table::
   :header-rows: 1

   * - Phase
     - Memory ports
     - Cycles, 4 lanes
     - Cycles, 8 lanes
   * - start basis (users without valid state)
     - basis write
     - 64
     - 64
   * - fit: Gram matrices, Cholesky, prediction and rho, phase, residual,
       substitution
     - basis read, hop read, reference read and write
     - 6,375 (3,361)
     - 3,663 (1,897)
   * - align and stitch
     - basis read, hop read, reference read, estimates write
     - 3,349
     - 3,221
   * - covariance
     - estimates read (egress first), covariance read and write
     - 4,453 (1,024)
     - 2,550 (1,008)
   * - subspace iteration
     - covariance read, basis read
     - 2,058
     - 1,035
   * - Gram-Schmidt
     - none (column registers)
     - 5,858
     - 4,198
   * - reference transform
     - basis read and write, reference read and write, estimates read
     - 2,440 (1,096)
     - 1,225 (585)
   * - hop interval
     -
     - 24,535
     - 15,894
   * - budget (12,288 x 8 / ``LANES``)
     -
     - 24,576
     - 12,288

Each figure is the longest that the phase can take, and the hop interval is
their sum for a user with valid state, with two cycles of the sequencer's
own steps. A user's first hop takes the start basis and the figures in
brackets instead, and stays shorter. The sum holds while the next hop waits
in its buffer and the spine takes each record before the next stitch starts,
which it does unless the output stream is held back. Three phases depend on
the data. The fit's second Gram matrix grows with the earlier bins, and on a
measured hop index it runs a first pass over the antennas for the
prediction: 6,375 cycles at four lanes on a measured index with the other
three measured. On a new index the junction takes its place, 6,585 cycles
at most, and a join adds the second junction, 7,763 at most (unit
testbench). The covariance phase
computes only the blocks that the hop updates, four at most, and gives one
cycle to each of the record's 256 egress reads. Its exponent search (at most
82 cycles) runs beside the passes without delaying them. The Gram-Schmidt pass depends on its
candidates. The fit, covariance and subspace figures come from their unit
testbenches, the align and stitch figure from the slice testbench.

The fit leaves *cq* in the estimates memory, so the sequencer starts it only
once the previous record has been read out, and the reference transform,
which writes the targets of a first-round hop into the record's other rows,
waits for the same. On a tracked hop the record leaves during the covariance
phase, so neither wait costs a cycle, and the sequencer's own steps are the
cycle that takes the hop from its queue and the one that writes the user
state. A hop whose user has not measured all four hop indices afterwards
runs the fit engine once more, as the reference solve, after the reference
transform. An all-zero hop ends after its stitch: its record leaves, and the
user's state is not written, so a restart on it still leaves the state
cleared. The next hop's fit then waits for that record.

The reference solve takes at most 2,746 cycles at four lanes and 1,738 at
eight. For the join the fit engine runs the second junction after the
first, reading five more sums over the hop and reusing four of the first
junction's, about 1,180 cycles more than the junction alone. The align
engine then turns at most 32 basis rows and 32 covariance rows by *w* before
the stitch, one row a cycle, at most 63 cycles more at four lanes. A join
happens at most once per user between restarts, on a hop of its first
round. First-round hops are therefore longer than the table's sum: with
the join and the reference solve the phases' longest figures add up to
28,604 cycles at four lanes, 16% over the budget, which the interface
allows for them ("Ingest stream").

Every column draws a new primary, and a candidate that falls under its floor
is drawn again from its pool. A new candidate must be projected off every
complete column but the newest before the newest column's last entry is
written, so in the last column it costs a copy pass of 13 cycles and six
projections of 23 (17 and 31 at four lanes). A replaced column adds only 3
cycles to its gap. A backup falls once it has lost a quarter of its energy,
and the 32 DFT columns together lose only six columns' energy to six
orthonormal columns, so at most 23 backups fall in one pass. That is also as
far as the backup pool reaches before it meets the primary's. The longest
pass drops all 23 in the last column. We ran it on the Gram-Schmidt unit
testbench with a *W* whose first six columns are orthogonal sums of F[:,9] to
F[:,31] with weights of equal size. Each backup then loses 1/23 of its energy
at each projection, so it passes five and falls at the sixth. The pass took
4,198 cycles at eight lanes with column 7 zero, and 5,858 at four with
columns 6 and 7 zero (the case ``unit_gram_schmidt_drops``). A pass of the
slice testbench's tracking case drops at most one candidate.

On the slice testbench's tracking case (18 hops, six rounds of one user a
slice) the hops take 19,450 cycles on average at four lanes and 21,859 at
most, and 12,703 and 14,441 at eight. On the sustained workload of the
top-level testbench (two users a slice, each with hop indices 0 to 3 three
times), a user's hops from the fifth on, which are on measured indices with
all four measured, take 20,018 cycles on average at four lanes, 19,951 to
20,086 by slice (run 138). The longest spacing of two record starts there is
21,025 cycles, which includes any wait in the egress merge. At eight lanes the longest hop that the schedule allows is 27% over
its budget, so the slice is built with ``LANES`` = 4, which also keeps its size
near what one level's sign-off can hold on our machine. There the longest tracked hop
keeps 41 cycles of its budget. A hop buffer is released when the stitch has read the
hop's samples for the last time, before the covariance phase starts, so a
slice always holds its next hop.

Gram-Schmidt loop
~~~~~~~~~~~~~~~~~

All eight columns of *W* enter the Gram-Schmidt column registers from the
subspace engine, and the whole pass runs in those registers. When a column is
normalized, every later column is projected off it in the background, so only
the dependent tail lies between the last entry of one column and the first
entry of the next. Its own squarers form the norm of the updated entries, and
two multipliers of its own do the scale, so the lanes are free for the
background projections.

The arrival shift costs no cycle of the pass. While *W* arrives, the engine
reads each word's four entries back through its bin port, one a cycle, and
keeps for each column the leading one of its largest part, at most 11, in
four bits. A word waits in a queue of one behind the word being read, which
the subspace engine's rate of one or two words every 32 cycles never fills.
The column's norm pass then puts 2^\ *s* on the lanes in place of the
projection coefficient, takes the product without rounding and writes the
column back. A pass starts a cycle after the last word at the earliest, and
by then the entries that the first norm passes need are read.

The stages at four lanes, counted from the write of
the last entry of *q*\ :sub:`k-1`, are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0 to 7
     - last dot-product batch with *q*\ :sub:`k-1` through the lanes and the tree
   * - 7 to 19
     - eight update batches of *v*\ :sub:`k`, the last entry rounded
   * - 20 to 22
     - squared, norm complete, reciprocal square root started
   * - 34
     - reciprocal square root result
   * - 35 to 37
     - product, shift and round, first entry of *q*\ :sub:`k` written

The gap is 37 cycles at four lanes and 33 at eight for a regular column,
and 40 and 36 for a replaced one, as the next section shows.

Replacement chosen before the last updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tail has room for the eight update batches of exactly one job, so the
job has to be known before those updates start. We therefore judge a column
from its last coefficient instead of its final norm, and we keep two
replacement candidates projected ahead, so that whichever job is chosen
needs only its last projection in the tail. The candidates live in two more
columns of the column registers, and two job slots of their own project them
off each new column. A background norm pass gives each column's *N0* before
its first projection.

The floors give the guarantee. The primary and the backup are distinct DFT
columns, so for any unit *q*\ :sub:`k-1` orthogonal to the earlier columns
the two coefficients satisfy \|\ *pP*\ \|^2 + \|\ *pB*\ \|^2 <= 2^30. A
primary that is passed over lost more than 3/8 - 1/16 of 2^30 to
*q*\ :sub:`k-1`, so the backup loses less than 11/16 and keeps more than
3/4 - 11/16 = 1/16 of 2^30. Every replacement is therefore taken with a norm
of at least about 2^26 (a length of 8,192), far above the floor. The pools
cannot meet in practice. In 1,000 random low-rank bases the primary never
went above DFT column 8 and the backup never below 29.

The estimate *N'* - \|\ *p*\ \|^2 differs from the norm *N* after the
update in three ways. With *c* the exact coefficient (the sum of conj(*q*)
*v* over 2^15), *p* is *c* rounded, which moves the norm by up to
1.42 \|\ *p*\ \|. The norm of *q*\ :sub:`k-1` is within 4 x 10^-4 of
2^30, because the reciprocal square root is within 7.3 x 10^-5 and the
rounding of the entries adds up to 2^-12, and this moves the norm by up to
4 x 10^-4 \|\ *p*\ \|^2. The rounding of the 32 updated entries adds up to
8 sqrt(*N*) + 16. Each earlier projection lengthens the column by at most
4.7 (0.71 from its coefficient and 4 from its entries), so \|\ *p*\ \|^2 <=
*N'* <= (sqrt(*N0*) + 29)^2.

After the arrival shift a column that is not zero has *N0* from 2^22 (a
single part of 2^11) to 2^30. A shifted column has every part under 2^12,
and an unshifted one is *Rp* *B* / 2^20, whose length is at most the largest
eigenvalue of *Rp* over 32, since the columns of *B* are 2^15 long. For a
positive semidefinite *Rp* that eigenvalue is at most the trace, 32 x 32767,
so the length stays under about 32,780. Up to 2^30 the floor covers the
three errors. A column that just passes still keeps at least about 14,800
(at *N0* = 2^22) and at least 1/1,900 of *N0*. Below an *N0* of about 2^23
the absolute part of the floor carries this, and above it the relative part
alone. A regular column is therefore never accepted with less than about
14,800, or with less than 1/1,900 of its starting energy, which also bounds
the error that large earlier projections carry into it. A zero column has
*N'* = 0 and is always replaced. In the 1,000 random low-rank bases and in
every committed case the difference stays within 0.42 of its bound, and the
smallest accepted column keeps 46,137, and 1/995 of its *N0*.

Above 2^30 the floor does not cover the estimate. A column longer than
32,767 can have a coefficient whose part exceeds 16 bits, which saturates,
and the estimate then exceeds the norm by 2 Re(conj(*p*) (*c* - *p*)), so a
column along *q*\ :sub:`k-1` can pass as regular. In the model a column
equal to column *k* - 1 with a real coefficient is replaced up to a length
of 32,770 and accepted from 32,787 on, and *q*\ :sub:`k` then equals
*q*\ :sub:`k-1`. The earlier projections saturate in the same way. A
positive semidefinite *Rp* stays at the edge of this range, but the
covariance need not be positive semidefinite when its blocks come from
different hops. An entry of *W* is at most about 8,192 in magnitude, so
such an *Rp* can give *N0* up to 2^31. No committed case and no random
low-rank basis comes near (the largest *N0* is 2^29.85), and the design
review lists the weakness (section "Open findings").

The stages at four lanes, counted from the write of the last entry of
*q*\ :sub:`k-1`, are:

.. list-table::
   :header-rows: 1

   * - Step
     - Regular column
     - Replaced column
   * - last dot batches of *v*, the primary and the backup
     - 0, 1, 2
     - 0, 1, 2
   * - \|\ *p*\ \|^2, then the regular test and \|\ *pP*\ \|^2
     - 8, then 9
     - 8, then 9
   * - choice known
     - 10
     - 10
   * - update batches
     - 7 to 14, of *v*
     - 10 to 17, of the chosen candidate into column *k*
   * - last entry rounded
     - 19
     - 22
   * - norm to the reciprocal square root
     - 22
     - 25
   * - reciprocal square root result
     - 34
     - 37
   * - first entry of *q*\ :sub:`k` written
     - 37
     - 40

The updates of *v* start at cycle 7 on the guess that the column is regular.
When it is not, the candidate's batches start over at batch 0 and their
writes land after those of *v*.

A regular column keeps its gap of 37 cycles and a replaced one, whether it
was degenerate from the start or only at its last projection, and whether it
takes the primary or the backup, takes 40. At eight lanes the gaps are 33
and 36. The candidates' dots with *q*\ :sub:`k-1` stream behind its scale
like the column's own, and the scale holds the last entry until all three
are one batch from their end. The column's \|\ *p*\ \|^2 is formed in cycle
8 and the primary's in cycle 9, so one pair of squarers serves both.

Each accepted column costs two candidate projections in the background, each
*W* column a norm pass and each draw a copy pass, so the pass takes 1,256 to
1,499 cycles at four lanes on the unit vectors and 5,858 at most (table
above). The unit grew by 7,120 cells (next section).

In the reference model, with the arrival shift and the relative floor of
section "One hop", this rule keeps every basis of 1,000 random low-rank cases
orthonormal within 0.021 (99% within 0.008), where the previous search
reached 0.81 (99% within 0.37). The relative part of the floor replaces a
column that keeps less than 1/1024 of its energy. The workload, sustained,
tracking and continuation cases replace 66, 127, 39 and 34 columns, and the
static cases of section "Static channels" 23, 16, 17, 23, 17, 12 and 13.

Sizes
-----

The slice is planned at about 121,000 synthesized cells at four lanes, the
figure of the frozen RTL (run 41 of the run table, synthesis at SS and 952
ps). The first estimate was 70,000 cells. It did not count the registers
that the bit-exact solve, the Gram-Schmidt gap and the covariance sweep
need, and these explain most of the difference.

.. list-table::
   :header-rows: 1

   * - Unit (csir_slice)
     - First design, 8 lanes
     - RTL freeze, 4 lanes
   * - Gram-Schmidt engine
     - 30,271
     - 34,480
   * - MAC lanes
     - 35,377
     - 18,717
   * - covariance engine
     - 16,663
     - 16,149
   * - fit engine
     - 19,059
     - 13,236
   * - slice top (edge registers, joining logic)
     - 12,200
     - 11,349
   * - reference transform
     - 9,945
     - 10,704
   * - align engine
     - 8,139
     - 5,601
   * - reciprocal square root
     - 3,679
     - 3,522
   * - operand router
     - 3,122
     - 2,936
   * - subspace engine
     - 3,060
     - 1,709
   * - basis registers
     - 17,896
     - --
   * - other units
     - 3,798
     - 2,759
   * - **total**
     - **163,209**
     - **121,162**

The first design is the synthesis of commit 6bd35d7, whose old basis stood in
registers of its own. The MAC lanes halve with the lane count, and the
Gram-Schmidt engine grew with its eight column registers and two candidate
columns (10 kbit).

With 30,530 registers, scan and the layout's repair buffers, the slice
reaches 155,123 cells after its ECO stage (run 43). At eight lanes the
first design came to 163,209 cells, so the slice takes four lanes, the least
that the specification allows, and its schedule holds the throughput there.
The first design kept the old basis in a 256 x 32-bit register file with four
Gram-Schmidt column registers, came to 133,000 cells at four lanes, and
missed the Gram-Schmidt gap by 258 cycles where the second group of columns
started. Revision 2 keeps the old basis in its memory and gives Gram-Schmidt
all eight columns, and the choice of a replacement ahead of the last updates
added 7,120 cells to the unit (2,048 of its 2,838 new flip-flops hold the
two candidate columns).

Spine column
------------

The west and east slices stand 12 um apart, and the spine column between
them carries every north-south run of the spine. Over a slice only M7 is
free for the top's signals, so a run that starts or ends in the column
needs the column's own vertical tracks on M3, M5 and M7. At the router's
routing derate of 0.25 that is about 500 tracks across the column, and the
router counts about 1,000 tracks across the edge of each half of it (north
and south ends together). The stations and merges also bring the slices'
pins into the column, about 390 per slice.

The records were the largest load on those tracks. A record beat is 192
bits, and it ran south at full width from the south station's ``est_``
registers to egress and in the 200-bit stream from the north merge to
egress, while the north merge's FIFOs spread over the whole north half of
the column. A record is sent at a low duty cycle, though: one 256-beat
record per hop per slice, against a hop interval of about 19,400 cycles at
four lanes on the sustained workload. The table counts the nets across the edge of each half of the
column in the placed top, by the unit that drives them, traced back through
repair buffers (a run that repair splits counts once for each piece that
crosses).

.. list-table::
   :header-rows: 1

   * - Source
     - South half, full-width records
     - South half, record links
     - North half, full-width records
     - North half, record links
   * - stations
     - 515
     - 28
     - 142
     - 43
   * - merges, record stream or links, egress
     - 488
     - 225
     - 295
     - 97
   * - hop bus to the south pair
     - 108
     - 109
     - 219
     - 322
   * - configuration and status
     - 104
     - 96
     - 135
     - 139
   * - slice pins
     - 16
     - 18
     - 48
     - 50
   * - ports, clock tree, resets
     - 46
     - 51
     - 89
     - 108
   * - **total**
     - **1,277**
     - **527**
     - **928**
     - **759**

The north half's count hardly falls, because the hop bus now branches in
the north strip, where repair splits it. What cleared the north half is
where its nets run, which the last paragraph of this section describes.

Each pair now has a merge beside its slices' ``est_`` pins. The FIFO
entries register the pins directly, and the merge sends one beat at a time
as four pieces of 48 bits in four cycles, the top samples first, because
their pins are the southernmost and the link then leaves the merge at its
south end. The link is 57 wires: 48 of data, a valid, the last piece of a
beat, and a 7-bit tag (last beat of the record, hop index, local user and
slice of the pair). Egress gathers the pieces of each link into a 4-beat
FIFO whose pops return credits to the merge. Four pieces keep a link's
beats four cycles apart, but egress offers the beats queued in its FIFO and
two output registers on consecutive cycles. The beat after such a run is
sent on the credit of the run's first pop, so it is offered 2 x
``SPINE_STAGES`` + 4 = 6 cycles after the run's last transfer on the north
link, and 4 cycles after it on the south link. A
link keeps its rate while a beat's credit is back within 4 x 4 = 16 cycles
of the beat's start, and the loop takes 2 x ``SPINE_STAGES`` + 7 = 9 cycles
on the north link.

The merge's 1,600 FIFO flops and its shift register need about 800 um2
with scan and repair, which does not fit beside the 121 um of ``est_`` pins
at our placement density. The floorplan gives each merge the south 171 um of
its pair's column at a density of 0.6, and the station the rest, beside the
``hop_``, ``cfg_`` and ``sts_`` pins. The south pair's hop, configuration
and status runs pass the north merge. Each has one register in the north
strip and one in the channel, both 40 um to the side of the column, and a
buffer of its own on either side of the north slice, the two one above the
other, so the run between them is a straight line on M7 over the slice with
a free track on either side. The registers add a cycle to each of these
runs: a south slice samples a hop's first beat five edges after ingest
accepts it, against three for a north slice.

Clocking
--------

``clk`` (952 ps) enters at the north edge and runs down the spine to a tap
beside each slice's ``clk`` pin and each station. ``clk_reg`` (1904 ps) is
divided in the SoC's clock generator and enters as a port. It rises with every
other rising edge of ``clk``, so the two are timed as synchronous clocks. The
core domain knows which of its edges is also a ``clk_reg`` edge from a toggle
register in the register domain, and moves configuration and events across
only on those edges.

In ``test_mode`` a clock multiplexer behind a wrapper gives the register domain
``clk``, so scan shift runs on one clock at 200 MHz.

The top's port budgets count from the mean clock arrival of its own
registers. The registers behind the ``s_axis_srs_`` inputs therefore hang on
a tap of their own in the north strip, which is brought to that mean, since
the north strip's other registers sit at the far end of the trunk and came
about 25 ps after it.

Slice port budgets
~~~~~~~~~~~~~~~~~~

One slice SDC serves all four instances, so every port group gets the same
budget. Both ends of every slice port are registered: the spine launches
from a station register and captures into one, and the slice does the same
on its side. A path that crosses the edge therefore holds a clock-to-output,
a wire in the spine column and a wire inside the slice, and nothing else.

We split the period as follows (times in ps at SS):

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 952
   * - setup uncertainty
     - 30
   * - half the period for the spine side
     - 476
   * - arrival difference of ``clk`` between the north and the south slice
       pair at the spine taps
     - 48
   * - spine budget (input and output delay on every slice port)
     - 524
   * - left inside the slice, uncertainty taken off
     - 398

The 48 ps come from the spine's trunk. The north and south pairs sit about
290 um apart on it, and at about 0.16 ps per um of M5 trunk with one
buffer stage more for the far pair, their taps differ by up to about 48 ps.
The spine's station registers are clocked from the same trunk, so the spine
side also loses this difference. No hold time is credited to the spine
(minimum delays of 0), so each slice input meets hold inside the slice on
its own. Shift mode runs at 5 ns, and every port there gets 2,000 ps.

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Budget, first
     - Budget, revised
     - Reason
   * - ``hop_*`` (ingest to slice)
     - in
     - 524 / 0
     - 524 / 0
     - registered at both ends; flat timing leaves 214.5 ps of setup and 59.0 ps of hold at FF across the edge
   * - ``hop_release``
     - out
     - 524 / 0
     - 524 / 0
     - registered at both ends; 502.3 ps of setup and 51.8 ps of hold
   * - ``cfg_*``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 524 / 0
     - 524 / 0
     - registered or synchronized in the slice; 114.5 ps of setup and 72.5 ps of hold
   * - ``est_*``, ``sts_*``
     - out
     - 524 / 0
     - 524 / 0
     - registered at both ends; 239.5 ps of setup and 39.7 ps of hold
   * - ``est_credit``
     - in
     - 524 / 0
     - 524 / 0
     - registered at both ends; 266.3 ps of setup and 100.4 ps of hold
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - 524 / 0 (func), 2,000 (shift)
     - 524 / 0 (func), 2,000 (shift)
     - shift at 200 MHz; 79.8 ps of setup in func, 2,143.0 ps in shift, and 121.6 ps of hold

The budgets were revised once, from the first flat timing with extracted
parasitics (both levels after their ECO stage, commit ca4b69c, ``make
check-flat-timing``, in the run record of the top on the built slice). Every
group keeps a margin across the slice edge at every corner and in both
modes, so no budget had to move, and they are now frozen as they stand. The slack figures are the worst over
the four slices, setup at SS and hold at FF, in functional mode.

Power budget
------------

The slice may draw 85 mW and the whole block 350 mW on the sustained
workload: the testbench's workload run (case ``sustained``) at 952 ps, at
the typical corner, as the sign-off's power check computes it from the
routed layout with extracted parasitics. Each memory adds its stated internal power (1.4 mW a
256x128, 0.9 mW a 256x64 and 0.7 mW a 128x64, 18.8 mW a slice) to what its
Liberty view gives. The top's figure counts each slice at the slice's own
figure, so the budget leaves the spine about 10 mW.

The engines run in turn within a hop, so most registers and every memory
hold their values for most of a hop. Clock gates behind the gate wrapper
(an ICG with ``scan_en`` on its test enable) stop their clocks then:

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Open while
   * - each memory
     - one a macro, beside its clock pin
     - the memory is read or written (``ce``, or a register file's read or
       write enable)
   * - MAC lanes
     - one a lane
     - a command is in the lane's pipeline
   * - Gram-Schmidt entries
     - one an entry register
     - the entry is written
   * - fit engine
     - engine, factor, antenna buffers
     - from start until done has cleared, and on the factor's and the
       buffers' writes
   * - align engine
     - engine, front (hop index and *p*)
     - from start until done has cleared and eight cycles after a reset, and
       at start for the front
   * - covariance engine
     - engine, column buffer, hold registers, exponent search
     - from start until the pipelines drain and ten cycles after, and on
       each group's writes
   * - reference update
     - engine
     - from start until seven cycles after the engine is idle
   * - subspace engine, reciprocal square root
     - one each
     - from start until done has cleared, or while a request is in the
       pipeline, and some cycles after a reset
   * - operand router
     - estimates, covariance and hop reads, basis
     - the cycle of a request and the cycle after it

Every enable also opens for the synchronous reset, so that reset still
clears the registers behind it, and a few cycles after it where a pipeline
without reset must settle. Registers that sample a shared bus every cycle,
such as the tree-sum stages and the lanes' result stages, stay on the free
clock. A hold proof for each gated unit shows that no register behind a
gate would change while its gate is shut (``make check-gate-proofs``), so
the gated unit behaves as the ungated one.

Note that the memory model charges its clock pin on every edge, whatever its
enable. Part of the saving from gating a memory clock is therefore what a
real memory's enable gives inside the macro, and the figures state it as
the model's.

Coding rules
------------

A field of a register is never written at a variable index. Write it in a
loop over the field number with a compare on the index, or in a case, so
that every write has a constant range:

.. code-block:: verilog

   for (field = 0; field < 8; field = field + 1) begin
     if (wr_en && (wr_user == field[2:0])) begin
       exponent[4*field +: 4] <= wr_exp;
     end
   end

A part-select at a variable index stays allowed on the right-hand side,
where it is a plain multiplexer. The reason is the mutant flow of sign-off,
which writes the RTL out through Yosys before Verilator runs it. Yosys turns
a variable-index write into a part-select at a negative offset, and
Verilator 5.046 reads such an offset as unsigned, so the written design
loads junk and fails every bench run with no mutant on. The same rule
therefore bars any read that the written Verilog turns into a negative
offset. ``make check-selects`` enforces both halves on ``rtl/`` and on the
written Verilog of each level, and ``make check-negative-select`` keeps
showing the misread on a ten-line module.
