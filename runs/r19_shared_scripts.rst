Shared scripts, and main rebuilt
================================

The flow, check and test scripts of the four steppings had grown by copying. Stepping C's spares script
repeated 148 lines of stepping A's, its synthesis script was a copy with clock gates added, its clock tree hook
repeated A's SRAM branch, four timing scripts and five layout check scripts each carried the same readers and
checks, the two equivalence job scripts wrote the same job lines, and the clamp count's unit bench kept eight
full copies of the module as its mutants. Each repeated piece now stands once, and this run shows that the
layouts, the netlists and every check come out as before.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Shared piece
     - Used by
     - Shown unchanged by
   * - d7d864a
     - ``flow/spare_cells.tcl`` (room search, group making), ``flow/spare_groups.tcl`` (general groups)
     - the spares scripts of steppings A and C
     - placed DEFs of A and C byte for byte r18's (d4f0cc03, dcd4b512)
   * - 923ecec
     - ``flow/sram_branch.tcl``
     - the clock tree hooks of steppings A and C
     - tree DEFs of A and C byte for byte r18's (a80516f8, 33eea142)
   * - 54ea340
     - the synthesis script, with clock gating switched by the make file
     - steppings A, B, C and C1
     - the four netlists, their cell counts and C's hints byte for byte r18's
   * - a87df37
     - the equivalence job module in ``tools/``
     - the netlist proofs and the mutant proofs
     - job files and messages equal on the same inputs, and ``mutant-proofs-fault`` finds its mutant
   * - 88db21f
     - ``scripts/timing_common.tcl``
     - clamp reserve, clock report, arrival measurement, hand-off port timing
     - every report line, written file and exit status on r18's layouts, fault cases included
   * - e1a8545
     - ``scripts/layout_files.py``
     - floorplan, measurement, hand-off, spare map and power breakdown checks
     - every output on r18's layouts byte for byte but the printed run times, fault cases and spare maps included
   * - 0477680
     - the clamp count's mutants as patches on the generated module
     - ``make unit-c1``
     - every mutant fails the same sections, and a patch that no longer applies stops the run

The shared pieces that the make files did not list yet were added to their stages' prerequisites (7f403fd,
82f1d3b, 9145cb3, c204f40). The repository's pairs of repeated places fell from 263 to 226. The rest are in the
frozen RTL and the locked testbench, the two ECO scripts (whose messages name their own stepping), and runs of a
similar shape.

Release run
-----------

Main was cloned at commit e1a8545 into an empty folder beside the locked limits, and ``make signoff
SIGNOFF_ARGS=--release`` ran at 8 threads. It took 98.3 minutes (22:05:55 to 23:44:12), with the landing check
beside it for the first 13 minutes. Verdicts::

   SIGNOFF PASS tsr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsr_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsr_c1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed for each (16 of 16 items), and every figure equals r18's::

   tsr     power_mw=69.826 setup_slack_ns=0.21664 hold_slack_ns=0.056959
   tsr_b   power_mw=69.86  setup_slack_ns=0.21568 hold_slack_ns=0.057059
   tsr_c   power_mw=59.323 setup_slack_ns=0.23149 hold_slack_ns=0.072321
   tsr_c1  power_mw=59.334 setup_slack_ns=0.23756 hold_slack_ns=0.073222

.. list-table:: Final layouts against r18's
   :header-rows: 1

   * - Stepping
     - Final DEF (MD5)
     - GDS
   * - A
     - 09c24c70, the same
     - equal by KLayout's layout comparison
   * - B
     - 4f3e7c2e, the same
     - equal
   * - C
     - 8c63ab23, the same
     - equal
   * - C1
     - 9acac701, the same
     - equal

The GDS files differ from r18's only in the time stamps of their library and cell records, so they were
compared with KLayout's ``LayoutDiff`` on every layer and cell, which finds stepping A's layout different from
stepping B's. Stepping C's arrival check repeated r18's lines (-8.5 and +9.1 ps for ``clk_core``, +13.5 and
+4.1 ps for ``clk_fe``). The project's checks and their fault targets that ``make signoff`` runs all passed, and
on the same build folder the fault targets outside it failed as they must: ``clock-report-fault`` (registers
apart), ``measure-fault`` (capture stage of ``cap_in[7]``), ``power-breakdown-fault`` (``GCLKB`` neither a port
nor a pin) and ``scan-shift-fault`` (29 bits wrong), each in 2 to 13 s.

Landing check
-------------

The landing check passed on a clean clone of commit e1a8545 with an empty home in 12.6 minutes at 4 threads.
The mutant proofs' fault target found its mutant in 23 s (``reader_antenna3_phase: NOT-EQUIVALENT (exit 1,
23 s)``). Nothing in this run changed a database, so ``signoff.csv`` keeps r06's, r14's and r15's rows, and
release 1.3 stays commit cc176b0.
