Runs
====

One line per run of the flow that decided something. Times are in ps at the
SS corner with 5% derates and 30 ps of setup uncertainty; hold is at FF.
Cells count standard cells only (memories and hardened slices aside); hold
before a clock tree is with ideal clocks. Overflow is the placement's
routability estimate, or, marked e, the global router's gcell edges above the
adjusted capacity, or, marked t, tracks over capacity in the congestion report. DRC counts the router's violations left. Each
run has a short record beside this table.

=== ============ ============================== ======== ========= ======== ========= ======= ========== ============================
Run Level        Stage reached                  WNS (ps) TNS (ps)  Hold     Overflow  DRC     Cells      Record
=== ============ ============================== ======== ========= ======== ========= ======= ========== ============================
1   csir_slice   synthesis, engines incomplete  --       --        --       --        --      143,379    `first-synthesis.rst`_
2   csir_top     synthesis (slice as black box) --       --        --       --        --      62,837     `first-synthesis.rst`_
3   csir_slice   placement, 8 lanes (d1015d5)   +0.6     0         -9.3     0.099     --      186,573    `slice-placement.rst`_
4   csir_slice   clock tree, 8 lanes (6bd35d7)  +13.8    0         +4.9     --        --      195,408    `slice-placement.rst`_
5   csir_slice   clock tree, 4 lanes (d73354a)  +15.7    0         +5.1     0.099     --      131,021    `slice-placement.rst`_
6   csir_top     placement (d73354a)            +60.4    0         +12.1    0.098     --      24,432     `top-placement.rst`_
7   csir_top     clock tree, failed             -3957    -1120811  -2560    --        --      31,126     `top-placement.rst`_
8   csir_slice   synthesis, rev. 2 (b939465)    --       --        --       --        --      114,660    `rev2-synthesis.rst`_
9   csir_slice   global route, try 7 (cc0c24a)  +11.3    0         -7.1     13,764 e  --      138,901    `slice-route.rst`_
10  csir_slice   route (935203b)                -52.5    -378.3    -64.8    4,008 e   1,371   139,349    `slice-route.rst`_
11  csir_slice   ECO on the route (935203b)     +1.5     0         +6.2     --        2,183   144,422    `slice-route.rst`_
12  csir_top     placement (d792f04)            +98.9    0         +9.7     --        --      23,511     `top-route.rst`_
13  csir_top     clock tree, trunk (d792f04)    +60.5    0         +8.9     --        --      27,865     `top-route.rst`_
14  csir_top     global route, failed (d792f04) --       --        --       44,742 t  --      --         `top-route.rst`_
15  csir_slice   route, file view (3e3cd1b)     +7.0     0         -37.6    3,289 e   0       140,510    `slice-route.rst`_
16  csir_slice   ECO on the route (3e3cd1b)     +6.8     0         +5.5     --        0       144,349    `slice-route.rst`_
20  csir_top     clock tree, rerun (ad4ce72)    +45.8    0         +9.7     --        --      28,349     `top-column.rst`_
21  csir_top     global route, failed (ad4ce72) --       --        --       49,803 t  --      --         `top-column.rst`_
22  csir_top     global route, failed (682c856) --       --        --       29,551 t  --      --         `top-column.rst`_
23  csir_top     global route (4e88483)         -2.0     -3.4      +3.4     747 t     --      27,561     `top-column.rst`_
24  csir_top     route (4e88483)                -237.7   -46,849.3 +2.3     --        475     27,561     `top-column.rst`_
25  csir_top     synthesis (ccc0221)            --       --        --       --        --      17,835     `top-column.rst`_
26  csir_top     placement (ccc0221)            +114.5   0         +13.7    --        --      21,616     `top-column.rst`_
27  csir_top     clock tree (ccc0221)           +82.4    0         +4.6     --        --      24,951     `top-column.rst`_
28  csir_top     global route (ccc0221)         +15.1    0         +6.2     59 t      --      30,673     `top-column.rst`_
29  csir_top     route (ccc0221)                +0.9     0         +6.8     --        0       30,673     `top-column.rst`_
30  csir_slice   route, port tree (ca4b69c)     -65.9    -848.5    -41.8    4,055 e   0       142,531    `slice-signoff.rst`_
31  csir_slice   ECO on the route (ca4b69c)     +7.4     0         +4.4     --        0       147,017    `slice-signoff.rst`_
32  csir_top     route, slice views (ca4b69c)   +20.1    0         -14.1    92 e      0       29,047     `assembly.rst`_
33  csir_top     ECO on the route (ca4b69c)     +19.6    0         +6.7     --        0       30,016     `assembly.rst`_
34  csir_slice   whole sign-off (ca4b69c)       +24.7    0         +4.5     --        0       --         `slice-signoff.rst`_
35  csir_top     route, scan budgets (fadba09)  +12.7    0         +6.3     --        0       31,441     `assembly.rst`_
36  csir_top     ECO on the route (fadba09)     +12.2    0         +6.7     --        0       31,930     `assembly.rst`_
37  csir_top     whole sign-off (dcd8cb7)       +29.4    0         +2.8     --        0       --         `assembly.rst`_
38  csir_slice   synthesis, GS choice (f05f4bc) --       --        --       --        --      119,962    `gs-choice-synthesis.rst`_
39  csir_top     route, run buffers (4090b98)   +74.8    0         +2.4     --        0       28,474     `top-slew.rst`_
40  csir_top     ECO on the route (4090b98)     +73.4    0         +5.0     --        0       29,606     `top-slew.rst`_
41  csir_slice   synthesis, freeze (7acd7fa)    --       --        --       --        --      121,162    `freeze.rst`_
42  csir_slice   route (b722601)                -11.1    -16.2     -42.1    --        0       150,960    `freeze.rst`_
43  csir_slice   ECO on the route (b722601)     +8.7     0         +4.0     --        0       155,123    `freeze.rst`_
44  csir_top     route (2a2239a)                +83.0    0         -28.9    --        0       28,050     `freeze.rst`_
45  csir_top     ECO on the route (2a2239a)     +68.6    0         +4.7     --        0       29,987     `freeze.rst`_
46  csir_slice   whole sign-off (b722601)       +20.5    0         +3.3     --        0       --         `freeze.rst`_
47  csir_top     whole sign-off (2a2239a)       +84.5    0         -0.6     --        0       --         `freeze.rst`_
48  csir_slice   equivalence by unit (b722601)  --       --        --       --        --      --         `slice-equiv.rst`_
49  csir_slice   ECO, slew rounds (843f758)     +6.4     0         +4.1     --        0       155,160    `slice-slew.rst`_
50  csir_top     route, port tap (843f758)      +57.9    0         -19.3    --        0       27,980     `top-hold.rst`_
51  csir_top     ECO, port sessions (843f758)   +65.6    0         +4.7     --        0       29,537     `top-hold.rst`_
52  csir_slice   equivalence by unit (843f758)  --       --        --       --        --      --         `slice-equiv.rst`_
53  csir_slice   whole sign-off (843f758)       +22.2    0         +3.3     --        0       --         `closure.rst`_
54  csir_top     whole sign-off (843f758)       +65.7    0         +4.7     --        0       --         `closure.rst`_
55  csir_slice   release 1.0 sign-off (ce4f90b) +22.2    0         +3.3     --        0       --         `release-1.0.rst`_
56  csir_top     release 1.0 sign-off (ce4f90b) +65.7    0         +4.7     --        0       --         `release-1.0.rst`_
57  csir_slice   bench and mutants (20cd733)    --       --        --       --        --      --         `top-survivors.rst`_
58  csir_top     bench and mutants (20cd733)    --       --        --       --        --      --         `top-survivors.rst`_
59  csir_slice   mutants, new RTL (b8d6395)     --       --        --       --        --      --         `slice-mutants.rst`_
60  csir_slice   whole sign-off (b8d6395)       +18.0    0         +2.1     --        0       --         `release-1.1.rst`_
61  csir_top     whole sign-off (6a9082b)       +58.8    0         +6.6     --        0       --         `release-1.1.rst`_
62  csir_slice   release 1.1 sign-off (2a195fd) +18.0    0         +2.1     --        0       --         `release-1.1.rst`_
63  csir_top     release 1.1 sign-off (2a195fd) +58.8    0         +6.6     --        0       --         `release-1.1.rst`_
64  csir_slice   power estimate, cts (2a195fd)  --       --        --       --        --      --         `power.rst`_
65  csir_slice   power estimate, ECO (2a195fd)  --       --        --       --        --      --         `power.rst`_
66  csir_slice   power, memory gates (de97b22)  --       --        --       --        --      --         `power.rst`_
67  csir_slice   whole sign-off (0d64bc7)       +20.3    0         +4.5     --        0       153,758    `release-1.2.rst`_
68  csir_slice   mutants (9d0fb2c)              --       --        --       --        --      --         `release-1.2.rst`_
69  csir_slice   whole sign-off, disk full      --       --        --       --        --      --         `release-1.2.rst`_
70  csir_top     whole sign-off, disk full      --       --        --       --        --      --         `release-1.2.rst`_
71  csir_slice   record, figures (9d0fb2c)      +20.3    0         +4.5     --        0       153,758    `release-1.2.rst`_
72  csir_top     record, slices by Liberty      +67.5    0         +9.9     --        0       32,581     `release-1.2.rst`_
73  csir_slice   release 1.2 sign-off (9d0fb2c) +20.3    0         +4.5     --        0       153,758    `release-1.2.rst`_
74  csir_top     record, figures (9d0fb2c)      +67.5    0         +9.9     --        0       32,581     `release-1.2.rst`_
75  csir_top     release 1.2 sign-off (9d0fb2c) +67.5    0         +9.9     --        0       32,581     `release-1.2.rst`_
76  csir_slice   model, static channels         --       --        --       --        --      --         `static-channel.rst`_
77  csir_slice   whole sign-off (6458b4d)       +20.3    0         +4.5     --        0       153,758    `outline-signoff.rst`_
78  csir_top     whole sign-off, stopped        --       --        --       --        --      32,581     `outline-signoff.rst`_
79  csir_top     power and record (6458b4d)     --       --        --       --        --      --         `outline-signoff.rst`_
80  csir_slice   whole sign-off (9697bc1)       +20.3    0         +4.5     --        0       153,758    `outline-signoff.rst`_
81  csir_top     sign-off, stopped (9697bc1)    --       --        --       --        --      32,581     `outline-signoff.rst`_
82  csir_top     whole sign-off (95b0310)       +67.5    0         +9.9     --        0       32,581     `outline-signoff.rst`_
83  csir_slice   ECO, mended (1a138a6)          -146.3   -35458.3  -2.2     --        14,481  171,773    `static-channel.rst`_
84  csir_slice   ECO, leaner fit (644acb8)      +7.1     0         +4.6     --        0       160,159    `static-channel.rst`_
85  csir_slice   faults only (b93453d)          --       --        --       --        --      --         `mended-signoff.rst`_
86  csir_slice   whole sign-off, killed         --       --        --       --        --      160,159    `mended-signoff.rst`_
87  csir_top     ECO, run 84's slice (2802c7a)  +50.3    0         +16.2    --        0       30,168     `mended-signoff.rst`_
88  csir_slice   whole sign-off, slew (8104e0e) --       --        --       --        0       160,159    `mended-signoff.rst`_
89  csir_slice   ECO, five routed rounds        +6.5     0         +4.4     --        0       160,161    `mended-signoff.rst`_
90  csir_slice   whole sign-off, FAIL (39b2c90) +18.6    0         +3.3     --        0       160,250    `mended-signoff.rst`_
91  csir_top     ECO on run 89's slice          -1.0     -1.0      +15.8    --        0       --         `mended-signoff.rst`_
92  csir_top     ECO, setup in rounds (546acb6) +6.3     0         +20.0    --        0       31,898     `mended-signoff.rst`_
93  csir_slice   mutants only (405283d)         --       --        --       --        --      --         `mended-signoff.rst`_
94  csir_top     mutants only (f75171c)         --       --        --       --        --      --         `phase-turns-slices.rst`_
95  csir_slice   mutants only, stopped          --       --        --       --        --      --         `phase-turns-slices.rst`_
96  csir_top     mutants only (1c03b15)         --       --        --       --        --      --         `phase-turns-slices.rst`_
97  csir_slice   mutants only (1c03b15)         --       --        --       --        --      --         `phase-turns-slices.rst`_
98  both         landing run, stamp race        --       --        --       --        --      --         `phase-turns-slices.rst`_
99  both         landing run (b25ec41)          --       --        --       --        --      --         `phase-turns-slices.rst`_
100 csir_slice   faults only (b25ec41)          --       --        --       --        --      --         `phase-turns-slices.rst`_
101 both         function checks (40fa68a)      --       --        --       --        --      --         `stitch-candidate.rst`_
103 model        stitch study, candidate        --       --        --       --        --      --         `stitch-candidate.rst`_
105 csir_slice   power, sustained (25bbeca)     --       --        --       --        --      --         `stitch-candidate.rst`_
106 csir_top     power, sustained (25bbeca)     --       --        --       --        --      --         `stitch-candidate.rst`_
107 model        stitch study, first candidate  --       --        --       --        --      --         `stitch-candidate.rst`_
108 model        stitch study, revised          --       --        --       --        --      --         `stitch-candidate.rst`_
112 model        stitch study, join (815a31f)   --       --        --       --        --      --         `stitch-repair.rst`_
113 csir_slice   testbenches, revised (f26af8c) --       --        --       --        --      --         `stitch-repair.rst`_
114 csir_slice   global route, draw 2 (2d4e994) -126.3   -16938    -15.0    21,170 e  --      155,815    `stitch-repair.rst`_
115 csir_slice   mutants, revised (7d2be70)     --       --        --       --        --      --         `stitch-repair.rst`_
116 csir_slice   ECO, draw 2 (1edf2d2)          -36.9    -4891     +2.3     --        4,625   161,465    `stitch-repair.rst`_
117 csir_top     mutants, revised (1edf2d2)     --       --        --       --        --      --         `stitch-repair.rst`_
118 both         make signoff, FAIL (71f56cf)   -22.3    -954.4    --       --        --      --         `revised-signoff.rst`_
119 csir_slice   faults only (35a5135)          --       --        --       --        --      --         `revised-signoff.rst`_
120 csir_slice   placement, mended (39b2c90)    --       --        --       --        --      --         `revised-signoff.rst`_
121 csir_slice   placement, region, failed      --       --        --       --        --      --         `revised-signoff.rst`_
122 csir_slice   global route, region, failed   --       --        --       --        --      --         `revised-signoff.rst`_
123 csir_slice   global route, file padding     -120.9   -24562    -36.4    29,578 e  --      159,001    `revised-signoff.rst`_
124 csir_slice   global route, region, failed   --       --        --       --        --      --         `revised-signoff.rst`_
125 csir_slice   global route, region, failed   --       --        --       --        --      --         `revised-signoff.rst`_
126 csir_slice   global route, region, failed   --       --        --       --        --      --         `revised-signoff.rst`_
127 csir_slice   global route, region, failed   --       --        --       --        --      --         `revised-signoff.rst`_
128 csir_slice   global route, region, failed   --       --        --       --        --      --         `revised-signoff.rst`_
129 csir_slice   global route, region, failed   --       --        --       --        --      --         `revised-signoff.rst`_
130 csir_slice   bench record (6935d27)         --       --        --       --        --      --         `revised-signoff.rst`_
131 csir_top     bench record (6935d27)         --       --        --       --        --      --         `revised-signoff.rst`_
132 csir_slice   ECO, repeat (6935d27)          -36.9    -4891     +2.3     --        4,625   161,465    `revised-signoff.rst`_
133 csir_slice   global route, estimates north  -187.0   -49380    -153.7   36,255 e  --      --         `revised-signoff.rst`_
134 csir_top     ECO and timing (979c4e5)       +61.8    0         -10.3    --        0       31,345     `revised-signoff.rst`_
135 csir_top     ECO, crossing hold             +61.8    0         +12.1    --        0       --         `revised-signoff.rst`_
136 both         static checks, miss (83a258e)  --       --        --       --        --      --         `reference-expansion.rst`_
137 model        stitch study, reference        --       --        --       --        --      --         `reference-expansion.rst`_
138 both         function checks (3ae7f28)      --       --        --       --        --      --         `reference-expansion.rst`_
139 both         CI steps, clone (b557027)      --       --        --       --        --      --         `reference-expansion.rst`_
140 csir_slice   global route, array, failed    --       --        --       --        --      --         `slice-array.rst`_
141 csir_slice   ECO, array, first script       +10.2    0         +5.2     6,126 e   0       148,723    `slice-array.rst`_
142 csir_slice   ECO, array (050ca20)           +9.9     0         +4.2     5,229 e   0       146,429    `slice-array.rst`_
143 csir_slice   global route, array, draw 1    -59.0    -374.5    +5.0     7,085 e   --      146,136    `slice-array.rst`_
144 csir_slice   global route, array, draw 3    -19.3    -24.0     +4.8     5,608 e   --      144,953    `slice-array.rst`_
145 csir_slice   ECO, array, draw 4             +10.3    0         +4.9     7,264 e   0       147,626    `slice-array.rst`_
146 csir_slice   global route, array, draw 5    -64.8    -6245.5   +5.5     5,212 e   --      147,336    `slice-array.rst`_
147 csir_slice   sign-off slack, electrical     +24.0    0         +4.0     --        --      --         `slice-array.rst`_
176 csir_slice   mutants, present (3005d46)     --       --        --       --        --      --         `slice-mutants.rst`_
180 csir_top     ECO on draw-2 slice            +43.1    0         +20.0    --        0       --         `mended-layout.rst`_
181 csir_top     ECO, hold buffers moved        +43.0    0         +20.0    --        0       --         `mended-layout.rst`_
182 csir_slice   ECO, draw 2 (3005d46)          -3.2     -12.3     +4.6     --        0       150,149    `mended-layout.rst`_
183 csir_slice   sign-off slack, draw 2         +12.9    0         +4.2     --        --      --         `mended-layout.rst`_
184 csir_slice   ECO, draw 4                    +11.3    0         +5.1     --        0       148,607    `mended-layout.rst`_
185 csir_slice   ECO, draw 3                    +11.2    0         +4.3     --        0       148,868    `mended-layout.rst`_
186 csir_slice   ECO, draw 4 (4a3b103)          +11.3    0         +5.1     --        0       148,607    `mended-layout.rst`_
187 csir_top     ECO (4a3b103)                  +12.2    0         +12.4    --        0       32,448     `mended-layout.rst`_
188 csir_slice   sign-off, out of memory        --       --        --       --        --      --         `mended-layout.rst`_
189 both         CI steps, clone (4a3b103)      --       --        --       --        --      --         `mended-layout.rst`_
190 csir_slice   sign-off, layout checks        +28.5    0         +3.8     --        0       --         `mended-layout.rst`_
191 csir_slice   sign-off, other checks         --       --        --       --        --      --         `mended-layout.rst`_
192 csir_slice   sign-off power, unfinished     --       --        --       --        --      --         `mended-layout.rst`_
193 both         sign-off record groups         +32.3    0         +10.6    --        --      --         `mended-layout.rst`_
194 both         own checks (c8234e6)           +12.2    0         +5.1     --        --      --         `mended-layout.rst`_
195 csir_top     sign-off routing               --       --        --       --        0       --         `mended-layout.rst`_
196 csir_slice   whole sign-off (371ecf3)       +28.5    0         +3.8     --        --      --         `survivor-signoff.rst`_
197 csir_top     whole sign-off (13d01c9)       +32.3    0         +10.6    --        0       --         `survivor-signoff.rst`_
198 csir_slice   mutants (13d01c9)              --       --        --       --        --      --         `survivor-signoff.rst`_
199 csir_slice   mutants, automatic widen       --       --        --       --        --      --         `survivor-signoff.rst`_
200 csir_slice   survivor proofs (10d6ab6)      --       --        --       --        --      --         `survivor-signoff.rst`_
=== ============ ============================== ======== ========= ======== ========= ======= ========== ============================

.. _first-synthesis.rst: first-synthesis.rst
.. _slice-placement.rst: slice-placement.rst
.. _top-placement.rst: top-placement.rst
.. _rev2-synthesis.rst: rev2-synthesis.rst
.. _slice-route.rst: slice-route.rst
.. _top-route.rst: top-route.rst
.. _top-column.rst: top-column.rst
.. _slice-signoff.rst: slice-signoff.rst
.. _assembly.rst: assembly.rst
.. _gs-choice-synthesis.rst: gs-choice-synthesis.rst
.. _top-slew.rst: top-slew.rst
.. _freeze.rst: freeze.rst
.. _slice-equiv.rst: slice-equiv.rst
.. _slice-slew.rst: slice-slew.rst
.. _top-hold.rst: top-hold.rst
.. _top-ir.rst: top-ir.rst
.. _flat-timing.rst: flat-timing.rst
.. _slice-mutants.rst: slice-mutants.rst
.. _closure.rst: closure.rst
.. _release-1.0.rst: release-1.0.rst
.. _top-survivors.rst: top-survivors.rst
.. _release-1.1.rst: release-1.1.rst
.. _release-1.2.rst: release-1.2.rst
.. _power.rst: power.rst
.. _static-channel.rst: static-channel.rst
.. _outline-signoff.rst: outline-signoff.rst
.. _mended-signoff.rst: mended-signoff.rst
.. _phase-turns-slices.rst: phase-turns-slices.rst
.. _stitch-candidate.rst: stitch-candidate.rst
.. _stitch-repair.rst: stitch-repair.rst
.. _revised-signoff.rst: revised-signoff.rst
.. _reference-expansion.rst: reference-expansion.rst
.. _slice-array.rst: slice-array.rst
.. _mended-layout.rst: mended-layout.rst
.. _survivor-signoff.rst: survivor-signoff.rst
