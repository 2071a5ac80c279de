Frozen outline and whole sign-off (runs 77 to 82)
==================================================

The slice's floorplan sized its die from the scan netlist's cell area at 63%
utilization and an aspect of 1.8, snapped to the row and track pitch. The
frozen outline, 167.184 x 301.320 um, came out only while the cell area
stayed within a window of about 164 um2, so an ECO or a synthesis setting
could have moved the die, the spine-edge pin pitch, the hand-off views and
the top's die with it. The outline is now written in the slice's settings,
and the floorplan takes it as given. It stops with an error if the outline
is narrower than the memory rows, and prints the utilization it leaves::

    floorplan: 167.184 x 301.320 um, 20872 um2 of cells, 16994 um2 of memories, 62.5% utilization

Rebuild
-------

Both levels were built from an empty build folder on commit f5a4835 (eight
threads). The layouts came out as release 1.2's: the same cell counts
(153,758 in the slice and 32,581 in the top after the ECO stage) and the
same flat timing in all twelve sessions (+7.9 ps setup at SS, +5.3 ps hold
at FF). The slice's ECO stage ended at +8.2 ps setup and +5.3 ps hold in
the router's own timing.

Sign-off
--------

``make signoff SIGNOFF_THREADS=4`` then ran on commit 6458b4d, which adds the
static-channel cases and testbench runs (run record "Static channels"), with
a CI run of the same commit beside it. The layouts' stamps matched, so the
run reused them.

Run 77, the slice's whole run, ends SIGNOFF PASS (excerpt in
``runs/signoff/csir_slice-6458b4d.txt``). It took 3.1 hours beside the CI
run, against 64 minutes for release 1.2's. The figures equal release 1.2's
(setup +20.3 ps, hold +4.5 ps, 56.4 mW, 28 of 30 mutants with control 20
of 20), so the record check passes against ``runs/signoff.csv``.

The top's run was started beside the slice's, as run 78 with its own
output folder, to save time. It passed its first
25 checks (among them slack, electrical, IR drop, LVS, routing, bench,
coverage and gate-level simulation). Its power check, though, counted the
slices by their Liberty alone, since the slice's run had not yet written
its report ("the power of csir_slice is only what Liberty and
power.macro_mw state"). Run 79 then ran the top's power and record checks
alone (``--only power,record``) once the slice's report was written: the
top draws 232.82 mW with each slice at its own run's power, as in release
1.2, and the record check passes. Run 78 was stopped unfinished, before its
DRC, mutant and levels checks. It is to be run
again after the slice's run, as ``make signoff`` does.

``make checks`` on the same ECO stages with extracted parasitics passed
every target: scan shift through 8 and 36 chains, the three reset runs, the
coding rule, the equivalence bounds, the survivor proofs, the lane's proof,
the clock gates' hold proofs, the static-channel check, utilization and
SLVT (12.7%, 6.0% and 12.4% flat of 647,613 cells), and flat timing in all
twelve sessions (+7.9 ps setup at SS, +5.3 ps hold at FF). CI (``.ci/run``
on a clean clone of 6458b4d, empty HOME, four threads) passed 31 of 31
steps, in 2.6 hours beside the sign-off runs.

Landing check and sign-off again (runs 80 and 81)
-------------------------------------------------

The landing CI of commit 82bf56e stopped in ``ci-equiv-rtl`` after 2013 s:
the Gram-Schmidt engine's proof against release 1.1 was cut at the
script's 30-minute wall ("Found 16152 unproven $equiv cells", the first line
of its proof, since the cut came before any answer). On this host, with
other proofs beside it, the same proof took 27 minutes and passed. Commit
6867c8a gives each unit a wall of its own (``--wall``, one hour from
``make equiv-rtl``) and proves ``THREADS`` units at a time (``--jobs``), so
the engine's proof starts with the others instead of after them. ``make
equiv-rtl-base THREADS=4`` on a clean clone of 9697bc1 passed all 13 units
in 26 minutes beside the slice's sign-off run. A wall of 5 s makes the
script fail on the engine ("csir_gram_schmidt: FAIL, no answer within
5 s"), and the router case with its write enable inverted still fails it.

``make signoff SIGNOFF_THREADS=4`` then ran on commit 9697bc1 with the
layouts of the rebuild (their stamps matched, so nothing was built again).

Run 80, the slice's whole run, ends SIGNOFF PASS, 30 checks passed
(excerpt in ``runs/signoff/csir_slice-9697bc1.txt``). Its figures equal run
77's and release 1.2's: setup +20.3 ps, hold +4.5 ps, 56.355 mW, 28 of 30
mutants with control 20 of 20, faults 16 of 16, and the record check
passes. It took 3.6 hours: its mutant check ended 11,783 s into the run,
against 3,504 s in release 1.2's run. The equivalence proofs above ran beside its
first half hour, and the CI run below beside its last 1.7 hours.

Once the slice's run had ended, the top's run (run 81) was started on its
own with ``signoff run signoff/csir_top.toml -j 6``, the command that ``make
signoff`` gives, at six jobs in place of four so that it could end sooner. It passed all 26 checks that it reached (excerpt of its log so far
in ``runs/signoff/csir_top-9697bc1-unfinished.txt``): lock, placement,
size, structure, design, equivalence, crossings, grid, RTL, parasitics,
electrical, slack, corners, macros, clocks, exceptions, bench,
constraints, power, SDC, coverage, routing, gate-level simulation, IR
drop, LVS and mutants. Its power check counted each slice at the 56.35 mW
of its own run. The mutants are release 1.2's: 28 of 30 caught, control
18 of 20, with the same four survivors (15, 28, 104 and 105). The DRC
check cuts the top into 469 windows, and 278 of them had been checked
after 1.5 hours, when this record had to land; the run was stopped there
unfinished, and its levels, goals and record checks had not run. The top is
therefore not signed off as one whole run since release 1.2.

``make checks`` with extracted parasitics (``CHECK_STAGE=eco``, four
threads) ran beside the slice's run on the same layouts and passed every
target: scan shift through 8 and 36 chains, the three reset runs, the
coding rule, the SLVT shares (12.7%, 6.0% and 12.4% flat of 647,613
cells), flat timing in all twelve sessions (+7.9 ps setup at SS, +5.3 ps
hold at FF), the equivalence bounds, the survivor proofs, the clock gates'
hold proofs and the static-channel check (3 of 3).

CI (``.ci/run`` on a clean clone of 9697bc1, empty HOME, four threads)
passed 31 of 31 steps in 2.5 hours beside the sign-off runs;
``ci-equiv-rtl`` took 2,362 s of it.

The top's whole run (run 82)
----------------------------

On commit 95b0310, which changes only records after 9697bc1, ``make
gds-slice abstract-slice gds-top THREADS=8`` found every stamp equal and
built nothing, and ``signoff lock`` passed. With run 80's slice run still
saying SIGNOFF PASS in the build folder, the top's whole run was started
with nothing beside it: ``signoff run signoff/csir_top.toml -j 12``.

Run 82 ends SIGNOFF PASS for csir_top, 30 checks passed (not applicable:
frozen, antenna, rebuilt, faults), in 66 minutes (excerpt in
``runs/signoff/csir_top-95b0310.txt``). Its figures equal release 1.2's:

- setup +67.5 ps (func, SS), hold +9.9 ps (func and shift, FF), 34,400
  endpoints timed
- power 232.82 mW, each slice counted at the 56.35 mW of its own run
- mutants 28 of 30, control 18 of 20, with the same four survivors (15,
  28, 104 and 105)
- DRC: no violation in the 469 windows that the deck checked (of the die's
  2,345); the 477,336 markers in the 16 rules that stock blocks break too
  are not judged. At twelve jobs the DRC check ended 3,956 s into the run.
- LVS, IR drop, routing, gate-level simulation, levels, goals (6 of 6) and
  record (19 of 19) pass.

With run 80 this makes both levels signed off as whole runs on the frozen
outline.
