Power recovery
==============

The slice takes 123.7 mW on the testbench's workload at TT, and the top
502.3 mW, of which 494.9 mW are its four slices. Three fifths of a slice's
power is its sixteen memories. Nearly all of their Liberty power is drawn at
the clock pins, on every edge, whether the memory is enabled or not. The
registers come next, then the clock tree.

Release 1.1
-----------

The figures below are those of the release runs, run 62 for the slice and
run 63 for the top, taken apart by ``scripts/power_record.py`` from their
sign-off folders and ECO layouts:

.. code-block:: text

   python3 scripts/power_record.py --signoff SIGNOFF/csir_slice \
     --netlist csir_slice/eco.v --def csir_slice/eco.def \
     --limits signoff/csir_slice.limits.toml
   python3 scripts/power_record.py --signoff SIGNOFF/csir_top \
     --netlist csir_top/eco.v --def csir_top/eco.def \
     --limits signoff/csir_top.limits.toml --all-units \
     --block csir_slice=SIGNOFF/csir_slice/report.json

Sign-off computes power on the final netlist with its own TT extraction, at
the TT corner, from the activity of its workload run at the signed-off
period (41,589.5 ns, 43,686 cycles of 952 ps). Its groups add up to
``report.json``'s total, which the script checks. Note that the workload run
ends after eight records, two a slice, so every duty below is that of the
first two hops of each slice.

By group
~~~~~~~~

.. table:: Power of csir_slice by group on the workload (mW)

   ================================ ======= ======== ========= ====== ======
   Group                            Cells   Internal Switching Power  Share
   ================================ ======= ======== ========= ====== ======
   memories, Liberty                16      53.69    0.15      53.84  43.5 %
   memories, stated estimates       16      --       --        18.80  15.2 %
   registers                        30,530  26.03    0.81      26.84  21.7 %
   clock tree buffers and inverters 2,722   3.55     8.71      12.26  9.9 %
   clock gates                      324     0.44     0.06      0.50   0.4 %
   logic                            114,418 2.88     6.33      9.21   7.4 %
   leakage, all cells               148,010 --       --        2.28   1.8 %
   total                                                       123.73
   ================================ ======= ======== ========= ====== ======

.. table:: Power of csir_top by group on the workload (mW)

   ================================ ====== ======== ========= ====== =======
   Group                            Cells  Internal Switching Power  Share
   ================================ ====== ======== ========= ====== =======
   hardened blocks, own runs        4      --       --        494.94 98.5 %
   registers                        8,138  4.15     0.05      4.20   0.8 %
   clock tree buffers and inverters 653    1.09     1.55      2.64   0.5 %
   clock gates                      24     0.01     0.00      0.01   0.002 %
   logic                            22,402 0.13     0.33      0.46   0.092 %
   leakage, all cells               31,221 --       --        0.04   0.008 %
   total                                                      502.29
   ================================ ====== ======== ========= ====== =======

The stated estimates (1.4 mW a 256x128, 0.9 mW a 256x64, 0.7 mW a register
file) are added per instance whatever the activity, so no change of the
design moves them. The top's own logic takes 7.4 mW.

By unit
~~~~~~~

Registers are the flops of each unit, with their leakage. Clock tree
buffers, port registers and other cells whose names carry no unit fall in
"the rest".

.. table:: Registers of csir_slice by unit, leakage included

   ============== ====== ============== =========== =========
   Unit           Flops  Registers (mW) A flop (uW) Unit (mW)
   ============== ====== ============== =========== =========
   u_fit          3,909  4.82           1.23        5.10
   u_align        1,516  1.94           1.28        2.19
   u_cov          3,610  4.42           1.22        4.51
   u_ref_update   3,651  4.44           1.22        4.52
   u_router       1,043  1.50           1.44        1.57
   u_subspace     562    0.75           1.33        0.78
   u_gram_schmidt 12,925 3.53           0.27        4.28
   u_rsqrt        486    0.65           1.33        0.66
   g_lane[*]      1,800  3.38           1.88        7.80
   u_adder_tree   240    0.47           1.95        0.64
   memories       1      0.00           1.15        55.92
   the rest       787    0.98           1.25        16.97
   total          30,530 26.88          0.88        104.93
   ============== ====== ============== =========== =========

An ungated flop takes 1.26 uW on average (18,490 flops, leakage aside).
The Gram-Schmidt unit's 12,925 flops average 0.27 uW because 10,240 of them
stand behind its per-entry gates. Its other 2,685 flops take 1.28 uW each.
The lanes' flops take 1.88 uW, since they are clocked in 94% of the cycles
and their data switches more than elsewhere, and the adder tree's, which
follow the lanes, 1.95 uW. The other units are clocked in every cycle, at
1.2 to 1.4 uW a flop.

Memories
~~~~~~~~

The access share is the duty of ``ce_in`` for a fakeram, and for the
register file the sum of the read and write duties, an upper bound of their
union. The clock column is the Liberty energy of the clock pins times their
edges on the workload.

.. table:: Memories of csir_slice on the workload

   ============================= ================== =========== ============ ============ ========== ============ ============= ======================
   Instance                      Macro              Enable duty Write duty   Access share Clock (mW) Liberty (mW) Estimate (mW) Gated clock saves (mW)
   ============================= ================== =========== ============ ============ ========== ============ ============= ======================
   g_basis[0].u_mem_basis.u_ram  fakeram_256x128    ce 0.315    we 0.004     0.315        2.83       2.92         1.40          1.94
   g_basis[1].u_mem_basis.u_ram  fakeram_256x128    ce 0.000    we 0.004     0.000        2.83       2.83         1.40          2.83
   g_cov[0].u_mem_cov.u_ram      fakeram_256x128    ce 0.101    we 0.026     0.101        2.83       2.84         1.40          2.54
   g_cov[1].u_mem_cov.u_ram      fakeram_256x128    ce 0.000    we 0.026     0.000        2.83       2.83         1.40          2.83
   g_cov[2].u_mem_cov.u_ram      fakeram_256x128    ce 0.000    we 0.026     0.000        2.83       2.83         1.40          2.83
   g_cov[3].u_mem_cov.u_ram      fakeram_256x128    ce 0.000    we 0.026     0.000        2.83       2.83         1.40          2.83
   g_cov[4].u_mem_cov.u_ram      fakeram_256x128    ce 0.000    we 0.026     0.000        2.83       2.83         1.40          2.83
   g_cov[5].u_mem_cov.u_ram      fakeram_256x128    ce 0.000    we 0.026     0.000        2.83       2.83         1.40          2.83
   g_cov[6].u_mem_cov.u_ram      fakeram_256x128    ce 0.000    we 0.026     0.000        2.83       2.83         1.40          2.83
   g_cov[7].u_mem_cov.u_ram      fakeram_256x128    ce 0.000    we 0.026     0.000        2.83       2.83         1.40          2.83
   u_mem_est.g_part[0].u_ram     fakeram_256x64     ce 0.434    we 0.012     0.434        2.83       2.85         0.90          1.60
   u_mem_est.g_part[1].u_ram     fakeram_256x64     ce 0.434    we 0.012     0.434        2.83       2.84         0.90          1.60
   u_mem_est.g_part[2].u_ram     fakeram_256x64     ce 0.434    we 0.012     0.434        2.83       2.83         0.90          1.60
   u_mem_hop.g_part[0].u_regfile fakeregfile_128x64 read 0.0059 write 0.0029 <= 0.009     5.65       5.65         0.70          5.63
   u_mem_hop.g_part[1].u_regfile fakeregfile_128x64 read 0.0117 write 0.0059 <= 0.018     5.65       5.65         0.70          5.60
   u_mem_hop.g_part[2].u_regfile fakeregfile_128x64 read 0.0059 write 0.0029 <= 0.009     5.65       5.65         0.70          5.63
   ============================= ================== =========== ============ ============ ========== ============ ============= ======================

The memory models charge their clock pin 1.345 pJ on every edge, whatever
the enable. A fakeram's clock thus takes 2.83 mW and the register file's two
clocks 5.65 mW, idle or busy, which is 53.7 of the memories' 53.8 mW. The
last column is what a gate on each clock pin, opened with the access
(``ce_in``, or ``ren_in`` and ``wen_in`` for the register file's read and
write clocks), would save in the model: 48.8 mW in all. A real memory does
much of this inside the macro when its enable is low, so part of any such
saving is the model's alone, and we state these savings as the model's. On
this workload seven of the eight covariance memories and the second basis
memory are never accessed.

Clock gates
~~~~~~~~~~~

Each flop's clock pin was traced back through buffers and inverters to a
clock gate or the clock port. The enabled share is the duty of the gate's
``ENA`` pin, weighted by the flops behind each gate.

.. table:: Clock gating of csir_slice: flops behind each gate group

   ================================================== ===== ====== ============ ====================================
   Gate group or clock root                           Gates Flops  Share        Enabled share, flop-weighted (range)
   ================================================== ===== ====== ============ ====================================
   g_lane[*].u_gate.u_icg                             4     1,800  5.9 %        0.9403 (0.939 to 0.945)
   u_gram_schmidt.g_column[*].g_entry[*].u_gate.u_icg 320   10,240 33.5 %       0.00042 (9.16e-05 to 0.00179)
   (port clk)                                         --    18,490 60.6 %       1 (ungated)
   total                                              324   30,530 39.4 % gated
   ================================================== ===== ====== ============ ====================================

.. table:: Clock gating of csir_top: flops behind each gate group

   ======================================================= ===== ===== ============ ====================================
   Gate group or clock root                                Gates Flops Share        Enabled share, flop-weighted (range)
   ======================================================= ===== ===== ============ ====================================
   u_egress.u_receive_north.u_fifo.g_entry[*].u_gate.u_icg 4     796   9.8 %        0.00586 (0.00586 to 0.00586)
   u_egress.u_receive_south.u_fifo.g_entry[*].u_gate.u_icg 4     796   9.8 %        0.00586 (0.00586 to 0.00586)
   u_merge_north.u_fifo_a.g_entry[*].u_gate.u_icg          4     792   9.7 %        0.00293 (0.00293 to 0.00293)
   u_merge_north.u_fifo_b.g_entry[*].u_gate.u_icg          4     792   9.7 %        0.00293 (0.00293 to 0.00293)
   u_merge_south.u_fifo_a.g_entry[*].u_gate.u_icg          4     792   9.7 %        0.00293 (0.00293 to 0.00293)
   u_merge_south.u_fifo_b.g_entry[*].u_gate.u_icg          4     792   9.7 %        0.00293 (0.00293 to 0.00293)
   (driver u_clk_reg_mux.u_select)                         --    384   4.7 %        1 (ungated)
   (port clk)                                              --    2,994 36.8 %       1 (ungated)
   total                                                   24    8,138 58.5 % gated
   ======================================================= ===== ===== ============ ====================================

At the top, the 24 FIFO entry gates hold 58.5% of the flops and are open in
0.3% to 0.6% of the cycles.

The Gram-Schmidt per-entry gates (``rtl/csir_gram_schmidt.v``, one for each
32-bit entry of the ten-column register file) were weighed against the same
data. Their cost is the gates' own power, the buffers that the tree builder
put behind them, and the switching of the gated nets. Their saving is what
the flops behind them would take if clocked in every cycle, at the measured
1.26 uW a flop, less the share of cycles in which the gates are open.

.. table:: Cost and saving of csir_slice's clock gates

   =============================================== ================ ============================================
   Item                                            g_lane[*].u_gate u_gram_schmidt.g_column[*].g_entry[*].u_gate
   =============================================== ================ ============================================
   gates                                           4                320
   flops behind                                    1,800            10,240
   enabled share, flop-weighted                    0.9403           0.00042
   gates' own power (mW)                           0.02             0.44
   buffers behind                                  60               1,471
   buffers' own power (mW)                         0.23             0.01
   gated nets' switching (mW)                      0.61             0.01
   gate output wire a gate (um)                    106              150
   wire behind a gate, buffers' nets included (um) 543              420
   cost (mW)                                       0.86             0.45
   flops' power now (mW)                           3.38             0.09
   flops' power if ungated, 1.26 uW a flop (mW)    2.28             12.95
   saving, ungated times (1 - enabled) (mW)        0.14             12.94
   saving less cost (mW)                           -0.72            12.49
   =============================================== ================ ============================================

The per-entry gates pay by about 12.5 mW, a tenth of the slice. They hold
a third of the slice's flops and are open in 0.04% of the cycles on average
(an entry is written in 4 to 78 of the 43,686 cycles), so their 1,471
buffers and their gated wires, 150 um at each gate's output and 420 um a
gate with the buffers' nets, cost almost nothing. What they cost is the
gates themselves, 0.44 mW, since each sees every clock edge.
The layout sized them up from the ICGx1 of the RTL to ICGx2 to ICGx8, and
186 of them are SLVT gates at 1.7 to 1.8 uW each against 0.85 uW for the
LVT ones, so smaller or slower gates would save part of that.

The lane gates are open in 94% of the cycles and save 0.14 mW. Counted with
every buffer behind them they lose 0.72 mW, but an ungated tree would need
leaf buffers for those 1,800 flops too, so their true balance lies between
that loss and the gates' own 0.02 mW against 0.14 mW, near zero either way.

Estimate before routing
~~~~~~~~~~~~~~~~~~~~~~~

``make power-estimate-slice POWER_STAGE=cts`` (document "Checks beside
sign-off", section "Power") runs the stage's netlist with the workload in
the simulator, takes ``u_slice0``'s activity, and lets OpenROAD estimate the
wires from placement. It was run once on release 1.1's clock-tree layout
(run 64), and once on its ECO layout with the flow's ``eco.spef`` (run 65),
against sign-off's figure of the same release (run 62). Each took 5 to 9
minutes at four threads, of which the simulation took 2.5 on a quiet
machine and 5 on a busy one.

.. table:: Power of csir_slice on release 1.1's layouts, estimate against sign-off

   ================================ ====================== ========================== ================
   Group (mW)                       Sign-off, ECO (run 62) eco.def, eco.spef (run 65) cts.def (run 64)
   ================================ ====================== ========================== ================
   sequential                       26.88                  26.41                      26.37
   combinational                    9.36                   9.45                       8.66
   clock                            12.79                  13.13                      12.85
   macro, stated estimates included 74.71                  74.56                      74.56
   internal                         86.59                  86.08                      85.97
   switching                        16.06                  16.39                      15.42
   leakage                          2.28                   2.28                       2.25
   total                            123.73                 123.54                     122.43
   against sign-off                                        -0.2 %                     -1.1 %
   ================================ ====================== ========================== ================

At the clock-tree stage the estimate is 1.1% under sign-off, and on the
final layout 0.2%. The differences by group:

- Registers, 0.5 mW under in both. The simulator runs in four states from
  an unknown start, and the data pins of the Gram-Schmidt, reference
  update, routing, covariance and subspace registers are unknown for 22% to
  42% of the run on average, and the file counts neither toggles nor time
  high while a net is unknown. Sign-off's run is two-state from random
  values.
- Memory read outputs, 0.15 mW under in both. The timer gives a memory's
  clocked outputs an unknown activity of its own, in place of the file's,
  and so no switching power.
- Combinational logic, 0.7 mW under at the clock-tree stage, nearly all of
  it switching on signal wires that placement estimates shorter than the
  router makes them (5.79 against 6.44 mW of switching on the final
  layout). The 9,498 hold buffers that the ECO stage adds take 0.02 mW. On
  the final layout the estimate is 0.1 mW over.
- Clock tree, 0.3 mW over with ``eco.spef``. The activity there is the
  clock's in both, so the flow's extraction gives the tree's nets some 4%
  more capacitance than sign-off's TT extraction.

A change that moves power by a few milliwatts therefore shows at the
clock-tree stage, while one below about 1 mW needs the same stage of the
layout before and after it.

Not checked
~~~~~~~~~~~

The estimate was not run on a placed DEF, whose figure would lack the
clock tree. A second run on the clock-tree layout gave the same group
figures. The simulations of runs 64 and 65 used the top-level RTL and
testbench of commit 26374c4, whose ``rtl/`` and ``tb/`` are those of
release 1.1. The saving of a gate counts the mean ungated flop, not the
flops behind it, whose data may switch more or less, and no ungated tree was
built to settle the lane gates' balance. Wire lengths are the routed
segments of the DEF, vias left out. The script also prints the top's
registers by unit, which are not kept here.

Release 1.2
-----------

Release 1.2 gates the clock of every memory and of the engines' register
groups (the plan, "Power budget") and takes the product shift out of the
lanes. The function is the same, as the locked testbench, the hold proofs
of the gates and the equality with release 1.1 show (document "Checks beside
sign-off", sections "Clock gates" and "RTL against release 1.1"). Three runs
mark the way (mW):

.. list-table::
   :header-rows: 1

   * - Layout
     - Macros
     - Registers
     - Clock
     - Logic
     - Leakage
     - Total
   * - release 1.1 (run 62)
     - 74.71
     - 26.88
     - 12.79
     - 9.36
     - 2.28
     - 123.73
   * - memory gates alone, de97b22 (run 66)
     - 26.07
     - 26.66
     - 12.42
     - 10.14
     - 2.30
     - 75.29
   * - all gates, no product shift (run 67)
     - 26.11
     - 12.23
     - 7.73
     - 10.29
     - 2.32
     - 56.35

The columns are sign-off's own groups (``macro_``, ``sequential_``,
``clock_`` and ``combinational_power_mw``; leakage is inside them and is
shown again on its own). Run 66 is a ``--only power,ir`` run, run 67 a whole
run of the layout that release 1.2 keeps: the change after it, in the
subspace engine, left the synthesized netlist as it was.

By group, with ``scripts/power_record.py`` on run 67 (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells (1.2)
     - release 1.1
     - release 1.2
     - change
   * - memories, Liberty
     - 16
     - 53.84
     - 5.24
     - -48.60
   * - memories, stated estimates
     - 16
     - 18.80
     - 18.80
     - 0
   * - registers
     - 30,534
     - 26.84
     - 12.18
     - -14.66
   * - clock tree buffers and inverters
     - 2,844
     - 12.26
     - 7.23
     - -5.03
   * - clock gates
     - 355
     - 0.50
     - 0.48
     - -0.02
   * - logic
     - 120,025
     - 9.21
     - 10.11
     - +0.90
   * - leakage, all cells
     - 153,774
     - 2.28
     - 2.32
     - +0.04
   * - total
     - 
     - 123.73
     - 56.35
     - -67.38

Each memory's clock power now follows its access share on the workload
(ce for a fakeram, read or write for a register file): 0.89 mW for the
first basis memory (31.5% of the cycles), 1.23 mW for each estimate memory
(43.4%), 0.29 mW for the first user's covariance memory (10.1%), 0.05 to
0.10 mW for the hop register files and nothing for the eight memories that
the workload's two hops a slice never touch. Note that the memory model
charges 1.345 pJ at its clock pin on every edge whatever ``ce_in`` is, so
the 48.6 mW are the model's saving: in a real memory the enable already
stops most of that power inside the macro.

The registers' 14.7 mW come from the engine gates:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Flops
     - Open (share of cycles)
     - Saving less cost (mW)
   * - fit: engine, factor, antenna buffers
     - 3
     - 3,869
     - 0.155, 0.003, 0.044
     - 4.75
   * - align: engine, phase front end
     - 2
     - 1,328
     - 0.155, 0.002
     - 1.44
   * - covariance: engine, column buffer, hold, exponent search
     - 4
     - 3,404
     - 0.425, 0.070, 0.006, 0.001
     - 3.24
   * - reference update
     - 1
     - 3,619
     - 0.075
     - 4.33
   * - subspace
     - 1
     - 434
     - 0.095
     - 0.50
   * - reciprocal square root
     - 1
     - 486
     - 0.011
     - 0.64
   * - router: estimates, covariance and hop, basis
     - 3
     - 487
     - 0.446, 0.158, 0.325
     - 0.33
   * - Gram-Schmidt entries
     - 320
     - 10,240
     - 0.0004 on average
     - 13.33
   * - lanes
     - 4
     - 1,784
     - 0.940
     - -1.00

The saving is what the flops behind a gate would take ungated at the run's
mean of 1.34 uW a flop, times the share of cycles that the gate is shut,
less the gate, the buffers behind it and its gated nets. 84% of the slice's
flops now stand behind a gate, against 39% in release 1.1. The 4,883 flops
left on the free clock are the lanes' neighbours in the adder tree, the
stages that sample the tree sum or a memory's read data every cycle, the
slice's edge registers and the sequencer.

Logic grew by 0.9 mW. The gates' enables and the settling counts add a
little, and the layout of run 67 carries more hold buffers than run 62's.

The lane gates are open in 94% of the cycles and lose 1.0 mW with the
buffers behind them counted, as in release 1.1. They were left as they are,
since an ungated tree would need leaf buffers for those flops too. The
Gram-Schmidt entry gates are still sized up to ICGx8 and partly SLVT by
the layout (0.36 mW of their own); smaller gates were not tried.

At the top the four slices take their own runs' figures, so the top's
power follows from the slice's: 232.8 mW in release run 75, of which
225.4 mW are the four slices and 7.4 mW the spine (release 1.1: 502.3 mW,
7.4 mW of it the spine).

Clock tree and sizing
~~~~~~~~~~~~~~~~~~~~~

With the gates in, the clock tree takes 7.2 mW in 2,844 buffers and
inverters, and leakage 2.3 mW. The budget is met with 28.6 mW to spare, so
no run was spent on the tree's buffers or layers, or on moving cells with
slack to a higher threshold or a smaller size.
