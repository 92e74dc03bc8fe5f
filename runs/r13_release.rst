Release 1.2: the release sign-off of all three steppings
========================================================

Main was cloned at commit f540ac7 into an empty folder beside the locked limits, where ``make signoff
SIGNOFF_ARGS=--release`` ran at 8 threads. The run rebuilt stepping A from its sources to GDS, stepping B by its
ECO on stepping A's final database, and stepping C by its own flow variant, ran the project's checks on each,
built and checked every hand-off view, and ran the whole sign-off of each with the release bars. Stepping C's
final DEF came out byte for byte as the one that r12 signed off (md5 afeb030c).

Verdicts::

   SIGNOFF PASS tsr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsr_c: 31 passed; not applicable: rebuilt, levels, faults

The lock was compared and passed for all three. The record check compared each stepping with its rows in
``signoff.csv``: steppings A and B with the rows that r06 recorded, and stepping C with the rows that r12
recorded, and passed (16 of 16 items each). So the figures are release 1.0's for steppings A and B (setup
+0.217 and +0.216 ns, hold +0.057 ns, 69.83 and 69.86 mW) and r12's for stepping C (setup +0.124 ns, hold
+0.032 ns, 58.29 mW). The pending list holds no sign-off item; its one row, stepping C's utilization of 52.6%,
is the project's own listing.

The project's checks of stepping C in the same run::

   PASS  clk_core registers 2.373 ns at the slow corner, reference 2.379 ns, -5.4 ps (limit 20 ps)
   PASS  clk_fe registers 0.785 ns at the slow corner, reference 0.792 ns, -7.2 ps (limit 20 ps)
   PASS  clk_core registers 1.022 ns at the fast corner, reference 1.004 ns, +18.2 ps (limit 20 ps)
   PASS  clk_fe registers 0.330 ns at the fast corner, reference 0.344 ns, -13.5 ps (limit 20 ps)
   PASS  SRAM lead 1.555 ns, least over the clk_core SRAMs
   SCAN SHIFT PASS
   equiv: EQUIVALENT (exit 0)       stepping C's final netlist against stepping B's RTL, gates as enables
   PASS  view timing func-slow 541 setup and 539 hold checks, most optimistic +4.1 ps at rec_tdata[59] (at most +5)
   PASS  view timing func-fast 541 setup and 539 hold checks, most optimistic +2.6 ps at rec_tdata[33] (at most +5)
   PASS  view timing shift-slow 541 setup and 539 hold checks, most optimistic +4.2 ps at rec_tdata[59] (at most +5)
   PASS  view timing shift-fast 541 setup and 539 hold checks, most optimistic +2.6 ps at rec_tdata[33] (at most +5)
   HANDOFF CHECK PASS

Stepping C's sign-off in this run, with the release bars and the record compared::

   PASS  lock         3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   figures: power_mw=58.288 period_ns=7.2727 setup_slack_ns=0.12415 hold_slack_ns=0.032041

Steppings A and B passed the same checks as in r11, and the fault targets of every check failed as they must.

The run took 85.4 minutes on a machine that also ran one landing check (``.ci/run`` on a clean clone of the same
commit, which passed in 11.3 minutes at four threads). Release 1.2 is commit f540ac7, tagged ``v1.2``. It is the
release that release 1.1 was to be: release 1.1 (dfdcdaf, ``v1.1``) stays as r11 recorded it, with stepping C
not signed off.
