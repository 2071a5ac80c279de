Testbench at both levels
========================

The top-level testbench ``tb/csir_tb.sv`` is the bench of ``csir_top``, and it
tests ``csir_slice`` where the slice stands, through its four instances in the
top. Every record it receives is compared bit for bit with the reference
model's, through the vectors in ``tests/cases``. This record covers the
sign-off command's bench, coverage and mutant checks at both levels, on the
RTL and bench of commit c131926 (the top's mutants on c2db66e, one bench
change earlier), and the same runs in the simulator.

Starting point
--------------

The bench had twelve runs, which took 80 s together in Verilator, twice the
40 s that keeps the gate-level and mutant checks in reach. Eleven runs passed
at both levels. The workload run failed on its own check of ``GS_GAP_MAX``,
which is the known Gram-Schmidt miss:

.. code-block:: text

   fail run/test=workload: BENCH FAIL: 1 errors, after: [80447000] ERROR: GS_GAP_MAX reads 255, expected 1 to 40
   note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow

Coverage and mutants need every run to pass, so neither could judge, and the
pending list named the whole bench of both levels. The same twelve runs had
passed in the simulator apart from the workload, so the mismatches that the
pending list still named for the reset and malformed runs no longer showed.

Changes to the bench
--------------------

The 40-cycle bound is now judged on the figure that the workload run prints
(the goal ``bench_gs_gap_cycles`` of the locked limits), and the run itself
only checks that ``GS_GAP_MAX`` holds a gap. The miss stays visible as one
failing goal, and the run's other checks (records, counters, throughput)
count again.

A hop takes about 20,700 cycles at four lanes and Verilator runs the top at
about 7,000 cycles a second, so the length of a run is set by the hops that
one slice must process in turn. Every model case now gives each slice two
hops. The phase and rank-one channels joined the tracking case, whose four
users are turned by 0.9, -1.3, 2.0 and 3.0 rad at their second hop, and the
backpressure run went into the malformed run. The workload sends users 0 to
3 twice, so each slice also tracks a user it already holds, and the hop
period is the spacing of each slice's two record starts. The merge can hold a
record start back by whole records, but serves one record of every slice in
each round, so the mean over the four slices is taken.

The first mutant runs left nine survivors at the top and twelve in the
slice. The additions below answer nine of them; the sink stop was added for
coverage, and the register clock check for the clock multiplexer, which
survives for the reason given further down:

* a burst of three hops for every slice in the malformed run, the third cut
  short, which must wait until the first gives its half back (a half that
  was never freed, or a release pulse that repeated);
* the restart run's last hops sent once the slices are idle, so a restart
  left in the sequencer's queue shows in the next record;
* a core reset that asserts on the edge which takes a record's last beat,
  after which no cut record may follow;
* register outputs that must hold between ``clk_reg`` rising edges;
* configuration words in the tracking and extremes cases that set and clear
  every bit of every slice's ``LAMBDA``, ``EPS`` and ``DELTA``;
* a sink stop in the extremes run long enough that each slice's next stitch
  waits for its record to leave;
* the tracking case on local users 4 to 7 (users 16, 21, 26 and 31), whose
  basis lives in the second basis memory and whose covariance in memories 4
  to 7;
* ``EPS`` and ``LAMBDA`` written while the first hops of the tracking run are
  processed and written back before the second ones start, which must change
  no record, because a slice samples its configuration as a hop starts.

Results
-------

================================= ======================== ========================
Figure                            before                   after
================================= ======================== ========================
runs                              12                       9
Verilator time, top / slice       80.2 s / 81 s            32.1 s / 35.5 s
failing runs                      workload (both levels)   none
hop period (``bench_hop_cycles``) 21,705 (worst slice)     20,731 (mean of slices)
``hop_lane_cycles``               --                       82,924 (at most 98,304)
``bench_gs_gap_cycles``           255 (run failed)         255 (goal, at most 40)
lines / branches, top             not judged               98.4 % / 97.5 %
lines / branches, slice           not judged               98.1 % / 97.3 %
mutants caught, top (all, ctrl)   not judged               29 of 30, 18 of 20
mutants caught, slice (all, ctrl) not judged               23 of 30, 18 of 20
================================= ======================== ========================

Commands, all with ``-j 4``:

.. code-block:: text

   signoff run signoff/csir_top.toml --only lock,design,bench,goals --out build/h2/top
   signoff run signoff/csir_slice.toml --only lock,design,bench,goals --out build/h2/slice
   signoff run signoff/csir_top.toml --only coverage --out build/h2/cov
   signoff run signoff/csir_slice.toml --only coverage --out build/h2/covs
   signoff run signoff/csir_top.toml --only mutants --out build/h2/mut
   signoff run signoff/csir_slice.toml --only mutants --out build/h2/muts

The bars are 26 of 30 and 14 of 20. The top reports ``SIGNOFF PARTIAL`` with
the goal open:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 84 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_gs_gap_cycles: 255 (at most 40) [open: ...]
   figures: bench_hop_cycles=20731 bench_mac_lanes=4 bench_gs_gap_cycles=255 hop_lane_cycles=82924

The coverage lines that stay open are saturation and exponent corners of the
slice engines that no case reaches (for example ``csir_cov`` lowering *E* at
*E* = 0, which needs a saturated covariance diagonal two hops running), the
16-bit saturation of the four event counters, which takes 65,536 events, and
the unused state codes of four state machines. The hop writer's queue no
longer holds two committed hops at once in any run, since the restart run's
last hops now wait for idle slices. No exclusion is used.

Mutant flow and Verilator
-------------------------

With no mutant on, every run with hops failed on the RTL as the mutant flow
reads it: record beats carried their first sample and zeros after it. The
fault is in the flow, not in the design. Its Verilog for an indexed
part-select written at a variable offset, such as
``samples[96*samples_half[3] +: 96] <= hop_rd_data`` in ``csir_align``, reads
the source at a negative offset, and Verilator returns wrong bits for that
read, while Icarus gives the right result on the same file. A three-line
module shows it. ``csir_align``, ``csir_fit``, ``csir_cov``,
``csir_ref_update`` and ``csir_user_state`` hold such selects, so they stand
under ``[[mutants.keep]]`` in both configurations: they are simulated as
written and draw no mutant. Every run then passes with no mutant on, and the
mutants are drawn from the other units.

Survivors
---------

At the top three mutants survive, each for a reason that no input changes:

* ``csir_clock_mux`` with ``test_mode`` inverted at the test clock's gate:
  the register clock becomes ``clk_reg`` or ``clk``, whose rising edges are
  those of ``clk_reg`` because it rises with ``clk``. Only the duty cycle
  changes.
* ``csir_gram_schmidt``, column 4 written on every write to its bin: the
  subspace engine writes each bin's columns 0 to 3 before columns 4 to 7, so
  the extra write is always overwritten by the column's own.
* ``csir_sequencer`` clearing a user's state while a restarting hop waits,
  in slice 3: the next hop of that user in the restart run carries a write
  near the take, so it may restart either way. The same mutant in slices 0
  to 2 fails the restart run.

The slice's draw comes from its own units only, and with five of them kept
out it falls on the Gram-Schmidt engine, the lanes and the memory pins. Seven
of its 30 survive, so the slice misses the bar of 26:

* the lanes' product shift, which every engine drives at zero;
* the reset value of a Gram-Schmidt lane command bit, which only meets a
  preload that is zero until the first command;
* the estimates memory enabled in every cycle, which adds reads whose data
  nothing takes;
* one Gram-Schmidt entry clocked on the falling edge, which a zero-delay
  simulation cannot tell apart;
* saturations of a Gram-Schmidt update and of *W*, which columns of unit
  norm do not reach (*W* needs 32 entries of *R* near full scale against
  entries of *B* near 1.0);
* a hop release lost when a discard, a release and a pending release meet
  in one cycle, which no stream we can time from the ports arranges.

The two control survivors of the slice change only the gap measurement,
whose register already saturates at 255, and the hop index of a record
outside its valid beats.

Open
----

In the simulator the nine runs all pass, run one at a time with
``tools/bench_sim.sh`` on the file list of ``scripts/run_bench.sh`` (that
script starts four runs at once).

Two rows stand in ``signoff/pending``: the Gram-Schmidt gap as
``csir_top:goals:bench_gs_gap_cycles`` (255 against 40) and the slice's
mutants as ``csir_slice:mutants:all`` (23 of 30 against 26). Gate-level
simulation was not run here.

The slice's survivors again
---------------------------

We went through the slice's seven survivors and its two control survivors
once more, asking of each whether any input at the top's ports lets the
bench see it. One could be seen: the Gram-Schmidt gap counter. With
``last_scale_write`` stuck at 1 in the logic of ``gap_counting``, the count
runs from reset, so the first column of a slice's first hop after a reset
reports the cycles since the reset, saturated at 255. The bench only asked
``GS_GAP_MAX`` to hold a gap at all, and the workload's first hops replace a
column and give 113 to 255 anyway. The extremes run's first hops replace no
column, and the plan gives such a hop a gap of 37 cycles at four lanes. That
run now waits, after its sink stop, until ``HOP_COUNT`` reads 4. Every
slice's second hop has waited for the held record, so its Gram-Schmidt
phase is still far off, and the run then requires
``DEGENERATE_COUNT`` = 0 and a ``GS_GAP_MAX`` of 1 to 40. It reads 37. The
mutant, made by hand in a scratch copy of ``csir_gram_schmidt``, fails the
run:

.. code-block:: text

   [24564000] ERROR: GS_GAP_MAX reads 255 after hops that replaced no column, expected at most 40
   BENCH FAIL: 1 errors

The check costs a few register reads. The other eight stay, each for the
reason in the table. Where a reason rests on a bound or on what the runs
show (11, 12 and 27), we measured in a scratch copy with probes added to
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no input shows it
   * - 1
     - ``csir_gram_schmidt.v:599``, reset value of ``preload_on[0]`` set
     - Lane 0's preload then carries the rounding half during reset and one
       cycle after it. The lane registers a preload beside each command, and
       reset clears the command's valid stages, so the value stays in stages
       whose valid bit is low. The lane clock stops after reset, and the
       first command brings its own preload into the stage in the same edge
       as its valid bit.
   * - 4
     - ``csir_mac_lane.v:97``, lane 1's ``mul_shift[0]`` stuck at 0
     - Every engine drives the product shift at 0, so the register holds 0
       from the second edge of reset on.
   * - 11
     - ``csir_hop_writer.v:161``, bit 1 of ``pending_sum - 1`` stuck at 0
     - It acts only when ``pending_sum`` is 3. ``pending`` becomes 1 only
       after a cycle in which a discard and a release meet, and stays 1 only
       while exactly one of them arrives in every following cycle. Ingest
       ends a dropped hop at most every second cycle, and releases come once
       a hop, thousands of cycles apart, so the sum never reaches 3. At the
       slice's own ports a discard in every cycle would need a hop started in
       every cycle, which two ping-pong credits do not allow. The probe saw a
       sum of 2 or more only before the first reset of the run that starts
       from a random state.
   * - 12
     - ``csir_clock_gate.v:9``, clock inverted at the gate of column 3,
       bin 2 of the Gram-Schmidt column file
     - The entry then loads at the falling edge the value it would load at
       the next rising one, which shows only through a read of that entry
       registered at the edge of its write. Across the nine runs the probe
       found no such read of bins 1 to 31. The only ones are of bin 0,
       through the bin port while the engine is idle and the subspace engine
       writes *W*, and the reference transform takes nothing from the port
       then. This rests on the runs and is not proved for every input.
   * - 15
     - ``csir_mem_est.v:15``, chip enable of estimates part 0 stuck at 1
     - It adds a read in every cycle with no access, so the part's read data
       shows the addressed row where the model otherwise leaves it
       undefined. The egress reader and the covariance engine take the
       registered read data exactly three cycles after their own request,
       and ``est_data`` loads only with a valid beat.
   * - 19
     - ``csir_gram_schmidt.v:114``, bit 14 stuck at 1 at the input of the
       update's compare with 32,767
     - Equivalent. Setting bit 14 of a 25-bit value cannot carry it across
       32,767, because the result is decided by bits 15 to 24 alone. All
       2\ :sup:`25` inputs were compared.
   * - 27
     - ``csir_subspace.v:126``, positive saturation 16'h7fff becomes
       16'h7bff
     - *W* is the accumulator over 2\ :sup:`20`. With 16-bit parts of
       *R* + *delta* *I* (the loaded diagonal saturates as well) and a basis
       column of unit norm (the DFT start columns hold 5,793,
       which is 2\ :sup:`15` over the square root of 32), Cauchy-Schwarz
       bounds each part of *W* by the square root of 32 times 46,341 times
       32,768 over 2\ :sup:`20`, about 8,200, a quarter of 32,767. The probe
       saw at most 1,565, in the extremes run.
   * - 104 (control)
     - ``csir_slice.v:952``, ``beat_valid`` inverted as the load enable of
       ``est_user`` and ``est_index``
     - The two outputs then change only while ``est_valid`` is low. At each
       valid beat they hold the record's own user and index, which the
       egress reader takes at the record's start, at least three cycles
       before its first beat, and the pair merge queues them only with a
       valid beat.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (commit 7372a9d)
     - after (commit 3317c83)
   * - mutants caught, slice (all, control)
     - 23 of 30, 18 of 20
     - 23 of 30, 19 of 20
   * - Verilator time of the bench check, top / slice
     - 32.1 s / 35.5 s
     - 32.4 s / 64 s
   * - the nine runs alone, top / slice
     - not recorded
     - 8.3 s / 7.9 s

The figures come from these runs on commit 5ccf3ac, repeated with the same
results on 3317c83, whose bench differs in a comment, as ``mut_2`` and
``top_bench_2``:

.. code-block:: text

   signoff run signoff/csir_slice.toml --only bench,mutants -j 2 --out build/so/mut_1
   signoff run signoff/csir_top.toml --only lock,design,bench -j 2 --out build/so/top_bench_1

The slice's check ends in ``SIGNOFF PARTIAL`` with the mutants open:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 64 s
   OPEN  mutants      6 of 7 items passed, 550 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)

The slice still misses the bar of 26 of 30 by three, and
``csir_slice:mutants:all`` stays in ``signoff/pending`` with the reasons
above. The bench check's time includes its build, and the slice's build
ran with two jobs on a machine shared with another sign-off run, so the
runs' own time is given too. Coverage, gate-level simulation and the top's
mutants were not run again.
