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
``tb/pending`` keeps the row. Survivors 0 and 20 have no better test
yet, and survivor 22 has one since (next section). The proofs cover the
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

=============================== ======================== ==================
Input                           Shift decided by         Mutant visible
=============================== ======================== ==================
rho of the phase step (measured ``reaches``, so the      only with rho.I at
index or junction)              sticky bit               an exact power of
                                                         two
junction sums 0 to 5 (G00, G11, ``reaches``, so the      only if the sum
G22, v0, v1, v2) and a join's   sticky bit               sets the
sums 15 to 19                                            junction's shift
slot values (steps 6 to 11 and  ``jcount``, a known      never
20 to 28), off-diagonal sums    count
(steps 12 to 14)
=============================== ======================== ==================

A slot value of 0x8000, which the alignment steps read, cannot show the
mutant. With ``jfrom_slot`` the step is exact, and ``norm_far`` and ``norm_wide`` come from ``jcount``
and never from ``reaches``.

A junction sum's exponent only matters if it is the largest of sums 0 to
5, because the others are aligned to that shift in exact steps, and
-2\ :sup:`14` shifted by *j* - *k* - 1 places is the same as
-2\ :sup:`15` shifted by *j* - *k*. The diagonal sums of G are never
negative. So we need a target sum v\ :sub:`i` at exactly
-2\ :sup:`15+k` whose msb lies above every other part of the junction's
sums. The mutant then takes the whole 3 x 3 system one place higher, its
16-bit entries round differently, and the predictor, rho, *p* and the
record all change. The rho of a measured index would do the same at,
say, rho.I = -2\ :sup:`30`, but that rho sums 512 products of the
reference and the fit's coefficients, which a stimulus does not set
directly. A target sum is a sum of products of the hop's own samples,
which the stimulus sets directly.

The phase_turns case now ends with two hops of user 0, in slice 0 where the
slice level plants its mutants. User 0 restarts with a hop on index 0 and
then sends index 1, whose junction runs towards bin 7. At every antenna the
samples grow by -1.5 a bin towards that edge, so v0 = sum
conj(s\ :sub:`m-1`) s\ :sub:`m` is about -1.5 times G00 and the largest
sum. The generator sets the scale by bisection and puts the remainder on
the last antenna (-318 at bin 8 and 1 at bin 9), and it asserts the sums:

=========== ============== ==========
Sum         Real           Imaginary
=========== ============== ==========
v0          -134,217,728   -505,658
v1          89,714,182     449,949
v2          -59,810,164    -303,936
G00         93,037,071     0
G11         41,674,735     0
G22         18,522,534     0
G01         -62,258,882    74,770
=========== ============== ==========

v0 is -2\ :sup:`27` and every other part lies below 2\ :sup:`27`. The
normalizer holds -2\ :sup:`15` after twelve places with nothing shifted
out, and the RTL takes the thirteenth place, as the model's msb rule does.
The mutant stops at twelve. A scratch copy of the model (not kept) that
takes the shift from each sum's exponent with the mutant's rule gives, for
user 0's record 6:

=================== ======================= =======================
Figure              RTL and model           mutant
=================== ======================= =======================
junction shift      13                      12
G00, v0 at 16 bits  11,357, -4,096          22,714, -8,192
predictor tap 0     (-6,109, -37)           (-6,367, 7)
*p*                 (19,027, -26,678)       (19,020, -26,684)
record beats        --                      61 of 256 differ
=================== ======================= =======================

No other record of the case changes in that copy, so before the two hops
the case could not catch the mutant. The bench was built with the command of
``scripts/run_bench.sh --verilator`` at two make jobs, and each run was
started by hand:

.. code-block:: text

   python3 model/gen_cases.py                 # only phase_turns and the cases' README change
   python3 -m pytest -q -p no:cacheprovider tests/model                         # 66 passed, 93 s
   build/tb/verilator/obj/bench +verilator+seed+1 +test=phase_turns +period_ns=0.952
   poppy sim --top csir_tb --seed 1 --threads 2 ... +test=phase_turns +period_ns=0.952

We applied the mutant by hand in a scratch copy of ``rtl/``, ``models/``
and ``tb/`` under ``build/``, built the same way. The register was renamed,
and a wire tied to 1 took its name, so every read of ``rho_sticky_i`` sees
1 and the register still loads:

.. code-block:: text

   <   reg rho_sticky_i;
   >   reg rho_sticky_i_held;
   >   wire rho_sticky_i = 1'b1;
   (and the three writes go to rho_sticky_i_held)

The RTL passes the new case in Verilator and in the simulator, and the
mutant fails it at the record that the model copy named:

.. code-block:: text

   RTL, Verilator:    phase_turns: 190 records checked, 0 cut records, 2011614 cycles / BENCH PASS
   RTL, simulator:    phase_turns: 190 records checked, 0 cut records, 2011622 cycles / BENCH PASS
   mutant, Verilator: [1904757000] ERROR: user 0 record 6 (case record 6) beat 1 differs
                      BENCH FAIL: 1 errors

The same mutant copy passes the case as it was at commit 371ecf3, as the
model copy said it would::

   mutant, old case: phase_turns: 188 records checked, 0 cut records, 2011616 cycles / BENCH PASS

The bench has the twelve runs that sign-off allows, so the new hops went
into an existing run. Of the cases that the bench's runs send, phase_turns
is the only one outside the lock. The two hops cost no simulated time,
because slice 0 had room for them before the run's last record:

=================================== ================== ==================
Figure                              before (371ecf3)   after
=================================== ================== ==================
phase_turns hops (in slice 0)       188 (47)           190 (49)
phase_turns cycles                  2,011,616          2,011,614
phase_turns run, Verilator          497 s              508 s
=================================== ================== ==================

The run times are wall times on this machine while a whole sign-off of the
slice ran beside them (load 9 to 11), with the bench built at ``-O1``. At
commit 371ecf3 the twelve runs took 661 s added up, run two at a time, of
which phase_turns took 438 s and the workload 128 s. That is far
over the 40 s that sign-off asks for before the change, and the change adds
no run and no simulated cycle. The sign-off's own figure for the bench was
not taken.

Not run
~~~~~~~

The sign-off's mutant check was not run on this case, so the score stays at
24 of 30 (run 176) and ``tb/pending`` keeps the row. Whether the check's
draw still holds the mutant, and counts it caught in ``phase_turns``, is
therefore not shown. The faults check, gate-level simulation, coverage and
the top's mutant check were not run on the new case either, and the
simulator ran the RTL alone, not the mutant.
