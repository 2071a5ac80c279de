Design review
=============

The plan was reviewed before design work by working concrete cases through it
(ordinary operation, limits and errors, and the budgets), and again by a second
reading of the plan against the requirements. Each row below gives the failing
case, its severity, the fix that is now in the plan or the interface
specification, and the test or run that covers it. Bench runs are named by
their plusargs (``+test=NAME``) in the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The alignment reference of 8 users x 512 coefficients had no storage,
       and in flops it would be larger than the slice.
     - high
     - The reference lives in 96 rows of the user's own covariance memory.
     - ``+test=tracking`` (a phase step joined into it); model test of a known phase step
   * - R2
     - With slice = *u*\ [4:3], hops in user order all go to slice 0 first and
       ingest stalls for about 9,300 cycles while three slices idle.
     - high
     - Slice = *u*\ [1:0], a credit count of free hop buffers per slice in
       ingest, and the arrival pattern stated in the interface.
     - ``+test=workload`` (``FIGURE hop_cycles``)
   * - R3
     - The record was the expansion *B c* alone, so the covariance and the
       basis never left the starting span.
     - high
     - The record carries the aligned measured samples at the hop's 8 bins.
     - ``+test=tracking``; model test of captured energy over hops
   * - R4
     - An internally divided register clock stops during a joint reset, so
       register-domain flops keep random handshake values.
     - high
     - ``clk_reg`` is a port from the SoC's clock generator and runs through
       every reset, and each reset is synchronized on its own clock.
     - ``+test=resets``
   * - R5
     - An internal divider's phase was random after reset, leaving -28 ps on an
       AXI4-Lite input against a master on the other phase.
     - high
     - ``clk_reg`` is a port that rises with a rising edge of ``clk``.
     - top sign-off timing of the ``s_axil_`` ports on ``clk_reg``
   * - R6
     - The DFT start basis makes the hop's Gram matrix singular (condition
       8.8e10), and a weak user rounds *R* to zero and makes the basis zero for
       good.
     - high
     - ``EPS`` and ``DELTA`` are clamped to floors, *W* = (*R* + delta *I*) *B*,
       a first hop writes *R* = *S*, a per-user block exponent, rsqrt(0) is
       defined and a column under a norm floor is replaced.
     - ``+test=extremes`` (zero hop, full-scale hop, ``EPS`` written as 0, weak
       user)
   * - R7
     - The cycle table ignored single-port memory limits (a column of *W* per
       pass over all 256 rows).
     - medium
     - Each stored covariance row is read once per column for both products,
       and the schedule is costed by ports.
     - ``+test=workload``; the schedule in the plan
   * - R8
     - With one working column in memory the Gram-Schmidt gap was about 95
       cycles against 40.
     - medium
     - Working columns and the current *q* in registers, projections run ahead.
     - ``+test=workload`` (``FIGURE gs_gap_cycles``, judged by the sign-off goal;
       40 with replaced columns, see the changes below)
   * - R9
     - A restart bit sampled as a level restarts a user on every hop or is lost.
     - medium
     - A write-1-to-set pending bit per user, taken once by ingest.
     - ``+test=restart``
   * - R10
     - A core reset during a record gave a 357-beat frame with the wrong user.
     - medium
     - Handshake outputs clear on the reset, and the framer completes a cut
       record with zero beats and the status bit.
     - ``+test=resets``
   * - R11
     - About 2,000 memory inputs per slice miss the macros' 50 ps hold at FF by
       15 to 20 ps.
     - medium
     - Memory clock pins are clocked about 20 ps early, paid from their input
       paths' setup margin.
     - slice hold at FF: +3.3 ps in the whole sign-off (run 53), after
       5,897 hold buffers at the clock tree stage and 4,136 in the ECO
       stage (logs of run 49)

Lesser points taken into the plan: egress reads of the estimates memory win
over the covariance phase, the coefficients between fit and expansion stay in
the reference rows, ingest resynchronizes on the next ``tlast`` after a missing
one, the core-domain configuration copies reload after a core reset alone,
``test_mode`` changes only while ``clk`` is stopped, and the 12 um channel rule
holds for the spine column too.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Scaling by rho/\|rho\| turns a hop that the channel turned by 90 degrees
       by another 90, and model and RTL agree on the error.
     - high
     - Scale by conj(rho)/\|rho\|.
     - model test that compares the record with the original channel after a
       known phase step; ``+test=tracking``
   * - S2
     - An all-zero hop makes the reference zero, so rho is zero at every later
       hop and the user stays silent.
     - high
     - *p* = 1 when rho is below a floor, so the next normal hop keeps its own
       phase and becomes the reference.
     - ``+test=extremes`` (zero hop then normal hops); model test
   * - S3
     - After Gram-Schmidt the reference coefficients belong to the old basis,
       so a hop with an unchanged channel is turned by 42 degrees.
     - high
     - The reference is mapped into the new basis with *M* = *Bnew*\ :sup:`H`
       *Bold*; the old basis stays in registers for the hop.
     - model test of an unchanged channel after a basis change;
       ``+test=tracking``
   * - S4
     - An asynchronously gated ``tvalid`` can give a cut record of 255 or 257
       beats at the receiver.
     - high
     - Reset assertion is synchronized too, handshake outputs are registers
       that clear on the synchronized reset, and the framer counts the same
       registered ``tvalid``.
     - ``+test=resets`` (core reset in each cycle of a record transfer)
   * - S5
     - A degenerate column replaced by its starting column is not orthogonal to
       the accepted ones.
     - medium
     - The replacement is projected off the accepted columns and normalized,
       trying further DFT columns until one keeps enough energy.
     - ``+test=tracking`` (a rank-one channel joined into it); model test of orthonormality
   * - S6
     - A restart written while the previous clear is in flight is lost.
     - medium
     - Ingest takes the bit on one ``clk_reg`` edge, and a write on that edge
       leaves it set.
     - ``+test=restart`` (write racing the take)

Changes to the plan
-------------------

These changes were made after the reviews and were checked against the same
cases.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - Covariance stored as 10 blocks of 8x8 (160 rows), reference in 96 rows
     - An aligned 8-wide block keeps every row read useful for one lane per
       column, with no partial-row read-modify-write.
     - every bench run, bit-exact against the model
   * - A hop buffer is released after the stitch, not after the fit
     - The stitch reads the measured samples a second time. The release still
       comes thousands of cycles before the hop ends, so a slice always holds
       its next hop.
     - ``+test=workload`` (``FIGURE hop_cycles``)
   * - Reset assertion synchronized as well as release
     - Second-review case S4.
     - ``+test=resets``
   * - Revision 2: no basis register file, all eight Gram-Schmidt columns
       in registers, ``LANES`` = 4
     - The first design synthesized to 133,000 cells at four lanes (the
       basis register file alone 34,000 at eight), above what one level's
       sign-off holds, and its four column registers left a Gram-Schmidt gap
       of 298 cycles where the second group of columns starts. Every engine
       reads the basis from its memory, one row a cycle at four lanes.
     - slice testbench and every bench run bit-exact against the model;
       gap 37 cycles on regular columns; slice synthesis 114,660 cells
   * - Gram-Schmidt judges a column from its last coefficient and keeps a
       primary and a backup candidate projected ahead in two more columns
     - A column that fell under the norm floor only at its last projection,
       or whose first DFT candidate was rejected, took 67 to 433 cycles:
       the tail has room for the update batches of one job, which must be
       chosen before they start. The floors make one of the two candidates
       keep more than 1/16 of its energy, so every tail holds one update
       pass (plan, "Replacement chosen before the last updates").
     - Gram-Schmidt unit testbench (12 vectors, every gap held to 40: 37
       regular, 40 replaced, the backup taken in four of them); slice
       testbench (every hop held to 40); ``+test=workload``
       (``FIGURE gs_gap_cycles`` 40); model tests of the late degenerate
       column and of 1,000 random low-rank bases; slice synthesis 119,962
       cells

   * - Record links: each slice pair's merge stands beside its ``est_`` pins
       and sends records to egress in four 48-bit pieces a beat; the south
       pair's hop, configuration and status runs get a second register
     - The spine column finding below. A record is sent at a low duty
       cycle, so a quarter of a beat per cycle is enough.
     - every bench run bit-exact, ``FIGURE hop_cycles`` 20,731 as before;
       spine bench (record latency, beat spacing); the top's global route
       and route

   * - Planned slice size corrected to about 121,000 synthesized cells at
       four lanes (plan, "Sizes")
     - The first estimate of 70,000 cells did not count the registers of the
       bit-exact solve, the Gram-Schmidt gap and the covariance sweep. The
       frozen RTL synthesizes to 121,162 cells (run 41).
     - the slice's whole sign-off on the frozen netlist ran within the
       machine's memory at four threads in 65 minutes (run 46)

Power review
------------

Release 1.1 drew 123.7 mW a slice and 502.3 mW at the top on the workload
(runs 60 and 61), with no clock gated beyond the lanes, the Gram-Schmidt
entries and the spine's FIFOs. The power record of that release
(``runs/power.rst``) gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Every memory clock runs on every edge, and the memory model charges
       its clock pin 1.345 pJ an edge whatever its enable is: 53.7 of the
       memories' 53.8 mW of Liberty power in a slice, though 9 of the 16
       memories are idle through the workload.
     - high
     - Each memory is clocked through a gate of its own, open in the cycles
       that read or write it (plan, "Power budget").
     - every bench run; run 66 (75.3 mW with these gates alone)
   * - The fit, align, covariance, reference update, subspace, reciprocal
       square root and router registers (about 15,000 flops) take every
       edge, at about 1.26 uW a flop, while their engines are idle for most
       of a hop.
     - medium
     - Gates by register group, opened from the engines' start, busy and
       done and around reset.
     - ``make check-gate-proofs`` (seven proofs, 30 cases); every bench run
   * - The MAC lanes' product shift is driven by no engine (all six drive
       zero), yet each lane keeps its two stage registers and a 40-bit
       shifter.
     - low
     - The shift is removed from the lanes, the engines, the router and the
       slice.
     - ``make check-lane-shift`` and ``make equiv-rtl`` (the lane and each
       engine equal to release 1.1)
   * - Each Gram-Schmidt entry gate drives a clock net of about 150 um.
     - low
     - kept: the 320 gates and their buffers cost 0.45 mW and save about
       12.9 mW, since an entry is written in under 0.1% of the cycles.
     - ``runs/power.rst``

Static-channel review
---------------------

A static channel did not stitch: the alignment turned a flat channel by
-0.20 to -0.37 rad a hop and a three-path one by -0.12 to -0.43 rad, and the
expanded bins stayed -4.4 to -0.3 dB from the channel (run 76). The fit now
corrects the turned reference with the hop's residual, a hop on a new index
is turned onto a measured neighbour by the junction and the join, its
record expands the indices measured before from the reference, the
covariance takes expanded bins only against measured ones, the subspace
iteration follows the covariance from the first hop, the reference keeps the
records' measured bins, and an all-zero hop leaves the user's state as it
was (plan, "One hop"). The changed plan was reviewed again by working cases
through the reference model. Unless a row names other settings, the cases
use ``LAMBDA`` 0x7800, ``EPS`` 0x0100, ``DELTA`` 0x0040 and hop indices 0 to
3 in turn. The figures below are the model's, from run 137 where no other
run is named. On the seven static cases the testbench's records of the RTL
match the model's (run 138).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The two static cases, a flat channel and three paths at 0, 2.3 and
       5.1 bins.
     - high
     - fixed: from the fifth record the angle of *p* stays within 0.002 and
       0.005 rad, and the expanded bins within -42.9 and -41.8 dB.
     - model tests of the static cases; ``+test=static_flat`` and
       ``+test=static_multipath`` (``make check-static``)
   * - One path half a bin early, and the flat channel with every hop turned
       by a common phase of its own: from the fifth record 1.22 rad and
       -4.5 dB, and 0.87 rad between a record's measured and expanded bins
       and -5.7 dB.
     - high
     - fixed: the junction turns a hop on a new index onto its measured
       neighbour with a predictor run from the hop's own edge into the
       neighbour, the basis follows the covariance from the first hop, and
       the reference is solved over the measured bins in the first round.
       From the fifth record the committed cases give 0.002 rad and
       -41.8 dB, and 0.001 rad and -41.8 dB, and four more draws of each
       0.004 rad and -41.1 dB, and 0.004 rad and -40.8 dB.
     - model tests of the static cases; ``+test=static_early_path`` and
       ``+test=static_turned`` (``make check-static``)
   * - A static single path outside the start span: delays of 8 bins and
       more turn by 2.6 to 3.1 rad with the expanded bins +1 to +2.4 dB from
       the channel, after 64 hops too, and a delay of 5.5 bins reaches
       0.115 rad. The first round's expansion from the start basis is off
       by 1.6 to 3.0 rad, and the phase steps that it leaves between hop
       indices are never measured again, since no hop sees two indices. At
       12.3 bins the tracked basis then loses the path, from 0.99 of its
       energy to 0.05 after about 30 hops (the arithmetic before the change
       kept 0.999 but did not stitch either).
     - high
     - fixed: the basis follows the covariance from the first hop, and the
       junction carries the phase across the first round. The model gives
       0.002 rad at 5.5 bins and 0.009 rad at 12 bins.
     - model test of a path at 12.3 bins
   * - A first round that arrives turned (0, 0.9, -1.3 and 2.0 rad) keeps
       its steps for good: the records stay 0 dB or worse from the channel
       over 64 hops. Random phases on every hop give -6 dB (flat) and -2 dB
       (three paths).
     - high
     - fixed: the junction and the join give the first round one phase in
       any hop order. The model gives 0.005 rad with the first round turned
       and 0.004 rad with every hop turned. With every hop turned
       in the order 0, 2, 1, 3, where index 2 is first measured with no
       measured neighbour and joined to index 0 by the hop on index 1,
       ``static_turned_order`` gives 0.003 rad and -39.8 dB, against
       0.53 rad and -8.9 dB without the join, and the testbench's run of
       the RTL gives the same records (run 138).
     - model test of a turned first round, model test of the join, and
       ``+test=static_turned_order`` (``make check-static``)
   * - Four paths at 0, 1.7, 3.9 and 6.2 bins in hop order 0, 2, 1, 3 miss
       the bound at the fifth record (-16.4 dB), and ten more draws of the
       channel in both orders, turned and not, miss it in 18 of 40 cases
       (-15.1 dB at worst). A hop on a new index expanded the indices
       measured before from its own fit, which barely sees them, and the
       covariance blocks between them and the new index were first written
       from that record: index 0 came -16.4 dB and -10.2 dB from the
       channel in the records of the hops on indices 2 and 1.
     - high
     - fixed: on a new index the record expands the indices measured
       before from the reference (plan, "One hop"). The case gives 0.006 rad
       and -41.3 dB, the ten draws 0.020 rad and -36.2 dB at worst, and the
       flat channel with an all-zero hop on index 1, which missed before
       (-16.3 dB), -40.4 dB.
     - model tests of ``static_four_paths`` and
       ``static_four_paths_order``, ``+test=static_four_paths_order``
       (``make check-static``), the align unit testbench's vectors on new
       indices
   * - A static channel that jumps to another one after 12 hops: three paths
       to three others turn by 2.0 to 3.06 rad over records 45 to 60 in five
       draws, and a flat channel to another reaches 0.14 rad and -22.6 dB.
     - high
     - open; the junction and the join run only on a new hop index, so
       after the first round a step in relative phase or gain between hop
       indices is not measured again. The figures are of the mended
       arithmetic and have not been run again.
     - not covered by a test
   * - The same channel at another level: half or twice the level after the
       first hop gives 0.15 rad and -14 dB or 0.14 rad and -18 dB over
       records 18 to 49, and 0.07 times the level up to 3.1 rad.
     - high
     - open, the same cause
     - not covered by a test
   * - Slow fading between two channels over 400 hops gives 0.20 rad and
       -10 dB, over 100 hops 0.54 rad and -7 dB.
     - medium
     - open, the same cause
     - not covered by a test
   * - A user that never sends all four hop indices never leaves the start
       basis: indices 0 to 2 on paths at 0, 2.3 and 9.1 bins give 0.60 rad
       and -6.0 dB over 48 hops.
     - medium
     - the cause is gone: the subspace iteration follows the covariance
       from the first hop. The case has not been run again.
     - model test of the subspace from the first hop
   * - A kept strong block holds the exponent: after one strong hop, weak
       hops at the other indices are written with 1 to 11 LSB, and *E* rises
       only at a hop of the strong block's own index.
     - medium
     - open
     - model test of a weak user
   * - The covariance can lose positive semi-definiteness when its blocks
       come from different hops: -2.5% of the largest eigenvalue on a static
       channel, -87% in one search case, where an off-diagonal kept entry
       also stood above *MR*, which bounds only the diagonal.
     - medium
     - open; a kept entry that overflows at a rise of *E* saturates.
     - not covered by a test
   * - An all-zero hop in mid-stream takes the records to -7 to -9 dB for
       three hops, and the worst turn over the next 32 records is 0.060 rad
       against 0.024 rad without it.
     - low
     - fixed: an all-zero hop gets its record and leaves the user's state
       as it was, so the hops after it give the records that they give
       without it. After an all-zero first hop the flat channel gives
       0.002 rad and -43.1 dB in the model.
     - model test of an all-zero hop; ``+test=extremes``
   * - The residual was first given 13 bits, but a turned prediction's part
       reaches 2,895, so *e* reaches 4,852.
     - medium
     - fixed: the plan gives 14 bits.
     - fit unit bench (``tests/cases/engine_fit``)
   * - Once earlier bins are loaded, ``EPS`` above about 0x5800 saturates the
       loaded diagonal, and 0x6000 and 0x7FFF give the same records.
     - low
     - none; the load that takes effect is then 32767 - (*G* + *G'* / 2),
       21,783 to 23,780 a column, and the plan says so.
     - not covered by a test
   * - At the reset ``EPS`` (0x0400) the flat static case turns by 0.051 rad
       from the fifth record and the three-path one by 0.047 rad.
     - low
     - none; the bound is met at 0x0100, the static cases' setting.
     - not covered by a test

Open findings
-------------

These faults were found by running the reference model and the RTL, after
the reviews. They are listed because the design does not mend them yet.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Finding
     - Severity
     - State
   * - Gram-Schmidt accepts a column just above its norm floor with an
       overlap of a few percent on the earlier ones: 9 of 1,000 random
       low-rank *W* give an overlap of 0.03 or more, at worst 0.249 (a column
       at 1.03 times its floor).
     - low
     - mended in the model by the arrival shift and the relative floor
       (plan, "One hop"): every basis of the 1,000 is orthonormal within
       0.021, and the model tests of low-rank bases pass.
   * - Gram-Schmidt's norm estimate does not cover a column longer than about
       2^15. Its coefficient on *q*\ :sub:`k-1` then saturates at 16 bits,
       the estimate exceeds the norm by 2 Re(conj(*p*) (*c* - *p*)), and a
       column along *q*\ :sub:`k-1` passes as regular: in the model a column
       equal to column *k* - 1 with a real coefficient is accepted from a
       length of 32,787, and *q*\ :sub:`k` equals *q*\ :sub:`k-1`. A
       positive semidefinite *Rp* keeps every column under about 32,780,
       but the covariance is not always positive semidefinite, and *N0* can
       reach 2^31.
     - low
     - open; the floor covers the estimate's rounding for *N0* from 2^22 to
       2^30 (plan, "Replacement chosen before the last updates"). No
       committed case and no random low-rank basis comes near (the largest
       *N0* is 2^29.85), and no test covers it.
   * - At eight lanes no hop may take more than 15,593 cycles, 27% over the
       budget of 12,288: the longest fit (3,777), a Gram-Schmidt pass that
       drops 23 backup candidates in its last column (4,198) and the other
       phases at their longest (the plan, "Schedule of one hop"). The slice
       testbench's tracking case takes 10,623 cycles a hop on average and
       12,235 at most.
     - low
     - the slice is built at four lanes, where no hop may take more than
       23,827 of 24,576 cycles.
   * - The 12 um spine column cannot carry the top's north-south nets. Over a
       slice only M7 is free for signals, so about 1,300 nets of the
       stations and the egress merge cross the column's edge against about
       1,024 tracks, and global routing of the top overflows by about 44,700
       tracks.
     - high
     - fixed without widening the column: records leave each slice pair on
       a 57-wire link from a merge beside the pair's ``est_`` pins (plan,
       section "Spine column"), the merges and stations keep to their own
       parts of the column, and the south pair's hop, configuration and
       status runs cross the north half over a slice. 527 nets cross the
       south half's edge instead of 1,277, global routing passes and the
       top routes with no violations (run table, runs 21, 28 and 29).
   * - The hop register files' pins stand on every third M4 track along 20 um
       of edge, and the slice's detailed route left about 1,100 violations
       there with room given on every other side.
     - high
     - mended. The cause was the file's view, whose M4 obstruction stops
       0.1 um short of its pin edge beside its own M4 power rails, so the
       router led pins into that gap. The layout reads a copy whose
       obstruction covers the pins, as the memories' views do, and the slice
       routes with no violation (run table, runs 15 and 16).
   * - The exponent rule moves *E* by one a hop and compares a saturated
       value, so after a user's all-zero first hop (*E* = 15) *S* saturates
       for the following hops until *E* has come down.
     - medium
     - mended. The tests use *S* before saturation, and *E* may fall to the
       largest value that fits (plan, section "One hop"). The model test of
       a strong hop after a zero first hop sees *E* fall from 15 to 4 with
       *S* unsaturated, where the old rule kept *E* at 15 and *S* saturated.
       The covariance unit testbench has three vectors that fall by several
       steps, one of them to 0, bit-exact against the model. The engine
       grew from 15,651 to 16,149 cells in slice synthesis.
   * - The slice's memory clock pins hang on the input of the nearest leaf
       buffer (R11), and the wire to a memory's pin edge loads that net: the
       routed slice has leaf buffer inputs at up to 499 ps of slew against the
       0.32 ns limit, and a few data nets from hold buffers over it too.
     - medium
     - mended at the ECO stage. Each memory clock pin gets a buffer of its
       own at the pin, fed from the net that it hung on, ahead of timing
       repair, and the scan enable's tree is repaired on the global routes
       with its case analysis lifted. No leaf input is over the limit in the
       slice's sign-off at RTL freeze (run 46). The 8 repair buffers' pins
       that were still over it there are mended by the ECO stage's slew
       rounds on routed wires: no pin is over the limit in run 53, worst
       0.269 ns at SS (``runs/slice-slew.rst``).
   * - Each Gram-Schmidt entry register has its own clock gate, and its 32
       bits run the height of the bit-sliced column file, so every gated
       clock net is about 100 um long and its leaf buffer reads up to 115 ps
       at FF after global routing.
     - medium
     - open for the nets' length; hold is closed by the ECO stage's
       buffers. The clock-pin slew at TT (65.1 ps against 60 in run 34) is
       mended: a register far down its leaf gets a buffer of its own in the
       ECO stage, and clocks passes in run 46. Gating per bit slice instead
       of per entry would shorten the nets.
   * - The sign-off command's mutant flow writes a field write at a variable
       index (``samples[96*samples_half[3] +: 96] <= hop_rd_data``) as a
       part-select at a negative offset, which its Verilator reads as
       unsigned. The five units with such writes drew no mutant, and the
       slice caught 23 of 30 against 26 (runs 53 and 55).
     - high
     - closed. The five units write their fields at constant ranges, proved
       equal to their RTL before the change (``make equiv-rtl``), and the
       plan's section "Coding rules" with ``make check-selects`` keeps it
       so. Every unit draws mutants again: 27 of 30 (run 59), then 28 of 30
       with the tracking case's wide-rho hops, and the two survivors left
       carry proofs (``make check-survivor-proofs``). The slice's whole
       sign-off passes (run 60, ``runs/slice-mutants.rst``).
