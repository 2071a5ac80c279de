Mended arithmetic: layout and sign-off (runs 85 to 93)
======================================================

The mended hop arithmetic (run record "Static channels") came onto the main
line with the leaner fit of run 84 in commit b93453d, which merges the two
lines: the design, the model, the cases and the plan are those of run 84,
and the sign-off bench of both levels ran ``+test=static_multipath`` in
place of ``static_flat``. The slice's layout is run 84's, which the later
commits reuse stage by stage, since their inputs did not change.

Run 85: the planted faults
--------------------------

``signoff run signoff/csir_slice.toml --only faults`` on commit b93453d (six
jobs) caught 15 of the 16 planted faults and failed in 973 s on
``fit_shift_top_bit``, a four-place shift of rho.I in the fit that fills
the top bits with zeros: "no item of bench went from pass to fail". That
bug needs a hop whose prediction the phase turns back by more than 90
degrees, so that rho.I is negative and beyond 16 bits, and no run of the
bench had one. On the simulator's bench the same patch passed every run.

Commit b2d3ad0 adds the case ``phase_turns``: one user of slice 0 on a
static three-path channel (delays 0, 1.7 and 4.2 bins), twelve hops at hop
indices 0 to 3 in turn, the hops from the fifth on turned by 2.4, -1.9,
3.0, -2.6, 1.3, -0.7, -2.2 and 2.8 rad. The generator asserts that rho.I
and rho.Q of the turned hops take both signs beyond 2^24. The top
testbench runs it as ``+test=phase_turns`` (an added run of the locked
bench), and the sign-off bench of both levels runs it in place of
``static_multipath``, which ``make check-static`` still runs. On the
simulator's bench at commit b2d3ad0 every one of the 16 planted faults
fails ``phase_turns``, six of them no other run (document "Checks beside
sign-off", the fault table). ``fit_shift_top_bit`` first differs at record
4, ``user_state_max_diag_index`` at record 5, and the others at records 0
to 4.

Run 86: a whole run that the disk and the memory stopped
--------------------------------------------------------

The slice's whole run of commit b2d3ad0 (eight jobs, ``--record``) passed
its lock, design, size, placement, structure, grid, bench, crossings and
coverage checks. It was then killed twice with nothing reported: once when
the disk filled with the patched copies of the fault table's bench runs
beside it, and once, restarted on commit 2802c7a, by the kernel's
out-of-memory killer, when a 17 GB process of the routing check met the
simulator builds of other runs.

Run 87: the top on run 84's slice
---------------------------------

The top's flow stopped in its clock-tree stage with ``can't read
"goal(spine)"``. The mended slice's clock insertion is 349.8 ps at SS
against 317.5 ps, so the slices' clock pins arrived later than every spine
group, and the balance took for the first time the branch that delays the
spine's head, which set no goal. Commit 2802c7a sets it to the target. The
balance then converges in six rounds with 119 delay buffers at a target of
698.0 ps (release 1.2: 134 buffers at 706.0 ps). After the ECO stage the
top holds 30,168 cells at 16.6% utilization, with setup +50.3 ps and hold
+16.2 ps in the router's timing and no router violation.

Run 88: a whole run alone, stopped on a slew
--------------------------------------------

The slice's whole run of commit 8104e0e, alone at five jobs, passed 15
checks (among them LVS, bench, coverage, equivalence, slack and corners),
but its electrical check failed: 8 pins over the 0.32 ns slew limit at SS
and 6 at TT, worst ``u_gram_schmidt.g_column[4].g_entry[8].u_gate.u_icg/SE``
at 0.3459 ns, all the test enable of Gram-Schmidt clock gates. The run was
stopped after 81 minutes, before its power, IR, DRC, routing, gate-level
simulation and mutant checks had reported, to lay out the mend.

The slice's ECO stage of run 84 had left that net over its own limit. Its
third and last round of repair on routed wires put a buffer midway on the
net, which the legalizer moved 4.8 um (over 12 rows) since no place was
free nearer, and the check after it read 369.3 ps on the new net with no
round left to mend it.

Run 89: the slice's ECO stage again
-----------------------------------

Commit 39b2c90 gives the slice's ECO stage five rounds of repair on routed
wires before its check. The stage ran again from the routed database of run
84 (six threads, about 22 minutes). Its first three rounds end as those of run
84 did. The fourth buffers the net midway again, the fifth the same net once
more (288.7 ps at the new buffer's input), and the check finds no net over
90% of the limit. After the stage: setup +6.5 ps and hold +4.4 ps
in the router's timing, 160,161 cells, 72.3% utilization, 11.6% SLVT, no
router violation.

Runs 91 and 92: the top on the slice of run 89
----------------------------------------------

The top, laid out again on the slice's views of run 89 (commit 39b2c90,
four threads), ended its ECO stage at -1.0 ps setup in the router's
timing (run 91): ``u_egress.read_slot[5]`` to the output
``m_axis_csi_tdata[127]``, behind two buffers of the hold repair and a
hold cell as the output buffer. The top's ECO stage repaired setup only
before its hold rounds on routed wires. Commit 546acb6 makes a routed round
whose hold buffers leave setup at SS within 5 ps repair setup to that
margin, keeping every buffer, and gives the stage three rounds before its
check. Its first round repaired from +0.5 ps, and the second found nothing
to do (run 92): setup +6.3 ps and hold +20.0 ps in the router's timing,
31,898 cells, 17.0% utilization, 3.8% SLVT and no router violation.

Run 90: the slice's whole run on the layout of run 89
-----------------------------------------------------

``signoff run signoff/csir_slice.toml -j 6 --record`` on commit 39b2c90,
beside the top's layout and our own checks, ended SIGNOFF FAIL after 2.7
hours: 27 checks passed, and the mutants and faults checks failed
(excerpt in ``runs/signoff/csir_slice-39b2c90.txt``). The figures of the
passing checks:

* setup +18.6 ps and hold +3.3 ps; electrical, slack, corners, clocks,
  constraints and exceptions pass in both modes;
* 52.13 mW on the workload against 85 mW, static drop 0.337% (VDD) and
  0.268% (VSS) against 1%;
* LVS, DRC, routing and gate-level simulation (24 of 24) pass;
* 160,250 placed cells; the bench's hop takes 14,025 cycles at four lanes
  (56,100 for the goal's 98,304), and the Gram-Schmidt gap is 37 cycles;
* line coverage 97.96% and branch coverage 96.41%.

The mutants check caught 25 of 30 (83.3% against 85%) and 20 of 20 control
mutants. The survivors: the fit's ``rho_shifted`` held at 0 in the phase's
far shift and its ``rho_sticky_i`` held at 1, the per-user exponent's write
enable of one local user held at 0, the hop writer's survivor 17 (whose
proof stands) and a Gram-Schmidt rounding compare. In the mended
arithmetic a user's exponent and covariance reach a record only once the
user has measured all four hop indices, and the bench had only one user of
slice 0, in ``phase_turns``, that went further; the exponent's survivor
is another local user's. The faults check caught 15 of 16 and missed
``user_state_max_diag_index``, but its copies of the project were taken
while the case ``phase_turns`` was being written again in the working
folder (below), so it is not a clean result. The record's figures were not
kept, since the run failed.

Run 93: the mutants with the wider ``phase_turns``
--------------------------------------------------

Commit 405283d gives ``phase_turns`` five hops or more for every local
user of slice 0, so that each one's exponent and covariance reach a
record. ``signoff run signoff/csir_slice.toml --only mutants`` (six jobs,
its own output folder) then caught 26 of 30 (86.7% against 85%) and 20 of
20 control mutants, in 25 minutes. The exponent's survivor is caught, and
the fit's ``rho_shifted`` and ``rho_sticky_i``, survivor 17 and the
Gram-Schmidt rounding compare survive. On the simulator's bench
(``scripts/run_bench.sh phase_turns`` on patched copies) 15 of the 16
planted faults fail the wider run, but ``user_state_max_diag_index`` no
longer does: the single-user run caught it at record 5, when the
neighbouring users held no state. That fault needs a better test, and the
whole runs of both levels are still to be made.
