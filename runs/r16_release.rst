Release 1.3: the release sign-off of all four steppings
=======================================================

Main was cloned at commit cc176b0 into an empty folder beside the locked limits, where ``make signoff
SIGNOFF_ARGS=--release`` ran at 8 threads. The run rebuilt stepping A from its sources to GDS, stepping B by its
ECO on stepping A's final database, stepping C by its own flow variant (with its arrival stage after detailed
routing), and stepping C1 by its ECO on stepping C's final database, ran the project's checks on each, built and
checked every hand-off view, and ran the whole sign-off of each with the release bars.

Verdicts::

   SIGNOFF PASS tsr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsr_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsr_c1: 31 passed; not applicable: rebuilt, levels, faults

The lock was compared and passed for all four, and the record check compared each stepping with its rows in
``signoff.csv`` and passed (16 of 16 items each): steppings A and B with r06's rows, stepping C with r14's and
stepping C1 with r15's. The figures are therefore those runs' figures, repeated by this build::

   tsr     power_mw=69.826 setup_slack_ns=0.21664 hold_slack_ns=0.056959
   tsr_b   power_mw=69.86  setup_slack_ns=0.21568 hold_slack_ns=0.057059
   tsr_c   power_mw=59.323 setup_slack_ns=0.23149 hold_slack_ns=0.072321
   tsr_c1  power_mw=59.334 setup_slack_ns=0.23756 hold_slack_ns=0.073222

Stepping C1's sign-off counts 31 items here against 30 in r15, since the lock is compared in a release run.
The pending list holds no sign-off item; its one row, stepping C's utilization of 52.2%, is the project's own
listing.

The project's checks of steppings C and C1 in the same run (excerpts)::

   PASS  clk_core registers 2.370 ns at the slow corner, reference 2.379 ns, -8.5 ps (limit 20 ps)
   PASS  clk_fe registers 0.805 ns at the slow corner, reference 0.792 ns, +13.5 ps (limit 20 ps)
   PASS  clk_core registers 1.013 ns at the fast corner, reference 1.004 ns, +9.1 ps (limit 20 ps)
   PASS  clk_fe registers 0.348 ns at the fast corner, reference 0.344 ns, +4.1 ps (limit 20 ps)
   PASS  SRAM lead 1.635 ns, least over the clk_core SRAMs
   PASS  spare share in C         22974 um2, 2.65 % of 867321 um2 of cells, required 2 to 3 %
   PASS  spare reach in C         farthest row point 96.7 um from a group with a free scan flop, at 785.08 204.12, required 100 um at most
   PASS  spare share after C1     21907 um2 left, 2.53 % of 867321 um2 of cells, required 2 % at least
   PASS  spare reach after C1     farthest row point 96.7 um from a group with a free scan flop, at 785.08 204.12, required 100 um at most
   PASS  base layers (10 layers, 11 shape and text sets) identical
   SCAN SHIFT PASS                  (steppings B, C and C1)
   equiv: EQUIVALENT (exit 0)       (steppings C and C1, each with its fault target NOT-EQUIVALENT as it must be)
   PASS  view timing func-slow 541 setup and 539 hold checks, most optimistic +2.8 ps at cap_out[67] (at most +5)
   PASS  view timing func-fast 541 setup and 539 hold checks, most optimistic +1.5 ps at rec_tdata[46] (at most +5)
   PASS  view timing shift-slow 541 setup and 539 hold checks, most optimistic +2.8 ps at cap_out[40] (at most +5)
   PASS  view timing shift-fast 541 setup and 539 hold checks, most optimistic +1.5 ps at rec_tdata[46] (at most +5)
   HANDOFF CHECK PASS               (all four steppings)

The arrival figures equal r14's: stepping C's least margin inside the 20 ps bound is 6.5 ps (``clk_fe`` at the
slow corner). Stepping A's and B's checks passed as in r13, and the fault target of every check failed as it
must.

The run took about 176 minutes (its log's first and last lines) on a machine that also ran one landing check
(``.ci/run`` on a clean clone of the same commit, which passed in 12.2 minutes at four threads). Release 1.3 is
commit cc176b0, tagged ``v1.3``.
