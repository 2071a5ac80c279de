Expansion from the reference (runs 136 to 139)
==============================================

A hop on a hop index that its user has not measured now expands the indices
measured before from the user's reference *cref* instead of from its own
*c'* (the plan, "One hop", section "Stitch"). Without it a static channel of
four paths in hop order 0, 2, 1, 3 missed the plan's stitch bound.

The miss (run 136)
------------------

Two static cases were added: four paths at 0, 1.7, 3.9 and 6.2 bins with
powers 0.4, 0.3, 0.2 and 0.1 (I and Q of 400 LSB rms times the square root of
the power), the same channel in hop order 0 to 3 (``static_four_paths``) and
0, 2, 1, 3 (``static_four_paths_order``). ``make check-static`` on the
arithmetic before the change (commit 83a258e) passed the five plan cases and
``static_four_paths``, and failed the second, whose model test was a strict
expected failure. The testbench's records matched ``expect.hex``, so the RTL
gave the model's figures::

    stitch static_four_paths_order record 3 hop 3: turn 0.022 rad, error -22.84 dB
    stitch static_four_paths_order record 4 hop 0: turn -0.003 rad, error -16.39 dB
    ERROR: stitch bound: record 4 of user 14 has an error of -16.39 dB, above -20.0 dB
    FAIL static_four_paths_order: BENCH FAIL: 1 errors, of which 1 on the stitch bounds, 12 records checked, 0 differing from expect.hex (28 s)

The cause is in the first round. A hop on a new index fits its eight bins
and expands the others from that fit, which barely sees the indices measured
before. The covariance blocks between the new index and those indices are
first written from that record, and the basis drawn from them is short of
the channel. In order 0, 2, 1, 3 index 0 is expanded by the hops on indices 2
and 1, so its blocks with both start from poor expansions. Taken at each
earlier-measured index after its best common phase, the expanded bins of
records 2 to 4 were -16.4 dB (index 0 in record 2), -10.2 and -11.1 dB
(indices 0 and 2 in record 3) and -19.4 to -27.3 dB (record 4) from the
channel. With the expansion from the reference they are -37.9 to -41.6 dB.

The fix
-------

In the model, ``stitch`` takes the reference and the indices to expand from
it, and ``SliceModel.process_hop`` passes the user's mask when the hop's
index is not in it. The basis is the one after the join's turn, so *B*
*cref* turns with the join. A hop on a measured index is unchanged.

The align engine reads the reference rows of the covariance memory on the
port that only its turn pass used before. As an antenna starts, a small
sequencer reads the next antenna's two rows (160 + 3 (*a* >> 1) +
(*a* & 1) and the one after, which the fit and the reference transform write
in that packing) into ``ref_next``, beside the *c'* path, and the expansion
steps of rows at measured indices take ``ref_current``. A join hop reads the
first antenna's rows once its turn pass has left the port. The stitch keeps
its length: 3,349 cycles at four lanes, 3,380 to 3,412 with a join (align
unit testbench). On its own synthesis (the unit flow that ``make
equiv-rtl`` uses) the engine grows from 5,666 to 7,041 cells, 402 of them
registers, and from 693.7 to 892.3 um2.

Model study (run 137)
---------------------

``python3 runs/stitch_study.py`` compares the model with
``runs/stitch_from_cprime.patch``, which expands every bin from *c'* again.
Worst angle and expanded-bin error from the fifth record:

======================================== =================== =================
Study                                    From *c'*           From *cref*
======================================== =================== =================
rows, draws 0 to 4 (38 cases), missed    1 of 38             0 of 38
three paths, draws 0 to 4                0.027 / -25.2       0.005 / -37.8
four paths                               0.011 / -24.6       0.006 / -37.6
three paths, quarter level               0.034 / -21.2       0.010 / -25.1
flat, all-zero hop on index 1            0.002 / -16.3       0.002 / -40.4
every hop order, turned (144), missed    0 (0.041 / -21.6)   0 (0.010 / -34.9)
four paths, ten draws (``--four-paths``) 18 of 40 missed     0 of 40 missed
four paths, ten draws, worst             0.042 / -15.1       0.020 / -36.2
======================================== =================== =================

The ten draws of the four paths take both hop orders, turned and not. From
*c'* order 0, 2, 1, 3 missed in 16 of its 20 cases and order 0 to 3 in 2. The
all-zero hop on index 1, which the join record listed as still missed,
meets the bound now, since the hop that closes the gap expands the other
indices from the reference.

Checks (run 138)
----------------

On the mended RTL (commit 3ae7f28) every unit testbench passed at four and
eight lanes, with the engine vectors written again from the mended model.
The covariance and subspace vectors had not been written since the revised
arithmetic, because ``tests/unit/gen_engine_cases.py`` stopped on an all-zero
hop and found no hop starting from *E* = 15. Its hop finder now skips
all-zero hops and that vector takes a weak first hop of its own.

``make check-static`` passed the seven cases, each matching ``expect.hex`` in
all twelve records, and failed on ``static_bound_missed`` as it should. The
slice and top function benches (``make -f Makefile -f ci.mk
ci-function-slice ci-function-top``, lock N/A in the worktree) passed
design, bench and coverage. The gate proofs with their 31 failing cases, the
survivor proofs, the three four-state reset runs and ``make check-selects``
passed.

================================ ===================== =====================
Figure                           Before                After (run 138)
================================ ===================== =====================
``static_four_paths_order``      0.019 / -16.4 (136)   0.006 / -41.3
``static_four_paths``            0.013 / -22.9 (136)   0.005 / -40.8
plan's five static cases, worst  -25.2 dB (136)        -39.8 dB
``hop_cycles``, 4 lanes          19,971 (130)          20,018
hop-lane cycles (limit 98,304)   79,884                80,072
longest record spacing           19,986 (plan)         21,025
``gs_gap_cycles``                40                    40
slice tracking, 4 lanes          19,465, 21,890 (113)  19,450, 21,859
slice tracking, 8 lanes          12,715, 14,460 (113)  12,703, 14,441
replaced columns, tracking       34                    39
replaced columns, continuation   10                    34
replaced columns, sustained      37                    127
================================ ===================== =====================

The tracked hops of the sustained workload take 19,951 to 20,086 cycles by
slice. They are on measured indices and stitch as before, so the 47 cycles
more come from the Gram-Schmidt passes, which replace more columns on the
mended records. The top testbench's replaced-column counts of the tracking
and continuation cases (``TRACKING_REPLACED``, ``CONTINUATION_REPLACED``)
were raised to the model's 39 and 34.

Run 139 is the first landing steps on a fresh clone of commit b557027 with
an empty build folder (``make -f Makefile -f ci.mk ci-model ci-lint
ci-static ci-units``): 66 model tests passed in 84 s, the selects check
passed, the static check passed eight of eight and all eleven units
passed, in 8 min 56 s.

Not run
-------

The slice was not synthesized or laid out with the larger align engine, so
its size, timing and routing, already open on the revised RTL, are not
known for it. Mutants, gate-level simulation, the netlist equivalence and
the RTL equivalence with release 1.1 (which leaves the align engine out)
were not run, nor any whole sign-off. No review of the changed plan by
others was held.
