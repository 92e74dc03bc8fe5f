Stepping C1: the clamp count, metal-only on stepping C
======================================================

Stepping C1 adds the clamp count to trailer beat 0 bits [22:16] with only the spare cells that the revised
stepping C carries (run record r14). This record gives the trials of its ECO on stepping C's routed database,
the first on a development build before stepping C's sign-off and the next on stepping C as signed off, and its
own sign-off, on commit b5b49dc. Slack, hold and power are sign-off's, and the edit's own slack
estimates are marked as such.

Sources and bench
-----------------

The patch ``eco/stepping_c1_rtl.patch`` on stepping B's sources adds ``rec_clamp_count`` and the two taps of
``loop_update``. Its unit bench (``make unit-c1``) passed every section on the patched copy, at seed 1 and
seeds 2 to 30, and each of its eight mutant copies failed it. Stepping C1's bench passed all twelve runs on the
patched RTL (``make bench-c1``), with every trailer count equal to the model's:

.. list-table:: Clamp counts in the bench
   :header-rows: 1

   * - Case
     - Count per frame
   * - ``workload``
     - 4, 3
   * - ``clamp_step``
     - 6
   * - ``saturation``
     - 16, 68, 19
   * - ``clamp_count_saturate``
     - 127 (169 limited corrections)
   * - ``clamp_count_abort``
     - 127 (aborted frame, 143 in the RTL's window), then 0

Four mutants of the count, in scratch copies that the project does not keep, were run against the bench.
Dropping the valid term failed 11 runs, dropping the clear at frame start 5 and dropping saturation 4. Dropping
the frame window failed none: the trailer is written two cycles after an abort, before the pipelined correction
arrives, and the next frame's start clears the count. The model is not exact to the cycle and cannot place a
correction between the two, so this mutant is answered by the unit bench alone, and the specification lists it.

Trial ECO on stepping C
-----------------------

The first trial ran on a development build of the revised stepping C. With the a21o of each write-data bit
straight on the SRAM pins, sign-off measured ``A_DIN[19]``'s slew at 0.812 ns against the macro's 0.595 ns,
and a tap ahead of the data's repeaters missed setup on bit 21 by 0.63 ns. The edit then learned to time its
choices: for each bit it tries the nets of the data's repeater chain, with and without one of the cluster's _2
buffers, on placement estimates with the slow library and stepping C's final constraints.

On stepping C as signed off in r14 (commit 15af5de), that ECO passed every project check, but its sign-off
failed two items of 30::

   FAIL  slack        setup/func/slow_1p08V_125C -0.22539 ns, u_rec.u_builder.state_q[0]$_DFFE_PP0P_/Q to u_frb_sram0.u_macro/A_DIN[21]
   FAIL  electrical   fanout u_rec.u_builder.state_q[1]$_DFFE_PP0P_/Q 9 (at most 8), every mode and corner

The trailer decode had tapped ``state_q[1]``, which already drove eight pins. Bit 21's data runs from
``_33456_`` at x = 571 um through inverters at x = 1,206 and 1,711 um to the north frame buffer, and the a21o
sat on the net after the last inverter, so the data went 160 um back to the count cluster and 160 um out again
through an a21o_1: 1.04 ns lost against stepping C's +0.816 ns. The edit's estimate had read +0.228 ns.

The edit now counts the loads of every net it taps and stops before a ninth, takes the trailer selection from
synthesis's own select net (``_01276_``, three loads) through the inverter of the general group beside the
record builder, and splits the long inverted data nets of bits 21 and 22 where they pass the cluster (an and2
with a nand2 of the trailer select and the count bit, and a mux2 with the inverted count bit), instead of
detouring the true nets. Its own estimate must keep 0.5 ns in hand. It uses 65 spare cells: 15 of the limit
cluster, 47 of the count cluster with seven of its flops, and the mux2 and two inverters of two general groups
beside the record builder. It changes 111 nets, and 11 more that crossed the used spares' output pins on Metal2
were routed again with them; the router ended with no violation and no antenna.

.. list-table:: Setup at the slow corner of the frame buffers' write data (ns)
   :header-rows: 1

   * - Pin
     - Stepping C
     - First ECO
     - Revised ECO
   * - north ``A_DIN[18]``
     - 1.238
     - 0.294
     - 0.385
   * - north ``A_DIN[20]``
     - 1.086
     - 0.157
     - 0.357
   * - north ``A_DIN[21]``
     - 0.816
     - -0.225
     - 0.411
   * - north ``A_DIN[22]``
     - 1.168
     - 0.057
     - 0.819
   * - south, least of bits 16 to 22
     - 1.596
     - 0.460
     - 1.134

The count flops' data pins have 3.03 to 3.39 ns of setup at the slow corner and 0.357 to 0.380 ns of hold at
the fast corner, met without an added cell. The spares left take 2.53% of the cell area with no row point more
than 96.7 um from a group with a free scan flop. Taking two inverters and a mux2 from general groups leaves the
nearest free inverter up to 177.5 um and the nearest free mux2 up to 143.8 um from a row point near the count
cluster; the spare map reports those distances and holds only the groups' reach to 100 um.

Sign-off
--------

Sign-off of level ``tsr_c1`` on C1's final database, from one build of commit b5b49dc, with ``--record``
(excerpt of its summary):

.. code-block:: text

   frozen      0 changes against stepping C's final database (ports, clock tree, placement, base layers,
               pins, pin order, outline)
   goals       cells added 0, removed 0, resized 0, moved 0
   power       59.334 mW on the workload
   setup       worst slack 0.23756 ns (every mode and corner)
   hold        worst slack 0.073222 ns (every mode and corner)
   SIGNOFF PASS  tsr_c1: 30 passed

The project's checks of the same build: ``equiv-c1`` EQUIVALENT (complete, against stepping C's sources with
the C1 patch), the fault check found at ``A_DIN[18]``, scan shift PASS through every chain, the base-layer XOR
against stepping C identical below Metal1, ``xcheck`` PASS, the hand-off check PASS (worst port 2.8 ps from flat
timing), and the spare map with 2.53% of the cell area left and a reach of 96.7 um.
