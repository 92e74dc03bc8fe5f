Stepping C: clock gates on every load enable, and the clock arrival
==================================================================

Run record r10 left stepping C 5.8% under stepping B's power, against the 10% that was asked for, and its
registers' mean clock arrival up to 31.9 ps from stepping A's, against 20 ps. This record gives the fourth power
attempt and the work on the arrival, from commit 5cce635 to commit 967e4c1. Every build below went from
synthesis to GDS in stepping C's flow variant on this machine, at eight threads unless it says otherwise; builds
that differ only in a target or a setting were made from uncommitted copies of the flow folder, and the last one
is the committed state. Arrivals come from the project's clock report on the routed layout (``make
clock-report-c``, sign-off's method, against stepping A's 2.3787 and 1.0035 ns for ``clk_core`` and 0.7920
and 0.3438 ns for ``clk_fe``), and power, slack and hold from ``signoff run signoff/tsr_c.toml --only
slack,clocks,power``. Power figures are sign-off's, at the typical corner on the ``+test=workload`` run, and
are estimates in that sense.

Attempt 4: clock gates on every load enable
-------------------------------------------

Run record r10 put the miss down to synthesis, which gated 245 register bits: every core register is cleared
through the reset synchronizer's test-mode bypass, and synthesis puts no gate on the enable of a register whose
clear it does not see as timed. Its documentation shows that the bypass's clear counts as timed once both of its
inputs are: the reset port, which the functional-mode constraints give a maximum-delay exception, and
``test_mode``, which they hold by case analysis only and give no input delay. Synthesis of stepping B's RTL,
with stepping C's script and four sets of constraints:

.. list-table:: Register bits that synthesis gated
   :header-rows: 1

   * - Constraints
     - Gates
     - Bits gated
     - Logic cells
   * - functional mode as committed
     - 56
     - 245, multiplexers kept
     - 43,277
   * - the reset ports named as resets
     - 56
     - 245
     - 43,177
   * - ``test_mode`` timed on ``clk_core``
     - 56
     - 245
     - 43,277
   * - the reset ports' exception left out
     - 56
     - 245
     - 43,277
   * - both: exception left out, ``test_mode`` timed
     - 687
     - 3,231, no multiplexer kept
     - 38,509

The last row gates the same 3,231 bits as r10's trial on a copy of the RTL without the bypass, from the RTL as
it is. Stepping C's synthesis now reads such a copy of the functional-mode constraints, written at build time
by ``scripts/synthesis_sdc.py`` (it fails unless each of its two edits matches once, and ``make
synthesis-sdc-fault-c`` sees it refuse constraints without the exception). Within synthesis's ideal clocks the
reset ports' input delay of zero bounds them to one period, as the exception did, and ``test_mode`` is static
in each mode. The layout, sign-off and the hand-off views keep the committed constraints.

The first layout of this netlist (build 11, the tree otherwise as below) drew 58.37 mW, 16.4% under stepping B:
registers 24.69 mW, clock gates 1.46 mW, clock network 10.10 mW, logic 15.16 mW and SRAMs 6.98 mW, against
stepping B's 33.81, 13.88 (gates and network), 15.20 and 6.97 (r08). Setup was met by 25 ps and hold by
29 ps. Later builds moved setup by repair at the gates (below), and the power stayed within 0.2 mW of it.

Clock arrival
-------------

The gates changed the tree, and the arrival had to be met anew. The builds that decided something:

.. list-table:: Registers' mean clock arrival against stepping A after routing (ps), slow and fast corner
   :header-rows: 1

   * - Build
     - Change
     - clk_core
     - clk_fe
   * - 11
     - the tree builder's inverters barred (``-no_inverters``), chain of buffers to a slow target
     - -33.6, +12.1
     - +41.8, +38.8
   * - 12
     - as 11, with double width and spacing on the 76 clock nets of 300 um or more between tree cells
     - +167.7, +94.5
     - +44.6, +42.8
   * - 13
     - as 11, chain kinds chosen for both corners by the sum of single changes (three threads)
     - -31.3, +15.1
     - +31.3, +29.2
   * - 14
     - the ``clk_core`` root moved midway between the port and its load (seven threads)
     - -1.9, -0.9
     - +55.9, +30.9
   * - 16
     - ``clk_fe`` from the main tree, its root's size and place chosen
     - +9.7, +4.3
     - -6.2, -14.1
   * - 17
     - as 16, repair reads 0.4 ns more setup uncertainty at the clock gates
     - +0.0, +0.6
     - -14.8, -19.2
   * - 18
     - as 17, ``clk_fe`` root further from its port
     - +19.5, +9.6
     - +0.1, -14.9
   * - 19
     - as 18, ``clk_core`` target 10 ps earlier; ``clk_fe`` unchanged at this stage
     - +1.1, +0.2
     - +54.4, +7.5
   * - 20
     - as 18, ``clk_core`` target 5 ps earlier
     - +16.1, +8.7
     - -4.0, -15.4
   * - 21
     - as 20, a buffer at the ``clk_fe`` port before its moved root
     - -0.9, +3.3
     - +37.3, +17.1
   * - 23
     - as 20, the ``clk_fe`` root kept at its port and the buffer that it drives moved instead
     - -8.7, +3.4
     - +19.7, -10.6
   * - 25
     - as 23, the largest buffer first in the chain, the spacing rule on the nets from the port to the tree
     - +41.1, +32.9
     - +38.1, +3.3
   * - 26
     - as 25, the chain's kinds chosen place by place from measured arrivals, targets from builds 25 and two copies
     - -5.4, +18.2
     - -7.2, -13.5

Build 12's wide rule made the trunks slower, and was dropped. A stage-by-stage reading of the clock paths (cell
and wire delay at each level, both corners, on every tenth register) between builds 11 and 14 found the cause of
r10's miss. The tree builder had left ``clk_core``'s root beside the port, 1,080 um from its one load, where
stepping A's root stood 400 um from the chain and 730 um from its load. Wire delay grows with the square of a
net's length, and between the corners by 0.78 of its slow figure against about 0.40 for a cell, since sign-off's
extraction scales capacitance and not resistance. That long net alone took 56 ps at the slow corner and 44 ps at
the fast one. Moving the root midway to its load split it in two, and ``clk_core`` came within 2 ps at both
corners (build 14). Stepping C's chain buffers in r10 grew between the corners as stepping A's did; the
difference lay in the wire.

Setup at the clock gates. Build 16 missed setup by 0.112 ns at ``clockgate$_81``: synthesis gives the gates of
one register bank one enable, the gates sit by their registers, so the enable net spans 600 um, and the gates
are clocked early at the tree's leaves. Placement estimate and global routes saw 0.3 ns of slack there. From
build 17 on, the flow's repair reads 0.4 ns more setup uncertainty at every gate's clock pin; sign-off reads the
committed constraints.

The hand-off views. With ``clk_fe``'s root moved 450 um from its port (builds 18 to 20), every ``fe_data``
setup check in the Liberty views came out 8.8 ps optimistic against flat timing, and ``scan_out[7]``'s hold
8.2 ps: a view lumps a port's net into the pin's capacitance (71 fF here against 19 fF in stepping B), which
the chip's driver then drives whole, while the view's own arcs were written from an ideal port. From build 23 on
the ``clk_fe`` root stays beside its port.

Build-to-build spread. The tree hook sets each chain from the placement estimate, to a target that is stepping
A's figure less what routing and extraction changed in earlier builds. That change was not stable: with the
same choices at the tree stage, ``clk_core`` came out between +4 and +63 ps from its estimate at the slow
corner over twelve builds, and ``clk_fe`` between -61 and -3 ps over three, with nothing changed but the other
tree or a target that it did not reach.
Most of it lay in the long net from the chain to the root (+29 ps at the chain's last buffer between two such
builds). The largest buffer first in the chain and the tree builder's spacing rule on the nets from the port to
the tree brought three builds of build 25's settings within 11 ps of each other for ``clk_core``, but the
search that chose the chain from the sum of single changes then missed its own target by 50 ps; build 26 chooses
place by place from measured arrivals. Build 26 is what this commit builds. Its margins are small (1.8 ps for
``clk_core`` at the fast corner), and a later change to stepping C's flow will move them by the spread above, so
the clock report stays the check of each build.

Stepping C as signed off
------------------------

Stepping C keeps build 26's settings, which this commit builds. Its routed layout (``doc/layout_c.png``,
written by ``make picture``) has stepping A's floorplan.

.. image:: ../doc/layout_c.png
   :width: 800

Its own sign-off ran on that build (``make signoff-c SIGNOFF_ARGS=--record``, which also wrote stepping C's
rows of ``signoff.csv``):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: power_mw=58.288 period_ns=7.2727 setup_slack_ns=0.12415 hold_slack_ns=0.032041
   SIGNOFF PASS tsr_c: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Stepping C against stepping B and against r10
   :header-rows: 1

   * - Figure
     - Stepping B (r06)
     - Stepping C (r10)
     - Stepping C (r12)
   * - power on the workload (mW)
     - 69.86
     - 65.79 (-5.8%)
     - 58.29 (-16.6%)
   * - registers, clock, logic, SRAMs (mW)
     - 33.81, 13.88, 15.20, 6.97
     - 31.38, 11.78, 15.67, 6.97
     - 24.67, 11.45, 15.19, 6.97
   * - register bits behind gates from synthesis, gates
     - none
     - 245, 56
     - 3,231, 687
   * - setup, hold (ns)
     - +0.216, +0.057
     - +0.010, +0.061
     - +0.124, +0.032
   * - static IR drop, VDD and VSS
     - 0.165%
     - 0.154%
     - 0.152%, 0.104%
   * - cell area, utilization
     - 897,589 um2, 53.1%
     - 896,272 um2, 53.1%
     - 880,064 um2, 52.6%
   * - clock skew, slew at typical
     - 0.228 ns, 65 ps
     - 0.167 ns, 99 ps
     - 0.287 ns, 103 ps
   * - SRAM lead at the slow corner (ns)
     - 1.38
     - 1.49
     - 1.56
   * - clock arrival against stepping A (ps): clk_core slow, fast; clk_fe slow, fast
     - the same tree
     - -17.6, +31.9; -24.8, +11.2
     - -5.4, +18.2; -7.2, -13.5
   * - mutants, coverage
     - 28 of 30, 19 of 20; 100%, 99.57%
     - 28 of 30, 19 of 20; 100%, 99.57%
     - 28 of 30, 19 of 20; 100%, 99.57%

The utilization of 52.6% is under the 53% that the frozen outline was set for, since the gates took the place of
the enable multiplexers; nothing was added, and the figure stands in the pending list. Hold at the fast corner
is 32 ps at ``cmd_tdata[24]``, counted from stepping C's own mean arrival as sign-off counts it. In stepping A's
tree, which reaches the block's registers 18.2 ps earlier at that corner than stepping C's own arrival, that
leaves about 14 ps (the integration notes say so).

The five worst paths of each check, from sign-off's reports (``scripts/worst_paths.py``)::

   setup, func, slow
      0.124  u_trk.u_seq.pointer[29]$_DFFE_PP0P_  ->  u_trk.u_seq.consumed[8]$_DFF_PP0_
      0.135  u_trk.u_seq.pointer[29]$_DFFE_PP0P_  ->  u_trk.u_seq.consumed[13]$_DFF_PP0_
      0.143  u_trk.u_seq.pointer[29]$_DFFE_PP0P_  ->  u_trk.u_seq.consumed[7]$_DFF_PP0_
      0.150  u_trk.u_seq.pointer[29]$_DFFE_PP0P_  ->  u_trk.u_seq.consumed[3]$_DFF_PP0_
      0.156  u_trk.u_seq.pointer[29]$_DFFE_PP0P_  ->  u_trk.u_seq.state[1]$_DFFE_PP0P_
   hold, func and shift, fast
      0.032  cmd_tdata[24]  ->  u_cmd.beat_data_q[24]$_DFF_P_
      0.034  cmd_tdata[29]  ->  u_cmd.beat_data_q[29]$_DFF_P_
      0.042  cmd_tdata[28]  ->  u_cmd.beat_data_q[28]$_DFF_P_
      0.042  cmd_tlast  ->  u_cmd.beat_last_q$_DFF_PP0_
      0.051  cmd_tdata[9]  ->  u_cmd.beat_data_q[9]$_DFF_P_
   setup, shift, slow
      5.615  u_ing_wr.wr_count_gray[1]$_DFF_PP0_  ->  u_ing_cnt.u_sync_count.stage1_q[1]$_DFF_PP0_
      5.804  u_ing_wr.wr_count_gray[6]$_DFF_PP0_  ->  u_ing_cnt.u_sync_count.stage1_q[6]$_DFF_PP0_

The project's checks all ran before sign-off, in the same ``make signoff-c``: the synthesis constraints' fault,
the floorplan check without ECO clusters and its fault, the layout measurement (utilization 52.6%, within two
points of the target; spares 2.46% and 96.7 um), the clock report and its fault, the scan shift through the
eight chains, the proof of the final netlist against stepping B's RTL with the clock gates read as enables
(complete, certificate checked) and its fault, the hand-off views and their check with its faults (every port
within +4.2 ps of flat timing), and the spare map with its faults.

.. code-block:: text

   PASS  SRAM lead 1.555 ns, least over the clk_core SRAMs
   PASS  clk_core registers 2.373 ns at the slow corner, reference 2.379 ns, -5.4 ps (limit 20 ps)
   PASS  clk_fe registers 0.785 ns at the slow corner, reference 0.792 ns, -7.2 ps (limit 20 ps)
   PASS  clk_core registers 1.022 ns at the fast corner, reference 1.004 ns, +18.2 ps (limit 20 ps)
   PASS  clk_fe registers 0.330 ns at the fast corner, reference 0.344 ns, -13.5 ps (limit 20 ps)
   SCAN SHIFT PASS
   equiv: EQUIVALENT (exit 0)       stepping C's final netlist against stepping B's RTL, gates as enables
   PASS  view timing func-slow 541 setup and 539 hold checks, most optimistic +4.1 ps at rec_tdata[59] (at most +5)
   PASS  view timing func-fast 541 setup and 539 hold checks, most optimistic +2.6 ps at rec_tdata[33] (at most +5)
   PASS  view timing shift-slow 541 setup and 539 hold checks, most optimistic +4.2 ps at rec_tdata[59] (at most +5)
   PASS  view timing shift-fast 541 setup and 539 hold checks, most optimistic +2.6 ps at rec_tdata[33] (at most +5)
   HANDOFF CHECK PASS

Breakdown of stepping C
-----------------------

The tables below are the output of ``make power-breakdown POWER_RUN=build/signoff/tsr_c
POWER_DEF=build/stepping_c/flow/final.def`` on the sign-off above (its first line reads "Generated by
scripts/power_breakdown.py from sign-off run tsr_c and its final DEF (sha256 f7affc77b70d)"), pasted unchanged
but for its table of clock gates, and reconcile with sign-off's figures. Run record r08 gives stepping B's
tables, and r10 stepping C's before this attempt, which they are to be read against.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share (%)
   * - sequential (flip-flops and latches)
     - 6,634
     - 22.004
     - 2.660
     - 0.005
     - 24.668
     - 42.3
   * - clock gates
     - 692
     - 1.391
     - 0.059
     - 0.000
     - 1.450
     - 2.5
   * - clock network (buffers and inverters)
     - 1,738
     - 3.912
     - 6.091
     - 0.001
     - 10.004
     - 17.2
   * - combinational
     - 169,679
     - 4.707
     - 10.481
     - 0.006
     - 15.194
     - 26.1
   * - SRAM macros
     - 10
     - 6.932
     - 0.039
     - 0.001
     - 6.972
     - 12.0
   * - total
     - 178,753
     - 38.946
     - 19.330
     - 0.013
     - 58.288
     - 100.0

The combinational cells include 124,896 cells without an output pin (fill and antenna diodes). Sign-off's
clock figure is the clock gates and the clock network together, and its sequential, combinational and macro
figures are the groups of the same names here. The clock network is traced from ``clk_core`` and ``clk_fe``.

.. list-table:: Reconciliation with sign-off's figures
   :header-rows: 1

   * - Sign-off figure
     - Groups here
     - Here (mW)
     - Sign-off (mW)
     - Difference (%)
   * - ``power_mw``
     - all
     - 58.288
     - 58.288
     - 0.000
   * - ``internal_power_mw``
     - all
     - 38.946
     - 38.946
     - 0.000
   * - ``switching_power_mw``
     - all
     - 19.330
     - 19.330
     - 0.000
   * - ``leakage_power_mw``
     - all
     - 0.013
     - 0.013
     - 0.000
   * - ``sequential_power_mw``
     - sequential (flip-flops and latches)
     - 24.668
     - 24.668
     - 0.000
   * - ``clock_power_mw``
     - clock gates + clock network (buffers and inverters)
     - 11.454
     - 11.454
     - 0.000
   * - ``combinational_power_mw``
     - combinational
     - 15.194
     - 15.194
     - 0.000
   * - ``macro_power_mw``
     - SRAM macros
     - 6.972
     - 6.972
     - 0.000
   * - ``pad_power_mw``
     - none
     - 0.000
     - 0.000
     - 0.000

.. list-table:: Power by unit (mW) and the share of cycles in which the registers are clocked and change
   :header-rows: 1

   * - Unit
     - Registers
     - Clocked
     - Q changes
     - Sequential
     - Clock gates
     - Clock network
     - Combinational
     - SRAM
     - Total
   * - ``u_trk.u_tgen``
     - 944
     - 0.719
     - 0.292
     - 6.738
     - 0.000
     - 2.061
     - 6.159
     - 0.000
     - 14.958
   * - ``u_trk.u_corr``
     - 610
     - 0.487
     - 0.225
     - 3.734
     - 0.000
     - 1.365
     - 4.576
     - 0.000
     - 9.675
   * - ``u_trk.u_loop``
     - 1,224
     - 0.691
     - 0.062
     - 5.415
     - 0.000
     - 3.082
     - 0.871
     - 0.000
     - 9.368
   * - ``u_cap``
     - 292
     - 1.000
     - 0.500
     - 3.684
     - 0.000
     - 0.688
     - 1.563
     - 0.000
     - 5.935
   * - ``u_ing_sram1``
     - 25
     - 1.000
     - 0.173
     - 0.182
     - 0.000
     - 0.071
     - 0.144
     - 1.742
     - 2.139
   * - ``u_ing_sram2``
     - 25
     - 1.000
     - 0.171
     - 0.171
     - 0.000
     - 0.093
     - 0.130
     - 1.740
     - 2.134
   * - ``u_ing_sram3``
     - 25
     - 1.000
     - 0.170
     - 0.179
     - 0.000
     - 0.087
     - 0.124
     - 1.741
     - 2.131
   * - ``u_ing_sram0``
     - 25
     - 1.000
     - 0.173
     - 0.191
     - 0.000
     - 0.055
     - 0.138
     - 1.741
     - 2.126
   * - ``u_trk.u_seq``
     - 215
     - 0.612
     - 0.080
     - 0.937
     - 0.051
     - 0.462
     - 0.496
     - 0.000
     - 1.947
   * - ``u_rec.u_axis``
     - 270
     - 0.279
     - 0.001
     - 0.375
     - 0.015
     - 0.294
     - 0.002
     - 0.000
     - 0.687
   * - ``u_frb_sram1``
     - 64
     - 1.000
     - 0.001
     - 0.311
     - 0.000
     - 0.279
     - 0.022
     - 0.002
     - 0.615
   * - ``u_ing_wr``
     - 173
     - 1.000
     - 0.354
     - 0.375
     - 0.000
     - 0.106
     - 0.053
     - 0.000
     - 0.534
   * - ``u_frb_sram0``
     - 64
     - 1.000
     - 0.001
     - 0.312
     - 0.000
     - 0.186
     - 0.013
     - 0.002
     - 0.513
   * - ``u_rec.u_frame``
     - 366
     - 0.065
     - 0.005
     - 0.174
     - 0.024
     - 0.213
     - 0.038
     - 0.000
     - 0.450
   * - ``u_ing_rd``
     - 58
     - 0.524
     - 0.194
     - 0.299
     - 0.005
     - 0.049
     - 0.085
     - 0.000
     - 0.438
   * - ``u_ing_cnt``
     - 44
     - 1.000
     - 0.032
     - 0.230
     - 0.000
     - 0.147
     - 0.005
     - 0.000
     - 0.382
   * - ``u_tsl_sram1``
     - 32
     - 1.000
     - 0.000
     - 0.151
     - 0.000
     - 0.101
     - 0.035
     - 0.001
     - 0.289
   * - ``u_tsl_sram3``
     - 32
     - 1.000
     - 0.000
     - 0.152
     - 0.000
     - 0.090
     - 0.042
     - 0.001
     - 0.285
   * - ``u_tsl_sram2``
     - 32
     - 1.000
     - 0.000
     - 0.154
     - 0.000
     - 0.079
     - 0.042
     - 0.001
     - 0.276
   * - ``u_tsl_sram0``
     - 32
     - 1.000
     - 0.000
     - 0.153
     - 0.000
     - 0.076
     - 0.041
     - 0.001
     - 0.271
   * - ``u_cmd``
     - 35
     - 1.000
     - 0.000
     - 0.202
     - 0.000
     - 0.066
     - 0.000
     - 0.000
     - 0.269
   * - ``u_ing_cnt.u_sync_count``
     - 36
     - 1.000
     - 0.013
     - 0.172
     - 0.000
     - 0.065
     - 0.000
     - 0.000
     - 0.237
   * - ``u_cmd.u_regs``
     - 251
     - 0.000
     - 0.000
     - 0.006
     - 0.019
     - 0.190
     - 0.000
     - 0.000
     - 0.214
   * - ``u_boot.u_corr``
     - 1,151
     - 0.005
     - 0.001
     - 0.100
     - 0.000
     - 0.024
     - 0.025
     - 0.000
     - 0.150
   * - ``u_boot``
     - 88
     - 0.091
     - 0.000
     - 0.050
     - 0.000
     - 0.019
     - 0.007
     - 0.000
     - 0.076
   * - ``u_rec.u_queue``
     - 31
     - 0.165
     - 0.001
     - 0.040
     - 0.000
     - 0.008
     - 0.023
     - 0.000
     - 0.071
   * - ``u_cmd.u_parser``
     - 34
     - 0.176
     - 0.000
     - 0.037
     - 0.000
     - 0.010
     - 0.008
     - 0.000
     - 0.054
   * - ``u_rec.u_builder``
     - 28
     - 0.144
     - 0.001
     - 0.029
     - 0.002
     - 0.008
     - 0.011
     - 0.000
     - 0.050
   * - ``u_boot.u_peak``
     - 258
     - 0.008
     - 0.001
     - 0.014
     - 0.000
     - 0.006
     - 0.002
     - 0.000
     - 0.022
   * - ``u_rec.u_logport``
     - 9
     - 0.002
     - 0.000
     - 0.003
     - 0.000
     - 0.009
     - 0.005
     - 0.000
     - 0.017
   * - ``u_rst_core``
     - 2
     - 1.000
     - 0.000
     - 0.012
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.012
   * - ``u_ing_cnt.u_rst_fe``
     - 2
     - 1.000
     - 0.000
     - 0.012
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.012
   * - ``g_ant_gate[2]``
     - 0
     - 
     - 
     - 0.000
     - 0.008
     - 0.000
     - 0.000
     - 0.000
     - 0.008
   * - ``g_ant_gate[0]``
     - 0
     - 
     - 
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.000
     - 0.007
   * - ``g_ant_gate[3]``
     - 0
     - 
     - 
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.006
   * - ``g_ant_gate[1]``
     - 0
     - 
     - 
     - 0.000
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 0.006
   * - ``u_rst_fe``
     - 2
     - 1.000
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
   * - ``u_cg_boot``
     - 0
     - 
     - 
     - 0.000
     - 0.002
     - 0.000
     - 0.000
     - 0.000
     - 0.002
   * - spare cells
     - 155
     - 0.012
     - 0.000
     - 0.068
     - 0.000
     - 0.014
     - 0.004
     - 0.000
     - 0.086
   * - unattributed
     - 0
     - 
     - 
     - 0.000
     - 1.304
     - 0.000
     - 0.530
     - 0.000
     - 1.834
   * - total
     - 6,634
     - 0.461
     - 0.113
     - 24.668
     - 1.450
     - 10.004
     - 15.194
     - 6.972
     - 58.288

The table of the 692 clock gates, one row each, is left out here; the command writes it.

.. list-table:: Power within reach of each kind of change (mW)
   :header-rows: 1

   * - Cells
     - Count
     - Internal
     - Switching
     - Total
     - Note
   * - registers with a load enable, clocked in most cycles
     - 155
     - 0.735
     - 0.017
     - 0.752
     - clocked 0.997, Q changes 0.027, gating on the enable reaches at most 0.719 mW
   * - registers without a load enable, clocked in most cycles
     - 2,746
     - 17.671
     - 2.555
     - 20.228
     - clocked 1.000, Q changes 0.251
   * - registers clocked in at most half of the cycles
     - 3,733
     - 3.597
     - 0.088
     - 3.688
     - clocked 0.042
   * - spare flops
     - 155
     - 0.068
     - 0.000
     - 0.068
     - 
   * - registers of drive 1, clocked in most cycles
     - 2,634
     - 16.947
     - 2.404
     - 19.353
     - 
   * - registers of drive 2 or more
     - 364
     - 1.571
     - 0.175
     - 1.746
     - 
   * - clock network, leaf buffers
     - 1,510
     - 2.597
     - 4.462
     - 7.059
     - 
   * - clock network, upper tree
     - 228
     - 1.315
     - 1.630
     - 2.945
     - 
   * - data buffers and inverters
     - 11,746
     - 0.810
     - 5.077
     - 5.888
     - 
   * - data buffers and inverters of drive 4 or more
     - 474
     - 0.049
     - 0.228
     - 0.277
     - 
   * - hold buffers
     - 533
     - 0.270
     - 0.166
     - 0.437
     - 

Registers with a load enable are those whose name from synthesis carries a ``$_DFFE``, ``$_SDFFE``,
``$_SDFFCE``, ``$_DFFSRE`` or ``$_ALDFFE`` cell type. Spare flops are counted apart. A register gated on its
enable still loads in at least the share of cycles in which its output changes, so the figure for gating is a
bound. Leaf buffers drive a register's or SRAM's clock pin directly. Hold buffers are the instances named
``hold`` and a number.

.. list-table:: Registers with a load enable, clocked in most cycles, by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Power (mW)
     - Q changes
     - Gating reaches at most (mW)
   * - ``u_rec.u_axis``
     - 73
     - 0.360
     - 0.001
     - 0.359
   * - ``u_trk.u_seq``
     - 24
     - 0.124
     - 0.003
     - 0.124
   * - ``u_rec.u_frame``
     - 21
     - 0.121
     - 0.093
     - 0.099
   * - ``u_trk.u_loop``
     - 4
     - 0.027
     - 0.000
     - 0.027
   * - ``u_rec.u_builder``
     - 4
     - 0.025
     - 0.003
     - 0.025
   * - ``u_boot``
     - 4
     - 0.024
     - 0.000
     - 0.024
   * - ``u_ing_wr``
     - 18
     - 0.032
     - 0.111
     - 0.023
   * - ``u_cmd.u_parser``
     - 3
     - 0.018
     - 0.000
     - 0.018
   * - ``u_ing_rd``
     - 3
     - 0.018
     - 0.012
     - 0.017
   * - ``u_rec.u_queue``
     - 1
     - 0.004
     - 0.001
     - 0.004

* Unattributed, no load: 687 cells, 0.000 mW.
* Unattributed, no output pin: 124,896 cells, 0.000 mW.
* Unattributed, reaches clock network first: 652 cells, 1.304 mW.
* Unattributed, reaches output ports first: 233 cells, 0.283 mW.
* Unattributed, reaches unattributed registers first: 547 cells, 0.247 mW.
* Split evenly between tied units: 423 cells, 0.827 mW.
* Clock network cells attributed by their loads: 5.373 mW in cells whose unit holds at least 90% of the
  registers and SRAMs they clock, 1.819 mW in cells whose unit holds less than half.
* Combinational cells attributed by their loads: 14.415 mW in cells whose unit holds at least 90% of the
  registers and SRAMs they reach first, 0.142 mW in cells whose unit holds less than half.
