Slice equivalence unit by unit
==============================

The equivalence check of the slice's layout netlist against its RTL had
given no answer within an hour (168,639 points open, global-route netlist,
with the stages of synthesis as hints), so the landing run left it out. We
now split it by unit on the netlist of the ECO stage, as the checks
document describes ("Checks beside sign-off", section "Slice equivalence
unit by unit"). The runs up to run 48 are on the ECO stage of run 43 (commit
b722601), those with bounds on the ECO stage of run 49 (commit 843f758), all
with the RTL of the freeze, on 25 December.

What the flow keeps
-------------------

Synthesis writes one flat module. The cells are named by their unit
(``u_fit._123_``), but logic crosses the borders, and about 10,000 gates
that belong to no unit sit between them, so no unit of the netlist has the
ports of its RTL. Every register keeps its name and value, though. The
register record of synthesis lists each RTL register bit with the flip-flop
that holds it, same name, value given inverted at ``QN``.
30,530 bits are kept this way and 321 are gone, all of them unread. The
checks therefore cut both designs at the registers.

Runs
----

========================================== ========== ======================
Run                                        Time       Outcome
========================================== ========== ======================
ECO netlist against synthesized netlist,   10 s       equivalent, 64,295
whole slice, 2 threads                                points
RTL against synthesized netlist, whole     stopped    no answer
slice, stage hints, 2 threads              at 12 min
units, registers as inputs, x of the       6 s to     vacuous, see below
reference not allowed, no register outputs 56 s
units with register outputs, x not         stopped    no answer on
allowed                                    at 12 min  ``g_lane[0]``
units with register outputs, x may be any  1,718 s    14 of 19 units, 13 of
value, split on no answer (run 48)                    1,364 registers open
two open registers alone, 2 threads, 900 s 377 s and  no proof
budget                                     399 s
one gate changed in the sequencer          12 s       not equivalent
========================================== ========== ======================

The layout stages change the netlist very little as far as the checker is
concerned: the ECO netlist against the synthesized one was equivalent in
10 s. The hard part is the RTL against the gates, which the whole-slice job
did not finish.

The first cut of the units compared only the outputs and the memories' pins.
That was too weak. A register that fed only other units was compared
nowhere, since those units' registers had become inputs, and the lanes
passed in 38 s without their registers being looked at. Each kept register
bit is now an output of both designs too, so that every job proves its own
registers equal, which is what lets the jobs add up to the whole slice.

With the registers compared, a lane gave no answer in 12 minutes. A
lane's multipliers alone passed in 6 s and its accumulators in 5 s. The
operand registers were the slow part, and a single one (``in_a_i``) passed
in 13 s once the reference's x was allowed to match any value, against no
answer in 60 s when it was not. A register that becomes an input can hold an
index past the end of an array, such as the fit engine's slot index, and the
reference gives that read as x. We therefore run the unit jobs with an x
of the reference allowed to match any value, and the proof does not show that
those reads never happen.

Run 48
------

Four jobs at a time, one thread each, 60 s for a unit, then groups of
registers of one name and single registers, 300 s for a single register.
The target ended in failure after 1,718 s, with 14 of 19 units equivalent
and 13 single registers without an answer. The summary's lines are in the
tools' notes.

========================== ============ ============== ===================
Units                      Register     Job seconds    Result
                           bits
========================== ============ ============== ===================
14 units, ``top`` among    15,913       6 to 9         equivalent whole
them
``u_gram_schmidt``         12,925       1,772 in 112   516 of 519
                                        jobs           registers
``g_lane[0]`` to ``[3]``   4 x 450      858 to 1,280,  82 of 92 registers
                                        26 to 28 jobs
========================== ============ ============== ===================

The 13 registers without an answer are ``in_sum_i`` and ``in_sum_q`` of all
four lanes, ``in_sum_a`` of lane 0, ``in_b_i`` of lane 3, and the
Gram-Schmidt engine's ``lane_a``, ``norm_value`` and ``rsq_x``, 377 bits in
all. Twelve of them take a value that can come from a read past the end of
an array: the lanes' operands through the operand router, which ORs every
engine's operands, among them the fit engine's ``slot[op1_aslot]`` and
``slot[op1_bslot]`` (28 entries, 5-bit index), and the Gram-Schmidt norm,
``norm_sum[tag_slot[7]]`` (6 entries, 3-bit index) plus the squares. The
checker's quick search, which looks at registers moved over like gates,
calls ``in_sum_a`` and ``rsq_x`` different and adds that the difference may
rest on an x of the reference. Where the RTL leaves such a value open, synthesis may pick a different value
for each reader, and a sum of two such reads need not match any single value
of the read, so these registers may not be provable at all once their index
registers are cut. Letting registers without a reset power up as chosen
after the reset did not help ``in_sum_a`` in 185 s. A longer budget does not
help either: with two threads and 900 s, ``rsq_x`` and lane 1's ``in_sum_i``
ended without a proof after 399 s and 377 s, the checker having found no
relation between the registers that holds.

The check fails on a changed gate, as it must. With one AND gate of the
sequencer turned into an OR (``tests/cases/equiv_gate_changed``), the
sequencer's job ended not equivalent in 12 s and named the changed gate,
``u_sequencer._0489_``, first among the suspects.

Bounds on the index registers
-----------------------------

The diagnosis above was right for twelve of the registers and wrong for
``lane_a``. Its x does not come from the part-select of the column file,
whose index covers all 64 entries, but from ``dot_sum_i[issue_select]`` and
``dot_sum_q[issue_select]`` (6 entries, 3-bit index), which give -p of an
update. In every case an index register that the job cuts can point past the
end of its array where the value is used.

We therefore bound those index registers on both sides, as the checks
document describes, and prove on the RTL that each bound passes every value
that its register reaches. A bound passes the index unchanged unless it
is past the end where it is read, and then clears one bit. Its conditions
follow the reads, because ``op1_aslot`` and ``op1_bslot`` have no reset and
reach 28 for a chain start on the diagonal, where no slot is read. In the
jobs, the same gate-level text sits in both designs.

========================================== ========== ======================
Try                                        Time       Outcome
========================================== ========== ======================
``in_sum_i`` of lane 1 alone, no bound,    275 s      no answer, no relation
one thread, 300 s budget                              between registers found
the same with the fit bound                8 s        equivalent
``in_sum_a``, ``in_sum_i``, ``in_sum_q``   8 s        equivalent
of lane 0 with bounds
Gram-Schmidt ``lane_a`` with bounds        6 s        equivalent
Gram-Schmidt ``norm_value`` and ``rsq_x``  6 s        equivalent
with bounds
proof of the fit bound on the RTL          2 s        proved (PDR)
(``check-equiv-bounds``)
proof of the Gram-Schmidt bound            10 s       proved (PDR)
fit bound taken while op1 holds no         19 s       fails at step 7, as it
operation                                             must
Gram-Schmidt bound claimed a clock early   1 s        fails, as it must
whole target with bounds (four jobs at a   244 s      19 of 19 units
time)                                                 equivalent, exit 0
whole target, sequencer gate changed, two  382 s      18 of 19 units, the
jobs at a time                                        sequencer not
                                                      equivalent, exit 1
========================================== ========== ======================

The first bound tried took the fit's slot indexes below 28 without any
condition. That only showed that the bound is what the checker needs, since
it is false after power-up and for the chain start on the diagonal, and no
proof could support it. A first fit bound without the scale condition on the
b slot was given to the prover as a bad input. PDR had not found the chain
start on the diagonal (``slot_of(7, 7)``) after 374 s at frame 116, since the
Cholesky phase lies several hundred cycles deep, and we stopped it. The bad
input kept in ``tests/cases`` drops ``op1_valid`` from the a slot's bound
instead, which the register's missing reset breaks at once. The Gram-Schmidt
proof runs on PDR too: k-induction on SMT refused the model with a logic loop
through ``slot_c``. On its bad input PDR answers FAIL and SymbiYosys then stops
with an error while it converts the trace, which the free column file makes
hard to map. The target fails either way. Writing the bound as an expression
in the reference failed too, since the checker reads only plain assignments
and cells there, so the bound is written in the kit's cells on both sides.

The whole target on the ECO netlist of run 49 then passed. Its summary ends:

.. code-block:: text

    u_gram_schmidt        12925    109       651
    ...
    bound csir_fit_bound placed in 126 of 127 jobs
    bound csir_gram_schmidt_bound placed in 124 of 127 jobs
    wall time 229 s with 4 jobs at a time
    19 of 19 units equivalent

===================================== =============== ========================
Figure                                Run 48          With bounds
===================================== =============== ========================
units equivalent                      14 of 19        19 of 19
registers without an answer           13 (377 bits)   0
jobs                                  233             127
target time, four jobs                1,718 s         244 s
lanes, jobs each                      26 to 28        1
===================================== =============== ========================

Repeated on the documents' commit 69ca1fb with two jobs at a time, the
target passed again, 19 of 19 units in 370 s (355 s of jobs).

The lanes now pass whole in 6 to 8 s each. The Gram-Schmidt engine still
gives no answer whole within 60 s and passes in 108 groups of one register
name, 4 to 13 s each.

The changed sequencer gate still fails the target. On the ECO netlist of run
49 with ``tests/cases/equiv_gate_changed/netlist.sed``, the sequencer's job
ends not equivalent in 12 s and names ``u_sequencer._0489_`` first among the
suspects, and the other 18 units pass as before:

.. code-block:: text

    diagnosis: suspect: u_sequencer._0489_ (OR2x2_ASAP7_75t_R) net u_sequencer._0094_, should be the golden's _365_; a change here can mend all

What stays open
---------------

Nothing of the 13 registers. Three things are not covered. The bounds are
proved from the end of the jobs' reset on, and within the reset an index that
powered up past the end may still be changed by a bound. The other reads
past an end (align, covariance, reference update and the Gram-Schmidt
``start_term``) still pass because an x of the reference may match any value,
and no proof shows that they never happen. The top's unit split and the scan
paths are not checked here, as before (the top's netlists are proved whole,
and the scan shift simulation covers the chains).
