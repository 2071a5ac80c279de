Frozen outline and whole sign-off (runs 77 and 78)
===================================================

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
