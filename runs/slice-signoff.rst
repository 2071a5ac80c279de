Whole sign-off of the slice
===========================

The first whole run of ``signoff run signoff/csir_slice.toml`` that came to
its verdict was on the clean route of commit 3e3cd1b (run 16 of the run
table), with four jobs on this machine. It took 66 minutes and ended::

    SIGNOFF FAIL csir_slice (not signed off): 23 passed; failed: rtl, clocks,
    electrical, record; open: mutants

Its summary, with each failure's lines, is in ``signoff/csir_slice-3e3cd1b.txt``
beside this record. Lock, placement, size, grid, structure, design,
crossings, equivalence, LVS, bench, macros, power, coverage, parasitics,
slack (36 items, setup +8.8 ps), corners, IR drop, routing, exceptions,
constrained, SDC, gate-level simulation and DRC passed. The four failures and
what followed:

electrical
    228 pins over the 0.32 ns slew limit at SS, up to 0.72 ns, nearly all
    scan enable pins of the Gram-Schmidt clock gates, and six ports (such as
    ``hop_valid`` and ``rst_n``) that met logic with no buffer. The scan
    enable is held constant in both modes, and its tree had been repaired
    only on placement estimates. Every port now gets a buffer after
    placement, and slew and load are repaired once more on the global
    routes, ports under case analysis included (commit cb6dc6a). A repair in
    the ECO stage was tried and dropped: its buffers were legalized far from
    their nets and cost 127 ps of setup.

clocks
    The registers on port paths must lie within 5% of the period of the mean
    register arrival, at every corner. 60 of 368 did not: the hop input
    registers were clocked at 417 ps against a mean of 301 ps at SS. The 368
    registers on the free clock now have a tree of their own from the clock
    port, brought to the mean by delay buffers (commit 46eee33). Our own
    timing of the routed slice puts them at 351 to 358 ps against a mean of
    357 ps.

rtl
    The comparison of the RTL as two front ends read it found 256 registers
    of the reference transform whose next state differed: a write at chunk 2
    or 3 of column 7 would address past the 64-entry file, which one front
    end drops and the other wraps. That chunk never comes, but the write is
    now held to the file (commit f12a2cc); the netlist is unchanged.

record
    ``runs/signoff.csv`` had no row for the slice. The runs that follow are
    made with ``--record``.

mutants (open, listed)
    23 of 30 caught against the bar of 85%, as listed in ``signoff/pending``
    with its survivors.

The second whole run
--------------------

``signoff run signoff/csir_slice.toml -j 4 --record`` on the slice of commit
ca4b69c (runs 30 and 31) took 62 minutes and ended::

    SIGNOFF FAIL csir_slice (not signed off): 24 passed; failed: clocks,
    electrical; open: mutants

Its summary is in ``signoff/csir_slice-ca4b69c.txt`` beside this record, and
its figures in ``runs/signoff.csv``. The rtl check, the port skew and the
port buffers now pass, and so do slack (setup +24.7 ps, hold +4.5 ps, 36
items), LVS, DRC, IR drop (0.58% against 1.0%), power (121.3 mW at TT, 74.8
of it the memories' stated power), routing, gate-level simulation and
coverage. What fails:

======================= ================================================== =========================
Item                    Figure                                             Cause
======================= ================================================== =========================
clocks, slew at TT      65.1 ps against 60 at 7 of 27,611 clock pins,      Gram-Schmidt gated nets
                        both modes                                         of about 100 um
electrical, slew        27 pins over 0.32 ns at SS (worst 0.497 ns), 5 at  memory clock pins on leaf
                        TT, 1 at FF, both modes                            inputs; hold buffers
mutants (open)          23 of 30 caught against 26                         listed with reasons
======================= ================================================== =========================

Each stands in ``signoff/pending`` with its figure. The port registers lie
within 12.1 ps of the mean arrival (``port_skew_ns``), against 47.6.

Tried and dropped
-----------------

Two changes aimed at the slew left after the port buffers and the repair on
global routes (24 pins over, by up to 48 ps, on a first build; eight on the
build of commit ca4b69c, clock leaf inputs among them at up to 499 ps, which
the memories' clock pins load):

* each memory clock pin driven by a buffer of its own beside its leaf: the
  leaf inputs came under the limit, but in that route the scan enable's
  tree came out at up to 470 ps at 49 clock-gate pins, and the ECO stage
  ended at -3.5 ps of setup;
* the same with a fanout bound of 24 for the repairs: the ECO stage ended at
  -98.1 ps, on a repair buffer (BUFx2) that the legal placement had left
  driving 46.7 fF of wire.

Both left the slice worse than the build of commit ca4b69c, which stands.
The slew of the memory clock pins stays open in the review's findings.
