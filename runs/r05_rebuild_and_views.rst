Rebuild on a new machine and the hand-off views
===============================================

The build machine was replaced, so main was cloned afresh at commit 912fcd4 and ``make signoff`` ran at
8 threads without ``--record``, to check that the committed files alone rebuild the signed-off layout. The run
took 49.6 minutes and gave the same result as r04. Sign-off's record check compared
every recorded figure with ``signoff.csv`` and passed.

Verdict::

   SIGNOFF PASS tsr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Excerpts of the report::

   PASS  bench        16 of 16 items passed, 19 s
   PASS  slack        39 of 39 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 834 s
   PASS  drc          3 of 3 items passed, 2658 s
   PASS  record       16 of 16 items passed, 0 s

Setup slack (+0.217 ns at the slow corner), hold slack (+0.057 ns at the fast corner), cell area
(897,589 um2), power (69.83 mW), IR drop (0.165%), mutants (27 of 30, 19 of 20) and coverage (100% of lines,
99.56% of branches) are the figures of r04 to the last digit. The project's layout, clock, scan and floorplan
checks in the same run passed with r04's figures. The four surviving mutants are the ones of r04. The
specification's known limits give why each survives, and three of them change no output under any input.

Hand-off views
--------------

The same build then ran ``make check-handoff check-handoff-fault``. The first writes the abstract LEF and
the slow and fast Liberty views from the final database, each corner in a session of its own, and holds them to
the final DEF and netlist. The second gives the check the slow view in place of the fast one, which it must
reject. Since then ``make signoff`` runs both before the sign-off command.

::

   PASS  outline              2269.76 x 1418.60 um
   PASS  pins                 545 signal pins, the same names, directions and shapes
   PASS  supplies, obstructions VDD, VSS on TopMetal1, obstructions on Metal1 to Metal5
   PASS  slow view pins       20 ports
   PASS  fast view pins       20 ports
   PASS  slow view arcs       12 data ports timed against their interface's clock
   PASS  fast view arcs       12 data ports timed against their interface's clock
   PASS  corner order         11 clock-to-output and clock latency arcs faster in the fast view
   HANDOFF CHECK PASS

.. list-table:: Figures of the views (the largest table value over each bus)
   :header-rows: 1

   * - Arc
     - Slow view (ns)
     - Fast view (ns)
   * - ``clk_core`` clock tree, shortest and longest path
     - 1.264 and 2.928
     - 0.642 and 1.358
   * - ``clk_core`` minimum period
     - 6.757
     - 2.903
   * - ``rec_tdata`` clock to output
     - 5.671
     - 2.500
   * - ``cmd_tdata`` setup and hold
     - -0.717 and 2.637
     - -0.251 and 1.225

Not checked: the views' timing against sign-off's own port slacks, and the LEF's obstructions against the
routed shapes. The check reads pins with orientation N alone and fails on any other.
