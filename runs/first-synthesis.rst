First synthesis of both levels
==============================

Both levels were synthesized with the project's synthesis script at the SS
corner (LVT, RVT and SLVT, registers kept by name) against the functional
constraints, on the RTL of commit f31800c. The top took the slice as a black
box. Two engines of the slice, Gram-Schmidt and the reference update, had no
RTL yet, so the slice run took them as empty black boxes with the ports of
their instances in ``csir_slice``; its figures are lower bounds.

Both levels come out far above the plan. The slice is 143,379 cells at eight
lanes before the two missing engines, against about 70,000 planned, and the
plan asks for a level above about 110,000 cells to be flagged at once. The
sizing parameter does not bring it back: four lanes, the least the plan
accepts, still give 112,316 cells.

========================= ========= ========= =========
Unit (csir_slice)         LANES=4   LANES=6   LANES=8
========================= ========= ========= =========
basis registers           34,314    34,359    34,432
MAC lanes                 20,845    29,721    39,710
covariance engine         15,748    16,262    16,510
fit engine                14,428    18,620    21,514
align engine              7,907     8,241     9,115
slice top (edge, glue)    6,519     7,422     8,515
reciprocal square root    3,518     3,574     3,599
operand router            3,409     3,340     3,316
subspace engine           2,297     2,555     2,804
adder tree                1,125     1,398     1,678
sequencer                 1,271     1,265     1,265
other units               under 1,000 each
**total**                 112,316   127,696   143,379
========================= ========= ========= =========

The basis register file alone (256 x 32 bits in flops with a 256-bit row
read and a 1,024-bit column read) is 34,000 cells, half the slice that the
plan foresaw. The slice's cell area is about 19,900 um2 at eight lanes
against the plan's 12,000 um2, so at 63% the outline grows from about
142 x 256 um to about 164 x 296 um.

The top is 62,837 cells against the plan's 28,000 for the spine:

======================= ========
Unit (csir_top)         Cells
======================= ========
egress merge            29,527
north merge             23,491
top glue                2,596
register block          1,705
south station           1,477
north station           1,383
ingest                  1,170
clock crossing          600
other units             under 600 each
**total**               62,837
======================= ========

The synthesis estimate of the top also shows three faults of the RTL that
layout cannot mend:

* The register clock multiplexer maps to an OA222 with a consensus term
  (``C1 = clk``, ``C2 = clk_reg``), so ``clk`` still reaches the register
  block when ``test_mode`` is held at 0, and the register block is timed on
  both clocks. The synthesis estimate misses ``clk`` by 613 ps on paths from
  ``s_axil_araddr`` into ``u_regs``, and relaxes the whole clock for it. The
  wrapper needs a gate structure of its own, instantiated as the clock gate
  is, so that the held select cuts the other clock.
* The top instantiates ``csir_slice`` with ``LANES`` passed down. The
  netlist then carries the parameter on the black box, which the layout's
  netlist reader and the equivalence checker refuse (``parameters on an
  instance``). The slice must be instantiated without an override.
* ``m_axis_csi_tready`` arrives 480 ps into the period and enables about 200
  output registers of the egress merge. In a trial placement of the top
  around a scratch slice of about the same outline (the real slice could not
  be built) that path missed by 557 ps. The ready needs a register (a skid
  buffer) at the port.

With all engines
----------------

Once every engine had landed (RTL of the working tree at commit 6bd35d7,
with the basis registers cut to 17,896 cells), the complete slice came to
163,209 cells at eight lanes and 130,378 at four. Four lanes land nearest
the planned 70,000, and no value of the sizing parameter brings the slice
under 110,000.

========================= ========= =========
Unit (csir_slice)         LANES=4   LANES=8
========================= ========= =========
MAC lanes                 19,508    35,377
Gram-Schmidt engine       26,026    30,271
fit engine                13,601    19,059
basis registers           17,879    17,896
covariance engine         15,836    16,663
slice top (edge, glue)    8,100     12,200
reference update          10,210    9,945
align engine              6,777     8,139
reciprocal square root    3,582     3,679
operand router            3,129     3,122
subspace engine           2,500     3,060
other units               under 1,700 each
**total**                 130,378   163,209
========================= ========= =========

Not checked here: layout. The timing figures of these runs are synthesis
estimates only; the slice's placement has a record of its own.
