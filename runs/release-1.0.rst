Release 1.0
===========

Release 1.0 was built and judged from a fresh clone of commit ce4f90b, with
an empty build folder and four threads. The commits after ce4f90b change
records and documents only. The RTL is the frozen RTL of commit 7acd7fa.

What was run
------------

.. code-block:: text

   git clone main; ln -s (empty folder) build
   make signoff SIGNOFF_ARGS="--release --record"    # first call
   make signoff SIGNOFF_ARGS="--release"             # second call, runs 55 and 56
   make handoff THREADS=4

The first call built both levels from the empty folder to GDS, ECO stages
included. That took 12.5 minutes: synthesis of the slice started at
14:37:27 and the top's GDS was written at 14:49:58. The first call then
wrote the views and ran every own check, and all of them passed. The
sign-off command refused both levels' runs at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and does not
write them. The second call therefore ran with ``--release`` alone, on the
tree that the first call had built. Make rebuilt nothing, because every
stage's stamp matched. The record that the release run compared against
comes from runs 53 and 54. Those runs judged the layouts of commit 843f758,
and the release run's layouts are the same files: the slice's ECO DEF
(sha256 191accedafbf9b7b...) and the top's (da616475c7519a4b...) match those
of runs 49 and 51 byte for byte. The GDS files differ in their time stamps
only. Both levels pass the ``record`` check (18 of 18 and 19 of 19 figures).

The second call took about 64 minutes for the slice's whole run and 49 for
the top's (from the logs' file times). The own checks came after them.
``make handoff`` then gathered 21 files, 761 MB, into ``build/handoff``,
with their checksums.

Verdicts
--------

A release run allows no open item, so both ``tool:`` rows in
``signoff/pending`` fail it:

.. code-block:: text

   FAIL  mutants      6 of 7 items passed, 3537 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL csir_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

   FAIL  levels       0 of 1 items passed, 0 s
           fail csir_slice: build/signoff/csir_slice/report.json says FAIL
   SIGNOFF FAIL csir_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The whole outputs stand in ``signoff/csir_slice-ce4f90b-release.txt`` and
``signoff/csir_top-ce4f90b-release.txt``. Each level passes 29 checks: the
28 that passed in runs 53 and 54, plus ``record``, which a run that writes
the record does not judge. The only failures are the two ``tool:`` rows.
The mutant flow still misreads a part-select at a negative offset (tried
again in ``slice-mutants.rst``, section "Tried again on signoff 1.6d"), and
the top's levels check waits on the slice.

Figures
-------

======================== ================= =================
Figure                   slice, run 55     top, run 56
======================== ================= =================
setup at SS (ps)         +22.2             +65.7
hold, worst (ps)         +3.3 (FF)         +4.7 (FF); +21.0 at SS
worst signal slew (ns)   0.269 at SS       0.301 at SS
static drop              0.42% (VDD)       1.27% (VSS), 1.23% (VDD)
power (mW)               124.2             504.1
synthesized cells        121,146           17,831
die area (um2)           50,376            231,244
mutants                  23 of 30 (fail)   pass, 7 of 7 items
planted faults           15 of 15          none listed
checks passing           29                29
======================== ================= =================

The command counts 121,146 cells in the slice's synthesized netlist, which
synthesis reported as 121,162 (run 41). The bench figures are the same at
both levels: 21,153 cycles a hop at four lanes (84,612 against 98,304) and a
Gram-Schmidt gap of 40 cycles.

The own checks in the same call all pass:

* scan shift through 8 chains in the slice and 36 at the top;
* the three four-state reset runs;
* ``negative_select``, which still shows the mutant flow's fault;
* utilization: slice 69.6%, top 16.5%;
* SLVT share: slice 11.8% of 155,377 cells, top 6.9% of 29,550, flat 11.5%
  of 651,058;
* the layout figures;
* the proofs of both equivalence index bounds (fit and Gram-Schmidt);
* all twelve flat timing sessions: setup +10.7 ps at SS in func, hold
  +4.1 ps at FF.

These are the figures that ``make signoff`` gave after runs 53 and 54.

CI on a clean clone with an empty HOME passed all 26 steps of ``.ci/run`` on
commit 2f625ef, beside the top's release run.

Hand-off
--------

``build/handoff`` holds these views of each level:

* GDS (the top's holds the four slices' layouts);
* the LEF abstract;
* Liberty for SS, TT and FF, each corner written in a session of its own
  from the SDC without ``set_driving_cell``;
* the netlist and SPEF of the ECO stage;
* the SDC for each mode;
* the slice's insertion files.

Checksums are in ``build/handoff/SHA256SUMS``. The slice's FF model gives
``est_last`` a clock-to-output of 251 ps, against 459 ps at SS, so the fast
view carries its own corner's delays.
