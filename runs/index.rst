Runs
====

``signoff.csv`` holds the figures that the last whole sign-off recorded (``make signoff SIGNOFF_ARGS=--record``
writes it), and sign-off's record check compares each later run with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01 first synthesis, 19 taps
     - b8765a3
     - synthesis
     - -1.26 (estimate)
     - -620 (estimate)
     - not run
     - not run
     - not run
     - 704,580
   * - r01 first synthesis, 15 taps
     - b8765a3
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 680,312
   * - r02 placement
     - 0f1e3af
     - detailed placement
     - 0.00 (+0.33)
     - 0.00
     - not repaired
     - 0.098
     - not run
     - 871,979
   * - r03 first full pass
     - dce48ce
     - GDS, full sign-off
     - +0.413
     - 0.00
     - +0.036 (fast)
     - 0
     - 0
     - 898,340
   * - r04 sign-off at the frozen outline
     - aa6c928
     - GDS, SIGNOFF PASS
     - +0.217
     - 0.00
     - +0.057 (fast)
     - 0
     - 0
     - 897,589
   * - r05 rebuild on a new machine, hand-off views
     - 912fcd4
     - GDS, SIGNOFF PASS
     - +0.217
     - 0.00
     - +0.057 (fast)
     - 0
     - 0
     - 897,589
   * - r06 both steppings from one clean checkout, stepping A
     - 8ac5cfc
     - GDS, SIGNOFF PASS
     - +0.217
     - 0.00
     - +0.057 (fast)
     - 0
     - 0
     - 897,589
   * - r06 stepping B, metal-only ECO on A's database
     - 8ac5cfc
     - GDS, SIGNOFF PASS
     - +0.216
     - 0.00
     - +0.057 (fast)
     - 0 (88 nets rerouted)
     - 0
     - 897,589
   * - r07 release 1.0, both steppings with ``--release``
     - 2ffd230 (v1.0)
     - GDS, SIGNOFF PASS (release)
     - +0.217 (A), +0.216 (B)
     - 0.00
     - +0.057 (fast)
     - 0
     - 0
     - 897,589
   * - r08 power by group and unit, from r06's sign-off of both steppings
     - 8ac5cfc (r06's runs)
     - analysis, no new run
     - as r06
     - as r06
     - as r06
     - as r06
     - as r06
     - as r06
   * - r09 timing views held to flat timing, both steppings
     - 57084ff
     - hand-off views of release 1.0's layouts
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r10 stepping C, attempt 1 (gates, small sink buffers, recovery)
     - dc32400
     - sign-off of slack, clocks, power
     - -0.188
     - not recorded
     - +0.060
     - not recorded
     - not run
     - 892,100
   * - r10 stepping C, attempt 2 (denser, medium tree buffers, spaced clock nets)
     - dc32400 with the record's settings, not committed
     - sign-off of slack, clocks, power
     - -0.005
     - not recorded
     - +0.029
     - not recorded
     - not run
     - not recorded
   * - r10 stepping C, attempt 3 (spare flops gated, recovery above 0.5 ns)
     - 24096c1 with its first root chain sizing
     - sign-off of slack, clocks, power
     - +0.315
     - 0
     - +0.062
     - not recorded
     - not run
     - not recorded
   * - r10 stepping C as signed off
     - dfdcdaf
     - SIGNOFF OPEN, power goal open
     - +0.010
     - 0
     - +0.061
     - 0 after routing
     - 0
     - 896,272
   * - r11 release 1.1, all three steppings from one clean checkout
     - dfdcdaf
     - A and B SIGNOFF PASS with --release; C SIGNOFF FAIL on its open power goal
     - +0.217, +0.216, +0.010
     - 0
     - +0.057, +0.057, +0.061
     - 0 after routing
     - 0
     - 897,589, 897,589, 896,272
   * - r12 stepping C, build 11 (gates on every load enable)
     - 5cce635 with the synthesis constraints, not committed
     - sign-off of slack, clocks, power
     - +0.025
     - not recorded
     - +0.029
     - not recorded
     - not run
     - not recorded
   * - r12 stepping C, build 16 (roots moved, before repair at the gates)
     - 42dcfda's parent with the tree settings, not committed
     - sign-off of slack, clocks, power
     - -0.112
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - r12 stepping C as signed off (build 26)
     - 967e4c1
     - SIGNOFF PASS
     - +0.124
     - 0
     - +0.032
     - 0 after routing
     - 0
     - 880,064
   * - r13 release 1.2, all three steppings from one clean checkout
     - f540ac7
     - A, B and C SIGNOFF PASS with --release
     - +0.217, +0.216, +0.124
     - 0
     - +0.057, +0.057, +0.032
     - 0 after routing
     - 0
     - 897,589, 897,589, 880,064
   * - r14 stepping C revised (spare flops on ungated leaves, C1 clusters, arrival set after routing)
     - 15af5de
     - SIGNOFF PASS but for the record check, then the record renewed
     - +0.231
     - 0
     - +0.072
     - 0 after routing
     - 0
     - 867,321
   * - r15 stepping C1, metal-only ECO on r14's stepping C
     - b5b49dc
     - SIGNOFF PASS
     - +0.238
     - 0
     - +0.073
     - 0 after routing
     - 0
     - 867,321
   * - r16 release 1.3, all four steppings from one clean checkout
     - cc176b0
     - A, B, C and C1 SIGNOFF PASS with --release
     - +0.217, +0.216, +0.231, +0.238
     - 0
     - +0.057, +0.057, +0.072, +0.073
     - 0 after routing
     - 0
     - 897,589, 897,589, 867,321, 867,321
   * - r17 stepping B's sticky flag in the records unit bench
     - 9fafc07
     - unit bench, no layout run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r18 main rebuilt after release 1.3, fault targets' scripts
     - e7a931c, dd2f8e6
     - sign-off of all four steppings, with --release
     - +0.217, +0.216, +0.231, +0.238
     - 0
     - +0.057, +0.057, +0.072, +0.073
     - 0 after routing
     - 0
     - 897,589, 897,589, 867,321, 867,321
   * - r19 shared scripts, main rebuilt
     - e1a8545
     - sign-off of all four steppings, with --release
     - +0.217, +0.216, +0.231, +0.238
     - 0
     - +0.057, +0.057, +0.072, +0.073
     - 0 after routing
     - 0
     - 897,589, 897,589, 867,321, 867,321
   * - r20 derivative D's outline and floorplan trials
     - 87386ba
     - global routing of three plans, the chosen one to GDS
     - +0.40, failed (GRT-0116), +0.44 (at global routing)
     - 0
     - +0.06, +0.10 (tree), +0.10 (at global routing)
     - 606, failed at 496%, 2,920 (global routing)
     - 0 (trial 1)
     - 862,671 (trial 1 routed)
   * - r21 derivative D's sign-off
     - f68c2d7
     - GDS, SIGNOFF PASS for tsr_d with --record
     - +0.148
     - 0
     - +0.079 (fast)
     - 0 after routing
     - 0
     - 865,619
   * - r22 release 1.4
     - ce554f7
     - sign-off of all four steppings and derivative D, with --release
     - +0.217, +0.216, +0.231, +0.238, +0.148
     - 0
     - +0.057, +0.057, +0.072, +0.073, +0.079
     - 0 after routing
     - 0
     - 897,589, 897,589, 867,321, 867,321, 865,619
   * - r23 speed grade E's floorplan trials
     - 153f0a0
     - five layouts at global routing, four to GDS
     - not routed, +0.271, -0.040, +0.238, +0.241
     - 0 (trials 2, 4, 5)
     - +0.070, +0.012, +0.059, +0.050
     - 7,843, 1,680, 2,658, 2,018, 1,685 (global routing)
     - 0 (trial 5)
     - 882,925 (trial 5)
   * - r24 speed grade E's sign-off
     - 1ce7f41
     - GDS, SIGNOFF PASS for tsr_e with --record
     - +0.241 (at 6.6667 ns)
     - 0
     - +0.050 (fast)
     - 0 after routing
     - 0
     - 882,925
   * - r25 release 1.5 build attempts
     - 50f31f3, 62fdb97
     - stopped at project checks (make faults, fixed); stepping A signed off with --release
     - +0.217 (stepping A)
     - 0
     - +0.057 (stepping A)
     - 0 after routing
     - 0
     - 897,589 (stepping A)
   * - r26 release 1.5
     - fd6d790
     - GDS, SIGNOFF PASS with --release for all six levels
     - +0.148 (D, the least of the six)
     - 0
     - +0.050 (E, the least of the six)
     - 0 after routing
     - 0
     - 865,619 to 897,589
   * - r27 frame started right after an abort: stepping C1's ECO, D and E laid out again
     - 764dd2f
     - GDS, SIGNOFF PASS for tsr_c1, tsr_d and tsr_e with --record
     - +0.238 (C1), +0.220 (D), +0.275 (E at 6.6667 ns)
     - 0
     - +0.073 (C1), +0.072 (D), +0.068 (E)
     - 0 after routing
     - 0
     - 867,321 (C1), 867,911 (D), 880,008 (E)
   * - r28 log-write ECO of steppings A, B and C
     - 5aa31be
     - GDS, SIGNOFF PASS for tsr, tsr_b and tsr_c, record compared
     - +0.217 (A), +0.216 (B), +0.231 (C)
     - 0
     - +0.058 (A), +0.058 (B), +0.072 (C)
     - 0 after routing
     - 0
     - 897,589 (A, B), 867,321 (C)
