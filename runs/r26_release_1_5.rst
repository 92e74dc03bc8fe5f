Release 1.5
===========

Release 1.5 adds speed grade E to steppings A, B, C and C1 and derivative D. One clean checkout of commit
fd6d790, beside the locked limits, ran ``make signoff SIGNOFF_ARGS=--release THREADS=8 JOBS=8``, which rebuilt all
six from synthesis to GDS, ran the project's checks on each, built and checked every hand-off view, and ran the
whole sign-off of each level with the release bars. The run took about 161 minutes (20:47 to 23:28 by its log),
with a landing check and the layouts of run record r27 running beside it for most of that time. It is the third
attempt; run record r25 gives the two before it, which stopped on faults in the make files.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level
     - Verdict
     - Final DEF (MD5, first 8 digits)
   * - ``tsr`` (stepping A)
     - SIGNOFF PASS, 30 passed, lock and record compared
     - 09c24c70, as release 1.4
   * - ``tsr_b``
     - SIGNOFF PASS, 31 passed
     - 4f3e7c2e, as release 1.4
   * - ``tsr_c``
     - SIGNOFF PASS, 31 passed
     - 8c63ab23, as release 1.4
   * - ``tsr_c1``
     - SIGNOFF PASS, 31 passed
     - 9acac701, as release 1.4
   * - ``tsr_d`` (derivative D)
     - SIGNOFF PASS, 30 passed
     - cb9c5db1, as release 1.4
   * - ``tsr_e`` (speed grade E)
     - SIGNOFF PASS, 31 passed
     - 2fdbbff3, as in run record r24

The synthesized netlists of steppings A, C and C1 were byte for byte release 1.4's (``0e055950``, ``b9e4bd25``
and ``bebad2fc``), and E's was run record r24's (``34f2b799``). The record check compared every figure that
sign-off records with its row in ``signoff.csv`` on all six levels (16 of 16 items each) and passed, and the
lock check found none of the 77 locked files missing or changed.

The project's checks passed on all six, and every fault target among them failed as it must, the clamp fault
with the period cut through ``TSR_CORE_PERIOD`` and the spare maps of steppings A and B with their own command
among them (the two faults of run record r25). All six hand-off checks passed.

Not run
-------

* ``make ir-sweep-d`` and ``make ir-sweep-e`` run after sign-off and are not part of ``make signoff``. Their
  figures are those of run records r21 and r24, on the same final DEFs.
* The fault targets outside ``make signoff`` (``mutant-proofs-fault``, ``power-breakdown-fault`` and others)
  were not run again, since their scripts did not change.
* The tag ``v1.5`` is set on commit fd6d790 in this checkout.
