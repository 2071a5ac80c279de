Checks beside sign-off
======================

The sign-off command judges each level on its own. It does not trace scan
chains, it times the top against the slice's timing model rather than its
netlist, and it measures neither the SLVT share nor the clock-tree slew
against a clock-path limit of our own constraints. Four scripts of our own cover that ground. A fifth
watches a fault in the tools of the command's mutant flow, a sixth holds the RTL to the coding rule
that keeps clear of it, proofs stand behind the written reasons of mutant survivors at both levels, a
seventh shows the MAC lane unchanged by the removal of its product shift, hold proofs show
that no clock gate drops an edge on which a register would change, and an eighth holds the
static channels to the plan's stitch bound. ``checks.mk`` runs
them (``make checks``, or one target at a time). Each writes its report under
``build/checks/`` and exits non-zero when a check fails. A check that cannot
run (a missing file or section, an unread line, a crash or a time-out) counts
as failed, never as passed.

The layout checks read the stage named by ``CHECK_STAGE`` (``cts`` until the
levels route, then ``route``) from ``build/csir_slice/`` and
``build/csir_top/``, or from the folders that ``CHECK_SLICE_DIR`` and
``CHECK_TOP_DIR`` name. Those folders are rebuilt while other work goes on, so
every target first copies what it reads into ``build/checks/inputs/``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Target
     - Script
     - Checks
     - Fails when
   * - ``check-scan-slice``, ``check-scan-top``
     - ``scripts/scan_shift.py`` with ``scripts/scan_shift_tb.sv``
     - every chain shifts a pattern from ``scan_in`` to ``scan_out`` after its
       length, with the traced inversion
     - a chain is broken, forked or misses flops, or one output bit differs
   * - ``check-reset-x``
     - ``scripts/reset_x.sh`` with ``scripts/reset_x_tb.sv``
     - no handshake output of the RTL is unknown after each reset
     - any watched output is ``x`` or ``z`` on any ``clk`` cycle
   * - ``check-negative-select``
     - ``scripts/negative_select.sh``
     - Verilator still misreads a negative indexed part-select in the
       Verilog that the mutant flow writes
     - Verilator reads it right, or the bench fails on the RTL
   * - ``check-selects``
     - ``scripts/check_selects.py``
     - no part-select at a variable index on the left-hand side in ``rtl/``,
       and none at a negative offset in the Verilog that the mutant flow
       writes of each level
     - either is found, or Yosys stops
   * - ``check-survivor-proofs``
     - ``scripts/survivor_proofs.sh`` with ``formal/``
     - the proofs behind survivors 17 and 23 of the slice's mutant check
       (run 59's draw), survivors 0, 4, 20 and 27 of its present draw, and
       survivors 103 and 104 of the top's pass, and eighteen cases in
       ``tests/cases/survivor_*`` make them fail
     - a proof does not end in PASS, or a case does not end in FAIL
   * - ``check-lane-shift``
     - ``scripts/lane_shift_equiv.sh`` with ``formal/``
     - the MAC lane equals the release 1.1 lane with its product shift at
       zero, and ``tests/cases/lane_shift_carry`` makes the proof fail
     - a pair of equal-named signals stays unproven, or the case proves
   * - ``check-gate-proofs``
     - ``scripts/gate_proofs.sh`` with ``scripts/gate_hold.py`` and
       ``formal/``
     - every register behind a clock gate of the fit, align, covariance,
       reference update, subspace, reciprocal square root and router keeps
       its value while its gate is shut, and 31 cases in
       ``tests/cases/gate_*`` make the proofs fail
     - a proof does not end in PASS, an array escapes the assertions, or a
       case does not end in FAIL
   * - ``check-static``
     - ``scripts/static_check.sh``
     - the model tests of ``static_flat``, ``static_multipath``,
       ``static_early_path``, ``static_turned``, ``static_turned_order``,
       ``static_four_paths`` and ``static_four_paths_order`` (those whose
       parameter is the case), then one run of the top-level
       testbench a case: its records match ``expect.hex`` and meet the
       plan's stitch bound (the plan, "Static channels"), and
       ``static_bound_missed`` makes it fail. ``static_turned`` and
       ``static_turned_order`` are judged on the angle between each record's
       measured and expanded bins, since their hops carry turns of their
       own
     - a model test fails or is an expected failure, a record differs from
       ``expect.hex``, a record from the fifth on misses the bound, or a run
       fails for any other reason
   * - ``check-figures``
     - ``scripts/layout_figures.tcl``
     - utilization, SLVT share per level and flat, clock-tree slew
     - SLVT above 25% of cells, or a clock pin over a clock-path slew limit
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold at SS, TT and FF in ``func`` and ``shift``, flat
     - any negative slack

Scan shift
----------

The script first traces every chain in the layout netlist. From
``scan_in[k]`` it follows the net through buffers and inverters to the next
scan input, counts the flops and the inversions, and ends at ``scan_out[k]``.
At the top it steps into a slice instance at its ``scan_in`` pin and takes the
slice's own chain, traced the same way in the slice netlist. A net that leads
to no scan input or to more than one, a flop claimed twice, and a scan flop on
no chain all fail here.

The netlist is then simulated in four states with the kit's cell models and
no timing, with ``scan_en`` and ``test_mode`` high and every other input left
open. Note that the models exist for RVT only, so the simulation copy of the
netlist maps every flavour onto them. All chains shift at once for the longest
chain's length plus 200 cycles, starting with ``0011`` and going on with a
different pseudo-random stream per chain. Before a chain has filled, its
output must still be unknown, which shows that nothing shorter than the
traced chain reaches the port. Afterwards every bit must equal the bit sent
*length* − 1 cycles earlier, inverted as traced (ASAP7's scan flop has only
``QN``, so a chain of odd length inverts unless an inverter on the way undoes
it).

Reset
-----

``reset_x.sh`` simulates ``csir_top`` from its RTL in four states, three
times. Each run starts from the unknown power-up state with a joint reset,
since the phase detector of the register-clock crossing is cleared by the
joint reset alone. It then enables ingest, sends a hop, and applies the run's
reset (joint, ``rst_n`` alone or ``rst_reg_n`` alone, held for its minimum
length) three times: in the middle of a hop, of an AXI4-Lite write and of a
record leaving on ``m_axis_csi_``. From four ``clk_reg`` cycles after the power-up
reset asserts to the end of the run, ``s_axis_srs_tready``, ``m_axis_csi_tvalid``,
``m_axis_csi_tlast`` while ``tvalid`` is high, and the five AXI4-Lite valid
and ready outputs are sampled on every falling edge of ``clk``. A run also
fails if no record reaches egress, if a beat waits 4,000 cycles for
``tready``, or if it does not end within 200,000 cycles.

Layout figures
--------------

``layout_figures.tcl`` runs in the router on a stage's database (or on a DEF
with the kit's LEFs). Utilization is the standard-cell area (taps and fillers
left out) over the core area less the macros, which are the memories in the
slice and the four slices at the top. The SLVT share is the count of
``*_SL`` cells over all standard cells. The flat share adds four times the
slice's counts, taken from the slice's own report, to the top's.

The clock tree is walked from each clock's source through every cell whose
output still carries that clock, down to the clock pins of registers, clock
gates and macros, and the slew at each of these pins is read at one corner and
in one mode per session. Wires are estimated from placement unless a SPEF is
given (``FIGURES_SPEF``). At the top the slices are read through their
timing model, so a slice's ``clk`` pin carries the capacitance that the model
gives it. Where the mode's constraints hold a
``set_max_transition -clock_path`` limit, any pin over it fails the check.
Our constraints hold none today, so the slew is reported and not judged.

Flat timing
-----------

``flat_timing.tcl`` reads the top netlist and the slice netlist, links them
with their hierarchy, and reads the top's SPEF and the slice's SPEF on each of
the four instances (``read_spef -path``) where ``CHECK_TOP_SPEF`` and
``CHECK_SLICE_SPEF`` name them. Without a SPEF the wires carry no parasitics,
only pin loads, and the report says so. Clocks are propagated once both
levels have their tree. Each session loads one corner and one mode, and
times setup and hold. The report gives the worst and total negative slack
over all endpoints, over those inside the slices and inside each slice
instance, over the top's own registers and over its output ports, with the
eight worst endpoints. It also gives the worst setup and hold slack of the
paths through each port group of each instance (``hop``, ``hop_release``,
``cfg``, ``est``, ``sts``, ``est_credit``, ``scan``), and the worst path of
each instance is written out in full, clock paths included, beside the
report (``SESSION.setup.paths.txt``, ``SESSION.hold.paths.txt``).

The router's timer adds a delay on an arc where other inputs of the gate
carry the same signal and switch with it, and the sign-off timer adds none.
That addition alone made ``u_slice3`` miss setup by 52.7 ps at RTL freeze
while the other three instances met, so the script sources a timer setting
from the tools folder (``PNR_FLAT_TIMER``) that turns it off. With it, the
flat slack agrees with OpenSTA's on the same inputs. The run record "Flat
timing at RTL freeze" gives the paths and the comparison.

The top's constraints count the port budgets from the mean clock arrival at
the registers, through a procedure of the sign-off command. In the top's own
sign-off each slice is a timing model, so that mean covers the top's
registers alone. Read flat, the same procedure would take in the slices'
registers too, which are clocked some 370 ps later, and move every port
budget by that much. The script therefore reads the mode's constraints
without the line that sources the procedure and supplies its own, which takes
the register of the top nearest the mean arrival over the top's own
registers, and names it in the report. Like the sign-off helper, it
propagates every clock before it takes the mean, since with ``clk_reg``
still ideal the router's timer read the ``clk`` registers 2.5 ps early. The
SPEFs are read before the constraints, because the wires move the arrivals
by about 300 ps at SS and a register chosen on arrivals without them lies
off the mean.

Power
-----

Two scripts read power without judging it against a bar. The record
"Power recovery" holds their figures.

``scripts/power_record.py`` reads one sign-off run's folder (``--signoff``,
with ``power/instances.tsv``, ``activity/activity.tcl``, the memories'
Liberty and ``report.json``) and the layout netlist it judged, and prints
tables by group, by unit, by memory and by clock gate. Every clock pin is
followed back through buffers and inverters to a clock gate or to the clock
port, and the buffers on those paths form the clock tree group. The stated
memory estimates come from ``--limits``, and a hardened block counts with
its own run's ``report.json`` (``--block``). The script fails on a missing
file or column, an instance that is in only one of the two files or whose
cell fits no group, a pin without activity, or groups that do not add up to
``report.json`` within 0.01 mW. With ``--def`` it adds the routed length of
the gated clock nets.

``make power-estimate-slice`` (``POWER_STAGE``, ``cts`` by default, from
``CHECK_SLICE_DIR``) judges a change before routing. The stage's netlist
runs the workload in all four slices of the top-level testbench
(``scripts/power_activity.sh``), ``scripts/saif_pins.py`` writes the nets'
activity of ``u_slice0`` onto the cell pins, and
``scripts/power_estimate.tcl`` reads the stage's DEF in OpenROAD, estimates
the wires from placement (or reads ``POWER_SPEF``), takes the activity with
``read_saif`` and reports power by group at TT with the stated memory
estimates added, in ``build/checks/power_slice_STAGE.txt``. It fails when
the bench does not pass or fewer than 95% of the pins take their activity
from the simulation or the clock. A placed DEF has no clock tree, so its
figure leaves the tree out.

Clock gates
-----------

``scripts/gate_hold.py`` reads a unit with its gates as black boxes, under an
environment module that holds the reset in the first cycle and ``scan_en``
low, and maps arrays to flops. For every register behind a gate it adds the
assertion that the register's next value equals its present one unless every
gate in front of it is open or in test. It then replaces the gates by wires
and writes the design for the unit's ``formal/UNIT_gate.sby``, which proves
the assertions from reset by k-induction or PDR. A pass shows that the gates
never drop an edge on which a register would change, so the gated unit
behaves as the ungated one. Each assertion is named by its gate and its
register, so a proof can be split into tasks that keep some of the
assertions only, one gate or a few registers. The tasks run one after
another within the proof's time, up to the first that fails, and every one
must pass. Proving the assertions in parts proves all of them, since each
is a claim about the same reachable states.

The fit's proof is split in this way. With the junction and the reference
solve, its three gates together gave no answer within 1,800 s. Split by
gate, the engine gate took 833 s at a load of about 20 and the factor and
antenna gates less than a minute each. The junction's countdown
(``jcountdown``) was the engine gate's last register to be proved. In a
task of its own it takes about 15 s, and the engine's other 205 registers
about four minutes at a load of about 12. PDR gives each of many
assertions a share of time in turn, so a proof's length also varies with
the machine's load.

``scripts/gate_proofs.sh`` runs the proofs and
the cases in ``tests/cases/gate_*``, each of which drops a term of an
enable, shortens a settling count or breaks an assumption, and must make
its proof fail. The script refuses a design in which an array is left as a
memory, whose clock ports it would not see.

Two proofs rest on facts about the units' inputs that no proof covers. The
router's assumes that each engine drives zero address and write data outside
its requests, which its merge by OR already needs, and the reciprocal square
root's that its input is zero without a request. Both were read from the
code of every source. A term of an enable whose loss only shows after a
whole hop (the fit's, the align engine's and the subspace engine's
``done``) has no case, since a bounded search does not reach it.

RTL against release 1.1
-----------------------

``make equiv-rtl`` rebuilds the RTL of release 1.1 by taking the patch
``tests/cases/equiv_rtl/since_9f39ff6.patch`` back from a copy of
``rtl/``. ``scripts/rtl_equal.sh`` reads each unit below the slice whose
function the clock gates and the lanes' product shift alone changed from both, with every clock gate held open (the hold proofs justify
that), ``scan_en`` taken off and arrays mapped to flops, and Yosys's
equivalence passes prove the two equal register by register. An input that a
unit lost (the lanes' product shift) is held at zero in the release RTL, and
an output that it lost is first proved zero there. The equivalence checker
then proves each gated unit's own netlist, synthesized with every register
kept, equal to its RTL with the gates. The units run side by side, as many
at a time as ``THREADS``, and each proof that has no answer within an hour
fails. The fit, align, covariance, subspace and Gram-Schmidt engines are
left out of the first proof, since they compute the mended hop arithmetic
(plan, "One hop") and cannot equal release 1.1. Their unit benches hold them to the reference
model, and the second proof still covers their gates. The slice itself is
covered by the sign-off's equivalence of its layout netlist and by the
bench.

Mutants of the slice
--------------------

Sign-off draws its mutants from the RTL as Yosys reads it. After ``proc``,
``flatten`` and ``wreduce`` the design is written out as Verilog, and each
bench run simulates that Verilog in Verilator with one mutant switched on.
Where our RTL writes a field of a register at a variable index, as the align
engine loads its hop samples,

.. code-block:: verilog

   samples[96*samples_half[3] +: 96] <= hop_rd_data;

Yosys turns the write into a mask and a shifted copy of the data, and writes
the copy as an indexed part-select at a negative offset (here ``_03_`` is
``-96*half``, 34 bits wide):

.. code-block:: verilog

   assign _04_ = _21_[$signed(_03_) +: 192];

That is legal Verilog, and Icarus reads it as IEEE 1800 says: the source
lands 96 bits up and the bits below its index 0 are unknown, which the mask
then drops. Verilator 5.046 reads the offset as unsigned and cut to the
source's index width (7 bits for a 96- or 128-bit source), so -96 reads as
+32 and -128 as 0. Bits past the end of the source take whatever lies
behind it in memory, so the upper field loads junk. Only the align engine,
the fit, the covariance engine, the reference update and the per-user state
have such writes (9, 8, 1, 5 and 2 of them), and with no mutant on every
hop run fails in their written form. The RTL itself never reaches
Verilator in that form and simulates correctly there.

``check-negative-select`` shows the fault on the small module in
``tests/cases/negative_select/``. It writes the module through the same
Yosys passes and runs one bench on the RTL in Verilator, on the written
Verilog in Icarus and on the written Verilog in Verilator. It passes while
the first two pass and the third fails. A Verilator that reads the offset
right makes it fail.

The five units now write each such field in a loop over the field number
with a compare on the index, so Yosys writes no negative offset, and they
draw mutants like the rest of the slice. The plan's section "Coding rules"
keeps it that way, and ``check-selects`` enforces the rule. The slice's
configuration plants 16 deliberate test bugs from ``tests/faults/``: two
in the align engine, five in the fit and three in each of the covariance
engine, the reference update and the per-user state. The ``faults`` check
requires each to make the bench fail. The runs that fail with each bug, from
the simulator's bench (``scripts/run_bench.sh``) on a patched copy of the
project: every run of the sign-off bench at commit b2d3ad0, and
``phase_turns`` again at commit 1c03b15, where it runs on every slice:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Fault
     - Bug
     - Failing runs
   * - ``align_round_bit``
     - The align engine's wide rounding takes its half bit one place too high
     - all but ``registers``
   * - ``align_hop_bin_index``
     - The align engine writes neighbouring hop bins into each other's record places
     - all but ``registers``
   * - ``fit_round_bit``
     - The fit's rounding at shift 12 takes its half bit one place too high
     - all but ``registers``
   * - ``fit_gram_conjugate``
     - The fit builds the Gram matrix without the conjugate of the basis entry
     - all but ``registers``
   * - ``fit_gram_index``
     - The fit keeps the wrong basis entry for the Gram matrix
     - all but ``registers``
   * - ``fit_phase_conjugate``
     - The fit forms the phase from rho instead of its conjugate
     - ``tracking``, ``phase_turns``
   * - ``fit_shift_top_bit``
     - The fit's four-place shift of rho.I fills the top bits with zeros instead of the sign, so a negative rho.I from -2^18 down turns positive
     - ``phase_turns``
   * - ``cov_conjugate``
     - The covariance products x_i x_j are taken without the conjugate
     - ``phase_turns``
   * - ``cov_round_bit``
     - The covariance sample adds its rounding half one place too low
     - ``phase_turns``
   * - ``cov_pair_index``
     - The covariance diagonal blocks take the first bin of a pair twice
     - ``phase_turns``
   * - ``ref_update_conjugate``
     - The reference update forms B_new^H B_old without the conjugate
     - ``workload``, ``tracking``, ``extremes``, ``continuation``, ``merge_order``, ``phase_turns``
   * - ``ref_update_round_half``
     - The reference update loses the rounding half of its real parts
     - ``workload``, ``tracking``, ``extremes``, ``continuation``, ``merge_order``, ``phase_turns``
   * - ``ref_update_field_index``
     - The reference update reads the old basis entry of the neighbouring column
     - ``workload``, ``tracking``, ``extremes``, ``continuation``, ``merge_order``, ``phase_turns``
   * - ``user_state_lost_enable``
     - A hop's final write no longer sets the user's valid bit, so every hop is a first hop
     - ``workload``, ``restart``, ``tracking``, ``extremes``, ``continuation``, ``merge_order``, ``phase_turns``
   * - ``user_state_exponent_index``
     - The block exponent is read from the neighbouring user
     - ``phase_turns``
   * - ``user_state_max_diag_index``
     - The largest diagonal entry of R is read from the neighbouring user
     - ``phase_turns``

Six of the bugs fail ``phase_turns`` alone. In the mended arithmetic a
hop's covariance, its exponent and *MR* reach a record only through a basis
that has left the start basis, which happens once a user has measured all
four hop indices, and no run of the bench but ``phase_turns`` sends a user
a hop after that (read from the cases' hop lists). The locked cases' records therefore no longer
depend on the covariance engine or on the per-user exponent. ``phase_turns``
is also the only run with a hop that the phase turns back by more than
90 degrees, which ``fit_shift_top_bit`` needs: its rho.I is negative and far
beyond 16 bits. ``user_state_max_diag_index`` shows only while the
neighbouring user's *MR* differs from the user's own by more than the block
exponent takes up, which an empty neighbour does; ``phase_turns`` therefore
starts each slice's local user 0 after local user 1's sixth hop, and the
bug first differs at user 4's record 5. The restart's clear of the per-user
valid bit cannot show, because the sequencer takes the restart from the hop
queue itself and the hop's last write sets the bit again, so the state's
third bug reads the neighbouring user's largest diagonal entry instead.

Landing gate
------------

``make gate-slice`` and ``make gate-top`` (``flow/lib/gate.tcl``) hold a
level's last stage, ``GATE_STAGE`` (``eco`` by default), to what the landing
run must refuse. One session a mode reads the mode's constraints and fails
on a query in them that matches nothing (``-quiet`` aside), on an endpoint
that no path reaches, and on negative setup at SS or hold at FF, on extracted
parasitics once the level is routed. The functional session also fails on a
memory or block that is not fixed inside the core, illegal placement, a
supply pin on no supply net, a signal net without wires, and any violation
in the router's report. A miss whose key (such as ``csir_top_shift_hold``)
stands in ``tb/pending`` is reported as pending and does not fail. Input
ports that nothing reads and the first stages of the reset synchronizers,
which a max delay bounds, are listed by the timer as unconstrained but are
reached by a path, so they pass.

The gate was run once on the slice's ECO stage broken on purpose: a memory
moved out of the core, one cell's supply pin and one net's wires taken off,
a query of a missing port, output delays left out, a 500 ps clock and one
line in the router's report. Every check but hold failed, and the setup miss
was reported as pending once its key was listed.

Slice equivalence unit by unit
------------------------------

The landing run proves the slice's last netlist, the one that the ECO stage
writes (``build/csir_slice/eco.v``), equal to the RTL with the equivalence
checker (``make equiv-slice-units``, step ``ci-equiv-slice``). Proved whole,
with the stages of synthesis as hints, the slice gave no answer within an
hour, so the proof is split by unit.

Synthesis keeps no unit border that a unit's RTL would recognise. It
optimises across the borders and writes one flat module, about 10,000 of
whose gates belong to no unit, and the layout keeps it flat. What it does
keep is every register: each flip-flop of the netlist carries the name of its
RTL register bit (``u_fit.recip[3][5]``, say) and holds the same value, given
inverted at ``QN``. Synthesis drops 321 register bits that nothing reads,
and every other bit has its flip-flop, 30,530 in all. The check therefore
splits the
slice at its registers instead of at module ports. A unit is the first level
of a register's name (``u_fit``, ``g_lane[0]`` and so on), and ``top`` holds
the slice's own registers, which gives 19 units.

For each unit, the reference written from the RTL and a copy of the netlist
are cut in the same way. The unit's registers stay, every other register
becomes an input of the same name on both sides, and every bit of the unit's
registers becomes an output. The checker then proves, from the
specification's shortest reset and with ``scan_en`` held at 0, that the
slice's outputs, the pins of the 16 memories and the unit's register bits
agree for any values of the other registers. The ``top`` job plays the part
of the slice's top with the units as black boxes, cut at registers rather
than ports. Taken together the jobs cover the whole slice. If every register
agrees in one cycle, each job shows that its own registers agree in the
next, so the netlist behaves as the RTL from the reset on.

A unit without an answer within 60 s is split into groups of registers of
one name (the entries of an array together), a group without an answer into
single registers, and a single register without an answer gets 300 s once.
Anything short of a proof of every register fails the target: a difference,
a register still without an answer, a cut that fails or a flip-flop that
names no register of the RTL.

The cut costs two things.

* The stages of synthesis cannot guide these jobs, since their ports differ.
* A register that becomes an input can hold any value, including an index
  past the end of an array. The reference gives such a read as x (nine
  reads in the fit, align, covariance, Gram-Schmidt and reference engines,
  listed by the reference's findings with a few other open values), so the
  jobs let an x of the reference match any value. Where such a read reaches a
  compared register through arithmetic, the checker found no answer, so the
  index registers behind those reads are bounded (next section). The other
  reads still rest on the x matching any value, and the proof does not show
  that they never happen.

The taps, fillers and decaps have no pins and are dropped from the copy. The
scan outputs are taken out as in the other layout jobs, and the chains are
checked by the scan shift simulation.

Bounds on cut index registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the leaner fit (commit 644acb8) the fit engine selects its lane
operands with the one-hot registers ``op1_a`` and ``op1_b``, and
``op1_scale`` and ``op1_kind`` are no registers of the synthesized
reference. Its bound (``formal/csir_fit_bound.v``) therefore reads the
selects. With the junction these are 9 and 12 bits wide. The a slot is read
where ``op1_a`` bit 4 (a slot operand) is set, or ``op1_b`` bit 2 (a chain
start) with ``op1_row`` unlike ``op1_col`` or with ``jmode`` (the junction's
factor starts its diagonal chains from a slot). The b slot is read where
``op1_b`` bit 3 (negated) or bit 11 (as it is) is set. Each read counts only
with ``op1_valid``. While the junction sums its products (phase
``P_JSUM``) the slot array is read at the sum's own slot, at most 12, and
not at ``op1_aslot``, so that read needs no bound.
``make check-equiv-bounds`` proves the bound on the RTL, and the same proof
with ``op1_valid`` taken out of the a slot's keep fails at step 7
(``aslot_kept``, the check's own bad input, tried by hand on 28 December
and again on the revised fit on 30 December, where PDR answers FAIL within
a second and SymbiYosys ends in ERROR while it converts the trace).
The rest of this section describes the bounds as they were made for run 49.

With only the freedom of the x, thirteen registers went without an answer
within 300 s: the pre-adder sums of every lane, ``in_sum_a`` of lane 0,
``in_b_i`` of lane 3 and the Gram-Schmidt engine's ``lane_a``,
``norm_value`` and ``rsq_x``. Each of them takes a value read from an array at
a cut index register.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Index register
     - Array read
     - Entries
     - Reaches
   * - ``u_fit.op1_aslot``, ``u_fit.op1_bslot``
     - ``slot``
     - 28
     - the lanes' operands, through the operand router
   * - ``u_gram_schmidt.issue_select``
     - ``dot_sum_i``, ``dot_sum_q``
     - 6
     - ``lane_a`` (-p of an update)
   * - ``u_gram_schmidt.tag_slot[7]``
     - ``norm_sum``
     - 6
     - ``norm_value``, ``rsq_x``

A cut index can be 28 to 31 (or 6 and 7) where the value is used, which the
design never does. The checker then has to find a value of the reference's
x that matches what synthesis built for that read, through the pre-adders or
the norm's adder, and it gave up.

The jobs therefore feed these registers through bounds. A bound is a small
gate-level module (``formal/csir_fit_bound.v`` and
``formal/csir_gram_schmidt_bound.v``) that passes each index unchanged unless
it is past the end where it is read. There it clears one bit, so 28 to 31
become 24 to 27 and 6 and 7 become 4 and 5. ``formal/equiv_bounds.tsv`` ties
the ports to registers. In every job that cuts all the registers of a bound,
the cut places the same module text in both designs, between the cut inputs
and the readers of the bounded registers. A job that keeps one of them gets no
bound, and needs none for the registers that it keeps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Held
     - Where
   * - ``u_fit.op1_aslot``
     - below 28
     - ``op1_valid`` with ``op1_a`` bit 4, or with ``op1_b`` bit 2 and
       either ``op1_row`` unlike ``op1_col`` or ``jmode``
   * - ``u_fit.op1_bslot``
     - below 28
     - ``op1_valid`` with ``op1_b`` bit 3 or bit 11
   * - ``u_gram_schmidt.issue_select``
     - below 6
     - always
   * - ``u_gram_schmidt.tag_slot[7]``
     - below 6
     - always

The exceptions follow the reads. For example, the start of the last diagonal
chain is generated with ``slot_of(7, 7)``, which is 28, for both slots, and
neither slot value is used there.

A bound is allowed only because it never changes a value that the design
reaches, and ``make check-equiv-bounds`` proves that on the RTL. It binds a
checker into ``csir_fit`` and ``csir_gram_schmidt`` that feeds the module's own
registers through the same bound and asserts that every output equals its
register. All inputs of the module are free, power-up is free, the first
cycle resets, and the assertions hold from the seventh clock on. SymbiYosys
proves both by PDR, the fit in about 2 s and the Gram-Schmidt engine in about
10 s, with the cells' functions read from the kit's Liberty. The Gram-Schmidt
column file sits behind clock gates, and its entries are free values in the
proof, which covers whatever they hold. The engines see the reset one cycle
after the slice (``slice_rst_n``), so the seventh clock of the proof is the
eighth of a job, the last of its reset, and every state that a job compares
is covered. Within the reset an index that powered up past the end can still
be changed by a bound, and those cycles are not covered by the proof.
``equiv-slice-units`` runs the proofs first and stops if either fails.

Results
~~~~~~~

Results of the run of 25 December on the ECO netlist of run 49 (layout of
commit 843f758) with the bounds, four jobs at a time on one thread each:
every register of the slice is proved, and the target passes. The jobs took
229 s, and the whole target 244 s with the bound proofs and the reference.
With two jobs at a time the target takes 370 s.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 14 40

   * - Unit
     - Register bits
     - Jobs
     - Seconds
     - Result
   * - ``top``
     - 374
     - 1
     - 6
     - equivalent
   * - ``u_fit``
     - 3,909
     - 1
     - 6
     - equivalent
   * - ``u_align``
     - 1,531
     - 1
     - 8
     - equivalent
   * - ``u_cov``
     - 3,661
     - 1
     - 7
     - equivalent
   * - ``u_subspace``
     - 581
     - 1
     - 6
     - equivalent
   * - ``u_ref_update``
     - 3,656
     - 1
     - 6
     - equivalent
   * - ``u_rsqrt``
     - 486
     - 1
     - 7
     - equivalent
   * - ``u_router``
     - 1,043
     - 1
     - 6
     - equivalent
   * - ``u_adder_tree``
     - 254
     - 1
     - 5
     - equivalent
   * - ``u_sequencer``
     - 191
     - 1
     - 5
     - equivalent
   * - ``u_user_state``
     - 168
     - 1
     - 4
     - equivalent
   * - ``u_hop_writer``
     - 33
     - 1
     - 5
     - equivalent
   * - ``u_egress_reader``
     - 25
     - 1
     - 5
     - equivalent
   * - ``u_mem_hop``
     - 1
     - 1
     - 5
     - equivalent
   * - ``g_lane[0]``
     - 450
     - 1
     - 8
     - equivalent
   * - ``g_lane[1]``
     - 450
     - 1
     - 7
     - equivalent
   * - ``g_lane[2]``
     - 450
     - 1
     - 6
     - equivalent
   * - ``g_lane[3]``
     - 450
     - 1
     - 7
     - equivalent
   * - ``u_gram_schmidt``
     - 12,925
     - 109
     - 651
     - equivalent, in 108 groups of registers after the whole unit gave no
       answer within 60 s

Eighteen units are proved whole in 4 to 8 s each, the lanes among them, which
had needed 26 to 28 jobs and left 10 registers open before the bounds. The
fit bound is placed in 126 of the 127 jobs (all but the fit's own) and the
Gram-Schmidt bound in 124 (all but the engine's whole job and the groups that
keep ``issue_select`` or ``tag_slot``). The Gram-Schmidt engine still gives no
answer whole within 60 s and is proved in groups of registers of one name,
4 to 13 s each. The run before the bounds (run 48, ECO netlist of run 43)
ended with 13 registers open after 1,718 s, and the run record in ``runs/``
compares the two.

The check fails on a changed gate. With one AND gate of the sequencer turned
into an OR in a copy of the netlist, the sequencer's job ends not equivalent
and names that gate first among the suspects, and the target fails (see
below).

MAC lane without the product shift
----------------------------------

Release 1.1 had a two-bit product shift in every MAC lane, and every engine
drove it at zero. The lane now has no shift, and ``check-lane-shift`` shows
that nothing else changed. ``formal/csir_mac_lane_release.v`` keeps the
release lane under a name of its own. ``formal/csir_mac_lane_shift.ys`` ties
its shift to zero and pairs the registers and wires of equal name in the two
lanes (1,041 bits, the outputs among them). ``equiv_induct`` over three
steps then proves that once the pairs have agreed for two cycles they agree
on every later cycle, for any input. The release lane's two shift registers
have no partner, and the three steps reach back through them to the zero.
Note that the proof starts from equal paired registers, as the equivalence
checker does, because the accumulators have no reset.

With one step only the proof leaves 210 pairs open, since the shift
registers are then free. The case ``lane_shift_carry`` drops the carry-in
of the lane's subtracted I term and leaves 41 pairs open (the I accumulator
and its adder). The proof takes about 1 s.

Seen to fail
------------

Each check was run once on an input that is wrong on purpose, on 24 December.
The inputs are kept in ``tests/cases/``. On the unchanged data the same
checks passed, except the clock slew, which our constraints do not limit.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Input
     - How it was run
     - Result
   * - ``scan_shift_enable_low/netlist.sed``: one slice flop with ``SE`` tied
       low
     - ``sed -f`` on the slice's ``cts.v`` of 15:10, then ``scan_shift.py
       --level slice``
     - chain 0 fails in simulation, 106 of 202 bits wrong
   * - ``scan_shift_input_tied/netlist.sed``: one slice flop with ``SI`` tied
       low
     - the same
     - chain 0 broken after 3,441 flops, 10 flops on no chain
   * - ``reset_x_recover_count/csir_ingest.sed``: the ingest recovery count
       kept through the core reset
     - ``sed -f`` on a copy of ``rtl/``, then ``reset_x.sh --rtl COPY``
     - ``s_axis_srs_tready`` unknown in all three runs
   * - ``slvt_heavy/csir_slice.def``: two SLVT cells of four
     - ``FIGURES_DB`` set to the DEF
     - SLVT share 50.0%
   * - ``clock_slew_limit/csir_slice.func.sdc``: a 60 ps clock-path limit
     - ``FIGURES_SDC`` set to it, the slice's ``cts.odb`` of 15:10 at SS
     - 429 of 31,719 clock pins over the limit
   * - ``static_bound_missed``: the flat static case's hops against its
       channel turned by 0.1 rad at hop index 2's bins
     - ``make check-static STATIC_CASES=static_bound_missed``, on 27
       December
     - records 6 and 10 turn by -0.101 and -0.102 rad, and the check fails
   * - ``negative_select/half_load_constant.v``: the halves loaded by
       constant ranges, so Yosys writes no negative offset
     - ``negative_select.sh --rtl`` set to it, on 25 December
     - the written Verilog passes in Verilator, and the check fails
   * - ``flat_timing_uncertainty/csir_top.func.sdc``: 250 ps of setup
       uncertainty on ``clk``
     - ``FLAT_SDC`` set to it, the ``place.v`` netlists of 15:08 (slice) and
       14:42 (top) at SS
     - setup slack −142.2 ps
   * - ``flat_timing_period/csir_top.func.sed``: ``clk`` at 940 ps and
       ``clk_reg`` at 1,880 ps, 12 ps under the period
     - ``sed -f`` on ``constraints/csir_top.func.sdc``, ``FLAT_SDC`` set to
       the copy, the ECO stage's netlists and SPEFs at RTL freeze at SS, on
       25 December
     - setup slack −1.1 ps, eight Gram-Schmidt lane registers, two in each
       slice instance
   * - ``equiv_gate_changed/netlist.sed``: one AND gate of the sequencer
       turned into an OR (``u_sequencer._0489_``)
     - ``sed -f`` on the slice's ``eco.v`` of run 43, then ``make
       equiv-slice-units`` with ``csir_slice_layout_netlist`` set to the copy
       and ``EQUIV_UNITS=u_sequencer``, on 25 December
     - not equivalent (exit 1) in 12 s, the changed gate first among the
       suspects; the target fails
   * - the same
     - ``sed -f`` on the slice's ``eco.v`` of run 49, then the whole ``make
       equiv-slice-units`` with the bounds and ``csir_slice_layout_netlist``
       set to the copy, two jobs at a time, on 25 December
     - the sequencer's job not equivalent (exit 1) in 12 s, the changed gate
       first among the suspects; 18 of 19 units equivalent, and the target
       fails after 382 s
   * - ``equiv_bound_without_valid/csir_fit_bound.sed``: the fit engine's
       a slot bound taken also while op1 holds no operation
     - ``sed -f`` on ``formal/csir_fit_bound.v`` in a copy of ``formal/``
       and ``rtl/``, then ``sby`` on ``csir_fit_bound.sby`` there, on 25
       December
     - the assertion ``aslot_kept`` fails at step 7 after 19 s (op1_aslot
       has no reset and powers up at 28 or more)
   * - ``equiv_bound_early/csir_gram_schmidt_bound_check.sed``: the
       Gram-Schmidt bound claimed from the sixth clock
     - the same, on ``formal/csir_gram_schmidt_bound_check.sv`` and
       ``csir_gram_schmidt_bound.sby``
     - PDR answers FAIL within 1 s (``tag_slot[7]`` is not yet loaded), and
       SymbiYosys ends in ERROR (exit 16) when it converts the trace

The two checks added with the coding rule were run the same way on 26
December:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Input
     - How it was run
     - Result
   * - ``selects/field_write.v``: one byte of a word written at a variable
       index
     - ``check_selects.py --rtl tests/cases/selects --design
       field_write=tests/cases/selects/field_write.v``
     - the source line and one negative offset found, the check fails
   * - ``rtl_equal_changed/since_9f39ff6.patch``: the patch since release
       1.1 with the release router's write enable of the estimates memory
       inverted
     - ``scripts/rtl_equal.sh --patch`` that file, for the router
     - the router's equivalence leaves signals unproven and the script
       fails
   * - ``equiv_rtl/since_9f39ff6.patch`` with a wall of 5 s
     - ``scripts/rtl_equal.sh --jobs 2 --wall 5`` for the reference update
       and the hop memory
     - the reference update's proof has no answer within 5 s and the script
       fails; the hop memory's proof passes
   * - ``gate_*``: 31 sed cases on copies of ``rtl/`` and ``formal/``
     - run by ``check-gate-proofs`` itself
     - each proof ends in FAIL as it should
   * - ``rtl/`` of commit 7acd7fa, rebuilt by the earlier ``make equiv-rtl``
     - ``check_selects.py --rtl`` set to that copy and the slice's files in
       it
     - ten source lines and 25 of 92 signed part-selects at a negative
       offset, the check fails
   * - ``lane_shift_carry/csir_mac_lane.sed``: the lane's I term without
       its carry-in
     - run by ``check-lane-shift`` itself
     - 41 pairs left unproven, as it should
   * - ``survivor_*``: eighteen sed cases on copies of ``formal/`` and ``rtl/``
     - run by ``check-survivor-proofs`` itself
     - each proof ends in FAIL as it should (the records "Slice mutants and
       the planted faults" and "Top survivors after release 1.0")

``power_record.py`` was run on 26 December on the inputs in
``tests/cases/power_record/`` (its ``README.rst`` gives the commands). On
``good`` it prints its tables and exits 0, and on ``missing_column``, whose
``instances.tsv`` lacks ``switching_w``, it exits 1 with "no column
switching_w".

The port group table of the integration notes (``scripts/port_group_table.py``,
run by ``make integration-tables``) was tried on 26 December on copies of
release 1.1's flat timing, one without a figure and one with a slack written
as ``INF`` (``port_group_table/missing.sed`` and ``unparsed.sed``). It stops
with exit status 1 on each and names the missing figure or the line.

A missing database, netlist, SPEF or RTL folder was also tried, and each
ends in a failure that says the check could not run.

First results
-------------

The figures below come from one ``make checks`` on the clock-tree stage
(``CHECK_STAGE = cts``) of the slice's layout of 16:32 and the top's of 16:55
on 24 December, held in a copy, without SPEF. Clock slews are estimated from
placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - csir_slice
     - csir_top
   * - scan chains
     - 8: five of 3,451 flops, three of 3,452
     - 36: 32 through the slices, four of 2,085
   * - scan shift
     - 8 passed
     - 36 passed
   * - utilization
     - 66.9%
     - 17.9%
   * - SLVT share
     - 9.8% of 134,503 cells
     - 5.8% of 31,871, flat 9.6% of 569,883
   * - worst clock slew at SS, tree (not judged)
     - 295 ps
     - 6,280 ps, at the buffer into ``u_slice1/clk``
   * - worst clock slew at SS, macro clock pins
     - 664 ps, memory ``clk``
     - 9,015 ps, ``u_slice2/clk``
   * - reset runs (joint, core, register)
     - 3 passed
     -

The top's slews follow from the slice's timing model, which the top takes from
the placed slice before its clock tree: its ``clk`` pin carries 8.9 pF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Flat, no SPEF
     - worst setup (ps)
     - worst hold (ps)
     - worst hold inside the slices (ps)
     - failing endpoints
   * - SS ``func``
     - 14.7
     - −322.9
     - −322.9
     - 1,971 hold
   * - SS ``shift``
     - 1,879.2
     - −272.9
     - −272.9
     - 2,207 hold
   * - FF ``func``
     -
     - −190.8
     - −190.8
     - 3,166 hold
   * - FF ``shift``
     -
     - −155.9
     - −155.9
     - 3,474 hold

Setup is met everywhere, and the top's ports meet both setup and hold. The
failing hold endpoints inside the slices are the first flops of their scan
chains, fed from the top's ``scan_in`` ports, and their input boundary
registers. A slice's registers are clocked about 370 ps after the spine's
(``u_slice1/in_cfg_lambda[11]`` at 846 ps against 477 ps at its station's
register, at SS). The top's own worst hold endpoints are scan inputs of the
register block, whose chain comes from ``clk`` flops while the register block
runs on ``clk_reg``, which arrives about 220 ps later. These figures leave
wire parasitics out and will change once the levels route and their SPEFs
are read.

The SPEF path was tried once with parasitics that the router estimated from
placement (``estimate_parasitics -placement -spef_file``) on the slice's
database of 15:28 and the top's of 16:13. The figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Flat, estimated SPEF
     - worst setup (ps)
     - worst hold (ps)
     - worst hold inside the slices (ps)
   * - SS ``func``
     - −228.5
     - −151.3
     - −151.3
   * - SS ``shift``
     - 1,198.7
     - −151.3
     - −151.3
   * - FF ``func``
     -
     - −114.9
     - −114.9
   * - FF ``shift``
     -
     - −114.9
     - −114.9

The worst setup paths run from ``u_slice2``'s ``est_valid`` register to the
load enables of the south station's ``est_data`` registers. The slice's
register is clocked about 380 ps after the station's (983 against 603 ps at
SS), which takes most of the period from a path that crosses the spine. With
wires, 18 of the top's output ports also miss setup, by up to 176.9 ps. The
worst hold endpoints are the slices' ``hop_data`` boundary registers.

Results on the routed levels
----------------------------

One run of each check on both levels after their ECO stage, on the layouts
of commit 843f758 (runs 49 and 51), as ``make signoff`` runs them after the
whole sign-offs (runs 53 and 54), with the SPEF of each level. Release 1.0's
``make signoff`` (runs 55 and 56, on the same layouts built again from an
empty build folder) gave the same figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - csir_slice
     - csir_top
   * - scan shift
     - 8 chains of 3,816 or 3,817 flops, 8 passed
     - 36 chains (32 through the slices, four of 2,032 flops), 36 passed
   * - reset, four states
     - 3 runs, no control output unknown (RTL)
     -
   * - utilization
     - 69.6%
     - 16.5%
   * - SLVT share
     - 11.8% of 155,377 cells
     - 6.9% of 29,550, flat 11.5% of 651,058
   * - worst clock slew at FF, tree (not judged)
     - 215 ps, at the input of a memory's own clock buffer
     - 76 ps
   * - flat setup at SS, ``func`` / ``shift``
     - +10.7 ps / +1,356.8 ps (worst inside the slices in ``func``)
     -
   * - flat hold, ``func`` at SS / TT / FF
     - +20.5 / +13.1 / +4.1 ps
     -
   * - flat hold, ``shift`` at SS / TT / FF
     - +20.5 / +13.1 / +4.1 ps
     -
   * - index bounds of the unit-by-unit equivalence
     - both proved
     -

Release 1.1's ``make signoff`` (runs 62 and 63, layouts of the changed RTL)
ran every check again, the coding rule and the survivor proofs among them,
and all passed: the same scan chains (8 and 36), the three reset runs,
utilization 68.3% and 16.8%, SLVT 10.8% of 147,994 cells, 6.4% of 31,217
and 10.6% flat, and flat timing in all twelve sessions (setup +5.8 ps at SS,
hold +3.7 ps at FF). The run record "Release 1.1" lists them.

Release 1.2's own checks (the release clone's ECO stages, after runs 73 and
75) all passed as well: the same scan chains, the three reset runs,
utilization 69.4% and 17.2%, SLVT 12.7% of 153,758 cells, 6.0% of 32,581
and 12.4% of 647,613 flat, flat timing in all twelve sessions (setup
+7.9 ps at SS, hold +5.3 ps at FF), the survivor proofs, the lane's proof
and the gates' hold proofs. The slice's worst clock slew estimated from
placement is now 160 ps at SS at the output of a hop register file's gate,
which drives that memory's two clock pins; it is reported and not judged,
and sign-off's electrical check, with extracted wires, passes. The run
record "Release 1.2" lists them.

The clock slews are estimated from placement. The run record "Flat timing
at RTL freeze" gives the figures that the flat check read on the layouts of
runs 43 and 45 before and after its timer setting and port reference were
mended (setup −52.7 ps in ``u_slice3`` and hold −2.1 ps at FF, then +10.9
and +0.2 ps), and why they changed.
