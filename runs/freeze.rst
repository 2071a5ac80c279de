Layout at RTL freeze
====================

Two RTL changes came last. The Gram-Schmidt engine now chooses a degenerate
column's replacement before the last updates, from two candidates projected
ahead (run 38, ``gs-choice-synthesis.rst``), so every gap is at most 40
cycles. The covariance exponent may now fall by more than one step a hop, so
a strong hop after an all-zero first hop no longer saturates *S* for the
hops after it. The RTL has not changed since commit 7acd7fa. The slice
synthesizes to 121,162 cells, 30,530 of them registers.

Both levels were laid out again on that RTL with ``make eco-slice gds-slice
eco-top gds-top handoff`` (slice at commit b722601, top at commit 2a2239a).

========================== ============ ============ ============ ============
Figure                     slice route  slice ECO    top route    top ECO
========================== ============ ============ ============ ============
setup WNS at SS (ps)       -11.1        +8.7         +83.0        +68.6
hold WNS at FF (ps)        -42.1        +4.0         -28.9        +4.7
router violations          0            0            0            0
cells                      150,960      155,123      28,050       29,987
utilization                68.8%        69.6%        16.1%        16.5%
SLVT share                 12.1%        11.8%        4.6%         4.2%
========================== ============ ============ ============ ============

The slice's floorplan grows with its cells: 167.184 x 301.320 um (50,376
um2 of core, 16,994 um2 of it memories), against 163.3 x 294.3 um before
the candidates. The top follows at 346.464 x 667.440 um, and its supply feed
points were written again for that die.

Top routing
-----------

With the larger slice, the detailed stage's global route of the top
overflowed in the spine column beside the north slices::

    [INFO GRT-1286] Routing has little room in the area from (166.4, 418.4) to
    (179.0, 644.1) um: 840 nets must cross its edge, and at these settings the
    router counts 1002 tracks across it.

A layer adjustment of 0.20 in place of 0.25 gives that column the tracks it
needs, and the top routes with no violation. A placement density of 0.60 also
routed (ECO stage +75.2 ps), and a lower record density did not route at the
global stage. The top's later stages had also been kept from a build on the
slice's views before its last ECO stage, since only the floorplan named the
views as an input. Every top stage now does, so a new slice ECO redoes the
top's tree against the slice's new insertion delay.

Slice ECO stage
---------------

A sign-off run of clocks and electrical on the slice before these changes
read::

    fail slew/func/SS: 24 pins over; worst u_gram_schmidt._35031_/A 0.397 ns (at most 0.32)
    fail slew/func/TT: 70.374 ps (at most 60), u_gram_schmidt.g_column[5].g_entry[24].entry_value[8]$_DFF_P_/CLK; 3 of 30530 pins over

The signal pins were hold and repair buffers' inputs and a few
Gram-Schmidt gates, on nets that the ECO stage's hold repair had lengthened,
and the inputs of leaf buffers whose nets carry the memories' clock pins.
The clock pins were Gram-Schmidt column registers at the far end of a leaf
(81 ps at SS), because the column file is bit-sliced and a leaf below one
clock gate can reach a register some way from its other sinks.

The ECO stage now does three things before and after timing repair:

- a clock pin over 60 ps of slew at SS gets a BUFx4 of its own beside it,
  fed from its leaf's net (11 registers);
- each memory clock pin gets a BUFx8 of its own at the pin, fed from the
  net that it hung on (16 memories);
- after hold repair, the driver of each signal net over 85% of the slew
  limit is sized up by one step of drive in place, in up to three rounds
  (131, 85 and 71 cells), with clock nets left alone.

A ``repair_design`` in the same place, as tried before, cost 32 ps of setup
and left one router violation, so sizing in place was kept.

Flat timing
-----------

``make spef-slice spef-top check-flat-timing CHECK_STAGE=eco`` on these
layouts passes shift setup (+1,421.5 ps), shift hold (+6.4 ps at SS, +4.0
ps at FF) and func hold at SS (+0.2 ps), and fails two sessions:

- setup at SS in func, -52.7 ps on 16 Gram-Schmidt square registers of
  ``u_slice3`` (``primary_square_q``, ``column_square_q``), while the same
  paths meet in ``u_slice0`` with +29.9 ps;
- hold at FF in func, -2.1 ps at 11 ingest registers of the top
  (``u_ingest.slot0``, ``slot1``).

The two slice paths are the same cells on the same parasitics. The router's
timer adds a delay for inputs that switch together (6.7 ps on one AO21 arc
of the path in ``u_slice3``, none in ``u_slice0``). Both misses stood in
``signoff/pending`` under ``flat_timing``. The later record "Flat timing at
RTL freeze" compares the two paths arc by arc: the added delay falls on
eight arcs of ``u_slice3`` and makes up the whole 82.6 ps, and the hold
miss came from a port reference taken with ``clk_reg`` still ideal. Both
are mended there, and the twelve sessions pass on these layouts.

Whole sign-off of the slice
---------------------------

``signoff run signoff/csir_slice.toml -j 4 --record`` on the slice of run 43
(run 46) took 65 minutes and ended::

    SIGNOFF FAIL csir_slice (not signed off): 25 passed; failed: electrical; open: mutants

Its output is in ``signoff/csir_slice-b722601.txt`` beside this record.
Setup slack is +20.5 ps and hold +3.3 ps over both modes and all corners,
and power 124.2 mW. Clocks now passes, so the far sinks' buffers cleared the
clock-pin slew. Electrical still fails on a few signal pins::

    fail slew/func/SS: 8 pins over; worst rebuffer11100/A 0.3739 ns (at most 0.32), rebuffer2332/Y 0.3738 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst rebuffer1970/A 0.325 ns (at most 0.32)

These are repair buffers on nets that the sizing in place left between 85%
of the limit in the ECO session's parasitics and the limit itself in
sign-off's. The same figures hold in shift mode, and FF passes. Two earlier
starts were stopped: the machine's memory limit ended the first, which ran
beside the flat timing sessions and another sign-off run, and the second was
stopped by hand at six jobs when free memory fell under 1 GB. Mutants stay
at 23 of 30 against 26, with one new survivor from the candidates' logic,
listed in ``signoff/pending``.

========================== ================= =================
Figure                     run 34 (ca4b69c)  run 46 (b722601)
========================== ================= =================
checks passing             24                25
clock-pin slew at TT       65.1 ps, 7 pins   passes
pins over 0.32 ns, SS      27 (0.497 ns)     8 (0.374 ns)
pins over 0.32 ns, TT/FF   5 / 1             1 / 0
setup / hold slack         +24.7 / +4.5 ps   +20.5 / +3.3 ps
power                      121.3 mW          124.2 mW
========================== ================= =================

Whole sign-off of the top
-------------------------

``signoff run signoff/csir_top.toml -j 4 --record`` on the top of run 45,
with the slice's views and GDS of run 43 (run 47), took 64 minutes and
ended::

    SIGNOFF FAIL csir_top (not signed off): 26 passed; failed: ir, slack; open: levels

Its output is in ``signoff/csir_top-2a2239a.txt``. Electrical now passes
(164 pins over the limit in run 37), as do clocks, LVS, DRC, routing, the
mutants (7 of 7) and the goals, whose Gram-Schmidt gap reads 40. Setup slack
is +84.5 ps and power 504 mW. Two checks fail by small margins::

    fail hold/func/SS: -0.000638 ns (at least 0), s_axis_srs_tdata[37] to u_ingest.slot0[37]$_DFFE_PP_/D; 2 of 16921 endpoints miss
    fail drop/VSS: 2.091 % (at most 2), 14.6 mV at u_slice1 (234.361, 494.465)

Sign-off counts the input budget of these ports from a register of the
north merge, whose clock arrives about 120 ps before that of the ingest
registers at SS. The ECO stage's own timing reads more than 12 ps of hold
on the same paths, so its repair does not reach them; a trial pass of the
delay buffers at SS with 12 ps in hand added none and was not kept. The
VSS drop was 1.72% on the smaller die of run 37 with the same bump array.
Both stand in ``signoff/pending``, and levels stays open while the slice's
own run fails.
