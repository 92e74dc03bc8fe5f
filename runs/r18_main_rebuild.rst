Main rebuilt after release 1.3, and the fault targets' scripts
==============================================================

After release 1.3 (commit cc176b0) main gained the records unit bench for stepping B's sticky flag (r17), which
``make signoff`` now runs before stepping B's sign-off, and the fault targets lost their awk programs. This run
shows that main still signs off all four steppings from one clean checkout, and that every fault target fails as
it did before its copy was made by a script.

Release run
-----------

Main was cloned at commit e7a931c into an empty folder beside the locked limits, and ``make signoff
SIGNOFF_ARGS=--release`` ran at 8 threads. It took 95.5 minutes (18:47:40 to 20:23:13 by its log), against
about 176 minutes in r16, where the machine also ran a landing check for most of the run. Verdicts::

   SIGNOFF PASS tsr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsr_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tsr_c1: 31 passed; not applicable: rebuilt, levels, faults

The record check passed for each (16 of 16 items), and every figure equals r16's::

   tsr     power_mw=69.826 setup_slack_ns=0.21664 hold_slack_ns=0.056959
   tsr_b   power_mw=69.86  setup_slack_ns=0.21568 hold_slack_ns=0.057059
   tsr_c   power_mw=59.323 setup_slack_ns=0.23149 hold_slack_ns=0.072321
   tsr_c1  power_mw=59.334 setup_slack_ns=0.23756 hold_slack_ns=0.073222

The project's checks repeated r16's lines, among them stepping C's arrival (-8.5 and +9.1 ps for ``clk_core``,
+13.5 and +4.1 ps for ``clk_fe``, 6.5 ps inside the 20 ps bound at the least), the spares (2.65% in C, 2.53%
left after C1, reach 96.7 um), the hand-off views of all four (most optimistic +2.8 ps), scan shift and the
equivalence proofs. The records unit bench ran on stepping B's copy before its sign-off, as ``make unit-b``
does in the landing check.

Fault targets
-------------

The hand-off views' fault target removed a layer's obstructions from the LEF and raised one port's input delay
with awk, and the spare maps' fault targets moved a spare, moved flops' clock pins onto the bootstrap
detector's gated clock, and removed the spare groups of the east region, also with awk. Five scripts in
``scripts/`` now make these copies (``drop_obstruction_layer.py``, ``raise_input_delay.py``, ``move_instance.py``,
``move_clock_pins.py``, ``remove_spare_groups.py``), and ``raise_instance_power.py`` raises the clock gate's
power for the power breakdown's fault target. Each stops with a FAIL line when it finds nothing to change.

On the layouts of the release run, each script wrote the same bytes as the program that it replaces, but for
the eight moved clock pins of stepping C1, where the old program left two spaces between terms and the script
leaves one. The fault targets, at commit dd2f8e6 on the same build folder, then failed as before:

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Lines it must see
   * - ``check-handoff-fault`` (and ``-b``, ``-c``, ``-c1``)
     - 96 to 111 s each
     - corner order, routed shapes, port timing 10.001 ps, view timing +17.6 to +18.7 ps at ``cap_in[0]``
   * - ``spare-map-fault``
     - 10 s
     - spare_7_2 moved by 4.8 um, eco_clamp_27 named but unused
   * - ``spare-map-fault-c``
     - 56 s
     - spare_47 lacks its scan flop, 1.86% share, eco_count_flop1 behind the clock gate
   * - ``spare-map-fault-c1``
     - 51 s
     - eight count flops behind the clock gate, 47 groups removed, 1.78% left, reach 752.1 um
   * - ``power-breakdown-fault``
     - 14 s
     - power +2.0000 mW, ``GCLKB`` neither a port nor a pin

Each script was also run once on an input with nothing to change (a layer, port, instance, driver or x that
the file lacks), and each stopped with exit status 1 and its FAIL line.

The landing check passed on a clean clone of commit dd2f8e6 in 12.7 minutes at 4 threads. Nothing in this run
changed a database, so ``signoff.csv`` keeps r06's, r14's and r15's rows, and release 1.3 stays commit cc176b0.
