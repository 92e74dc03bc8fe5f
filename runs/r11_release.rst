Release 1.1: the release sign-off of all three steppings
========================================================

Main was cloned at commit dfdcdaf into an empty folder beside the locked limits, where ``make signoff
SIGNOFF_ARGS=--release`` ran at 8 threads. The run rebuilt stepping A from its sources to GDS, stepping B by its
ECO on stepping A's final database, and stepping C by its own flow variant, ran the project's checks on each,
built and checked every hand-off view, and ran the whole sign-off of each with the release bars. Stepping C's
final DEF came out byte for byte as the one that r10 signed off (md5 93bf1f2c).

Verdicts::

   SIGNOFF PASS tsr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL tsr_c (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

   FAIL  goals        3 of 4 items passed
           fail power_mw: 65.794 (at most 62.87) [open: 65.79 mW on the workload in r10, ...]

The lock was compared and passed for all three. The record check compared steppings A and B with the rows
that r06 recorded and passed (16 of 16 items each), so their figures are release 1.0's: stepping A setup
+0.217 ns, hold +0.057 ns, 69.83 mW, and stepping B +0.216 ns, +0.057 ns, 69.86 mW. Stepping C was compared
with the rows that r10 recorded and passed (16 of 16 items), so its figures are r10's: setup +0.010 ns,
hold +0.061 ns, 65.79 mW. With ``--release`` nothing may be open, and stepping C has its power goal in
``signoff/pending``, so the release bar turns that open row into a failure and stepping C is not signed off.
Every other check of stepping C passed. The make run ends with the failure of ``signoff-c``, the last target.

The project's checks of stepping C in the same run::

   PASS  clk_core registers 2.361 ns at the slow corner, reference 2.379 ns, -17.6 ps (limit 20 ps)
   FAIL  clk_fe registers 0.767 ns at the slow corner, reference 0.792 ns, -24.8 ps (limit 20 ps)
   FAIL  clk_core registers 1.035 ns at the fast corner, reference 1.004 ns, +31.9 ps (limit 20 ps)
   PASS  clk_fe registers 0.355 ns at the fast corner, reference 0.344 ns, +11.2 ps (limit 20 ps)
   OPEN  clock_arrival_c, listed in signoff/pending
   PASS  SRAM lead 1.487 ns, least over the clk_core SRAMs
   SCAN SHIFT PASS
   equiv: EQUIVALENT (exit 0)       stepping C's final netlist against stepping B's RTL, gates as enables
   PASS  view timing func-slow 541 setup and 539 hold checks, most optimistic +3.2 ps at fe_data[15] (at most +5)
   PASS  view timing func-fast 541 setup and 539 hold checks, most optimistic +2.0 ps at fe_data[113] (at most +5)
   HANDOFF CHECK PASS               stepping C's views, with every fault target failing

Steppings A and B passed the same checks as in r07, with the hand-off views now also held to flat timing
(every port within +2.8 ps), and the fault targets of every check failed as they must.

The run took 65.2 minutes (274 minutes of CPU) on a machine that ran nothing else of weight. Release 1.1 is
commit dfdcdaf, tagged ``v1.1``.
