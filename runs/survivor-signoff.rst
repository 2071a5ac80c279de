Mutant survivors and the whole runs on the present layouts (runs 196 to 200)
===========================================================================

The layouts of runs 186 and 187 rebuilt from the committed files with every
stamp equal, so the whole runs below judge those layouts. Run 196 (the
slice) ran on commit 371ecf3 and run 197 (the top) on commit 13d01c9, which
adds the new ``phase_turns`` hops and the survivor proofs below and changes
no RTL.

Survivors of the slice's draw
-----------------------------

Of run 176's six survivors, three were answered there (4, 25 and 27). The
other three are answered now (``slice-mutants.rst`` has the details):

=== ============================================ ===============================================
No. Change                                       Answer
=== ============================================ ===============================================
0   ``preload_on`` reset constant, bit 0          proved equivalent:
                                                 ``formal/csir_gram_schmidt_preload.sby``
20  first estimates memory's ``ce_in`` stuck     proved to change nothing that the memory
    at 1                                         samples while ``scan_en`` is 0:
                                                 ``formal/csir_mem_est_enable.sby``
22  fit ``rho_sticky_i`` stuck at 1              caught by ``phase_turns``, which now ends with a
                                                 junction whose first target sum is exactly
                                                 -2^27
=== ============================================ ===============================================

Run 198 is the slice's mutants check on commit 13d01c9 (``signoff run
signoff/csir_slice.toml --only mutants -j 2``, 4,612 s). It catches
survivor 22 and reaches 25 of 30, control 16 of 20:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4612 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys-abc exited with -6: ...
                 abcFanio.c:92: ... Assertion `!Abc_ObjIsNet(pObj) || !Abc_ObjFaninNum(pObj)' failed.
           note: survivors were not tried for differences that no output uses: the design has
                 a loop, or a net with two drivers

The fit's static function
-------------------------

The check's proof model failed because a net had two drivers. ABC's spread
proofs of run 198 say so plainly (``Signal "_13173_[190]" is defined more
than once``), and Yosys ``check`` on the design as the check reads it lists
24 conflicting drivers, all on ``u_fit.widen.sample``:

.. code-block:: text

   Warning: multiple conflicting drivers for csir_slice.\u_fit.widen.sample [23]:
       port Q[95] of cell $driver$u_router.hop_rd_data ($dff)
       port Q[23] of cell $driver$u_fit.widen.sample ($dff)

``widen`` was a static function. The antenna state's clocked block calls it,
and so do the junction's continuous assigns. The front end kept its input as
one variable that the clocked block writes, so it became a register beside
the real driver of ``hop_rd_data[95:72]``. The function is now declared
``automatic`` (commit e3bf9fa). After the change ``check`` finds no
conflicting driver, and synthesis gives byte-identical netlists at both
levels (128,565 and 17,835 cells), so the layouts of runs 186 and 187 stand
unchanged. Survivor 0's proof no longer needs to delete the register, and
``make check-survivor-proofs`` passes on commit 10d6ab6 with 9 proofs and
18 failing cases (run 200).

Run 199 is the slice's mutants check on commit e3bf9fa, the first with the
automatic ``widen`` (``signoff run signoff/csir_slice.toml --only mutants
-j 3``, 4,016 s). The check's own proofs now run. They prove survivors 0,
4 and 27 and two control survivors equivalent, set survivor 20 aside by
the rule for scan mode, and draw others in their place:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 4016 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (5 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
           fail pending/*: nothing fails under the pending row csir_slice:mutants: remove the row

The row is removed. Two survivors of the draw over all modules remain, 25
(whose own proof, ``csir_gram_schmidt_compare``, passes in ``make
check-survivor-proofs``) and 35 (``jsum >= 5'd20`` stuck at 0 in the fit's
``chol_col``), with control survivor 106 in the reference update.

=============================== ====================== ====================== ======================
Figure                          run 176 (3005d46)      run 198 (13d01c9)      run 199 (e3bf9fa)
=============================== ====================== ====================== ======================
caught, all modules             24 of 30               25 of 30               28 of 30
caught, control                 16 of 20               16 of 20               19 of 20
proved or set aside by check    none (ABC aborted)     none (ABC aborted)     5 and 1; 4 in control
=============================== ====================== ====================== ======================

Whole runs
----------

Run 196 is the slice's whole run, ``signoff run signoff/csir_slice.toml -j 6
--record`` on commit 371ecf3, started with nothing beside it but bench and
proof work. It ended SIGNOFF FAIL after 5.5 hours, with 27 checks passed. The machine's memory held: the run's own process was seen at up
to 19 GB, and at least 7 GB stayed available whenever it was looked at. The checks ended so:

============ ========================================================================
Result       Checks
============ ========================================================================
pass         lock, placement, size, design, structure, grid, equiv, crossings, LVS,
             bench (15 of 15), electrical, parasitics, slack (36 of 36), corners,
             coverage, macros, rtl, exceptions, constrained, clocks, sdc, routing
             (6 of 6, at 12,810 s), DRC (3 of 3, at 15,038 s), power (56.89 mW),
             IR (0.28% VDD, 0.26% VSS), goals (6 of 6), faults (16 of 16)
fail         gatesim, 23 of 24 items: ``final/test=phase_turns`` gives no verdict
             from any of the four starts
open         mutants, 24 of 30 (the RTL and bench of 371ecf3, as run 176)
============ ========================================================================

Setup is +28.5 ps at SS and hold +3.8 ps at FF, and the record takes the
run's figures (56.89 mW, 131,090 timed endpoints).

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 15374 s
           fail final/test=phase_turns: fails from seed1, seed2, seed3, ones: no verdict
           after 20 minutes

On the synthesized netlist the same case passed from all four starts in
2,825 s to 3,082 s of wall time (2.0 M cycles). The final netlist runs the
workload about 1.8 times slower than the synthesized one, and its four
``phase_turns`` runs were stopped after about an hour. The bench's runs
took 416 s together in the simulator, against the 40 s that the check
asks for to keep gate-level and mutant runs short, and ``phase_turns``
alone took 438 s of the twelve runs' 661 s when they were timed one by
one. The item stands in ``tb/pending`` with these figures.

Run 197 is the top's whole run, ``signoff run signoff/csir_top.toml -j 6
--record`` on commit 13d01c9, beside run 196. It ends SIGNOFF FAIL after
2.6 hours with 27 checks passed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 9215 s
           fail pending/*: nothing fails under the pending row csir_top:drc: remove the row
           note: the deck ran on 469 of the die's 2345 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail csir_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL csir_top (not signed off): 27 passed; failed: drc, levels

The DRC deck finds nothing in its judged rules on the 469 windows of run
187's layout, so the row that ``tb/pending`` held for the top's DRC is
removed. Levels needs the slice's own run on the same GDS, which had not
finished. Every other check passes, with setup +32.3 ps and hold +10.6 ps,
mutants 2 of 2 items, gatesim 24 of 24, static drop 0.41% (VDD) and 0.34%
(VSS), and 20,018 cycles a tracked hop. The power check passed at
7.27 mW, which counts the top's own cells only, because no slice run of
this GDS was there to count.

The top's record was renewed with the run's figures except its power:
``runs/signoff.csv`` keeps 232.82 mW, the last figure that counted the
slices, and takes the new hop figure (80,072 lane cycles).

Not done
--------

Neither level's whole run was repeated on the
RTL with the automatic ``widen`` or with the new ``phase_turns`` hops at the
slice, and the top's mutants check was not run again on that RTL. The
gate-level time of ``phase_turns`` on the final netlist is not mended: the
case must become shorter, or the check's time-outs longer, before the
slice can end SIGNOFF PASS. Our own checks other than the survivor proofs
were not run again, since the netlists and layouts are those of run 194.
