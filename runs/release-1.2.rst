Release 1.2
===========

Release 1.2 is a power recovery at 1.05 GHz with the function, the outline,
the slice's pins and the clocks of release 1.1. Every memory is clocked
through a gate of its own, the engines' register groups are gated while
their engines are idle, and the MAC lanes lose their product shift, which
no engine drove. The slice's power on the workload falls from 123.7 mW to
56.4 mW and the top's from 502.3 mW to 232.8 mW (the record "Power
recovery", section "Release 1.2").

The changes
-----------

- Memory clocks (commit c18a959, layout commits 0aa0c00 to de97b22). Each
  of the 16 memories takes its clock from a gate of its own, open in the
  cycles that read or write it, with ``scan_en`` on the test enable. The
  placement moves each gate beside its memory's clock pin after global
  placement and gives it a four-times gate cell, and the clock tree script
  feeds each gate from a buffer of its own beside a tree buffer two levels
  above the nearest leaf. The memories' clocks come from 48 ps before to
  7 ps after the registers' mean at the tree stage, where release 1.1 hung
  them one buffer ahead.
- Engine gates, by group: the fit (3), the align engine (2), the covariance
  engine (4), the reference update, the subspace engine, the reciprocal
  square root and the router (3). Each has its own hold proof and failing
  cases (``make check-gate-proofs``: seven proofs, 30 cases).
- The lanes' product shift is gone from the lane, the six engines, the
  router and the slice (``make check-lane-shift``).
- The subspace engine's single-group second basis word stays on the free
  clock (commit 9d0fb2c). With it on the gated clock, the two-word array had
  two write clocks, the sign-off's mutant prover could not model the design,
  no survivor was tried for equivalence, and the slice caught 22 of 30
  mutants (run 67). With the word back beside the first, the draw of run 68
  caught 28 of 30, as release 1.1 did. The synthesized netlist is the same
  either way, since the word is a constant.
- Layout: a 4 um soft keep-out at the estimate memories' pin edge. In the
  first netlist with memory gates, global placement put the Gram-Schmidt
  column file against that edge, and global routing overflowed on 22% of
  the die (``GRT-9012``, 140% near the estimate pins). With the keep-out the
  column file stays west and the slice routes.
- Top ECO stage: hold rounds on routed wires after the first repair, aiming
  at 20 ps. The stage's session read the scan paths between the ingest
  strip's two clock taps 10 ps better than a new session on the same
  database, and flat timing found one 0.4 ps short at FF.

Function and equivalence
------------------------

The locked testbench passes all 11 runs on the RTL at every merge. Each
changed unit below the slice is proved equal to its release 1.1 RTL with
its gates held open (``make equiv-rtl``, 13 units), the hold proofs show
that holding them open changes no register, and each gated unit's own
netlist is proved equal to its RTL with the gates. What rests on reading
the code rather than on a proof is listed in the checks document, section
"Clock gates": the router's and the reciprocal square root's input
assumptions, and the enable terms whose loss only a whole hop would show.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (runs 62 and 63)
     - release 1.2
     - run
   * - slice power (mW)
     - 123.7
     - 56.4
     - 71
   * - top power (mW)
     - 502.3
     - 232.8
     - 74
   * - slice setup at SS / hold at FF, sign-off (ps)
     - +18.0 / +2.1
     - +20.3 / +4.5
     - 71
   * - top setup at SS / hold at FF, sign-off (ps)
     - +58.8 / +6.6
     - +67.5 / +9.9
     - 74
   * - flat setup at SS / hold at FF (ps)
     - +5.8 / +3.7
     - +7.9 / +5.3
     - ``make check-flat-timing`` on the layouts of cc9f7d4
   * - slice static drop
     - 0.51% (VDD)
     - 0.38% (VDD) and 0.35% (VSS)
     - 71
   * - top static drop
     - 1.22% (VDD), 1.26% (VSS)
     - 0.56% (VDD) and 0.58% (VSS)
     - 74
   * - slice cells after the ECO stage
     - 147,994
     - 153,758
     - 67
   * - SLVT share, slice / top / flat
     - 10.8% / 6.4% / 10.6%
     - 12.7% / 6.3% / 12.4%
     - ``make check-figures`` on the layouts of cc9f7d4
   * - slice mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 68
   * - top mutants, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 (control 18 of 20)
     - 75

Where slack moved
~~~~~~~~~~~~~~~~~

The worst slack of each unit's endpoints, release 1.1's ECO stage against
release 1.2's, both on the flow's own SPEF and worst over SS and FF
(``scripts/slack_by_unit.tcl``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - setup, 1.1 (ps)
     - setup, 1.2 (ps)
     - hold, 1.1 (ps)
     - hold, 1.2 (ps)
   * - lanes
     - 17.9
     - 10.8
     - 8.0
     - 6.5
   * - fit
     - 42.6
     - 21.5
     - 9.7
     - 7.1
   * - align
     - 44.0
     - 25.6
     - 7.0
     - 5.3
   * - reference update
     - 13.3
     - 8.3
     - 8.6
     - 7.3
   * - router
     - 78.8
     - 45.7
     - 8.3
     - 10.6
   * - covariance
     - 11.7
     - 20.7
     - 9.1
     - 6.6
   * - reciprocal square root
     - 4.8
     - 23.5
     - 8.9
     - 9.1
   * - Gram-Schmidt
     - 9.2
     - 7.9
     - 4.7
     - 5.6
   * - memories' pins
     - 22.8
     - 127.8
     - 3.7
     - 18.6
   * - clock gates' enables
     - 71.6
     - 68.4
     - 107.3
     - 96.8

Paths that start at a gated register and end at a register on the free
clock lose the gate's delay and its subtree's: the lanes' worst setup path
now starts at a fit register behind the fit's engine gate
(``u_fit.op1_bslot[0]`` to ``g_lane[3].u_lane.in_sum_i[14]``), and the align
engine's starts at a lane register behind a lane gate. The memories gained
in both: their clocks now come through their gates, at the registers' mean
or up to 48 ps before it, where release 1.1 hung them one buffer ahead of
the leaf, and their inputs' hold repair was rebuilt with them. The worst
setup slack of the slice at sign-off moved from +18.0 to +20.3 ps
and its worst hold from +2.1 to +4.5 ps.

Runs
----

The whole sign-off of the first layout with every gate (run 67) failed on
mutants alone, 22 of 30, for the reason given above; run 68, with the
subspace engine's word back on the free clock, drew the mutants again and
caught 28 of 30. The next whole record runs of both levels (runs 69 and 70)
ended when the disk filled up under them, the slice's during its timing
and power checks and the top's during its mutants, after every other check
of the top had passed. The records were then written by runs of the checks
that give the recorded figures (``signoff run ... --record --only
bench,size,placement,exceptions,constrained,slack,power,routing,goals``):
the slice's (run 71) on the layout of run 67, which the change of run 68
left as it was, and the top's. The top's first such run (run 72) counted
each slice only by its Liberty view, since the slice's report then came
from a partial run, and gave 7.4 mW for the spine alone; its figures were
not kept. The top's record (run 74) was written after the slice's release
run, whose whole report it reads.

The release was built from a fresh clone with an empty build folder, four
threads for sign-off and the layouts' own thread counts (8 for the slice,
6 for the top). Its layouts are the same files as those of the working
tree: the slice's ECO DEF (sha256 1cc2c1b02cc7...) and the top's
(38fd438bd879...) match byte for byte. The steps of ``make signoff
SIGNOFF_ARGS=--release`` were run one at a time, so that the slice's run
could start before the top's record existed:

.. code-block:: text

   git clone main; ln -s (empty folder) build
   make gds-slice THREADS=8; make abstract-slice gds-top THREADS=6
   signoff run signoff/csir_slice.toml -j 4 --release     # run 73
   signoff run signoff/csir_top.toml -j 4 --release       # run 75
   make spef-slice spef-top CHECK_STAGE=eco THREADS=4
   make -k checks CHECK_STAGE=eco THREADS=4 CHECK_SLICE_SPEF=... CHECK_TOP_SPEF=...
   make handoff THREADS=4

The clone was of commit 0d64bc7 when the layouts were built. It was moved
forward to the top's ECO change (cc9f7d4), which rebuilt the top, then to
the subspace engine's change (9d0fb2c), whose synthesized netlist is the
same, so that make rebuilt no stage of the layout, and then to each record.

Slice (run 73, ``signoff/csir_slice-9d0fb2c-release.txt``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3504 s
   all: 93.333 % (at least 85), 28 of 30 caught (7 others proved equivalent, 1 set aside)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  goals        6 of 6 items passed       (power_mw 56.355, at most 85)
   PASS  faults       16 of 16 items passed, 345 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS csir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures: setup +20.3 ps at SS, hold +4.5 ps at FF (+13.3 ps at TT),
static drop 0.38% (VDD) and 0.35% (VSS), 56.35 mW, 120,670 synthesized
cells. The two survivors are 17 and 24: 17 carries its proof, and 24 is
the Gram-Schmidt saturation compare that release 1.1 drew as survivor 23
and that its proof covers.

Top (run 75, ``signoff/csir_top-9d0fb2c-release.txt``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 1665 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  levels       1 of 1 items passed, 0 s
   csir_slice: build/signoff/csir_slice/report.json says PASS
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csir_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +67.5 ps at SS, hold +9.9 ps at FF, static
drop 0.56% (VDD) and 0.58% (VSS), 232.8 mW with each slice at the 56.35 mW of run 73.

The own checks of ``make signoff`` on the release clone's ECO stages, with
the flow's SPEFs, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 8 chains in the slice and 36 at the top, all pass
   * - reset, four states
     - 3 runs, no control output unknown
   * - negative select
     - the misread still shows, as expected
   * - coding rule on part-selects
     - no variable-index write, no negative offset
   * - utilization
     - slice 69.4%, top 17.2%
   * - SLVT share
     - slice 12.7% of 153,758 cells, top 6.0% of 32,581, flat 12.4% of
       647,613
   * - flat timing, 12 sessions
     - all pass: setup +7.9 ps at SS, hold +5.3 ps at FF (+22.5 ps at SS)
   * - equivalence index bounds
     - both proved
   * - survivor proofs
     - five proofs pass, ten cases fail as they should
   * - lane shift
     - 1,041 of 1,041 pairs proved, the case fails as it should
   * - gate proofs
     - seven proofs pass, 30 cases fail as they should

``make handoff THREADS=4`` in the clone gathered 21 views, 775 MB, with
``SHA256SUMS``, and ``sha256sum -c`` passed on every line. ``make
integration-tables`` wrote the notes' tables again from those views and
from the flat timing above. The layout pictures in ``doc/images`` are of
the working tree's layouts, which are the same files.

The landing checks (``.ci/run`` on a clean clone of commit 4431e52 with an
empty ``HOME`` and four threads) passed all 30 steps in 2,451 s, the RTL
equality with release 1.1 (587 s), the gates' hold proofs (101 s) and the
slice's unit-by-unit equivalence on its gated ECO netlist (177 s) among
them.

Not run
-------

- ``make signoff SIGNOFF_ARGS=--record`` as one whole target: the whole
  record runs 69 and 70 ended on a full disk, and the records were written
  by runs of the figure checks (runs 71 and 74). The release runs judged
  every check.
- A power estimate before routing on release 1.2's layouts. Release 1.1's
  estimate (runs 64 and 65) stands as the method's comparison with
  sign-off.
- Any work on the clock tree's buffers or layers, on threshold or size
  moves of cells with slack, or on the lane gates, which lose about 1 mW.
- A proof that the engines drive zero into the router outside their
  requests, and that the reciprocal square root's input is zero without a
  request; both are read from the code.
