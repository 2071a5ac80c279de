Release 1.1
===========

Release 1.1 takes the five slice units that drew no mutant back into the
sign-off's mutant draw and takes both levels back to sign-off. The units
write their register fields at constant ranges instead of at a variable
index (commit 4b572ce), which the mutant flow's Verilog needs, and which the
record "Slice mutants and the planted faults" describes with its counts and
its equivalence proofs. No other line of the RTL changed.

Rebuilt layouts
---------------

Both levels were built again from the changed RTL with the closure scripts as
they stood (synthesis, scan, floorplan, placement, tree, routing, ECO stage,
GDS), at four threads. The outlines are unchanged (slice 50,375.9 um2, top
231,243.9 um2). Every class that was closed stayed closed at the slice. At
the top one came back, the port buffer of ``s_axil_araddr[5]``, and the
top's ECO stage now adds such a buffer (the record "Slew and port buffers at
the top", section "The port buffer after the field-write change").

======================================== ================= =================
Figure                                   release 1.0       changed RTL
                                         (runs 53 and 54)  (runs 60 and 61)
======================================== ================= =================
slice cells, synthesized                 121,146           121,112
slice setup / hold at sign-off (ps)      +22.2 / +3.3      +18.0 / +2.1
slice worst slew at SS (ns)              0.269             0.264
slice static drop VDD / VSS              0.42%             0.51% / 0.42%
slice power (mW)                         124.2             123.7
slice mutants (all / control)            23 of 30 / 19     27 of 30 / 20
top setup / hold at sign-off (ps)        +65.7 / +4.7      +58.8 / +6.6
top worst slew at SS (ns)                under 0.32        0.312
top static drop VDD / VSS                1.23% / 1.27%     1.22% / 1.26%
top power (mW)                           504.1             502.3
top mutants (all / control)              27 of 30 / 18     28 of 30 / 18
flat setup at SS / hold at FF (ps)       +10.7 / +4.1      +5.8 / +3.7
======================================== ================= =================

The mutant rows of the changed RTL are those of the record runs. With the
tracking case's wide-rho hops the slice catches 28 of 30, and with the five
units in the top's draw the top catches 29 of 30 (runs 62 and 63).

The record runs
---------------

The whole runs that wrote the record were ``signoff run
signoff/csir_slice.toml -j 4 --record`` (run 60, 64 minutes) and then the
top's (run 61, 50 minutes), on the rebuilt layouts. Both ended SIGNOFF PASS
with 29 checks passing. Run 60 judged the slice's eleven bench runs as they
were before the tracking case gained its wide-rho hops, with 15 planted
faults, and caught 27 of 30 mutants. Run 61 still kept the five slice units
out of the top's mutant draw and caught 28 of 30. Excerpts:
``signoff/csir_slice-b8d6395.txt`` and ``signoff/csir_top-6a9082b.txt``.

The release run
---------------

The release was built from a fresh clone with an empty build folder and
four threads:

.. code-block:: text

   git clone main; ln -s (empty folder) build
   make signoff SIGNOFF_ARGS=--release            # runs 62 and 63
   make handoff THREADS=4

The clone was of commit 6a9082b, which held the slice's record. While the
slice's run went on, the clone was moved forward to commit 2a195fd, which
adds the top's record and takes the five units out of the top's
``[[mutants.keep]]``. The commits between change records, documents and
the top's sign-off configuration only, and no stage of the layout read
them, so make rebuilt nothing. The top's run started after the move.

Both levels' layouts are the same files as those of the record runs: the
slice's ECO DEF (sha256 d54c6146f092...) and the top's (6acf2855fffd...)
match byte for byte.

Slice (run 62, ``signoff/csir_slice-2a195fd-release.txt``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   all: 93.333 % (at least 85), 28 of 30 caught (6 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  faults       16 of 16 items passed, 302 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS csir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures are those of run 60: setup +18.0 ps at SS, hold +2.1 ps at FF,
worst slew 0.264 ns, static drop 0.51% (VDD) and 0.42% (VSS), 123.7 mW. The
two survivors are 17 and 23, which carry proofs.

Top (run 63, ``signoff/csir_top-2a195fd-release.txt``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1614 s
   all: 96.667 % (at least 85), 29 of 30 caught
   control: 90 % (at least 70), 18 of 20 caught
   PASS  record       19 of 19 items passed, 0 s
   levels: csir_slice build/signoff/csir_slice/report.json says PASS
   SIGNOFF PASS csir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of run 61: setup +58.8 ps at SS, hold +6.6 ps at FF,
worst slew 0.312 ns at SS (``run_receive_47/A``), static drop 1.22% (VDD)
and 1.26% (VSS), 502.3 mW. The survivors are those of the record "Mutant
survivors of the top", section "The top's draw after the field-write
change": one with a written reason, and two control survivors that were
proved after the release run, one unreachable and one invisible.

The own checks that ``make signoff`` runs after the two levels all passed
on the ECO stages with extracted parasitics:

======================================== ==========================================
Check                                    Result
======================================== ==========================================
scan shift                               8 chains of 3,816 or 3,817 flops in the
                                         slice, 36 at the top (four of 2,032), all
                                         pass
reset, four states                       3 runs, no control output unknown
negative select                          the misread still shows, as expected
coding rule on part-selects              no variable-index write, no negative
                                         offset in 67 (slice) and 275 (top)
                                         signed part-selects
utilization                              slice 68.3%, top 16.8%
SLVT share                               slice 10.8% of 147,994 cells, top 6.4%
                                         of 31,217, flat 10.6% of 623,193
flat timing, 12 sessions                 all pass: setup +5.8 ps at SS, hold
                                         +3.7 ps at FF (+22.1 ps at SS)
equivalence index bounds                 both proved
survivor proofs                          three proofs pass, five cases fail as
                                         they should
======================================== ==========================================

The make target still ended ``signoff: FAILED`` and exited 1. Its loop
compared the last verdict line of each level, such as ``SIGNOFF PASS
csir_top: 30 passed; not applicable: ...``, with the bare words ``SIGNOFF
PASS``, which no verdict line equals; in release 1.0 both levels had failed,
so the fault did not show. Commit 0306e11 takes a level as passed when its
line starts with ``SIGNOFF PASS`` and a space. The compare was tried on
four lines (a PASS line, an OPEN line, ``SIGNOFF PASSED`` and an empty
line), and only the first passed. The whole target has not been run again
with it.

The landing checks (``.ci/run`` on a clean clone with an empty ``HOME`` and
four threads) passed all 28 steps on commit 2a195fd in 2,071 s, with the
coding rule (29 s), the RTL equivalence (229 s) and the slice's
unit-by-unit equivalence on the new ECO netlist (232 s) among them.

Hand-off
--------

``make handoff THREADS=4`` in the release clone gathered 21 views, 748 MB,
into ``build/handoff`` with ``SHA256SUMS``, and ``sha256sum -c`` passed on
every line. ``make integration-tables`` wrote the tables of the integration
notes again from the same views, built in the working tree from the layouts
of runs 60 and 61, which match the release's byte for byte. The layout
pictures in ``doc/images`` are of the same layouts.

Not run
-------

- ``make signoff`` in full with the mended verdict compare (above).
- A proof or a run for the top's control survivors 103 (a covariance field
  compare) and 104. Both were proved after the release run.
- The sections of the integration notes on port groups in flat timing
  still give the figures of the layouts of commit 843f758, as they say.
