Derivative D: layout and sign-off
=================================

Derivative D is stepping C1's netlist laid out anew in the tall outline of run record r20 (1,586.40 by
1,983.00 um), with the plan of trial 1. This record gives its first two builds, the project's checks and the
sign-off with ``--record`` on the layout of commit f68c2d7, and the two findings on release 1.3 that were
mended first. The layout ran at 8 threads. Synthesis is stepping C1's (netlist ``bebad2fc``).

First build
-----------

The flow from the floorplan to GDS took under three minutes. Detailed routing ended with no violation and no
antenna violation. Sign-off passed every check but the record, which needs D's rows (setup +0.274 ns, hold
+0.072 ns, 59.156 mW). The hand-off views failed their check against flat timing:

::

   FAIL  view timing func-slow 541 setup and 539 hold checks, most optimistic +8.8 ps at fe_data[15] (at most +5)
         fe_data[15]: setup slack 15.8120 ns in the view, 15.8031 ns flat, 8.8 ps optimistic
         hold    scan_out[7]         +8.4 ps   scan_in[7]         -68.4 ps

Every ``fe_data`` pin and the ``clk_fe`` scan chain's output were off by about the same amount, so the common
part was the ``clk_fe`` tree. The tree builder had put its root, a buf_16, at (10.1, 1383.5) um, amid the ingress
writers of both bands and 384 um below the pin at y 1,767.4 um. A timing view lumps a port's net into the pin's
capacitance, which the chip's driver then sees whole, so the views read the tree about 9 ps later than flat
timing. Stepping C keeps its ``clk_fe`` root by the port for the same reason (run record r14).

Second build
------------

D's tree hook now moves the ``clk_fe`` root beside its pin before repair. The views then came within 2.9 ps of
flat timing, and every other check passed.

.. list-table:: Derivative D, sign-off with ``--record`` (commit f68c2d7's layout)
   :header-rows: 1

   * - Figure
     - Result
   * - verdict
     - SIGNOFF PASS, 29 passed
   * - setup, worst (func, slow)
     - +0.148 ns, ``u_rec.u_builder.state_q[1]`` to ``u_frb_sram1`` ``A_DIN[39]``
   * - hold, worst (func, fast)
     - +0.079 ns
   * - power on the workload (typical)
     - 59.16 mW (goal at most 62.87 mW): sequential 25.4, combinational 15.5, clock 11.3, SRAMs 7.0
   * - static IR drop
     - VDD 0.148%, VSS 0.224% (ideal supplies on every TopMetal1 strap)
   * - die area
     - 3,145,831 um\ :sup:`2` (band 3,139,000 to 3,198,000)
   * - utilization (measurement)
     - 53.33%, cells 865,619 um\ :sup:`2` and SRAMs 769,382 um\ :sup:`2` over 3,065,821 um\ :sup:`2`
   * - DRC, LVS, antennas
     - 0 violations, clean, none
   * - mutants, coverage
     - 27 of 30 and 19 of 20; 100% of lines, 99.57% of branches
   * - equivalence against stepping C1's RTL
     - complete, certificate checked; the fault case is found at ``cap_out[0]``
   * - scan shift
     - 8 chains (922, 922, 922, 923, 942, 922, 922 and 175 flops), pass
   * - capture pass-through
     - 146 of 146 bits through two ``clk_core`` flops, one bit with an inverter pair from repair
   * - SRAM lead
     - 1.361 ns slow, 0.555 ns fast
   * - spare cells
     - 2.62% of cell area, farthest row point 98.8 um from a group, clusters 0.0 and 3.1 um from their anchors
   * - hand-off views
     - checked; port timing within 0.008 ps of the committed constraints, views at most 2.9 ps optimistic

The worst setup path runs from the record builder in the east region to the south frame buffer's write data.
The frame buffers face the west and centre regions, so this path crosses the centre region, and it has the
least margin of the block. The four steppings have +0.216 to +0.238 ns.

The capture check accepted only buffers between a bit's two stages. Repair put two inverters on ``cap_in[81]``'s
path between them, which keep its polarity and add no register stage, so the check now follows inverter pairs
and refuses an odd count (seen on a copy with one of the two made a buffer).

.. list-table:: Insertion delay (``make clock-report-d``)
   :header-rows: 1

   * - Clock
     - Slow mean (ns)
     - Fast mean (ns)
     - Skew slow, fast (ns)
   * - ``clk_core``
     - 2.005
     - 0.896
     - 0.172, 0.170
   * - ``clk_fe``
     - 0.745
     - 0.369
     - 0.066, 0.084

Grid sweep
----------

``make ir-sweep-d`` fed the grid only at points where the chip's TopMetal2 would cross the TopMetal1 straps,
with each instance's power from the sign-off run above and the technology LEF's resistances:

::

   drop whole  VDD 6169 crossings  7520 nodes   59.2 mW   1.77 mV  0.148 %
   drop whole  VSS 6169 crossings  7569 nodes   59.2 mW   2.69 mV  0.224 %
   drop 200    VDD  310 crossings   387 nodes   59.2 mW   2.11 mV  0.176 %
   drop 200    VSS  310 crossings   396 nodes   59.2 mW   2.72 mV  0.227 %
   drop middle VDD   31 crossings    31 nodes   59.2 mW   10.6 mV  0.883 %
   drop middle VSS   31 crossings    31 nodes   59.2 mW   8.35 mV  0.696 %

The whole-strap figures equal sign-off's. VSS is set at every pitch by one spot at (1,572, 1,024) um, at the
``clk_core`` root buffers by the east pins, whose Metal1 rail runs 41 um east of the last VSS strap. The
integration notes give the block 1% of each rail with crossings at most 200 um apart and within 100 um of each
strap's end. ``make ir-sweep-fault-d`` fails as it must on a report with one SRAM's power raised by 1 mW:

::

   FAIL  VDD at whole: the analysis draws 59.2 mW, the report totals 60.1607 mW (1.60% apart)

The same script on stepping A's final layout gave 0.165% and 0.106% for the whole strap, as sign-off and run
record r09 did, but 0.176% at 200 um against r09's 0.22%. With the crossings placed half a pitch from the south
edge it gave 0.192%, 0.251% and 0.439% at 200, 400 and 700 um, near r09's figures, so where the crossings fall
matters, and the notes now ask for a crossing within 100 um of each strap's end.

Findings on release 1.3
-----------------------

The clock report's domain error in build 3 of run record r14 came from the midway clock arrival, not from the
summing. A clock gate held shut by its constant enable and scan enable leaves its registers under ``clk_core``
with an early arrival of INF and a late one of -INF. Both passed the shared script's number test, and their sum
is undefined. The report now tests for finite arrivals, lists the register clock pins without one by cause
(where the clock stops with its inputs held by constants, or the tie or port that drives the pin) and fails.
Flops on a net that no clock reaches were before left out of the count without a word. On the final layouts of
steppings A, B and C it writes the same logs as before at both corners. ``make clock-report-unclocked-fault``
fails as it must on a copy of stepping A's layout with one clock gate's enable and two spare flops' clocks on
spare ties:

::

   FAIL  260 register clock pins have no clock arrival
   FAIL  2 where no clock reaches the pin, which L_LO of spare_2_tie1 (sg13g2_tielo) drives at constant 0: spare_2_flop/CLK spare_3_flop/CLK
   FAIL  258 where the clock stops at g_ant_gate[0].u_cg_ant.u_cell (sg13g2_slgcp_1) with GATE and SCE held at 0 by constants: ...

The fault copies of ``spare-map-fault-c`` now come from ``scripts/remove_spare_groups.py``. The copy without a
flop is byte for byte as before. The copy without groups 1 to 50 keeps the head lines of the groups' tie nets,
which the sed programs had deleted, leaving DEF that the layout tool refuses. The spare map's findings on both
are unchanged.

Steppings A and C unchanged
---------------------------

The layout hooks now read the plan named by ``TSR_PLAN``. From release 1.3's netlists, stepping A's and stepping
C's floorplan, global and detailed placement and tree DEFs were byte for byte release 1.3's (placed DEFs
``d4f0cc03`` and ``dcd4b512``, tree DEFs ``a80516f8`` and ``33eea142``). The release run of record r22 rebuilds
all four steppings from a clean checkout.

CI
--

``.ci/run`` on a clean clone of the layout's commit, with an empty HOME at 4 threads, passed in 15.3 minutes,
with D's description, placement, floorplan check and its fault, and sign-off's early checks on D's placed
layout.

Not checked
-----------

* The grid sweep ran at the typical corner alone, and it models neither the TopVia2 arrays nor the chip's
  TopMetal2.
* The VSS spot at the east edge was not mended. Its drop is 0.22%, far under the limit.
* No density check was run (sign-off's DRC leaves density out).
