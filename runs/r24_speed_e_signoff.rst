Speed grade E: sign-off at 150 MHz
==================================

Speed grade E is stepping C1's function laid out anew at ``clk_core`` 150 MHz in stepping A's slot, with the
layout of trial 5 of run record r23. This record gives E's project checks, its grid sweep and its whole sign-off
on the layout built from commit 1ce7f41 (layout inputs as commit 153f0a0), and the findings on release 1.4. Every
run used 8 threads on a build folder that started empty. The flow rebuilt stepping A's layout for E's slot and
frozen checks, and it came out byte for byte as released (placed DEF ``d4f0cc03``, final DEF ``09c24c70``).

Build
-----

Synthesis at 6.6667 ns gave netlist ``34f2b799`` (39,968 cells, 694 clock gates), and the flow from the floorplan
to GDS took about a minute and a half. Detailed routing ended with no violation and no antenna violation. The
final DEF is ``2fdbbff3``, the same as trial 5's in run record r23, which was built on another machine.

Sign-off
--------

``signoff run signoff/tsr_e.toml --record`` wrote E's rows into ``runs/signoff.csv``. It stopped at the frozen
check, whose start, stepping A's final layout, the build had not made, so ``make signoff-e`` now builds that
layout first. The whole sign-off then ran again through ``make signoff-e`` with the record compared.

.. list-table:: Speed grade E, sign-off (commit 1ce7f41's layout, record compared)
   :header-rows: 1

   * - Figure
     - Result
   * - verdict
     - SIGNOFF PASS, 31 passed
   * - setup, worst (func, slow; clk_core at 6.6667 ns)
     - +0.241 ns, ``u_trk.u_tgen.u_rot_early.out_q[3]`` to ``u_trk.u_corr.u_early.imag_low_q[12]``
   * - hold, worst (fast)
     - +0.050 ns, ``u_ing_wr.sram_din[41]`` to ``u_ing_sram1``
   * - setup and hold, every mode and corner
     - func: +0.241 / +0.259 ns slow, +2.001 / +0.050 ns fast; shift: +5.211 / +0.259 ns slow, +6.161 / +0.050 ns fast
   * - power on the workload (typical, 150 MHz)
     - 63.52 mW (goal at most 66.5 mW)
   * - static IR drop
     - VDD 0.137%, VSS 0.114% (ideal supplies on every TopMetal1 strap)
   * - die area
     - 3,219,882 um\ :sup:`2` (band 3,219,000 to 3,220,800), stepping A's die held by [frozen]
   * - utilization (sign-off and measurement)
     - 52.67%, cells 882,925 um\ :sup:`2` and SRAMs 769,382 um\ :sup:`2` over 3,137,341 um\ :sup:`2`
   * - DRC, LVS, antennas
     - 0 violations, clean, none
   * - mutants, coverage
     - 27 of 30 and 19 of 20; 100% of lines, 99.36% of branches
   * - bench
     - 12 of 12 runs at 6.6667 ns, 768 samples per 900-cycle symbol
   * - equivalence against E's RTL
     - complete, certificate checked; the fault case is found
   * - scan shift
     - 8 chains (929, 937, 923, 924, 923, 923, 919 and 175 flops), pass
   * - capture pass-through
     - 146 of 146 bits through two ``clk_core`` flops
   * - SRAM lead (``clk_core``)
     - 1.313 ns slow, 0.553 ns fast
   * - spare cells
     - 2.62% of cell area, farthest row point 96.7 um from a free group, clusters 4.3 and 9.2 um from their anchors
   * - hand-off views
     - checked; port timing within 0.007 ps of the committed constraints, views at most 3.8 ps optimistic

The worst setup paths at the slow corner in ``func`` run from the template generator's early and late rotator
outputs to the correlators' product registers, and through the loop error unit's third divider stage. With the
correlators and the template generator in adjacent regions, none of them crosses the die.

::

   setup, func, slow corner (ns)
   +0.241  u_trk.u_tgen.u_rot_early.out_q[3]              -> u_trk.u_corr.u_early.imag_low_q[12]
   +0.242  u_trk.u_tgen.u_rot_early.out_q[3]              -> u_trk.u_corr.u_early.imag_low_q[11]
   +0.267  u_trk.u_tgen.u_rot_late.out_q[1]               -> u_trk.u_corr.u_late.real_low_q[12]
   +0.287  u_trk.u_loop.u_error.divisor_d[2][1]           -> u_trk.u_loop.u_error.g_divide[2].quotient_q[0]
   +0.294  u_trk.u_tgen.u_rot_late.out_i[8]               -> u_trk.u_corr.u_late.real_high_q[16]

   hold, func and shift, fast corner (ns)
   +0.050  u_ing_wr.sram_din[41]                          -> u_ing_sram1.u_macro (clk_fe)
   +0.056  u_ing_wr.sram_din[49]                          -> u_ing_sram1.u_macro (clk_fe)
   +0.058  u_ing_wr.sram_din[10]                          -> u_ing_sram0.u_macro (clk_fe)
   +0.068  u_ing_wr.sram_din[90]                          -> u_ing_sram2.u_macro (clk_fe)
   +0.085  u_ing_wr.sram_din[59]                          -> u_ing_sram1.u_macro (clk_fe)

The least hold margins are the front end's write data into the ingress SRAMs, whose ``clk_fe`` pins do not lead
the registers (a lead of -0.003 to 0.070 ns at the slow corner), as in every earlier level. The ``clk_core``
SRAM pins lead by 1.313 ns at the slow corner, and no ``clk_core`` path into an SRAM is among the five worst of
either check. The asynchronous group's worst recovery slack is +0.903 ns, from the core reset synchronizer to
the loop unit.

Sign-off's RTL check reads, as a note, that 178 of 22,053 compare points rest on 20,000 random cycles rather than
a proof (656 in the first run); the equivalence proof of the final netlist against E's RTL (``make equiv-e``) is
complete. The four mutants that survive the top bench are the four of stepping C1 and derivative D that the
specification's known limits list: the unreset ``sat_d``, the ingress reader's constant, antenna 0's gate stuck
open and the drain condition inverted. ``make unit`` catches each on the same RTL.

Project checks
--------------

Each passed in ``make signoff-e``, and each fault target failed as it must:

::

   PASS  slot die                 die 0.000 0.000 2269.760 1418.600 um
   PASS  slot rows                678 rows from 11.34 to 1402.38 um, stepping A's 678
   PASS  slot pins                547 signal pins, 0 not at stepping A's place
   FAIL  slot die                 die 0.000 0.000 1586.400 1983.000 um, stepping A's 0.000 0.000 2269.760 1418.600
   PASS  utilization              52.67 % of 3137341 um2 of core: cells 882925 um2, SRAMs 769382 um2, target 53 % within 0.5 points
   PASS  capture stages           146 bits, each cap_in through two clk_core flops and buffers alone to its cap_out
   PASS  scan chains              8 chains of 929, 937, 923, 924, 923, 923, 919, 175 flops, 0 to 6 on clk_core, 7 on clk_fe
   PASS  SRAM lead 1.313 ns, least over the clk_core SRAMs
   PASS  spare share in E         23117 um2, 2.62 % of 882925 um2 of cells, required 2 to 3 %
   PASS  spare reach in E         farthest row point 96.7 um from a group with a free scan flop, at 785.08 204.12
   FAIL  spare clocks in E        eco_loop_flop1 is behind the clock gate u_cg_boot.u_cell
   PASS  port timing shift-slow 541 ports, largest difference from the original constraints 0.007 ps (at most 5)
   PASS  view timing func-slow 541 setup and 539 hold checks, most optimistic +3.8 ps at cap_out[55] (at most +5)

The FAIL lines are the fault cases: E's placed layout given derivative D's die, and a copy of E's final layout
with one cluster flop moved behind a clock gate. Equivalence of E's final netlist against E's RTL, with the clock
gates read as enables, was complete with its certificate checked, and its fault case was found. The four-state
reset check of E's final netlist passed, and the bench ran 12 of 12 runs at 6.6667 ns with 768 samples per
900-cycle symbol.

.. list-table:: Insertion delay (``make clock-report-e``)
   :header-rows: 1

   * - Clock
     - Slow mean (ns)
     - Fast mean (ns)
     - Skew slow, fast (ns)
   * - ``clk_core``
     - 2.060
     - 0.945
     - 0.216, 0.151
   * - ``clk_fe``
     - 0.543
     - 0.263
     - 0.093, 0.084

Power
-----

E draws 63.52 mW on its workload run at 150 MHz (typical corner), 2.98 mW under the goal of 66.5 mW, so the
breakdown by group that the goal asks for within 2 mW is not required. By group (``make power-breakdown`` on this run, within
0.000% of sign-off's figures): sequential 27.69 mW, clock 12.74 mW (clock network 11.18 and clock gates 1.55),
combinational 16.33 mW and SRAMs 6.76 mW. Against derivative D at 137.5 MHz (sequential 25.4, combinational
15.5, clock 11.3, SRAMs 7.0) the sequential and clock groups rose by 9% and 13%, about as the clock, and the
combinational group by 5%, from upsizing and hold buffers.

Grid sweep
----------

``make ir-sweep-e`` fed the grid only where the chip's TopMetal2 would cross the TopMetal1 straps, with each
instance's power from the first sign-off run and the technology LEF's resistances:

::

   drop whole  VDD 6532 crossings  7993 nodes   63.5 mW   1.64 mV  0.137 %
   drop whole  VSS 6390 crossings  7839 nodes   63.5 mW   1.37 mV  0.114 %
   drop 200    VDD  368 crossings   460 nodes   63.5 mW   1.82 mV  0.152 %
   drop 200    VSS  360 crossings   487 nodes   63.5 mW   1.63 mV  0.136 %
   drop 700    VDD  138 crossings   138 nodes   63.5 mW   1.93 mV  0.161 %
   drop 700    VSS  135 crossings   135 nodes   63.5 mW   1.98 mV  0.165 %
   drop middle VDD   46 crossings    46 nodes   63.5 mW   6.62 mV  0.552 %
   drop middle VSS   45 crossings    45 nodes   63.5 mW   6.32 mV  0.527 %

The whole-strap figures equal sign-off's (0.14% and 0.11%). ``make ir-sweep-fault-e`` fails as it must on a
report with one SRAM's power raised by 1 mW:

::

   FAIL  VDD at whole: the analysis draws 63.5 mW, the report totals 64.5176 mW (1.58% apart)

The worst drop of both rails lies at the north end of the capture corridor: VDD's at (128.7, 1,368.6) um, at
``clk_core`` leaf buffers of the first capture stage, and VSS's at (98.1, 1,303.9) um, at ``cap_in`` input and
hold buffers. The two 50 um squares from (100, 1,300) to (150, 1,400) um draw 0.216 and 0.205 mW, about seven
times the block's mean of 0.030 mW a square, since the 146 first-stage flops, their leaf buffers and the input
and hold buffers of the capture bus stand there together. Neither worst point lies past the outermost strap of
its rail.

Findings on release 1.4
-----------------------

* Grid gap. Derivative D's VSS figure was set by cells 41 um past its last VSS strap. E's grid has a VDD strap
  centred 2.52 um inside each core edge, beside stepping A's pattern, whose last VDD straps stand 38 and 44 um
  inside the edges. VSS keeps stepping A's pattern, whose outermost straps stand
  12.6 um inside the west edge and 19.1 um inside the east edge, so every row point lies within 19.1 um of a
  strap of each rail, less than the 25.2 um from the middle of two straps of a rail in the core's interior. The
  cells past the last VSS strap hang on Metal1 rails fed from one side: their worst VSS drop is 1.23 mV on the
  west side, at the corridor's hot spot, and 0.59 mV on the east side, against the rail's worst of 1.37 mV. A
  VSS strap at each edge was not added: the only place for one in the west is about 7 um inside the edge, in the
  capture corridor, where trial 3's strap 5 um inside took the corridor's tracks (run record r23). The finding's
  aim of both rails' straps at the core's edges is therefore met for VDD only, and the specification's known
  limits list it.
* Repeated script code. E's flow variant takes its settings as parameters of the shared scripts and make
  templates: the layout stages, equivalence, scan shift, hand-off views, clock report, spare map and grid sweep
  are one template each, used by derivative D with unchanged commands. ``duplicates --most 200`` lists 232 pairs
  after E, against 237 after D.

CI
--

``.ci/run`` on a clean clone, with an empty HOME at 4 threads, passed with E's cases, descriptions, bench in both
simulators, placement, floorplan check and its fault and sign-off's early checks on E's placed layout: in 19.0
minutes on commit 46cc96b, with a whole sign-off at 8 jobs running beside it on the same 15 cores, and in 15.7
minutes on commit 50f31f3, with the release build of run record r25 beside it. Both are within the 20-minute aim.

Not checked
-----------

* The grid sweep ran at the typical corner alone, and it models neither the TopVia2 arrays nor the chip's
  TopMetal2.
* No density check was run (sign-off's DRC leaves density out).
