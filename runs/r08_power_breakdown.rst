Power by group and by unit, from r06's sign-off of both steppings
=================================================================

Stepping B drew 69.86 mW on the workload (``+test=workload``) in r06, at commit 8ac5cfc, and stepping C must draw
at most 62.87 mW, so 6.99 mW must go. This record splits r06's power by group and by unit to choose where.
No new sign-off was run. Every figure below comes from r06's two sign-off runs, which computed power on the final
netlist with extracted parasitics, and from the final DEF that each run read. Like sign-off's own power, all
figures are estimates at the typical corner only.

``scripts/power_breakdown.py`` reads sign-off's power of each instance, the workload's toggle rate and duty of
every pin, and the DEF's netlist. The tables of stepping B below are its output, pasted unchanged, from::

   make power-breakdown POWER_RUN=$R06/build/signoff/tsr_b POWER_DEF=$R06/build/stepping_b/flow/final.def \
       POWER_OUT=build/power/r06_b.rst

where ``R06`` is r06's checkout. Stepping A's run was split the same way, with ``signoff/tsr`` and
``build/flow/final.def``. Each took about 15 s.

Reconciliation
--------------

The script adds up the instances of each group and holds the sums to sign-off's own figures in the run's
``report.json``. It fails when one of them differs by more than 1%. Sign-off's clock figure is the block's clock
gates and clock network together, and its sequential, combinational and macro figures are the groups of the same
names. Its pad figure is zero. The internal, switching and leakage totals are held too, nine figures in all.
Both runs agree to the last digit printed::

   PASS  reconcile power_mw       69.8600 mW from the instances, 69.8600 mW in sign-off, difference -0.0000 mW (0.000%, at most 1.0%)
   PASS  reconcile sequential_power_mw 33.8075 mW from the instances, 33.8075 mW in sign-off, difference +0.0000 mW (0.000%, at most 1.0%)
   PASS  reconcile clock_power_mw 13.8831 mW from the instances, 13.8831 mW in sign-off, difference +0.0000 mW (0.000%, at most 1.0%)

.. list-table:: Both steppings by sign-off's groups (mW)
   :header-rows: 1

   * - Groups here
     - Sign-off figure
     - Stepping A
     - Stepping B
   * - sequential
     - ``sequential_power_mw``
     - 33.798
     - 33.808
   * - clock gates and clock network
     - ``clock_power_mw``
     - 13.882
     - 13.883
   * - combinational
     - ``combinational_power_mw``
     - 15.177
     - 15.200
   * - SRAM macros
     - ``macro_power_mw``
     - 6.970
     - 6.970
   * - all
     - ``power_mw``
     - 69.826
     - 69.860

Stepping B's ECO adds 0.034 mW, 0.023 mW of it in combinational cells.

``make power-breakdown-fault`` must see the script refuse two copies of the run. With the total of
``u_cg_boot.u_cell`` in the instance list raised by 2 mW it fails on the reconciliation, and with one pin of that
gate renamed in the activity it fails on the name::

   FAIL  reconcile power_mw       71.8600 mW from the instances, 69.8600 mW in sign-off, difference +2.0000 mW (2.863%, at most 1.0%)
   FAIL  reconcile clock_power_mw 15.8831 mW from the instances, 13.8831 mW in sign-off, difference +2.0000 mW (14.406%, at most 1.0%)
   FAIL  activity                 build/power/fault/renamed/activity/activity.tcl:165248: u_cg_boot.u_cell.GCLKB is neither a port nor a pin of the DEF

Groups
------

Registers are the cells with a flip-flop or latch in the kit's Liberty. The clock network is every buffer and
inverter whose output net is a clock net, either by the DEF's ``USE CLOCK`` or traced from ``clk_core`` and
``clk_fe`` through buffers, inverters and clock gates. The SRAMs are the macros.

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
     - 30.842
     - 2.961
     - 0.005
     - 33.808
     - 48.4
   * - clock gates
     - 5
     - 0.018
     - 0.007
     - 0.000
     - 0.026
     - 0.0
   * - clock network (buffers and inverters)
     - 1,133
     - 6.064
     - 7.793
     - 0.001
     - 13.858
     - 19.8
   * - combinational
     - 174,794
     - 4.657
     - 10.537
     - 0.006
     - 15.200
     - 21.8
   * - SRAM macros
     - 10
     - 6.932
     - 0.036
     - 0.001
     - 6.970
     - 10.0
   * - total
     - 182,576
     - 48.512
     - 21.335
     - 0.013
     - 69.860
     - 100.0

Units
-----

A register's, clock gate's or SRAM's unit comes from its name, at the second level under ``u_trk``, ``u_rec``,
``u_boot``, ``u_cmd`` and ``u_ing_*``. A combinational cell goes to the unit that holds most of the registers
and SRAMs its output reaches first, walking forward through combinational cells. A clock buffer goes to the
unit that holds most of the registers and SRAMs it clocks. The few registers without a hierarchical name are
placed like combinational cells, and the spare cells form a row of their own.

Clocked is the share of its clock's cycles in which a register's clock pin toggles. It is 1.0 for a free
register, and behind a clock gate the gate's output rate over its clock rate. Q changes is the toggle rate of
the register's output over the cycle rate of its clock port. Both are averaged over the unit's registers. A
register loads in at least the share of cycles in which its output changes.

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
     - 0.992
     - 0.292
     - 7.371
     - 0.000
     - 3.047
     - 6.365
     - 0.000
     - 16.783
   * - ``u_trk.u_loop``
     - 1,224
     - 0.993
     - 0.062
     - 6.720
     - 0.000
     - 3.495
     - 0.999
     - 0.000
     - 11.214
   * - ``u_trk.u_corr``
     - 611
     - 0.988
     - 0.225
     - 4.252
     - 0.000
     - 1.885
     - 4.489
     - 0.000
     - 10.626
   * - ``u_cap``
     - 292
     - 1.000
     - 0.500
     - 3.725
     - 0.000
     - 0.740
     - 1.583
     - 0.000
     - 6.048
   * - ``u_rec.u_frame``
     - 366
     - 1.000
     - 0.005
     - 2.150
     - 0.000
     - 0.738
     - 0.026
     - 0.000
     - 2.914
   * - ``u_trk.u_seq``
     - 215
     - 1.000
     - 0.080
     - 1.278
     - 0.000
     - 0.595
     - 0.542
     - 0.000
     - 2.415
   * - ``u_ing_sram0``
     - 25
     - 1.000
     - 0.173
     - 0.207
     - 0.000
     - 0.103
     - 0.146
     - 1.741
     - 2.197
   * - ``u_ing_sram1``
     - 25
     - 1.000
     - 0.173
     - 0.202
     - 0.000
     - 0.086
     - 0.144
     - 1.739
     - 2.171
   * - ``u_ing_sram2``
     - 25
     - 1.000
     - 0.171
     - 0.224
     - 0.000
     - 0.097
     - 0.101
     - 1.741
     - 2.163
   * - ``u_ing_sram3``
     - 25
     - 1.000
     - 0.170
     - 0.232
     - 0.000
     - 0.080
     - 0.097
     - 1.741
     - 2.150
   * - ``u_rec.u_axis``
     - 270
     - 1.000
     - 0.001
     - 1.459
     - 0.000
     - 0.639
     - 0.002
     - 0.000
     - 2.100
   * - ``u_cmd.u_regs``
     - 251
     - 1.000
     - 0.000
     - 1.502
     - 0.000
     - 0.523
     - 0.000
     - 0.000
     - 2.025
   * - ``u_ing_rd``
     - 58
     - 1.000
     - 0.194
     - 0.447
     - 0.000
     - 0.139
     - 0.147
     - 0.000
     - 0.733
   * - ``u_ing_wr``
     - 173
     - 1.000
     - 0.354
     - 0.384
     - 0.000
     - 0.164
     - 0.060
     - 0.000
     - 0.608
   * - ``u_frb_sram0``
     - 64
     - 1.000
     - 0.001
     - 0.312
     - 0.000
     - 0.198
     - 0.010
     - 0.002
     - 0.522
   * - ``u_frb_sram1``
     - 64
     - 1.000
     - 0.001
     - 0.313
     - 0.000
     - 0.171
     - 0.005
     - 0.002
     - 0.492
   * - ``u_ing_cnt``
     - 44
     - 1.000
     - 0.032
     - 0.230
     - 0.000
     - 0.085
     - 0.006
     - 0.000
     - 0.321
   * - ``u_ing_cnt.u_sync_count``
     - 36
     - 1.000
     - 0.013
     - 0.171
     - 0.000
     - 0.123
     - 0.000
     - 0.000
     - 0.295
   * - ``u_tsl_sram3``
     - 32
     - 1.000
     - 0.000
     - 0.155
     - 0.000
     - 0.089
     - 0.046
     - 0.001
     - 0.290
   * - ``u_tsl_sram1``
     - 32
     - 1.000
     - 0.000
     - 0.161
     - 0.000
     - 0.105
     - 0.015
     - 0.001
     - 0.282
   * - ``u_tsl_sram0``
     - 32
     - 1.000
     - 0.000
     - 0.153
     - 0.000
     - 0.109
     - 0.015
     - 0.001
     - 0.278
   * - ``u_tsl_sram2``
     - 32
     - 1.000
     - 0.000
     - 0.155
     - 0.000
     - 0.077
     - 0.046
     - 0.001
     - 0.278
   * - ``u_boot.u_corr``
     - 1,151
     - 0.012
     - 0.001
     - 0.145
     - 0.000
     - 0.089
     - 0.044
     - 0.000
     - 0.278
   * - ``u_cmd``
     - 35
     - 1.000
     - 0.000
     - 0.206
     - 0.000
     - 0.048
     - 0.000
     - 0.000
     - 0.254
   * - ``u_rec.u_queue``
     - 31
     - 1.000
     - 0.001
     - 0.184
     - 0.000
     - 0.063
     - 0.000
     - 0.000
     - 0.248
   * - ``u_cmd.u_parser``
     - 34
     - 1.000
     - 0.000
     - 0.205
     - 0.000
     - 0.036
     - 0.000
     - 0.000
     - 0.242
   * - ``u_rec.u_builder``
     - 27
     - 1.000
     - 0.001
     - 0.143
     - 0.000
     - 0.042
     - 0.005
     - 0.000
     - 0.189
   * - ``u_boot``
     - 88
     - 0.091
     - 0.000
     - 0.052
     - 0.000
     - 0.024
     - 0.001
     - 0.000
     - 0.077
   * - ``u_rec.u_logport``
     - 9
     - 1.000
     - 0.000
     - 0.057
     - 0.000
     - 0.007
     - 0.012
     - 0.000
     - 0.076
   * - ``u_boot.u_peak``
     - 258
     - 0.012
     - 0.001
     - 0.020
     - 0.000
     - 0.007
     - 0.003
     - 0.000
     - 0.030
   * - ``u_rst_core``
     - 2
     - 1.000
     - 0.000
     - 0.012
     - 0.000
     - 0.003
     - 0.000
     - 0.000
     - 0.015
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
   * - ``g_ant_gate[0]``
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
   * - ``g_ant_gate[2]``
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
     - 1.000
     - 0.000
     - 0.964
     - 0.000
     - 0.249
     - 0.010
     - 0.000
     - 1.223
   * - unattributed
     - 0
     - 
     - 
     - 0.000
     - 0.000
     - 0.000
     - 0.281
     - 0.000
     - 0.281
   * - total
     - 6,634
     - 0.775
     - 0.113
     - 33.808
     - 0.026
     - 13.858
     - 15.200
     - 6.970
     - 69.860

Clock gates
-----------

The RTL gates each antenna's tracking registers and the bootstrap detector, with five clock gates and 2,522
registers behind them.

.. list-table:: Clock gates
   :header-rows: 1

   * - Gate
     - Registers
     - Clocked
     - Registers by unit
   * - ``g_ant_gate[0].u_cg_ant.u_cell``
     - 258
     - 0.976
     - ``u_trk.u_loop`` 96, ``u_trk.u_corr`` 81, ``u_trk.u_tgen`` 81
   * - ``g_ant_gate[1].u_cg_ant.u_cell``
     - 258
     - 0.976
     - ``u_trk.u_loop`` 96, ``u_trk.u_corr`` 81, ``u_trk.u_tgen`` 81
   * - ``g_ant_gate[2].u_cg_ant.u_cell``
     - 258
     - 0.976
     - ``u_trk.u_loop`` 96, ``u_trk.u_corr`` 81, ``u_trk.u_tgen`` 81
   * - ``g_ant_gate[3].u_cg_ant.u_cell``
     - 258
     - 0.976
     - ``u_trk.u_loop`` 96, ``u_trk.u_corr`` 81, ``u_trk.u_tgen`` 81
   * - ``u_cg_boot.u_cell``
     - 1,490
     - 0.012
     - ``u_boot.u_corr`` 1151, ``u_boot.u_peak`` 258, ``u_boot`` 81

The workload tracks all four antennas nearly throughout, so the antenna gates stop their 1,032 registers in
only 2.4% of cycles. The bootstrap gate opens in 1.2% of cycles, and its 1,490 registers draw 0.176 mW. Clocked
in every cycle at the 6.50 uW that a drive-1 register draws here on average, they would draw about 9.7 mW
(estimate), so this gate already saves about 9.5 mW.

Where the power is and what can reach it
----------------------------------------

The first table collects the cells that each kind of change works on. Registers with a load enable are those
whose name from synthesis carries an enable cell type (``$_DFFE`` and its kin), and spare flops are counted
apart. Leaf buffers drive a register's or SRAM's clock pin directly. Hold buffers are the instances that hold
repair named ``hold`` and a number. A register gated on its enable still loads in at least the share of cycles
in which its output changes, so the figure for gating is a bound.

.. list-table:: Power within reach of each kind of change (mW)
   :header-rows: 1

   * - Cells
     - Count
     - Internal
     - Switching
     - Total
     - Note
   * - registers with a load enable, clocked in most cycles
     - 2,242
     - 11.922
     - 0.122
     - 12.046
     - clocked 0.989, Q changes 0.025, gating on the enable reaches at most 11.725 mW
   * - registers without a load enable, clocked in most cycles
     - 2,747
     - 17.785
     - 2.834
     - 20.621
     - clocked 1.000, Q changes 0.251
   * - registers clocked in at most half of the cycles
     - 1,490
     - 0.171
     - 0.004
     - 0.176
     - clocked 0.012
   * - spare flops
     - 155
     - 0.964
     - 0.000
     - 0.964
     - 
   * - registers of drive 1, clocked in most cycles
     - 4,626
     - 27.557
     - 2.528
     - 30.089
     - 
   * - registers of drive 2 or more
     - 385
     - 2.151
     - 0.429
     - 2.580
     - 
   * - clock network, leaf buffers
     - 872
     - 4.413
     - 5.149
     - 9.562
     - 
   * - clock network, upper tree
     - 261
     - 1.651
     - 2.645
     - 4.296
     - 
   * - data buffers and inverters
     - 13,687
     - 0.818
     - 5.114
     - 5.933
     - 
   * - data buffers and inverters of drive 4 or more
     - 394
     - 0.065
     - 0.294
     - 0.359
     - 
   * - hold buffers
     - 519
     - 0.258
     - 0.156
     - 0.414
     - 

.. list-table:: Registers with a load enable, clocked in most cycles, by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Power (mW)
     - Q changes
     - Gating reaches at most (mW)
   * - ``u_rec.u_frame``
     - 363
     - 2.128
     - 0.005
     - 2.109
   * - ``u_trk.u_loop``
     - 384
     - 1.893
     - 0.001
     - 1.891
   * - ``u_trk.u_corr``
     - 372
     - 1.908
     - 0.061
     - 1.783
   * - ``u_trk.u_tgen``
     - 324
     - 1.718
     - 0.078
     - 1.577
   * - ``u_cmd.u_regs``
     - 251
     - 1.502
     - 0.000
     - 1.502
   * - ``u_rec.u_axis``
     - 268
     - 1.447
     - 0.001
     - 1.446
   * - ``u_trk.u_seq``
     - 125
     - 0.650
     - 0.023
     - 0.632
   * - ``u_ing_rd``
     - 39
     - 0.194
     - 0.025
     - 0.188
   * - ``u_cmd.u_parser``
     - 31
     - 0.188
     - 0.000
     - 0.188
   * - ``u_rec.u_queue``
     - 27
     - 0.163
     - 0.001
     - 0.163
   * - ``u_rec.u_builder``
     - 27
     - 0.143
     - 0.001
     - 0.142
   * - ``u_rec.u_logport``
     - 9
     - 0.057
     - 0.000
     - 0.057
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

* Registers draw 33.81 mW, 48% of the block, and 30.84 mW of it is internal power, which the clock pin costs in
  every clocked cycle. The clock network draws 13.86 mW, the combinational cells 15.20 mW and the SRAMs
  6.97 mW. By unit, the template generator, loop unit and correlators of the tracking core draw 38.62 mW, the
  capture pass-through 6.05 mW, and the four ingress buffers with their wrappers 8.68 mW.
* A clock gate on an existing load enable reaches the most. The 2,242 registers with a load enable that are
  clocked in most cycles draw 12.05 mW and change in 2.5% of cycles, so gating them on their enables reaches at
  most 11.73 mW. In the units where they change in under 1% of cycles (``u_rec.u_frame``, the loop unit's
  per-antenna banks, ``u_cmd.u_regs``, ``u_rec.u_axis`` and the small record, command and bootstrap units), 1,364
  registers bound 7.52 mW. A gate that is mostly closed draws about 2 uW here (the bootstrap gate draws
  2.1 uW), so gating them in words of 8 to 16 registers, 85 to 170 gates, costs about 0.2 to 0.4 mW
  (estimate). When a new gate drives leaf buffers of its own, as the antenna gates do, those leaves stop too.
  This is the only change that reaches 6.99 mW alone, but the activity shows only the output changes, so the
  enables' duty must come from the bench before the gates are chosen.
* A smaller clock tree reaches part of the network's 13.86 mW. The leaf buffers draw 9.56 mW (4.41 mW internal,
  5.15 mW on their nets) and the upper tree 4.30 mW. About 3.0 mW of the leaf nets is the registers' own clock
  pins, which no tree removes (estimate: 5,160 registers clocked in most cycles, 2.94 fF each in the typical
  Liberty, 1.2 V, 275 million transitions per second). A leaf buffer drives 7.6 registers on average (6,634
  over 872), so a tree with a larger leaf fanout has room. How much it saves needs a trial clock tree, and this
  record gives no figure beyond the bound of about 10.9 mW.
* The 155 spare flops are clocked in every cycle with their data tied, and draw 0.96 mW, or 1.22 mW with their
  share of the leaf buffers. Tying their clocks off saves that, at the cost of a clock connection in any later
  metal-only change that uses one.
* Sizing down reaches little. The 385 registers of drive 2 draw 6.70 uW each against 6.50 uW for those of
  drive 1, about 0.08 mW in all (estimate). The data buffers and inverters draw 5.93 mW, but 5.11 mW of it is
  the switching of the nets they drive, which a smaller driver does not remove, and those of drive 4 or more
  draw 0.36 mW in all.
* Fewer hold buffers reach at most 0.41 mW, the whole power of the 519 hold buffers, and only 0.057 ns of hold
  slack is left at the fast corner.
* The capture pass-through's registers change in half of the cycles because the workload drives random data
  through them, and the ingress buffers' SRAMs draw 6.96 mW. None of these changes reaches them.

Limits of the attribution
-------------------------

* Unattributed, no load: 13 cells, 0.000 mW.
* Unattributed, no output pin: 125,297 cells, 0.000 mW.
* Unattributed, reaches output ports first: 228 cells, 0.281 mW.
* Split evenly between tied units: 463 cells, 1.105 mW.
* Clock network cells attributed by their loads: 6.434 mW in cells whose unit holds at least 90% of the
  registers and SRAMs they clock, 1.954 mW in cells whose unit holds less than half.
* Combinational cells attributed by their loads: 14.698 mW in cells whose unit holds at least 90% of the
  registers and SRAMs they reach first, 0.059 mW in cells whose unit holds less than half.
* A clock buffer goes whole to the unit that holds most of the registers it clocks, so the clock network
  column of the large units is too high and that of the small ones too low.
* SRAM inputs count as endpoints, so the logic that forms the SRAMs' addresses and write data goes to the
  SRAM wrappers' units.
* The antenna and bootstrap gates sit at the top level, so their own 0.026 mW is in rows named after them.
* Load enables are read from the cell types that synthesis puts in the register names. A register whose
  enable synthesis folded into its data logic counts as one without.
* Q changes is a lower bound of the loads. Glitches are not counted at all, because sign-off's activity comes
  from a run without cell delays.
* Spare cells and hold buffers are recognized by their names.

Not done here: the enables' duty in the workload, and any trial of the changes. The script has been run on r06's
two runs only.
