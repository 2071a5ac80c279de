Slice mutants and the planted faults
====================================

The slice's mutant check stood at 23 of 30 against the bar of 26 (control 19
of 20), with five units kept out of the draw because the mutant flow's
Verilog of them failed every hop run with no mutant on. Those five are the
align engine, the fit, the covariance engine, the reference update and the
per-user state, which hold most of the datapath that the bit-exact bench
checks best.

The misread
-----------

The mutant flow reads the RTL into Yosys, runs ``proc``, ``flatten`` and
``wreduce``, writes JSON, plants the mutants and writes Verilog with
``write_verilog -noattr``. A write into a register field at a variable
index, such as

.. code-block:: verilog

   samples[96*samples_half[3] +: 96] <= hop_rd_data;

comes out as a mask and a shifted copy of the data, and the copy is an
indexed part-select at a negative offset:

.. code-block:: verilog

   assign _01_ = - { _00_[7:5], 5'h00 };        // -96 * half, 34 bits
   assign _02_ = $signed(_01_) < 0 ? 96'hff..ff << - _01_ : 96'hff..ff >> _01_;
   assign _03_ = - { _00_[7:5], 5'h00 };
   wire [95:0] _21_ = data;
   assign _04_ = _21_[$signed(_03_) +: 192];

The mask is read right. The part-select is not: Verilator 5.046 takes the
offset as unsigned and cut to the source's index width, and reads bits past
the end of the source from whatever lies behind it. A probe of
``s[$signed(offset) +: 384]`` on a 128-bit ``s`` gave, against Icarus:

======== ================================ ================================
offset   Icarus                           Verilator
======== ================================ ================================
0        ``s`` in bits 0 to 127           ``s`` in bits 0 to 127
-64      ``s`` in bits 64 to 191          ``s`` shifted down by 64, junk
-128     ``s`` in bits 128 to 255         ``s`` in bits 0 to 127
======== ================================ ================================

Only the five kept units have such writes, counted in each unit's written
Verilog: 9 in the align engine, 8 in the fit, 1 in the covariance engine, 5
in the reference update and 2 in the per-user state. The subspace and
Gram-Schmidt engines have signed part-selects too, but at offsets that are
never negative. The RTL as written never reaches Verilator in this form, so
the bench on the RTL is not affected.

``make check-negative-select`` reproduces it on a module of ten lines that
loads one half of a 192-bit register, with a bench that loads both halves::

    written.v:29:  assign _04_ = _21_[$signed(_03_) +: 192];
    RTL in Verilator: PASS
    written Verilog in Icarus: PASS
    written Verilog in Verilator: FAIL
    samples 14f409800000000000000000111122221111222211112222
    samples 14f409800000000000000000555566665555666655556666
    pass negative_select: Verilator misreads the written part-select

The upper half holds zeros and 32 bits of junk (a different value in every
build) where it should hold ``3333_4444``. On ``half_load_constant.v``,
which loads the halves by constant ranges, the written Verilog passes in
Verilator too and the check fails, as it should::

    written Verilog in Verilator: PASS
    FAIL negative_select: Verilator read the written Verilog right (PASS)

The fault lies in the command's own flow (its Yosys passes and its
Verilator run), not in our RTL or bench, so the pending row starts with
``tool:``. The five units stay under ``[[mutants.keep]]``.

The planted faults
------------------

Fifteen deliberate test bugs stand in for the missing mutants, three in
each unit, as ``[[fault]]`` entries that the bench must fail. Each was first
run on a patched copy with ``scripts/run_bench.sh --verilator``. Two of the
first set survived. A restart's clear of the valid bit cannot show, since
the sequencer takes the restart from the hop queue and the hop's last write
sets the bit again, so it was replaced by a wrong index on the largest
diagonal entry. The other, the neighbouring user's block exponent, passed
every run, and so did that largest diagonal entry once it was planted. Both
are read only by a hop that continues a user, and their effect reaches a
record only at the user's third hop. No case sent a user more than two hops
in a row, so nothing in the bench saw the covariance update of a continuing
hop at all.

The ``continuation`` case closes that gap. Each of users 8, 13, 18 and 23
sends hop indices 0 to 3 with no restart. The amplitudes move the block
exponent up by one and down by two to four, one user holds a steady
amplitude at which the old covariance decides its exponent, and one carries
a full-scale path at delay 2 with ``EPS`` written 0. The generator asserts
these properties, and the run takes 4.6 s in Verilator. Both index bugs fail
it and nothing else.

The sign-off's ``faults`` check plants each patch in a copy of the project
and runs the bench there. All 15 were caught, the user-state index bugs by
the continuation run alone, at the third record of a user::

    PASS  faults       15 of 15 items passed, 376 s
    align_round_bit: caught by bench:run/test=workload: BENCH FAIL: 8 errors,
      after: [7037000] ERROR: user 0 record 0 (case record 0) beat 0 differs
    user_state_exponent_index: caught by bench:run/test=continuation: BENCH FAIL:
      6 errors, after: [47051000] ERROR: user 8 record 2 (case record 2) beat 0 differs
    user_state_max_diag_index: caught by bench:run/test=continuation: BENCH FAIL:
      2 errors, after: [49958000] ERROR: user 23 record 2 (case record 14) beat 0 differs

The two survivors at the bound of *W*
-------------------------------------

Two survivors were taken to need *W* at its bound: positive saturation in
the subspace engine (``csir_subspace.v:126``, 16'h7fff becomes 16'h7bff) and
bit 32 of a Gram-Schmidt starting norm stuck at 0
(``csir_gram_schmidt.v:652``). Neither can be reached at that bound. Every
part of *R* + *delta* *I* is at most 32,767, so every entry has a magnitude
of at most 46,341, and every basis column has unit norm, which is 2\
:sup:`15` (the DFT start columns hold 5,793). *W* is the product over 2\
:sup:`20`, so by Cauchy-Schwarz each entry of *W* has a magnitude of at most
the square root of 32 times 46,341 times 32,768 over 2\ :sup:`20`, which is
8,192. No part of *W* comes near 32,767, and a column's norm, the sum of 32
squared magnitudes, is at most 2\ :sup:`31`. Since *R* is a covariance, its
off-diagonal entries are bounded by the diagonal (up to rounding), and the bound is
nearer 5,800 and 2\ :sup:`30`. Over all cases the model gives at most 2,094
for a part of *W* and 2\ :sup:`25.9` for a column's norm, both in the
continuation case's full-scale path (1,565 and 2\ :sup:`24.9` before it, in
the extremes case). A directed run at the bound would therefore not catch
either, and both keep a written reason. The other six survivors keep the
reasons given in "Testbench at both levels", section "The slice's survivors
again", where they carry the numbers of an earlier draw.

Figures
-------

=================================== ======================== ========================
Figure                              before (commit c380c96)  after (commit 3722bad)
=================================== ======================== ========================
mutants caught (all)                23 of 30                 23 of 30
mutants caught (control)            19 of 20                 19 of 20
survivors                           1, 4, 12, 15, 19, 27,    the same
                                    30, 108 (control)
planted faults caught               none planted             15 of 15
bench runs                          9                        10
=================================== ======================== ========================

The figures come from these runs, with the slice's synthesized netlist in
``build/csir_slice``:

.. code-block:: text

   signoff run signoff/csir_slice.toml --only mutants --out build/so_1 -j 4     # 435 s
   signoff run signoff/csir_slice.toml --only mutants --out build/so_2 -j 4     # 385 s
   signoff run signoff/csir_slice.toml --only faults --out build/so_3 -j 4      # 376 s
   signoff run signoff/csir_slice.toml --only bench --out build/so_4 -j 4       # 41 s
   signoff run signoff/csir_top.toml --only lock,design,bench --out build/so_5 -j 4
   signoff run signoff/csir_slice.toml --only lock,design --out build/so_6 -j 4
   signoff run signoff/csir_slice.toml --only coverage --out build/so_7 -j 4    # 48 s
   signoff run signoff/csir_top.toml --only mutants --out build/so_8 -j 4       # 808 s

The first ran before any change here, the others on the changes of this
record. The bench passes at both levels with its ten runs (13 of 13 items
at the slice, 14 of 14 at the top), and the ten runs take 9.8 s together.
The bench figures are unchanged (``bench_hop_cycles`` 21,153, four lanes,
``bench_gs_gap_cycles`` 40), since they come from the workload run.
Coverage of the slice's RTL passes at 98.6% of lines and 97.4% of branches.
The top's mutant check, which keeps the same five units, still passes with
27 of 30 and 18 of 20, the same as before.

The draw is the same in both mutant runs, since it comes from the RTL's own
text. The new run catches no further mutant because the survivors lie
outside the five kept units and none of them depends on a continuing hop.
The score stays under the bar for the reason above, and
``csir_slice:mutants:all`` stays in ``signoff/pending`` as a ``tool:`` row.

Not run
-------

Gate-level simulation, which repeats every bench run on the netlists, was
not run with the tenth run at either level, nor was the top's coverage. The
five units' mutants cannot be run until a Verilator reads the negative
offset right.

Tried again on signoff 1.6d
---------------------------

The ``tool:`` row was tried again with the same signoff (1.6d) and Verilator
(5.046), on the frozen RTL of commit ce4f90b:

.. code-block:: text

   make check-negative-select                                          # 2 s
   signoff run build/retry/csir_slice_nokeep.toml --only mutants \
     --out build/retry/out -j 4                                         # 75 s

``make check-negative-select`` still passes, which means that the fault is
still there: the written part-select ``_21_[$signed(_03_) +: 192]`` gives the
right samples in Icarus and the wrong ones in Verilator. The second run used
a scratch copy of the slice's configuration with the five
``[[mutants.keep]]`` entries and the planted faults taken out. It failed
before any mutant was drawn:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 75 s
           error run: with no mutant on, run test=workload of csir_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL: 8 errors, after:
           [7037000] ERROR: user 0 record 0 (case record 0) beat 0 differs

The Verilog that the flow wrote (``mutants/mutated.v``) holds 309 ``$signed``
offsets. Among them are the field loads of the hop buffer, such as
``_25078_[$signed(_02864_) +: 192]``. The keep entries and the row in
``signoff/pending`` therefore stand as before.

Field writes at constant ranges
-------------------------------

The misread needs a negative offset in the written Verilog, and Yosys writes
one only for a write into a register field at a variable index. So the five
units now write each such field in a loop over the field number with a
compare on the index, with the same enables and register stage (commit
4b572ce). Nothing else in the RTL changed. Negative-offset part-selects in
each unit's written Verilog, with the unit read alone through the mutant
flow's passes (``read_slang``, ``proc``, ``flatten``, ``wreduce``, then
``write_verilog``), and in the slice's:

================================ ====== =====
Unit                             Before After
================================ ====== =====
align engine                     9      0
fit                              8      0
covariance engine                1      0
reference update                 5      0
per-user state                   2      0
slice (``make check-selects``)   25     0
================================ ====== =====

Reads at a variable index stay. Yosys writes them at offsets such as
``$signed({1'h0, rd_user, 2'h0})``, which are never negative, and 67 of them
remain in the slice's written Verilog.

``make equiv-rtl`` proves each of the five units equal to its RTL at commit
7acd7fa. Every unit is synthesized alone with its registers kept by name,
and that netlist is proved against a reference of each RTL, cut by
registers with the fit's nine bounds as for the slice. All ten jobs end in
exit 0 (about 4 minutes on 4 jobs at a time). The fit needed 123 register
groups (about 120 s), and the other four units passed whole in 1 to 3 s.

``make check-selects`` fails on the old RTL and on its own case:

.. code-block:: text

   $ python3 scripts/check_selects.py --rtl tests/cases/selects \
       --design field_write=tests/cases/selects/field_write.v
   field_write: written Verilog holds 1 signed part-selects, 1 at a negative offset
   tests/cases/selects/field_write.v:12: part-select at a variable index (index) on the left-hand side: word[8*index +: 8] <= data;
   field_write: written Verilog holds a part-select at a negative offset (_02_)
   FAIL selects: 2 found

On a copy of ``rtl/`` at commit 7acd7fa it lists the ten source lines and 25
negative offsets of 92 signed part-selects in the slice's written Verilog.

The mutants on the new RTL
--------------------------

With the five ``[[mutants.keep]]`` entries gone, every bench run passes with
no mutant on, and the five units draw mutants like the rest (run 59,
``signoff run signoff/csir_slice.toml --only mutants -j 4``, 598 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 598 s
   all: 90 % (at least 85), 27 of 30 caught (6 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The ``tool:`` row left ``signoff/pending``, and the planted faults stay as a
second measure of the bench on these units. ``make check-negative-select``
still shows the misread on its ten-line module, which is the reason for the
coding rule in the plan's section "Coding rules". Three mutants survive:

=== ======================================================= =========================
No. Change                                                  Answer
=== ======================================================= =========================
17  bit 1 of ``pending_sum - 2'd1`` stuck at 0 in the hop   proved unreachable
    writer                                                  (section below)
23  bit 14 set at input A of the Gram-Schmidt update's      proved unable to change
    compare with 32,767                                     an output
26  bit 4 of ``top_index`` stuck at 0 in the align engine's caught since the tracking
    shift of rho                                            case's wide-rho hops
=== ======================================================= =========================

Proofs for survivors 17 and 23
------------------------------

Since the five datapath units draw mutants again, the slice catches 27 of
30 and two of the three survivors can neither be reached nor change an
output. A written reason stands for them only with a proof, and ``make
check-survivor-proofs`` now runs both. It also runs five cases from
``tests/cases/`` that each make a proof fail, and the target fails unless
every proof passes and every case ends in FAIL. The whole target takes 17 s.

Survivor 23, the upper saturation compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ties bit 14 of the 25-bit operand of ``$signed(value) >
25'sd32767`` (``csir_gram_schmidt.v:117``, inside ``sat16``) to 1 where
``g_update[2].rounded_i`` rounds lane 2's I sum. Since 32,767 has bits 0 to
14 set, the compare holds exactly when the operand is non-negative and one of
bits 15 to 23 is set, so bit 14 cannot change it.

``formal/csir_gram_schmidt_compare.sby`` proves this on the unit's own RTL
rather than on a copy of the expression. Yosys reads ``csir_gram_schmidt``,
finds the compare as the one ``$gt`` in the input cone of
``g_update[2].rounded_i`` with a 25-bit operand, and exposes its result. Every
register is then cut into an input and an output, so the proof covers every
state. ``mutate`` plants the survivor in one copy under a shared control
input, as the mutant flow plants it, and a miter asserts that the compare's
result, every output and every register's next value agree. PDR proves the
miter in 6 s:

.. code-block:: text

   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

The case ``survivor_compare_constant`` moves the constant to 32,766. The
miter then fails with the mutant on and the operand at 0x3fff, where the
compare's result goes from 0 to 1 and lane 2's next ``update_value`` from
0x3fff to 0x7fff. A compare of another width fails before the proof, since
the script requires exactly one such ``$gt`` of 25 bits. That case ends in
ERROR rather than FAIL and is not among the cases.

Survivor 17, the hop writer's pending releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ties bit 1 of ``pending_sum - 2'd1`` to 0 in ``pending <=
pending_sum - 2'd1;`` (``csir_hop_writer.v:161``). It can only lose a release
when ``pending_sum`` is 3, or when the two-bit sum wraps from 4 to 0. We claim
that after reset the true sum of ``pending``, ``discard`` and ``release_en``
is at most 2, so ``pending`` stays at most 1.

``formal/csir_hop_writer_pending.sby`` binds a check to the unchanged
``csir_hop_writer`` and asserts both forms of the claim in every cycle out
of reset: the three-bit sum is at most 2, and bit 1 of ``pending_sum - 1``
is clear wherever the assignment takes effect. The rest of the inputs, and
any later reset, are free. It needs three assumptions:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Assumption
     - Source
     - Without it
   * - the first cycle is in reset
     - both resets are asserted together at power-up (interface, "Clocks and
       resets")
     - ``survivor_pending_no_reset`` fails at step 1
   * - ``hop_end`` is never high in two cycles in a row
     - ``hop_end`` strobes after the last beat of a hop and never with
       ``hop_valid`` (interface, "Slice ports"), and the next hop starts
       with a beat; the slice's edge registers only delay or clear it
     - ``survivor_pending_end_twice`` fails at step 3
   * - ``release_en`` is never high in two cycles in a row
     - the sequencer passes the align engine's ``samples_done`` through,
       proved below
     - ``survivor_pending_release_twice`` fails at step 3

Without the ``hop_end`` assumption PDR finds the expected sequence: a discard
and a release in one cycle leave ``pending`` at 1, a second discard keeps it
there, and a discard with a release in the third cycle gives a sum of 3.

``formal/csir_align_release.sby`` proves the third assumption on
``csir_align``, with all inputs free and only the power-up reset assumed.
Each ``samples_done`` pulse comes four cycles after a cycle in which
``samples_busy`` and ``samples_count`` are both set, and the engine either
clears ``samples_busy`` or restarts with ``samples_count`` clear in the next
cycle. Without the reset (``survivor_release_no_reset``) the delay line
starts with any contents and the proof fails at step 1. Both proofs pass in
under a second:

.. code-block:: text

   csir_hop_writer_pending: DONE (PASS, rc=0)
   csir_align_release: DONE (PASS, rc=0)
   survivor_pending_end_twice: csir_hop_writer.\u_pending_check.next_below_two ... step 3
   survivor_pending_release_twice: csir_hop_writer.\u_pending_check.next_below_two ... step 3
   survivor_pending_no_reset: csir_hop_writer.\u_pending_check.next_below_two ... step 1
   survivor_release_no_reset: csir_align.\u_release_check.done_apart ... step 1

Not proved
~~~~~~~~~~

The ``hop_end`` assumption rests on the interface rule and on the slice's
edge registers, read from the RTL, and is not proved on the slice or the
spine. The slice as a whole is too large for these engines. The compare is
proved on the unit, not on the slice netlist that the mutant flow mutated,
and the mutant was not run again after the proofs.

Survivor 26, the top bit of the rho shift
-----------------------------------------

Survivor 26 holds bit 4 of ``top_index`` at 0 in the align engine
(``csir_align.v:214``, the value after ``top_index = l - 14``). The shift
*s_r* is the msb of max(\|rho.I\|, \|rho.Q\|) less 14, so bit 4 is set only
when that msb is 30 or more. The mutant then shifts rho 16 places too few,
and rho16, *p* and every aligned coefficient of the record come out wrong.
The model gave msb 24 at most over all cases (user 13 of the continuation
case), and 22 in slice 0, where the slice level plants its mutants. No run
came near, so the survivor stood.

We bound rho first. *cref* is held at 12 bits (2,047 at most per part) and
*c* at 16 bits (32,767), so a term's real part is at most 2 x 2,047 x 32,767
and the 512 terms (64 antennas, 8 columns) stay below 2\ :sup:`36`. The
msb is 35 at most, so ``top_index`` fits its 5 bits and the 40-bit sum
never overflows. The fit bounds rho more tightly. With the basis columns
at unit norm, the fit's gain along a singular value sigma of the hop's
eight basis rows is sigma / (sigma\ :sup:`2` + eps), which is at most 1 /
(2 sqrt(eps)). At the ``EPS`` floor (0x0100, eps = 1/64) that is 4, and a
hop row has a norm of at most 2,048 x sqrt(16) = 8,192, so the norm of
*c* at one antenna is at most 32,768. *cref* is the last hop's *c* over 16,
turned by *p* and carried to the new basis, which adds no gain, so its norm
is at most 2,048. By Cauchy-Schwarz \|rho\| is at most 64 x 2,048 x
32,768 = 2\ :sup:`32`, and msb 31 is the most that legal inputs can reach,
up to rounding. msb 30 needs a quarter of that bound, and only a hop whose
samples lie along the weak directions of the fit gets there. At the reset
``EPS`` (0x0400) the gain is 2 and the bound 2\ :sup:`31`.

The tracking case now carries such a hop. Its slice 0 holds ``EPS`` at the
floor, and user 20 (local user 5 of slice 0) sends three full-scale hops at
hop index 0, the same at every antenna, whose signs were found by a hill
climb on the model. The climb starts from the signs of the start basis's
singular vector for bins 0 to 7 whose squared singular value (0.0185) lies
nearest eps. The first hop sets the reference, and the second and third
reach 2\ :sup:`30.29` and 2\ :sup:`30.28` (msb 30, *s_r* 16). The
generator asserts msb 30 or more at both, and that the user lies in slice
0. No sign pattern that the climb tried went past 2\ :sup:`30.94`, and that
only with ``DELTA`` at its maximum, so msb 31 is not in the case. The other
users' records are unchanged.

With the change of survivor 26 made by hand
(``tests/faults/align_shift_top_bit.patch``, now a planted fault), a
patched copy fails the tracking run at user 20's second and third records
and passes the other ten runs. The same copy with the old tracking case
passes all eleven::

    tracking: BENCH FAIL: 2 errors
    [67095000] ERROR: user 20 record 1 (case record 3) beat 0 differs
    [87094000] ERROR: user 20 record 2 (case record 4) beat 0 differs

The RTL passes all eleven runs in Verilator and in the simulator
(``scripts/run_bench.sh``), the tracking run with 11 records checked.

================================== ======================== ========================
Figure                             before (commit b8d6395)  after
================================== ======================== ========================
largest msb of rho, all cases      24                       30
largest msb of rho, slice 0        22                       30
tracking run, records              8                        11
tracking run, Verilator            1.4 s                    3.9 s
eleven runs, Verilator             19.7 s                   20.8 s
survivor 26 with the old case      passes the bench         fails the tracking run
mutants caught (all)               27 of 30                 28 of 30
mutants caught (control)           20 of 20                 20 of 20
================================== ======================== ========================

The sign-off's mutant check on these changes, with the slice's synthesized
netlist in ``build/csir_slice``, catches survivor 26 in the tracking run and
leaves survivors 17 and 23::

   signoff run signoff/csir_slice.toml --only mutants -j 4 --out build/mut/out   # 502 s
   PASS  mutants      2 of 2 items passed, 502 s
   26,all,caught,test=tracking,"rtl/csir_align.v:214: bit 4 of the value after ..."

The ``faults`` check, now with 16 planted faults, and gate-level simulation
were not run on the longer tracking run.

Survivors 4 and 27 of the revised align engine
----------------------------------------------

The align engine now stitches a hop on a new index from the reference rows,
so the mutant check was run again on that RTL (run 176, commit 3005d46),
with the slice netlist synthesized from the same commit in ``build/csir_slice``:

.. code-block:: text

   signoff run signoff/csir_slice.toml --only mutants -j 3 --out build/mut/out -v   # 2,759 s

It gave the same figures and the same survivors as run 115:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2755 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys-abc exited with -6:
           ... abcFanio.c:92: void abc::Abc_ObjAddFanin(...): Assertion ... failed.

Three mutants hung the bench in ``+test=reset_phase`` and count as caught
(18, 24 and 108). The check's own equivalence proof aborted in ABC as in run
115, so no survivor was replaced. The survivors of the draw over all
modules:

=== ================================================================ ==========================
No. Change (``mutants.csv``)                                         Answer
=== ================================================================ ==========================
0   ``csir_gram_schmidt.v:854``: bit 0 of the reset constant of      none yet
    ``preload_on`` inverted
4   ``csir_align.v:751``: bit 0 of a constant inverted in            proved equivalent (below)
    ``{31'd0, d5_index[0]} * LANES + m``
20  ``csir_mem_est.v:25``: ``mem_est_ce`` stuck at 1 at the first    none yet
    estimates memory
22  ``csir_fit.v:2395``: ``rho_sticky_i`` stuck at 1                 caught by ``phase_turns``
                                                                     since (below)
25  ``csir_gram_schmidt.v:117``: bit 14 of the 25-bit operand of     proved equivalent by
    ``$signed(value) > 25'sd32767`` stuck at 1 in lane 2's           ``csir_gram_schmidt_compare``
    ``rounded_i``                                                    (survivor 23 above)
27  ``csir_align.v:751``: ``hop_done`` stuck at 1 in                 proved equivalent (below)
    ``hop_done && (... == field)``
=== ================================================================ ==========================

Survivor 25 is the same change as run 59's survivor 23, and the compare
proof that answers it passes on this RTL. The control draw leaves 93, 103,
105 and 106, and meets its bar.

Both align survivors sit in the write of the hop bins into the record row:

.. code-block:: verilog

   for (m = 0; m < LANES; m = m + 1) begin
     for (field = 0; field < 8; field = field + 1) begin
       if (hop_done && (({31'd0, d5_index[0]} * LANES + m) == field)) begin
         record_row[24*field +: 24] <= hop_ready[24*m +: 24];

Yosys unrolls the loops into one term for each lane *m* and field *f*. At
four lanes the sum 4 ``d5_index[0]`` + *m* is *m* or *m* + 4, so only 8 of
the 32 terms can ever hold. Most of the others stay in the netlist as an
adder and a compare that are always false, and the mutant flow draws from
them. In the
mutated Verilog:

.. code-block:: verilog

   assign _04042_ = 1'h1 ^ _04203_[4];
   assign _09760_ = { _11341_[0], 2'h0 } + _04042_;   // lane 1, d5_index[0]
   assign _09762_ = _09760_ == 2'h2;                   // field 2
   assign _04067_ = _09723_ | _04203_[27];             // hop_done
   assign _09805_ = _04067_ && _09804_;                // _09804_: lane 2's sum == 3'h5

With d for ``d5_index[0]``, mutant 4 turns lane 1's compare with field 2
from 4d + 1 = 2 into 4d = 2, and neither holds for d = 0 or 1. Mutant 27
drops ``hop_done`` from lane 2's term for field 5, whose sum is 2 or 6 and
never 5. Both terms stay 0 in every state and for every input, so no test
can catch either mutant, and no rule of the engine's inputs is needed to
show it.

``formal/csir_align_record_index.sby`` and
``formal/csir_align_record_write.sby`` prove this on the align engine's own
RTL at four lanes, the slice's setting, in the way of the compare proof.
Yosys reads ``csir_align`` with the passes that the mutant flow runs before
it draws (``read_slang``, ``proc``, ``flatten`` and its ``opt_expr``,
``opt_reduce`` and ``wreduce`` steps). The term is then found by structure:
the one mux that takes the lane's first bit of ``hop_ready`` and lies in the
mux chain of the field's bits of ``record_row``, with ``hop_done`` at its
select term, and for survivor 4 the adder with a one-bit constant behind
that term's compare. The script stops if it does not find exactly one.
Every register is cut into an input and an output, ``mutate`` plants the
change under a control input that both copies share, as the mutant flow
plants it, and a miter asserts that every output and every register's next
value agree. PDR proves each miter in about 4 s.

Each proof has two cases that must make it fail. Every counterexample is
found in frame 0, with the mutant on:

================================== ======================================= ========================================
Case                               Change                                  Counterexample
================================== ======================================= ========================================
``survivor_record_index_field_1``  the same mutant in lane 1's term for    a hop row's first pass (``d5_kind`` 3,
                                   field 1                                 ``d5_index`` 0), without lane 1's write
                                                                           into field 1
``survivor_record_index_stride_2`` RTL with the passes two fields apart    a second pass (``d5_index`` 1), which
                                   (``* 2 + m``)                           writes lane 1 into field 2
``survivor_record_write_field_6``  the same mutant in lane 2's term for    an expansion step (``d5_kind`` 2,
                                   field 6                                 ``d5_index`` 13) overwritten by lane 2
``survivor_record_write_stride_3`` RTL with the passes three fields apart  an expansion step (``d5_index`` 11)
                                   (``* 3 + m``)                           overwritten by lane 2 in field 5
================================== ======================================= ========================================

The stride cases show that the proof follows the RTL: once lane 2's sum
can reach field 5, the same structural search finds the term and the miter
fails. ``make check-survivor-proofs`` on commit 67b5f30 ran the seven
proofs and fourteen cases in 172 s:

.. code-block:: text

   csir_gram_schmidt_compare: ... DONE (PASS, rc=0)
   csir_align_record_index: ... DONE (PASS, rc=0)
   csir_align_record_write: ... DONE (PASS, rc=0)
   survivor_record_index_field_1: fails as it should: miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_4278 at
   survivor_record_index_stride_2: fails as it should: miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_4278 at
   survivor_record_write_field_6: fails as it should: miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_4276 at
   survivor_record_write_stride_3: fails as it should: miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_4276 at
   survivor proofs: pass

The other five proofs passed and their ten cases failed as before.

======================================== ======================== ========================
Figure                                   before (run 115)         after (run 176)
======================================== ======================== ========================
mutants caught (all)                     24 of 30                 24 of 30
mutants caught (control)                 16 of 20                 16 of 20
survivors answered by a proof            none listed              4, 25 and 27
survivors without an answer              0, 4, 20, 22, 25, 27     0, 20, 22
======================================== ======================== ========================

Not done
~~~~~~~~

The mutant check still counts 4, 25 and 27 as survivors, because its own
proof aborts before it tries them. Had it decided them, it would have drawn
other mutants in their place. The score therefore stays under the bar, and
``tb/pending`` keeps the row. Survivor 22 has a better test since, and
survivors 0 and 20 are proved (next sections). The proofs cover the
align engine alone as Yosys reads it, not the flattened slice that the
check mutated, whose terms were compared by hand above. The mutant check
was not run again after the proofs, which change no RTL and no bench.

Survivor 22, the sticky bit of rho.I
------------------------------------

Survivor 22 holds ``rho_sticky_i`` at 1 in the fit (``csir_fit.v:2395``,
the always block of the normalizer). The normalizer shifts a 34-bit sum
down while a part reaches 2\ :sup:`15+s` in magnitude, four places at a
time while one reaches 2\ :sup:`18+s`. The shift floors, so a negative part
that has come down to exactly -2\ :sup:`15` (or -2\ :sup:`18` at a
four-place step) still reaches only if no set bit was shifted out, which is
what the sticky bit records. With the bit stuck at 1, an I part of exactly
-2\ :sup:`15+k` stops one place early, at shift *k* with the 16-bit value
-32,768 instead of at *k* + 1 with -16,384. The Q part must stay below
2\ :sup:`15+k` in magnitude for this to show, or it sets the same shift on
its own. Nothing else in the fit reads the bit.

The normalizer takes three kinds of input:

=============================== ======================== ===========

Survivors 0 and 20 of run 176
-----------------------------

Neither survivor can change an output of the slice, and a proof of our own
stands behind each. Neither needed a new bench run.

Survivor 0, the reset constant of ``preload_on``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts bit 0 of the constant that the Gram-Schmidt engine loads
into ``preload_on`` under reset (``csir_gram_schmidt.v:854``, the branch
whose assignment is now line 860). Lane 0's ``preload_on`` is then 1 after
every edge that sees ``slice_rst_n`` low, and the first edge after the
reset clears it or loads it from an issue, as in the RTL. ``preload_v`` is
cleared by the same reset, so the engine offers lane 0 a preload of 2\
:sup:`14` (the rounding half alone) where the RTL offers 0, and the router
ORs it into lane 0's preload.

We followed that preload into the lane. The lane registers it beside its
command, ``in_preload`` with ``in_valid`` and ``mul_preload`` with
``mul_valid``, on the same gated clock, and the accumulator takes
``mul_preload`` only when ``mul_valid`` is set and the command is a LOAD.
``in_valid`` and ``mul_valid`` are cleared while ``slice_rst_n`` is low.
At the first edge after the reset the lane takes the router's valid, and
every register that drives it is cleared by the same reset, with its clock
gate opened by reset: the fit's ``op1_valid``, ``op1_all`` and ``op1_four``,
the align engine's ``op1_valid``, the covariance engine's ``fetch_valid``
and ``fetch_tag``, the subspace engine's ``select_valid``, the Gram-Schmidt
engine's ``lane_valid`` and the reference update's ``tag_valid``. The
reset's preload therefore moves down the lane with its valid low, and the
next command replaces it at the same edges. It can wait in ``in_preload``
while the lane's gate is shut, but no accumulator takes it, and nothing else
reads the preload.

``formal/csir_gram_schmidt_preload.sby`` proves this on the whole slice as
the mutant flow reads it (``read_slang``, ``proc``, ``flatten`` and its
clean-up), with the memories cut out. The term is found by structure, as
the one mux in front of ``preload_on``'s register whose select is
``slice_rst_n`` and whose output feeds that register alone, and ``mutate``
plants the inversion there, at ``csir_gram_schmidt.v:854``. The clock gates
are read as the kit's cell, a latch that is open while the clock is low and
an AND (``formal/csir_clock_gate_latch.v``), and the clock is an input of
the proof, so the lanes' gated clock is modelled edge by edge. Three groups
of registers stay state in each copy: ``preload_on`` and lane 0's four
preload registers, which the mutant can change, lane 0's ``in_valid`` and
``mul_valid``, and the registers above, found as those that drive the lanes'
valid through logic alone. Every other register becomes an input and an
output that both copies share, so its value is free in every step. We
compare every next value and output that the registers which can differ
reach through logic, bit by bit: lane 0's accumulators and the preload
inputs of lanes 1 to 3. The script stops if that reach holds another kept
register or a gate's latch, so everything outside it is the same function
of the same inputs in both copies. PDR proves the miter in about 2 minutes.

The proof assumes:

* that both copies start from zeros, the clock and the gates' latches
  included, as the sign-off's own proof starts. A start that both copies
  share differs from this only until the first edge in reset, which clears
  every kept valid register, but that was reasoned and not proved;
* nothing about the ports. ``rst_n``, ``scan_en`` and every data and control
  input are free in every step, and ``test_mode`` is read by nothing;
* that the fit's ``widen.sample`` register is not part of the design. The
  front end makes the static input of the fit's ``widen`` function a
  register of the clocked block that calls it (``csir_fit.v:2766``) and
  connects its output to ``hop_rd_data[95:72]`` as well, so that net has two
  drivers (Yosys ``check`` warns for all 24 bits). The proof deletes that
  register and keeps the net's real driver.

Two cases make it fail, each a change to the engine that lets the reset's
preload reach an accumulator. In both counterexamples the mutant's
``in_preload`` of lane 0 differs while ``in_valid`` is set. After the next
edge ``mul_valid`` is set, the lane's command (a register cut free) is a
LOAD, and the accumulator's next value differs.

=================================== =========================================== =====================
Case                                Change                                      Fails at
=================================== =========================================== =====================
``survivor_preload_held``           ``preload_on`` held between commands        step 9 (clock steps)
                                    instead of cleared, so the reset's 1 meets
                                    the fit's next command on lane 0
``survivor_preload_command_held``   ``lane_valid`` and ``lane_op`` kept         step 7
                                    through reset, so the engine's last
                                    command leaves with the reset's preload
=================================== =========================================== =====================

Survivor 20, the first estimates memory's enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ties ``ce_in`` of ``g_part[0].u_ram`` to 1 (``csir_mem_est.v:25``).
That memory's clock comes from a clock gate enabled by the same ``ce``,
with its test enable on ``scan_en``. The kit's model of ``fakeram_256x64``,
which the sign-off corrects only in its write, and our own model in
``models/`` act only on a rising edge of ``clk``. With ``ce_in`` high they
read the addressed row and write it when ``we_in`` is high, and without it
the read data become unknown. With ``scan_en`` at 0 the gate passes an edge
only when ``ce`` was high while the clock was low, so at every edge that
the memory sees, ``ce_in`` is 1 in the RTL as well. Between edges the pin
acts on nothing.

With ``scan_en`` high the gate passes every edge, and at an edge without
``ce`` the mutant reads the addressed row where the RTL leaves the read data
unknown. It writes nothing more, because every engine asserts ``est_we`` only
together with ``est_ce`` and the router's ``mem_est_we`` implies
``mem_est_ce``. Every reader of ``est_rdata`` takes it only at its read
latency after a read of its own, with ``ce``: the egress reader's beats
(``est_data`` loads only with ``beat_valid``), the align engine's
``coef_tag``, the reference update's ``record_tag``, the covariance engine's
``data_valid`` and the fit's loads while ``solving``. So even then no
output changes, but that was read from the RTL and not proved. The sign-off
holds ``scan_en`` and ``test_mode`` at 0 (``[[inserted]]`` in
``signoff/csir_slice.toml``), and its rule sets aside a survivor that shows
only when a clock gate's test pin rises.

``formal/csir_mem_est_enable.sby`` proves the first part on
``csir_mem_est``. After the mutant flow's passes the script checks that the
first part's memory takes its clock from a gate whose ``ENA`` is ``ce`` and
whose ``SE`` is ``scan_en``, ties ``scan_en`` to 0, and plants the stuck-at-1
on that instance's ``ce_in`` as the mutant flow plants it. Each memory is
then cut down to the pins that it samples at its rising edges
(``formal/fakeram_256x64_pins.v``), with a bit that toggles at every edge,
so that a lost or an extra edge shows as well as a differing pin, and those
records are compared in every step. Since any model of the memory acts only
on what it samples at its edges, equal records mean equal behaviour. The
gates are the latch model above, ``ce``, ``we``, ``addr`` and ``wdata`` are
free in every step, the mutant is on from the start, and both copies start
from zeros. PDR proves it in 2 s. The assumption is ``scan_en`` at 0, and
two cases make the proof fail at the first rising edge:

=============================== ============================================ =======================================
Case                            Change                                       Counterexample
=============================== ============================================ =======================================
``survivor_est_enable_scan``    ``scan_en`` left free                        ``scan_en`` high and ``ce`` low: the
                                                                             memory samples ``ce_in`` 1 against 0
``survivor_est_enable_write``   the stuck-at-1 on ``we_in`` instead          a read with ``ce``: ``we_in`` 1
                                                                             against 0, a write
=============================== ============================================ =======================================

Runs
~~~~

``make check-survivor-proofs`` on commit deb0a89, with the sign-off of the
slice running beside it, ran the nine proofs and eighteen cases in 8 min
37 s and passed:

.. code-block:: text

   csir_gram_schmidt_preload: ... DONE (PASS, rc=0)
   csir_mem_est_enable: ... DONE (PASS, rc=0)
   survivor_preload_held: fails as it should: miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_87194 at None step 9
   survivor_preload_command_held: fails as it should: miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_87194 at None step 7
   survivor_est_enable_scan: fails as it should: miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_76 at  step 1
   survivor_est_enable_write: fails as it should: miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_77 at  step 1
   survivor proofs: pass

The preload proof took 116 s and its cases 91 s and 96 s, the enable proof
2 s and its cases 1 s each. The other seven proofs passed and their
fourteen cases failed as before.

============================================ ====================== ======================
Figure                                       before (run 176)       after
============================================ ====================== ======================
survivors answered by a proof                4, 25 and 27           0, 4, 20, 25 and 27
survivors without an answer                  0, 20, 22              none
``make check-survivor-proofs``               7 proofs, 14 cases     9 proofs, 18 cases,
                                                                    8 min 37 s
============================================ ====================== ======================

Not done
~~~~~~~~

The mutant check was not run again, so it still counts survivors 0 and 20
as it did in run 176, where its own proof aborted in ABC before it tried any
survivor. The score stays at 24 of 30 until the check itself replaces them,
and ``tb/pending`` keeps the row. No bench run was added, so the bench and
its time are unchanged and were not measured. Survivor 22 is caught by
``phase_turns`` (above). The front end's second driver of ``hop_rd_data[95:72]`` in the fit was
found here and not followed further: how the mutant flow's written Verilog
and its simulation resolve it was not examined, though every bench run
passed with no mutant on in run 176.
