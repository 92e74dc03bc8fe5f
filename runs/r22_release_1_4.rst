Release 1.4
===========

Release 1.4 adds derivative D to steppings A, B, C and C1. One clean checkout of commit ce554f7, beside the
locked limits, ran ``make signoff SIGNOFF_ARGS=--release THREADS=8 JOBS=8``, which rebuilt all five from
synthesis to GDS, ran the project's checks on each, built and checked every hand-off view, and ran the whole
sign-off of each level with the release bars. The run took 123.9 minutes.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level
     - Verdict
     - Final DEF (MD5, first 8 digits)
   * - ``tsr`` (stepping A)
     - SIGNOFF PASS, 30 passed, lock and record compared
     - 09c24c70, as release 1.3
   * - ``tsr_b``
     - SIGNOFF PASS, 31 passed
     - 4f3e7c2e, as release 1.3
   * - ``tsr_c``
     - SIGNOFF PASS, 31 passed
     - 8c63ab23, as release 1.3
   * - ``tsr_c1``
     - SIGNOFF PASS, 31 passed
     - 9acac701, as release 1.3
   * - ``tsr_d`` (derivative D)
     - SIGNOFF PASS, 30 passed, record compared (16 of 16)
     - cb9c5db1, as in run record r21

The synthesized netlists of steppings A, C and C1 were byte for byte release 1.3's (``0e055950``, ``b9e4bd25``
and ``bebad2fc``), and every figure that sign-off records equalled its row in ``signoff.csv``, which the record
check compared on every level.

The project's checks passed on all five, and every fault target among them failed as it must. The new ones in
this release: the clock report on a copy of stepping A's layout with registers that no clock reaches
(``260 register clock pins have no clock arrival``), D's floorplan check on D's layout given stepping A's die
(``FAIL  aspect  height 0.6250 times the width``), D's spare map on a copy without the flop of ``spare_34`` and
one with a cluster flop behind a clock gate, D's equivalence fault (found at ``cap_out[0]``) and D's hand-off
faults. D's views came within 2.9 ps of flat timing, its routed utilization was 53.33%, its SRAM lead 1.361 ns,
and its scan shift passed through all eight chains.

Not run
-------

* ``make ir-sweep-d`` runs after sign-off and is not part of ``make signoff``. Its figures are run record r21's,
  on the same final DEF.
* The fault targets outside ``make signoff`` (``mutant-proofs-fault``, ``power-breakdown-fault`` and others)
  were not run again, since their scripts did not change.
