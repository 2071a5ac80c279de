Closure on the frozen RTL
=========================

The whole sign-off of each level at RTL freeze (runs 46 and 47) failed on a
handful of items, and flat timing missed in two places. Each class was
mended at its cause in the flow scripts, with a record of its own, and both
levels were then laid out again from the tree of commit 843f758 and judged
whole by ``make signoff SIGNOFF_ARGS=--record`` (runs 49 to 54, four
threads, the stages already built). The RTL has not changed.

=============================== ============================ ============================ ===========================
Class                           At freeze (runs 46, 47)      Now (runs 53, 54)            Record
=============================== ============================ ============================ ===========================
slice signal slew               8 pins over 0.32 ns at SS,   none over, worst 0.269 ns    ``slice-slew.rst``
                                worst 0.374 ns; 1 at TT      at SS
slice mutants                   23 of 30 against 26, five    23 of 30 on a 'tool:' row;   ``slice-mutants.rst``
                                units left out unexplained   15 of 15 planted faults
                                                             caught
top hold at the ingest ports    -0.6 ps at SS                +21.0 ps at SS, +4.7 ps at   ``top-hold.rst``
                                                             FF (not a port path)
top VSS drop                    2.091% against 2%            1.27% (VDD 1.23%)            ``top-ir.rst``
flat timing setup               -52.7 ps at SS in            +10.7 ps at SS               ``flat-timing.rst``
                                ``u_slice3``
flat timing hold                -2.1 ps at FF on ingest      +4.1 ps at FF                ``flat-timing.rst``
                                registers
slice equivalence in CI         no answer within an hour     every register proved unit   ``slice-equiv.rst``
                                                             by unit in about 4 minutes
top levels                      open on the slice's FAIL     open on the slice's mutants  this record
=============================== ============================ ============================ ===========================

The slice's run took 86 minutes, longer than run 46's 65, since another
equivalence job shared the machine during it. It ends::

    OPEN  mutants      6 of 7 items passed, 4620 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    PASS  faults       15 of 15 items passed, 392 s
    SIGNOFF OPEN csir_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

and the top's, 54 minutes::

    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN csir_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Full excerpts stand in ``signoff/csir_slice-843f758.txt`` and
``signoff/csir_top-843f758.txt``, and the figures in ``signoff.csv``.

======================== ============== ============== ============== ==============
Sign-off figure          slice, run 46  slice, run 53  top, run 47    top, run 54
======================== ============== ============== ============== ==============
setup at SS (ps)         +20.5          +22.2          +84.5          +65.7
hold, worst (ps)         +3.3           +3.3           -0.6           +4.7
worst signal slew (ns)   0.374          0.269          --             --
static drop              passes         0.42%          2.091%         1.27%
power (mW)               124.2          124.2          504.0          504.1
checks passing           25             28             26             28
======================== ============== ============== ============== ==============

The top's setup fell by 18.8 ps. The worst path now ends at
``u_crossing.load_config`` in the north strip, after the ingest ports' own
clock tap moved the tree's balance (``top-hold.rst``).

``make signoff`` then ran every own check on the ECO stages with extracted
parasitics: scan shift through 8 and 36 chains, the three reset runs, the
negative part-select reproduction, utilization and SLVT share (slice
11.8%, top 6.9%, flat 11.5% of 651,058 cells), flat timing in twelve
sessions (setup +10.7 ps at SS, hold +4.1 ps at FF, shift +1,356.8 ps
setup) and the two index bounds of the slice's equivalence. All passed. The
target itself ends in failure, as it must while either level is OPEN
rather than PASS.

Not run here: a release run (``signoff run --release``) and ``make
signoff`` from an empty build folder. A clean clone of commit fbbe2c0 passed
all 26 steps of ``make ci`` with an empty HOME in 36.5 minutes, and those
build every stage of both levels and the hand-off views from nothing.
