Top survivors after release 1.0
===============================

The top's mutant check passed in release 1.0 (run 56) with 27 of 30 and 18
of 20. Five mutants survived:

.. code-block:: text

   survivor 17 (all): rtl/csir_pair_merge.v:102: u_merge_south.active inverted
   survivor 23 (all): rtl/csir_link_receiver.v:31: u_egress.u_receive_north.pieces[120] stuck at 0 in
                      'pieces <= {pieces[191-2*PIECE:0], link_data};' (Yosys's $mux, pin A, bit 120 of 144)
   survivor 28 (all): rtl/csir_clock_mux.v:20: u_clk_reg_mux.test_mode inverted at pin B2 of u_clk_reg_mux.u_select
   survivor 101 (control): rtl/csir_gram_schmidt.v:1212: u_slice3 ... g_write_column[4].w_here stuck at 1
   survivor 110 (control): rtl/csir_sequencer.v:109: u_slice3.u_hop_writer.queue_pop stuck at 1

Survivors 28, 101 and 110 keep the reasons in the record "Testbench at
both levels", section "Survivors". Survivors 17 and 23 came into the draw
with the pair merges and record links (record "Top spine column: record
links") and had no
written answer. This record answers them.

Survivor 17: a better test
--------------------------

With the mutant on, the merge reads its ``active`` register inverted. While
the merge sends nothing, the register then toggles every cycle. The merge
chooses its source by ``active``. During a record it takes the record's own
slice, and otherwise it takes the round-robin pick. The mutant therefore
takes the round-robin pick inside a record whenever a send follows an even
number of idle cycles. That pick is the other slice only if both slices
hold a beat and the slice that is sending also sent the record before.

No run arranged this. In the workload the sink is always ready, so sends
inside a record come every fourth cycle and keep their parity. The runs
with a slow sink never have one slice send two records in a row while the
other waits. Scratch builds of the mutant bench had the sink ready 40% of
the time in the workload (four seeds) and in the extremes, continuation and
tracking runs, and every one of them passed.

The new run ``+test=merge_order`` (commit 20cd733) arranges it:

1. Slice 2 gets its two hops back to back.
2. Once its second record has sent eight beats, the sink stops.
3. Slice 3 gets its first hop, and 12,000 cycles pass, long enough for
   that record to be ready. The run fails if slice 3's record has started
   by then.
4. The sink then takes a beat in a fifth of the cycles, so the link stops
   on its credits again and again while slice 3 waits.
5. The remaining five hops follow with the sink always ready, and all 8
   records are checked bit for bit.

The interface specification ("Egress stream") says that records are never
interleaved. The egress checker fails a record whose ``tuser`` changes
within it. With mutant 17 on, the scratch build fails at once:

.. code-block:: text

   [38535000] ERROR: tuser changed within a record: 03 after 22 at beat 14
   [38535000] ERROR: user 2 record 1 (case record 5) beat 14 differs

On the RTL the run passes in 2.9 s in Verilator. It also passes in the
simulator (``scripts/run_bench.sh merge_order``). The bench now has eleven
runs at both levels, which took 11.5 s together in run 58.

Survivor 23: a value nothing takes
----------------------------------

The mutant clears bit 120 of the link receiver's ``pieces`` in the cycles
where the register holds its value, that is, where ``link_valid`` is low.
The merge sends the four pieces of a beat in four consecutive cycles:
``link_valid`` stays high from a beat's first piece to its ``link_end``. A
merge reset clears ``link_valid`` and the piece count together. The beat
goes into the FIFO on ``link_end``, with the three pieces that shifted in
during the three cycles before. A value that ``pieces`` held in an idle
cycle is therefore always shifted out before the next push, and no output
sees it. The mutant's proof cuts out the instances, so it cannot see the
merge's rule, and the mutant stays a survivor with this reason.

Runs
----

Both levels were run on commit 20cd733, with the layouts of commit 843f758
in ``build/`` (the same files that release 1.0 judged):

.. code-block:: text

   signoff run signoff/csir_slice.toml --only bench,coverage,gatesim,mutants,faults -j 4 --out build/so_mo_slice   # run 57
   signoff run signoff/csir_top.toml --only bench,coverage,gatesim,mutants -j 4 --out build/so_mo_top                # run 58

================================ ====================== ======================
Figure                           slice (run 55 / 57)    top (run 56 / 58)
================================ ====================== ======================
bench items                      13 / 14                14 / 15
coverage, lines                  98.6% / 98.6%          98.8% / 98.8%
coverage, branches               97.4% / 97.4%          97.6% / 97.6%
gate-level simulation items      20 / 22                20 / 22
mutants, all                     23 of 30 / 23 of 30    27 of 30 / 28 of 30
mutants, control                 19 of 20 / 19 of 20    18 of 20 / 18 of 20
planted faults                   15 of 15 / 15 of 15    none listed
================================ ====================== ======================

Both runs passed on the synthesized and on the final netlist, from three
random starts and from all ones. The slice's draw and its survivors did not
change, so ``csir_slice:mutants:all`` stays in ``signoff/pending``. The
bench figures (21,153 cycles a hop, four lanes, gap 40) come from the
workload run and did not change.

Not run: the whole sign-off of either level on commit 20cd733. The run
changes the bench alone, which no layout, constraint or netlist reads.

The top's draw after the field-write change
-------------------------------------------

The top's configuration kept the five slice units out of its draw for the
same misread as the slice's. With their field writes at constant ranges the
entries went (commit 2a195fd), and a mutants-only run of the top on the
changed RTL and the tracking case's wide-rho hops (``signoff run
signoff/csir_top.toml --only mutants -j 4``, 544 s) passed:

.. code-block:: text

   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The whole run that wrote the record (run 61) still had the entries and
caught 28 of 30 there. Three mutants survive the new draw:

=== ============================================= ======================================
No. Change                                        Answer
=== ============================================= ======================================
28  bit 120 of the north link receiver's pieces   written reason, as survivor 23 above:
    stuck at 0                                    the four pieces of a beat come in
                                                  consecutive cycles, so a held value is
                                                  never pushed
103 field 3's compare with ``sum_slot`` stuck     proved invisible: at every write-back
    at 1 in the covariance engine's row           field 3 holds the same value with the
    (``csir_cov.v:1002``, slice 0)                mutant on or off (section "Proof for
                                                  survivor 103")
104 ``phase == P_IDLE`` stuck at 1 in the fit's   proved unreachable: the sequencer gives
    hop context (``csir_fit.v:933``, slice 0)     ``fit_start`` only while the fit is idle
                                                  (section "Proof for survivor 104")
=== ============================================= ======================================

Survivor 103 comes from the loop that the field-write change put in place
of the variable-index write, which gives each field a compare of its own.
Both survivors now have proofs like those of the slice's survivors 17 and
23.

Proof for survivor 104
----------------------

With the mutant on, the fit loads its hop context (``hop``, ``ref_valid``
and ``eps``) on every ``start``, not only on a ``start`` in ``P_IDLE``. We
claim that out of reset the sequencer never gives ``fit_start`` while the
fit is busy, so the load never differs. The sequencer raises ``fit_start``
for one cycle as it enters its fit phase and leaves that phase only on
``fit_done``, which the fit raises in its first idle cycle. The fit leaves
``P_IDLE`` only on ``start``.

``formal/csir_fit_start.sby`` proves this on the RTL of both units together.
The check connects ``csir_sequencer`` and ``csir_fit`` as the slice does,
with one reset for both, leaves every other input free, and asserts in every
cycle after the first that ``start`` implies ``phase == P_IDLE`` inside the
fit. PDR proves it in under a second.

=============================== ================================ =====================================
Assumption                      Source                           Without it
=============================== ================================ =====================================
the first cycle is in reset     both units take ``slice_rst_n``, ``survivor_start_no_reset`` fails at
                                and both resets are asserted at  step 1
                                power-up (interface, "Clocks and
                                resets")
=============================== ================================ =====================================

The case ``survivor_start_no_wait`` changes the sequencer instead, so that
it leaves its fit phase without waiting for ``fit_done``. PDR then finds a
second ``fit_start`` at step 15, while the fit is still in its Gram phase.
``make check-survivor-proofs`` ran all four proofs and seven cases in 17 s:

.. code-block:: text

   csir_fit_start: DONE (PASS, rc=0)
   survivor_start_no_reset: fails as it should: csir_fit_start_check.\u_fit.u_idle_check.start_idle ... step 1
   survivor_start_no_wait: fails as it should: csir_fit_start_check.\u_fit.u_idle_check.start_idle ... step 15
   survivor proofs: pass

The power-up cycle is not covered. A ``start`` there can load the context
in the mutant alone, but the first ``start`` after reset loads it again in
both, and the fit reads it only while it runs. This was read from the RTL,
not proved.


Proof for survivor 103
----------------------

In the mutated netlist of the top's release run (run 63), the compare
``sum_slot == 2'h3`` is ORed with the mutant's select before it meets
``sum_valid``. With the mutant on, field 3 of ``out_row`` therefore takes
``merged`` on every sum of the write-back pipeline, not only on slot 3's.
The row register has one reader, ``cov_wdata``, which shows it only while
``cov_we`` is high.

The write-back pipeline explains why this stays hidden. A row started in
cycle T has slot *k* summed in T+6+*k* and is written back in T+10, so slot
3 is summed in the cycle right before the write-back. The unit writes
field 3 there with the same ``merged`` as the mutant, and whatever the
mutant wrote into the field earlier is gone. The slot comes from the
highest set bit of ``history_valid[7:4]``, so this holds for any spacing of
rows. A scratch run of the proof below with ``rmw_ready`` tied high, which
lets rows start in consecutive cycles, passed as well.

``formal/csir_cov_row.sby`` proves it on the original unit alone. A register
in the check copies field 3 as the mutant writes it (``merged`` on every
``sum_valid``), and the check asserts in every cycle after the first that
``cov_wdata[127:96]`` equals that register while ``cov_we`` is high and
zero otherwise. Every input of the unit is free, and so are the gather
stage's registers (``gather_valid``, ``gather_row``, ``gather_slot`` and
``gather_sample``), which the check cuts. The proof therefore covers any
order of entries and rows, and it does not depend on the lanes, the
exponent search or the sequencer. Values that the RTL leaves undefined
(reads past an array's end) are free in every cycle. Before the proof, the
script checks the netlist of the unit with Yosys: the fan-out of
``out_row`` reaches no output but ``cov_wdata`` and no register but
``out_row`` itself, so the mutant's extra writes can show nowhere else.
PDR proves the assertion at frame 3, in 2 s for the whole run. Without the
cut, it took the same 2 s (a scratch run).

========================================== =================================== ======================================
Premise                                    Source                              Without it
========================================== =================================== ======================================
the first cycle is in reset                ``slice_rst_n`` is asserted at      ``survivor_row_no_reset`` fails at
                                           power-up (interface, "Clocks and    step 1
                                           resets")
the mutant changes only field 3's enable   the mutated netlist of run 63       not proved: read from the netlist
``out_row`` reaches only ``cov_wdata``     the script's structural check       the script stops with an error, as it
                                                                               did on a scratch copy in which
                                                                               ``max_diag`` reads a bit of ``out_row``
clock gates are open                       no gate in ``csir_cov`` yet         a gated unit needs its hold proof
                                                                               (``scripts/gate_proofs.sh``) beside
                                                                               this one
========================================== =================================== ======================================

Two more cases break the reason itself. ``survivor_row_late_write`` moves
the write-back one cycle later (``RMW_SPAN`` of ``MEM_LATENCY + 8``). The
next row's slot 0 can then be summed between slot 3 and the write-back,
and PDR finds that trace at step 13. ``survivor_row_field_2`` asserts the
same for field 2, as if the mutant were on field 2's compare. Slot 3's sum
then follows field 2's own, and PDR finds the difference at step 12, so
the reason holds for the last field alone. On commit 592e5f4, ``make
check-survivor-proofs`` ran all five proofs and ten cases in 32 s:

.. code-block:: text

   csir_cov_row: DONE (PASS, rc=0)
   survivor_row_no_reset: fails as it should: ...u_field_check.same_write ... step 1
   survivor_row_late_write: fails as it should: ...u_field_check.same_write ... step 13
   survivor_row_field_2: fails as it should: ...u_field_check.same_write ... step 12
   survivor proofs: pass

The harness connects only ``clk`` and ``rst_n`` of the unit and leaves
every other input open. A new input such as ``scan_en`` is free until one
line in ``formal/csir_cov_row_check.sv`` ties it. A scratch copy of
``csir_cov`` with two clock gates and a ``scan_en`` port passed the proof
unchanged, and again with that line added.

The mutant flow was not run again, and it still counts 103 as a survivor,
because its own proof on the whole top does not finish. The miter of the
unit against a mutated copy, each copy with its own state, ran PDR for
246 s to frame 39 without a result and was stopped. The one-copy proof
takes its place, and the miter is not kept.
