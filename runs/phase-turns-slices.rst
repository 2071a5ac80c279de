phase_turns on every slice, and the landing run beside the layout (runs 94 to 100)
==================================================================================

The landing run of commit 457a273 stopped in its top mutants step after
6,748 s: 23 of 30 mutants caught (76.7%) against 85%. The top's mutants are
drawn from all four slices and the egress, but ``phase_turns``, the only run
that brings a user's covariance, exponent and *MR* into a record, sent hops
to slice 0 alone. The same run also showed how long the landing run had
grown: its early, mutants and function steps ran one after another before
the top's layout started.

The planted fault ``user_state_max_diag_index`` reads *MR* from the
neighbouring local user. The exponent search uses *MR* only through its
bounds, and a neighbour that holds a record of its own has an *MR* in the
same range of the mantissa, so the fault changed no record once every local
user of slice 0 sent hops (commit 405283d). It shows against a neighbour
that holds nothing.

The case (commits f75171c and 1c03b15)
--------------------------------------

``phase_turns`` now gives every slice the hops that slice 0 had: local
user 1 of each slice (users 4 to 7) sends the twelve turned hops, and the
other local users five hops each, 188 hops in all (47 a slice). Each
slice's local user 0, the neighbour of local user 1 in the user state,
starts after local user 1's sixth hop. The generator asserts the hop counts,
a tracked fifth record for all 32 users, three exponents or more on each
slice, and rho.I and rho.Q of both signs beyond 2^24 for each local user 1.
In commit 1c03b15 the testbench's sink takes a beat in three cycles of ten
during the run, so that the links of both slice pairs run out of credits.
The run passes on the RTL in 1,735,194 cycles, against 1,735,296 without
the slow sink.

On the simulator's bench (``scripts/run_bench.sh phase_turns`` on a patched
copy of the project, two at a time), each of the 16 planted faults fails
the run, at commit f75171c and again at 1c03b15. ``user_state_max_diag_index``
first differs at user 4's record 5; the three covariance faults,
``fit_phase_conjugate``, ``fit_shift_top_bit`` and
``user_state_exponent_index`` at record 4; and the others at records 0 and
1 (at 1c03b15).

Runs 94 to 97: the mutants
--------------------------

``signoff run ... --only mutants``, each run with an output folder of its
own, two levels side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit, jobs
     - Result
   * - 94
     - top, f75171c, 8
     - FAIL: 25 of 30 (83.3%), 2,002 s; survivors 3, 4, 15, 16 and 28
   * - 95
     - slice, f75171c, 6
     - stopped when the sink changed, before it ended
   * - 96
     - top, 1c03b15, 7
     - FAIL: 25 of 30 (83.3%), control 18 of 20, 2,139 s; the same five
       survivors
   * - 97
     - slice, 1c03b15, 7
     - PASS: 26 of 30 (86.7%, 6 others proved equivalent), control 20 of 20,
       2,271 s; survivors 0, 17, 25 and 26, as in run 93

Against the landing run's draw, the runs on every slice catch survivors 12
(slice 3's exponent write, local user bit 2) and 27 (slice 2's DFT table).
The remaining five were read in the RTL; nothing below was proved:

- 3: bit 1 of slice 1's ``cprime_step`` held at 1 between c' sections, so a
  section runs through two steps whose slots lie past the eighth and does
  no work. The rows come out later and the same.
- 4: slice 3's ``scaled_same`` loads at step 6 of the exponent search
  instead of step 4. The scale result does not change between them.
- 15: the scan enable of slice 0's first covariance memory gate inverted, so
  the memory is clocked while its enable is low.
- 28: a piece of the north link held at 0 while the link is idle. The
  sender sends the four pieces of a beat in consecutive cycles, so no held
  piece reaches a beat.
- 16: bit 0 of slice 1's ``hop_p_q`` inverted. The same change on the RTL,
  in every slice, fails ``phase_turns`` with 58 errors, ten of them on slice
  1's users, and ``tracking``. On the netlist with the mutant, the run
  passed (449 s). The cause is not known.

The slow sink caught nothing more. The top's miss stands in ``tb/pending``
(commit 8632061), so the top's mutants check ends open.

Runs 98 and 99: the landing run beside the layout
-------------------------------------------------

``make ci`` runs ``scripts/ci_steps.sh`` (commit 1435a12). The steps that
only read earlier results start in their turn and run beside the steps that
follow. Each runs at four cores with a sign-off folder of its own. The RTL
equivalence with release 1.1 runs from the start at four jobs. The script
was seen to fail on a toy step that exits 3, both in order and beside the
others.

A clean clone of commit 1435a12, limited to the first seven steps
(``CI_STEPS`` given on the command line), passed them all. The function
checks took 350 and 349 s beside each other and the static check.

Run 98, ``.ci/run`` on a clean clone of commit 8632061 (empty home,
``THREADS=8``), stopped in ``ci-cts-slice`` after 0 s. The mutants step,
just started beside it, ran make on its prerequisite ``ci-place-slice``.
That judged the same stage stamps as the clock-tree step, and both wrote and
removed the one temporary file of each stamp, so the clock-tree step's
``rm`` of ``floorplan.new`` failed. The clock gates' hold proofs had taken
903 s in order beside the RTL equivalence.

Commit b25ec41 mends both:

- The steps beside the others have no make prerequisites, since the order
  of the steps builds their inputs.
- A stamp is written through a file named after its make process.
- The slice's unit-by-unit equivalence, which makes the slice's last
  netlist, runs in its turn again.
- The hold proofs run beside the others at four jobs.

Run 99, ``.ci/run`` on a clean clone of commit b25ec41 (empty home,
``THREADS=8``), passed every step up to the slice's ECO stage, in order:

- model 55 s, coding rule 85 s, lane 9 s, static 68 s, lock 1 s;
- slice placement 313 s, clock tree 292 s, global route 227 s, detailed
  route 1,561 s, ECO stage 1,147 s.

Beside those, these passed:

- units 34 s, function checks 548 and 565 s;
- hold proofs 1,162 s, early check 1,080 s;
- slice mutants 3,159 s.

The RTL equivalence, beside from the start, failed after 2,929 s. The
release base passed, then ``equiv-rtl-csir_fit`` failed. The mended fit's
own netlist gave no answer: whole, none within 60 s here and within 900 s
in a run of its own. Cut by registers, its operand registers ``op1_a``,
``op1_b``, ``op1_aslot``, ``op1_bslot``, ``op1_row`` and ``op1_col`` each
ended INCONCLUSIVE ("no relation between the registers was found") within
the 1,800 s wall. The fit's bound is placed only in a job that cuts all of
its registers. make stopped there, so the six other units had not run. On
the same clone they then all proved whole in 5 to 12 s each. Commit
e196042 takes the fit out of that list. The fit of the slice's last netlist
is still proved equal to its RTL whole (``equiv-slice-units``, 23 s).

The steps after the ECO stage then ran on the same clone, given by
``CI_STEPS``, and all 13 passed:

- slice gate 65 s, slice equivalence 632 s;
- top placement 120 s, floorplan check 10 s, clock tree 44 s, global route
  58 s, detailed route 37 s, ECO stage 372 s;
- top gate 22 s, top equivalence 19 s, hand-off 121 s;
- beside: top early check 164 s, and the top's mutants 2,678 s, which ended
  open on the ``tb/pending`` row: 25 of 30.

Summed, the steps in order take 5,260 s. The top's mutants start at about
4,577 s and end at about 7,255 s, so the whole run would take about 2 h 1
min, set by that step. This is an estimate from the two parts. The last
commit has not run whole on a clean clone. On a clean clone of commit
ea9d590, ``ci-equiv-rtl`` alone (four jobs) passed in 1,624 s: the release
base and the six units' own netlists.

Run 100: the planted faults
---------------------------

``signoff run signoff/csir_slice.toml --only faults -j 2`` on commit
b25ec41, beside run 99: PASS, 16 of 16 planted faults fail the bench, in
4,052 s.

Excerpts of runs 96, 97 and 100 stand in ``runs/signoff/``
(``csir_top-mutants-1c03b15.txt`` and
``csir_slice-mutants-faults-b25ec41.txt``).
