Stepping C revised for a metal-only change
==========================================

Release 1.2 left stepping C unable to take a metal-only change: all 155 spare flops hung on the bootstrap
detector's gated clock, which runs only while a frame is acquired and in shift, and its clock arrival met stepping
A's by 1.8 ps at one corner, with up to 60 ps of spread between builds. This record gives the revision, from
commit 26ff490 to commit 15af5de. Every build went from synthesis to GDS in stepping C's flow variant
on this machine at eight threads. Arrivals and spreads come from the project's clock report on the routed layout
(``make clock-report-c``, against stepping A's 2.3787 and 1.0035 ns for ``clk_core`` and 0.7920 and 0.3438 ns
for ``clk_fe``), and power, slack and hold from ``signoff run signoff/tsr_c.toml --only
slack,clocks,power,electrical``. Power is sign-off's, at the typical corner on the ``+test=workload`` run, and
is an estimate in that sense.

Spare flops and clusters
------------------------

Two ways were open: each spare flop on an ungated ``clk_core`` leaf, or on a spare clock gate of its region
with its enable tied low and a high tie beside it. Build 3 tried the second, with one ``sg13g2_slgcp_1`` for
each of eight parts of the die, and the clock report stopped with a domain error while it summed the registers'
arrivals. The cause was not traced further. With the enable tied low and ``scan_en`` held low by the functional
mode's case analysis, a timer may take the gate's output as a constant and give those 155 flops no clock in the
functional mode, which the constraints checks would then have to answer. The spare flops went on ungated leaves
instead (``flow/stepping_c/spares.tcl``), at a cost that r10 put at 1.2 mW. Stepping C also
carries two clusters for stepping C1 now, ``eco_limit`` (21 gates) beside the correction register and
``eco_count`` (8 scan flops and 47 gates) beside the record builder.

Clock spread
------------

The first build with the flops on ungated leaves spread ``clk_core``'s registers 0.354 ns apart at the slow
corner, over the clock report's 0.3 ns (r12: 0.261 ns). The tree builder had judged the same tree 0.198 ns wide
on the placement estimate, and the global routing estimate already read 0.344 ns, so the tree was balanced on
wire values that routing did not give it. The earliest registers stood by the ``clk_core`` port (the
``rec_axis`` output data and FIFO, 2.195 ns) and the latest in the far west (``u_trk.u_seq``, up to 2.549 ns).

.. list-table:: Tries at the spread (slow corner, routed)
   :header-rows: 1

   * - Build
     - Change
     - ``clk_core`` spread (ns)
   * - 2
     - spare flops on ungated leaves
     - 0.354
   * - 4
     - the tree builder's level balancing asked for, which it always applies
     - 0.354, the same layout
   * - 6
     - clock wire values for the estimate from the routed mix of layers, which the tree builder does not read
       for trunks
     - 0.354, the same layout
   * - trial
     - the layout tool's own repair of the routed tree, two rounds
     - 0.310, with the SRAM lead down from 1.48 to 1.29 ns
   * - 7
     - estimates that foretell extraction from the kit's rules, set before the tree
     - 0.209 (fast corner 0.179)

The repair of the routed tree counts the SRAM clock pins, which lead on purpose, in the skew that it evens out,
so it was not taken into the flow. Build 7's setting stands as stepping C's pre-tree hook.

Arrival after routing
---------------------

Build 7's arrival was 101 and 59 ps late for ``clk_core`` and 60 and 28 ps late for ``clk_fe`` (slow and fast),
since the tree hook's targets had been corrected for the old estimates. The targets now start from stepping A's
figures less build 7's routing change and a reserve, and a scripted stage after detailed routing
(``flow/stepping_c/arrival.tcl``) sets the rest: for a clock more than 15 ps off at either corner, it tries the
kinds of the chain's last two buffers and the root, routes only their nets again for each trial, measures it and
keeps the nearest.

.. list-table:: Registers' mean clock arrival against stepping A after routing (ps), slow and fast corner
   :header-rows: 1

   * - Build
     - Change
     - ``clk_core``
     - ``clk_fe``
   * - 7
     - estimates that foretell extraction, targets from the old estimates
     - +101.4, +59.4
     - +59.7, +27.8
   * - 8
     - new targets; the stage as first written, 12 trials of two cells
     - -8.6, +9.1
     - +58.8, +44.3
   * - 9
     - each trial starts from the cells' routed places; a clock within 15 ps keeps its routes
     - -8.5, +9.1
     - +13.5, +4.1

In build 8 the stage kept ``clk_fe``'s kinds but had moved its cells: each trial legalized a wider cell from
wherever the last one had left it, and the routes that came back were 45 ps slower than the flow's. Build 9
starts every trial from the routed places and leaves a clock within 15 ps alone. Its stage changed
``clk_core``'s root from ``buf_16`` to ``buf_8`` (-39.9 and +3.5 ps before it), and routed four nets again.

Sign-off
--------

Build 9 is the committed state. ``signoff run signoff/tsr_c.toml`` passed every check but the record, whose
figures were r12's; the record was then renewed with ``--record`` on the checks that give the main figures
(bench, size, placement, routing, power, slack, constrained, sdc, exceptions), on the same layout::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       15 of 16 items passed
   figures: power_mw=59.323 setup_slack_ns=0.23149 hold_slack_ns=0.072321 cell_area_um2=8.6732e+05
   SIGNOFF FAIL tsr_c (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table:: Stepping C before and after the revision
   :header-rows: 1

   * - Figure
     - Stepping C (r12)
     - Stepping C (r14)
   * - power on the workload (mW)
     - 58.29
     - 59.32 (goal 62.87)
   * - setup, hold (ns)
     - +0.124, +0.032
     - +0.231, +0.072
   * - least port hold at the fast corner (ns)
     - 0.032 (``cmd_tdata[24]``)
     - 0.090 (``cmd_tdata[31]``)
   * - static IR drop, VDD and VSS
     - 0.152%, 0.104%
     - 0.185%, 0.130%
   * - cell area, utilization
     - 880,064 um2, 52.6%
     - 867,321 um2, 52.2%
   * - ``clk_core`` registers' spread, slow and fast (ns)
     - 0.261, 0.142
     - 0.221, 0.127
   * - SRAM lead at the slow corner (ns)
     - 1.56
     - 1.64
   * - clock arrival against stepping A (ps): clk_core slow, fast; clk_fe slow, fast
     - -5.4, +18.2; -7.2, -13.5
     - -8.5, +9.1; +13.5, +4.1
   * - spares: share, reach; flops on ungated leaves
     - 2.46%, 96.7 um; none
     - 2.65%, 96.7 um; 163 of 163
   * - mutants, coverage
     - 28 of 30, 19 of 20; 100%, 99.57%
     - 28 of 30, 19 of 20; 100%, 99.57%

Power rose from 58.29 to 59.32 mW. Build 2, the first with the spare flops on ungated leaves and the tree as
before, drew 59.21 mW, so most of the rise is the spare flops' clock pins. The worst setup path moved from the replay pointer (r12) to the divider's remainder::

   setup, func, slow
      0.232  u_trk.u_loop.u_error.remainder_d[1][0]$_DFF_PP0_  ->  u_trk.u_loop.u_error.remainder_d[2][14]$_DFF_PP0_
      0.232  u_trk.u_loop.u_error.remainder_d[1][0]$_DFF_PP0_  ->  u_trk.u_loop.u_error.remainder_d[2][7]$_DFF_PP0_
   hold, func and shift, fast
      0.072  u_trk.u_loop.u_update.valid_10$_DFF_PP0_  ->  u_trk.u_loop.u_average.g_bank[0].integral_q[4]$_DFFE_PP0P_
      0.073  u_ing_wr.sram_din[71]$_DFF_P_  ->  u_ing_sram2.u_macro
      0.074  spare_142_flop  ->  u_trk.u_corr.u_late.g_bank[2].acc_i_q[13]$_DFFE_PP0P_

The project's checks ran on the same build: the floorplan check with the C1 clusters and its fault, the
measurement (utilization 52.2%, within two points of the target, so listed in the pending list), the clock report
above, the scan shift through the eight chains, the four-state check of the final netlist, the proof of the final
netlist against stepping B's RTL with the clock gates read as enables and its fault, the hand-off views and
their check (every port within +2.8 ps of flat timing) with its faults, and the spare map with its faults::

   PASS  stepping C1 clusters     limit cluster 28 cells within 31.7 um of every loop_corr flop, count cluster 70 cells with 8 flops, each with a _2 driver
   PASS  spare share in C         22974 um2, 2.65 % of 867321 um2 of cells, required 2 to 3 %
   PASS  spare reach in C         farthest row point 96.7 um from a group with a free scan flop, at 785.08 204.12, required 100 um at most
   PASS  spare clocks in C        163 spare flops on 136 ungated clk_core leaves, 1 to 7 to a leaf
   SCAN SHIFT PASS
   equiv: EQUIVALENT (exit 0)       stepping C's final netlist against stepping B's RTL, gates as enables
   PASS  view timing func-slow 541 setup and 539 hold checks, most optimistic +2.8 ps at cap_out[67] (at most +5)
   PASS  view timing func-fast 541 setup and 539 hold checks, most optimistic +1.5 ps at rec_tdata[46] (at most +5)
   HANDOFF CHECK PASS

A second whole sign-off of the same build, after the record, gave SIGNOFF PASS::

   SIGNOFF PASS tsr_c: 31 passed; not applicable: rebuilt, levels, faults

Not run on this build: the power breakdown by group and unit, since the change moved only the spare flops'
clocks and the tree.
