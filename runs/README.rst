Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner (1.08 V, 125 C) in
``func`` mode unless noted, with the corner alone in the timing session. Placement figures use
estimated parasitics.

Cell area and utilization are read from the last database that the run wrote. That is ``final.odb``
for a run that reached the final stage and the last checkpoint before the stop for one that did not.
r10 reads its edited copy of the s05 database. Cell area is the sum of the LEF outlines of every
instance except the 13 SRAM macros, the sensor, the pad ring (pads, corners, pad fillers and bond
pads) and the core fillers ``sg13g2_fill_1`` to ``sg13g2_fill_8``. It includes the tie cells, antenna
diodes, clock tree cells and every repair and hold buffer, and it is the sum that sign-off reports as
``cell_area_um2``. No decap cells are placed.

Utilization follows the floorplan stage. It is the cell area plus the 1,887,522 um2 of the 13 SRAMs,
divided by the core area less the sensor keep-out of one sixteenth of the core. With the
synthesized cells alone the same ratio is about 52.9% at the floorplan, so the rise shows the cells
that placement, the clock tree, routing and the ECO added. The ``Design area`` line of
``report_design_area`` in the placement and tree logs counts the sensor as well and divides by the
whole core, which is why it reads 60% to 62%. r01 ended at synthesis, so both columns are n/a there.
"Not kept" marks a run whose last database and reports do not survive (r02, r03 and r04).

Where a run started at one commit and resumed at another, both are given. "Not recorded" marks a run
whose commit cannot be established, and its record column then says what is known.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization (%)
     - record
   * - r01
     - df7d5b4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,964
     - n/a
     - n/a
     - ``r01_first_synthesis.rst``
   * - r02
     - c8a51d1
     - detailed placement
     - -1.379
     - -23.57
     - not judged
     - n/a
     - n/a
     - 26,515
     - not kept
     - not kept
     - ``r02_trial_placement.rst``
   * - r03
     - not recorded
     - clock tree
     - 0.119
     - 0.000
     - 0.144 (slow), 0.035 (fast)
     - n/a
     - n/a
     - 26,515
     - not kept
     - not kept
     - ``r03_corner_sessions.rst``. Ran between c8a51d1 and 9a71145 on a working tree. The tree stage
       and the one-corner sessions were first committed in 0a74006.
   * - r04
     - not recorded
     - detailed route
     - -1.304
     - see record
     - -0.113 (slow)
     - 0
     - 0 (router)
     - 26,515
     - not kept
     - not kept
     - ``r04_first_route.rst``. Ran before r05 on a working tree. The tree, routing, ECO and GDS scripts
       were first committed in 0a74006.
   * - r05
     - 0a74006
     - detailed route (ECO stopped)
     - -1.624
     - -22.680
     - -0.050 (slow), -0.036 (fast)
     - 0
     - 0 (router)
     - see record
     - 711,706
     - 58.48
     - ``r05_eco_stop.rst``. The stage stamps up to routing match 0a74006. Those of the stopped ECO
       match no commit.
   * - r06
     - not recorded
     - ECO detailed route, GDS fill
     - -1.018
     - see record
     - 0.114 (slow), 0.004 (fast)
     - 0
     - 0 (router)
     - see record
     - 712,838
     - 58.51
     - ``r06_eco_reroute.rst``. ECO rounds run by hand on the r05 database. The separate extraction
       session that they used was first committed in 9aa6166.
   * - s01
     - 0a74006
     - full sign-off run
     - -2.420
     - -53.14
     - -0.056 (func), -2.177 (shift)
     - 0
     - 40 (density)
     - 26,515
     - 711,706
     - 58.48
     - ``s01_first_signoff.rst``
   * - r07
     - 1c11670
     - global route (GRT-0116)
     - 0.115 (tree)
     - 0.000
     - 0.118 (slow)
     - 17
     - n/a
     - 26,682
     - 718,294
     - 58.43
     - ``r07_regs_pipeline_groute.rst``
   * - r08
     - b4c4f15 (flow), 1c11670 (RTL)
     - detailed route; ECO round at slow
     - -3.124 routed; -1.112 after the ECO
     - -168.357; -47.570
     - 0.013 (slow), 0.002 (fast)
     - 0
     - 0 (router)
     - 26,682
     - 725,061
     - 58.58
     - ``r08_gcell_alignment.rst``
   * - s02
     - 559a7b6 (RTL 1c11670)
     - ECO second round (DRT-0206)
     - -2.954 routed
     - -146.547
     - -0.102 (fast, routed)
     - 0
     - 0 (router)
     - 26,682
     - 725,618
     - 58.59
     - ``s02_eco_stop.rst``
   * - s03
     - 480626d / c9c295e (RTL bd1e912)
     - sign-off, every check
     - -0.607
     - -1.097
     - 0.180 (slow), 0.028 (fast); shift -0.171 (fast)
     - 0
     - 0 (router); 2,476 deck markers
     - 27,005
     - 741,700
     - 58.75
     - ``s03_signoff.rst``
   * - r09
     - 4d2b0c3 (flow), layout of s03 and s05
     - timing correlation of the flow with sign-off on one database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,005
     - 741,700
     - 58.75
     - ``r09_timing_correlation.rst``. No layout of its own; area and utilization are s03's.
   * - s04
     - e8240e5, ECO rounds 4 to 5 at 285b4a9 and 1d9037a
     - ECO round 6 (EST-0104); preview sign-off from round 5
     - 0.073 (after round 5)
     - 0.000
     - 0.195 (slow), -0.015 (fast, before round 6)
     - 0
     - 0 (router)
     - 27,005
     - 754,856
     - 59.04
     - ``s04_calibrated_flow.rst``
   * - s05
     - 285b4a9 / 446b71d, sign-off ed98f56 (RTL bd1e912)
     - sign-off, every check: SIGNOFF PASS
     - 0.085
     - 0.000
     - 0.206 (slow), 0.015 (fast); shift 0.015 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 754,810
     - 59.04
     - ``s05_signoff.rst``
   * - r10
     - 446b71d layout (s05), edited
     - sign-off grid, power and IR on the edited copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,044
     - 754,810
     - 59.04
     - ``r10_rail_ends.rst``. The checkout that ran the checks is not recorded.
   * - s06
     - 59a1352 (trunk step 48cf1a1)
     - sign-off, every check: electrical failed
     - 0.071
     - 0.000
     - 0.176 (slow), 0.044 (fast); shift 0.044 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 754,618
     - 59.04
     - ``s06_rail_ends.rst``
   * - s07
     - 891fb1b (stages to routing from s06)
     - ECO check (one slow miss); sign-off stopped
     - 0.074
     - 0.000
     - 0.176 (slow), 0.044 (fast)
     - 0
     - 0 (router)
     - 27,044
     - 754,731
     - 59.04
     - ``s07_eco_estimate.rst``
   * - s08
     - 0c888bc (stages to routing from s06)
     - sign-off, every check: SIGNOFF PASS
     - 0.075
     - 0.000
     - 0.176 (slow), 0.044 (fast); shift 0.044 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 754,732
     - 59.04
     - ``s08_signoff.rst``
   * - s09
     - 35e35b1 to routing, ECO at 43f8ddb to 4ad34c6
     - ECO stage only, on a routed database identical to s08's: faults of the trunk step, and the repeat of s11's ECO
     - not judged
     - not judged
     - not judged
     - 0
     - see record
     - 27,044
     - not measured
     - not measured
     - ``t01_trunk_clearance.rst``, ``s11_signoff.rst`` (Repeatable ECO)
   * - s11
     - 703cf7a to routing, ECO and sign-off at 5a5dd80 (same clone)
     - sign-off, every check: SIGNOFF PASS
     - 0.056
     - 0.000
     - 0.174 (slow), 0.040 (fast); shift 0.040 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 755,630
     - 59.06
     - ``s11_signoff.rst``
   * - t01
     - working tree on fa4a53a
     - trunk clearance on the s08 routed database, stopped at 20 router markers
     - not timed
     - not timed
     - not timed
     - n/a
     - see record
     - 27,044
     - not measured
     - not measured
     - ``t01_trunk_clearance.rst``
   * - t02
     - working tree on fa4a53a
     - trunk clearance with padding, stopped with markers at five pins
     - not timed
     - not timed
     - not timed
     - n/a
     - see record
     - 27,044
     - not measured
     - not measured
     - ``t01_trunk_clearance.rst``
   * - t03
     - working tree on fa4a53a
     - trunk clearance with placement blockages, router crash (signal 11) writing back pin access
     - not timed
     - not timed
     - not timed
     - n/a
     - see record
     - 27,044
     - not measured
     - not measured
     - ``t01_trunk_clearance.rst``
   * - t04
     - working tree on 1067a8f
     - held pins disconnected, no crash; 6 to 9 markers at an inv_1 output
     - not timed
     - not timed
     - not timed
     - n/a
     - see record
     - 27,044
     - not measured
     - not measured
     - ``t01_trunk_clearance.rst``
   * - t05
     - working tree on 1067a8f
     - Via1 landings fixed for the widening; 4 markers against obstructions, stopped at the antenna round
     - not timed
     - not timed
     - not timed
     - n/a
     - see record
     - 27,044
     - not measured
     - not measured
     - ``t01_trunk_clearance.rst``
   * - t06
     - working tree on 43f8ddb
     - trunk held, one router iteration before and after destroying every obstruction (62, then 124 markers)
     - not timed
     - not timed
     - not timed
     - n/a
     - see record
     - 27,044
     - not measured
     - not measured
     - ``t01_trunk_clearance.rst``
   * - t07
     - aa01acc, in a scratch build from s11's placed database
     - clock tree to the trunk clearance and the ECO's first round; stopped in that round
     - 0.067 after routing; -0.248 before the first ECO round, 0.051 after its repair
     - not kept
     - not kept
     - 0
     - 2 segments and 2 patches kept narrow by the trunk step, see record
     - 27,044
     - not kept
     - not kept
     - ``t07_trunk_fifth_attempt.rst``
   * - t08
     - d0d7a77, in a scratch build from t07's clock-tree database
     - routing and the trunk clearance; stopped after the clearance
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers; own trunk check passed on the clearance database
     - 27,044
     - not kept
     - not kept
     - ``t07_trunk_fifth_attempt.rst``
   * - s12
     - aa01acc, clean clone, empty build folder
     - sign-off; the machine was shut down during the sign-off command, and the build was lost
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 27,044
     - not kept
     - not kept
     - ``s14_signoff.rst`` (stopped runs)
   * - s13
     - 4820f49, clean clone, empty build folder
     - ECO rounds; the machine was shut down there, and the build was lost
     - -0.445 before the first ECO round, 0.051 after its repair
     - not kept
     - not kept
     - 0
     - not kept
     - 27,044
     - not kept
     - not kept
     - ``s14_signoff.rst`` (stopped runs)
   * - s14
     - f1b625a, clean clone, empty build folder, one uninterrupted ``make signoff``
     - sign-off, every check: SIGNOFF PASS; every own check passes; release bars passed
     - 0.072
     - 0.000
     - 0.205 (slow), 0.030 (fast); shift 0.030 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 755,696
     - 59.06
     - ``s14_signoff.rst``
   * - s15
     - 6e248fb, clean clone, empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - stopped by hand in the ECO's first round, once s16 had routed the same at 6 threads and a second
       layout needed a seed; every digest equal to s18's as far as it ran, and to s20's through routing
     - -0.191 (routed, before the ECO)
     - -0.291
     - 0.186 (slow), 0.020 (fast)
     - 0
     - 0 (router)
     - 27,044
     - not read
     - not read
     - ``s20_signoff.rst`` (stopped runs)
   * - s16
     - 6e248fb, clean clone, empty build folder, ``make signoff THREADS=6``
     - stopped by hand in the trunk step; every digest through routing equal to s15's at 8 threads
     - -0.191 (routed, before the ECO)
     - -0.291
     - 0.186 (slow), 0.020 (fast)
     - 0
     - 0 (router)
     - 27,044
     - not read
     - not read
     - ``s20_signoff.rst`` (stopped runs)
   * - s17
     - 6e248fb, clean clone, empty build folder, a 100,000-character environment variable, ``nice -n 19
       make eco THREADS=8``
     - end of the ECO; every digest equal to s15's and s18's (the same commit's flow at the ECO, with
       the usual memory layout)
     - 0.060
     - 0.000
     - 0.182 (slow), 0.029 (fast)
     - 0
     - 0 (router)
     - 27,044
     - not read
     - not read
     - ``s20_signoff.rst`` (stopped runs)
   * - s18
     - 36bf703, clean clone, empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - stopped by hand after the ECO (reniced to 19 from its first ECO round), once the trunk step's
       notch test had been changed (46cf350); every digest equal to s15's and s17's
     - 0.060
     - 0.000
     - 0.182 (slow), 0.029 (fast)
     - 0
     - 0 (router)
     - 27,044
     - not read
     - not read
     - ``s20_signoff.rst`` (stopped runs)
   * - s19
     - 36bf703, clean clone, empty build folder, ``make signoff THREADS=6 ROUTE_SEED=1``
     - route stage: the global router's capacity perturbation stopped on an assertion
       (``perturbCapacities``, a vector index out of range)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 27,044
     - not read
     - not read
     - ``s20_signoff.rst`` (stopped runs)
   * - s20
     - 0b9fc66, clean clone, empty build folder, one uninterrupted ``make signoff THREADS=8
       SIGNOFF_FLAGS=--record``
     - sign-off, every check: SIGNOFF PASS; every own check passes; release bars passed
     - 0.060
     - 0.000
     - 0.182 (slow), 0.029 (fast); shift 0.029 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 755,161
     - 59.05
     - ``s20_signoff.rst``
   * - s21
     - 0b9fc66, clean clone, empty build folder, ``make signoff THREADS=6 ROUTE_SEED=1``; continued by
       hand past its stop (not a clean run)
     - stopped at the ECO's trunk step (4 pieces kept narrow for spacing); continued: SIGNOFF FAIL on
       ``record`` only, own ``clock_trunk`` fails (3 segments and 1 patch narrow), every other own check
       passes
     - 0.057
     - 0.000
     - 0.186 (slow), 0.051 (fast); shift 0.051 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 755,100 (sign-off figure)
     - not read
     - ``s20_signoff.rst``
   * - t10
     - 93511a0's trunk step and clearance on s21's routed database; the route stage's trunk-cell placement
       alone on the clock-tree database of s20 and s21, with 60 and 120 sites; a8a43f6's trunk step alone
       on the routed databases of s22 and s23 (scratch builds)
     - trunk clearance, or placement, or trunk step; nothing written back
     - not timed
     - not timed
     - not timed
     - not routed
     - 0 router markers after the clearance on s21's database
     - 27,044
     - not read
     - not read
     - ``s24_signoff.rst`` (what changed since release 1.3.1)
   * - s22
     - 93511a0, clean clone, empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
     - stopped by hand in the ECO's rounds once a8a43f6 changed the flow; routed as s24, trunk step kept
       nothing
     - 0.014 (after route)
     - 0.000
     - 0.136 (slow), 0.033 (fast), after route
     - 0
     - 0 (router)
     - 27,044
     - not read
     - not read
     - ``s24_signoff.rst`` (stopped runs)
   * - s23
     - 93511a0, clean clone, empty build folder, ``make signoff THREADS=6 ROUTE_SEED=1``
     - stopped at the ECO's trunk step: 2 segments of ``clk_core`` kept for spacing against a patch as
       grown about its centre
     - -0.353 (after route)
     - -0.486 (after route)
     - 0.132 (slow), 0.025 (fast), after route
     - 0
     - 0 (router)
     - 27,044
     - not read
     - not read
     - ``s24_signoff.rst`` (stopped runs)
   * - s24
     - a8a43f6, clean clone, empty build folder, one uninterrupted ``make signoff THREADS=8
       SIGNOFF_FLAGS=--record``
     - sign-off, every check: SIGNOFF PASS; every own check passes; release bars passed
     - 0.105
     - 0.000
     - 0.162 (slow), 0.021 (fast); shift 0.021 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 756,329
     - 59.07
     - ``s24_signoff.rst``
   * - s25
     - a8a43f6, clean clone, empty build folder, one uninterrupted ``make signoff THREADS=6 ROUTE_SEED=1
       SIGNOFF_FLAGS=--record`` (a second layout of s24's commit)
     - sign-off, every check: SIGNOFF PASS; every own check passes
     - 0.078
     - 0.000
     - 0.142 (slow), 0.026 (fast); shift 0.026 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 27,044
     - 755,113
     - 59.05
     - ``s24_signoff.rst``
   * - s26
     - 35fa9b8, clean clone, empty build folder, one uninterrupted ``make signoff THREADS=8
       SIGNOFF_FLAGS=--record``
     - sign-off, every check: SIGNOFF PASS; every own check passes but ir_em (Via4 at 104.1%, pending)
     - 0.061
     - 0.000
     - 0.248 (slow), 0.048 (fast); shift 0.094 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 30,413
     - 832,862
     - 59.55
     - ``s26_signoff.rst``
   * - s27
     - 35fa9b8, clean clone, empty build folder, one uninterrupted ``make signoff THREADS=6 ROUTE_SEED=1
       SIGNOFF_FLAGS=--record`` (a second layout of s26's commit)
     - sign-off, every check: SIGNOFF PASS; every own check passes but ir_em (Via4 at 104.1%)
     - 0.063
     - 0.000
     - 0.201 (slow), 0.051 (fast); shift 0.051 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 30,413
     - 830,024
     - 59.48
     - ``s26_signoff.rst``
   * - t11
     - s26's sign-off IR network written out and solved again with ngspice, with grid variants edited
       into the network (scratch, 35fa9b8's layout)
     - IR network only; nothing built
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 30,413
     - not read
     - not read
     - ``t11_via4_pass_through.rst``
   * - t12
     - 723f8c8, clean clone, ``make place THREADS=4`` (scratch)
     - global placement; stopped for the RTL's second version
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 35,516
     - not read
     - not read
     - ``s32_signoff.rst``
   * - t13
     - the RTL of f5eb746 in a scratch work tree, ``make synth THREADS=4`` (later also its floorplan,
       for the core's fit in the die)
     - synthesis and floorplan (scratch)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 33,860
     - not read
     - 53.14 (floorplan)
     - ``s32_signoff.rst``
   * - s28
     - 8a632d5, then 731491e (started again under the same name); clean clone, empty build folder,
       ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``
     - at 8a632d5 stopped at routing (die 2,952 um); at 731491e sign-off, every check: SIGNOFF FAIL
       (electrical, clocks, coverage, drc); own ir_em FAIL (rail via stacks 75.6%)
     - 0.100
     - 0.000
     - 0.174 (slow), 0.052 (fast); shift 0.052 (fast)
     - 0
     - 0 (router); 1 deck marker (AFil.g2)
     - 33,898
     - 894,782
     - 62.19
     - ``s32_signoff.rst``
   * - s29
     - 8a632d5, then 731491e; clean clone, empty build folder, ``make signoff THREADS=6 ROUTE_SEED=1
       SIGNOFF_FLAGS=--record``
     - at 8a632d5 stopped at routing; at 731491e stopped in the ECO (round 8)
     - not read
     - not read
     - not read
     - 0
     - 0 (router); not run
     - 33,898
     - not read
     - not read
     - ``s32_signoff.rst``
   * - s30
     - 2cbf856, clean clone, empty build folder, ``make signoff THREADS=10 SIGNOFF_FLAGS=--record``
     - every stage; sign-off stopped during DRC once the density deck had shown AFil.g2 at 24.661%
     - 0.064 (ECO check)
     - 0.000
     - 0.147 (slow), 0.051 (fast) (ECO check)
     - 0
     - 0 (router); 1 deck marker (AFil.g2)
     - 33,898
     - 895,321
     - 62.20
     - ``s32_signoff.rst``
   * - s32
     - 6fac7fe, clean clone, empty HOME, s30's ``build/flow`` copied in, ``make signoff THREADS=10
       SIGNOFF_FLAGS=--record`` (the GDS stage and every check run again)
     - sign-off, every check: SIGNOFF PASS; every own check passes but ir_em (rail via stacks 80.6%,
       pending)
     - 0.064
     - 0.000
     - 0.147 (slow), 0.051 (fast); shift 0.051 (fast)
     - 0
     - 0 (router); 0 deck markers
     - 33,898
     - 895,321
     - 62.20
     - ``s32_signoff.rst``
