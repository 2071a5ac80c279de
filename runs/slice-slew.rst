Signal slew in the slice's ECO stage
====================================

The slice's whole sign-off at RTL freeze (run 46, layout of commit b722601)
failed electrical on signal slew alone, with the same pins in both modes::

    fail slew/func/SS: 8 pins over; worst rebuffer11100/A 0.3739 ns (at most 0.32), rebuffer2332/Y 0.3738 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst rebuffer1970/A 0.325 ns (at most 0.32)

``signoff run signoff/csir_slice.toml --only electrical,slack --out
build/so_0 -j 4`` on the same layout (``eco.def`` sha256 a9ad5c90...)
gave the same eight pins, and FF passed at 0.318 ns. After hold repair the
ECO stage was meant to size up the driver of every net over 85% of the
limit, so the question was why its session read these nets lower than
sign-off.

Cause
-----

It was neither the extraction nor the corner. We timed the finished
``eco.odb`` in a session of the router at SS alone, with the ECO stage's own
extraction, and it read every one of the eight pins at or above sign-off's
figure. The pass itself was at fault, in three ways:

- It took a cell's drive from its name with a pattern that needs a digit
  after the ``x``, so INVxp33, HB1xp67, HB3xp67 and BUFx6f never matched and
  their nets were passed by, although the pass saw them over its target
  (``hold47063/Y`` at 367 ps, ``rebuffer1970/A`` at 343 ps).
- Where a load's own output was over, it sized up that load instead.
  ``rebuffer11100`` grew to CKINVDCx9p33 in the pass, behind an INVxp33,
  and the legalizer, which runs after the pass, then moved it 12 um from its
  driver. That net went from 308 ps at the pass to 424 ps after
  legalization, and 374 ps in sign-off.
- The router runs after the pass too. The enable net of one Gram-Schmidt
  clock gate (``u_gate._01_``) read 198 ps at the pass and came back from
  the ECO stage's detailed route as 93 um of wire for a 47 um distance.

============================================ ======= ========== ========== ========
Pin                                          at the  after the  ECO stage  sign-off
                                             pass    legalizer  extraction SS
============================================ ======= ========== ========== ========
``rebuffer11100/A``                          307.6   423.9      395.0      373.9
``rebuffer2332/Y``                           307.6   423.8      394.9      373.8
``u_router.mem_cov_wdata[115]$_DFF_P_/SI``   307.6   423.8      394.9      373.8
``hold47063/Y``                              367.0   367.0      366.4      354.2
``g_column[5].g_entry[5].u_gate.u_icg/ENA``  198.2   198.2      369.0      341.0
``rebuffer1970/A``                           342.8   342.8      340.5      338.3
``g_column[5].g_entry[5].u_gate._02_/Y``     197.0   197.0      360.7      333.3
``hold47073/Y``                              326.6   326.6      326.6      324.2
============================================ ======= ========== ========== ========

Slews are in ps. The first two columns come from a replay of the ECO stage
of commit c380c96 up to legalization, the third from the finished layout,
the last from ``build/so_0``. The Gram-Schmidt pins are in
``u_gram_schmidt``.

Fix
---

The pass now runs on every net, in both modes and once more with the case
analysis of ``scan_en`` and ``test_mode`` lifted, because the timer gives no
slew to a net that case analysis holds constant and sign-off judges the scan
enable's tree all the same. Memory inputs are left out, since sign-off holds
them to no limit (the session read up to 0.68 ns there). For each net over the
target:

- where the driver's own slew is at least 80% of the worst, the driver is
  sized up in proportion to the excess, within its family and threshold
  voltage;
- a hold delay cell (HB*) keeps its size and gets a BUFx4 beside it, as does
  a driver that has no larger size;
- where the wire makes the miss, the loads beyond half way to the worst one
  get a BUFx4 half way;
- a net on a path with under 150 ps of setup slack gets no buffer the first
  time, only a larger driver.

Clock nets are reported and left, and a clock pin over 60 ps at SS gets a
buffer of its own as before. The pass runs twice at 85% of the limit after
hold repair, on estimates for the changed nets. The changes are legalized
and routed, and then up to three rounds on extracted wires repeat it at 90%:
hold repair where hold is under 2.5 ps, setup repair that removes no buffer
where setup is negative, the pass, and the routing of what changed. A last
round only reports, and every round prints its ten worst slews.

On the final layout (commit f914b24) the session and sign-off compare as
follows, so the 10% margin on routed wires covers the difference both ways:

=============================================== ============ ===========
Pin                                             ECO stage    sign-off SS
=============================================== ============ ===========
``u_gram_schmidt._44931_/C1``                   263.9 ps     268.6 ps
``g_column[8].g_entry[11].u_gate.u_icg/SE``     287.1 ps     under 268.6
=============================================== ============ ===========

The ECO log of commit f914b24 reads::

    eco: slew round 1, 53 nets over 85% of the slew limit: 27 drivers sized up, 4 buffered at the driver, 18 buffered midway, 4 left
    eco: slew round 2, 10 nets over 85% of the slew limit: 1 drivers sized up, 4 buffered at the driver, 5 buffered midway, 0 left
    eco: routed round 1, 5 nets over 90% of the slew limit: 1 drivers sized up, 0 buffered at the driver, 4 buffered midway, 0 left
    eco: routed round 2, 1 nets over 90% of the slew limit: 0 drivers sized up, 0 buffered at the driver, 1 buffered midway, 0 left
    eco: routed round 3, 1 nets over 90% of the slew limit: 0 drivers sized up, 0 buffered at the driver, 1 buffered midway, 0 left
    eco: routed check, 0 nets over 90% of the slew limit: 0 drivers sized up, 0 buffered at the driver, 0 buffered midway, 0 left

The net that took a buffer in each routed round is a branch of the scan
enable's tree, which runs in shift mode alone and has nanoseconds of slack.

Results
-------

``make eco-slice THREADS=4`` on commit f914b24, then ``signoff run
signoff/csir_slice.toml --only electrical,slack --out build/so_2 -j 4``:

========================== ==================== ====================
Figure                     before (build/so_0)  after (build/so_2)
========================== ==================== ====================
pins over 0.32 ns SS/TT/FF 8 / 1 / 0            0 / 0 / 0
worst slew SS, both modes  0.374 ns             0.269 ns
worst slew TT, both modes  0.325 ns             0.258 ns
worst slew FF, both modes  0.318 ns             0.252 ns
setup, func SS             +20.5 ps             +22.2 ps
setup, shift SS            +2,635.9 ps          +2,632.2 ps
hold, func and shift FF    +3.3 ps              +3.3 ps
hold, func and shift SS    +20.5 ps             +20.5 ps
ECO stage setup (SS)       +8.7 ps              +6.4 ps
ECO stage hold (FF)        +4.0 ps              +4.1 ps
cells after the ECO stage  155,123              155,160
router violations          0                    0
========================== ==================== ====================

Every slew and capacitance item passes. Electrical still ends FAIL in that
run, only because the four slew rows in ``signoff/pending`` no longer match
anything and must be removed. ``make gate-slice`` passes in both modes
(+6.4 ps setup, +4.1 ps hold, legal placement, 0 router violations). On the
same layout ``--only clocks,placement,routing`` (``build/so_3``) passes all
three, with the clock-pin slew at 47.1 ps at TT against 60 ps. The ECO
stage rebuilt at commit edae198, whose change is a comment, gives the same
files byte for byte: ``eco.def`` sha256 191accedafbf9b7b974b5138c99c37d5d6f7adca707e2314914c5118c5b81677
and ``eco.odb`` sha256 c82583cfe4a3f67cc9bc67bf6f319aefc7f8a286b683f5588a858a65d99d2c90.

Tries that were dropped
-----------------------

Each try was the ECO stage rebuilt on the same routed database.

- Buffers at the middle of the loads beyond 30 um, for every net over the
  target. That moves the long wire to the driver's side of the buffer, so
  the same nets came back round after round (all 32 in the second pass) and
  took another buffer each time. Setup fell to -205.0 ps at the ECO stage
  and 7 nets stayed over 90%.
- Sizing where the driver sets the slew and a buffer half way where the wire
  does, with no regard to slack. Slew converged in two routed rounds, but a
  buffer half way on the net into ``u_subspace.gs_w_data[99]``, a path with
  65 ps of slack, added 82 ps of cell delay behind 61 ps of wire, and setup
  ended at -30.8 ps.
- The same with the 150 ps setup guard, each mode repaired on its own. It
  passed sign-off in ``build/so_1`` with the worst slew at 0.291 ns, setup
  +25.0 ps and hold +3.3 ps. The shift pass, though, put buffers on nets
  that the functional pass had only sized for their slack, and neither pass
  saw the scan enable's tree, whose pin on a Gram-Schmidt clock gate was
  that worst 0.291 ns. The final flow judges slack in functional mode and
  lifts the case analysis.

Not run here: the rest of the whole sign-off (DRC, LVS, equivalence, IR
drop and the functional checks), the slice's views and GDS, flat timing and
the top, which reads the slice's views and must be rebuilt on them.
