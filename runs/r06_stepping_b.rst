Stepping B: the metal-only ECO and one clean sign-off of both steppings
=======================================================================

Main was cloned at commit 8ac5cfc into an empty folder, where ``make signoff SIGNOFF_ARGS=--record`` ran at 8
threads. It rebuilt stepping A from the RTL to GDS, ran the project's checks and sign-off on it, then built
stepping B from A's final database by the ECO and signed it off the same way. The run took 109.6 minutes, of
which the two DRC decks took 48 and 42. Both steppings give SIGNOFF PASS, and both records went into
``signoff.csv``.

Verdicts::

   SIGNOFF PASS tsr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tsr_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock was not applicable because the clone has no locked limits beside it. In the working checkout
``signoff run signoff/tsr_b.toml --only lock,design,bench`` compared the lock and passed. Stepping A's figures
are those of r04 and r05 to the last digit.

The ECO
-------

The ECO rewires 26 of the clamp cluster's 30 gates, 9 gates and the flop of the flag cluster, and the and-or
gate that forms bit 23 of the write data. Only the changed nets are routed, while every other routed net is
held as fixed special wiring. Three nets whose Metal2 wires covered a spare output were routed again too.

::

   ECO: 87 nets to route
   ECO route: _06930_ crosses eco_clamp_7/X and is routed again
   ECO route: _23398_ crosses eco_sticky_3/Y and is routed again
   ECO route: _23408_ crosses eco_sticky_1/X and is routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   PASS  90 nets spliced into .../stepping_b/flow/eco/spliced.def
   [INFO DRT-9905] check_wiring: 0 faults.

Sign-off's frozen check compares B's final layout with A's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - ports, clock tree, placement, base layers, pins, pin order, outline
     - unchanged (7 of 7 items)
   * - nets rerouted
     - 88

``make xor-base`` found every layer below Metal1 identical (``PASS  base layers (10 layers, 11 shape and text
sets) identical``), and on a copy with one gate moved 3 um it failed on five layers. The equivalence tool proved
B's final netlist equal to the reference of the patched RTL in mode replace, with a checked certificate, and
found the capture-path fault in a copy of it. Sign-off's own equiv and rtl passed on ``tsr_b``.

Three tries
-----------

The ECO was developed on a copy of r05's stepping A database, whose final DEF is byte for byte the one of this
run. Two tries failed before the one above.

#. The flag's mux stood in front of both frame buffers' bit 23 buffers. The flag cluster sits beside the record
   builder in the south, while bit 23 is formed in the north, so the data went 1 mm south and back through an
   a21o_1 and a mux2_1. ``A_DIN[23]`` of the south frame buffer missed setup by 0.48 ns, and the saturation
   mask, read at an inverter-driven SRAM pin, broke its 0.60 ns slew limit (0.85 ns). Three tie cells whose
   loads had all moved were also dropped from the netlist, which the frozen check counted as removed.
#. The and-or gate of bit 23 took the flag on its and-term, with its select widened to both trailer words by a
   decode net in the south. The extra 1 mm of load on that nor2_2 slowed the frame buffers' enables, and
   sign-off missed setup by 0.183 ns (``u_rec.u_builder.state_q[1]`` to ``u_frb_sram0.u_macro/A_MEN``). The
   clamp's buf_2 drove 11 selects against the kit's fanout limit of 8. Moving the adder's inputs had also
   moved a repair inverter pair that fed a scan data input, so chain 6 passed through a clamp mux.
#. The and-term now takes one new signal, the flag during the first trailer word and tracked cycles bit 23
   during the second, from a nand2, an xor2 and the mux fed by decode nets beside the cluster. Over drives the
   upper three output muxes and the buf_2 the other eight. Scan paths stay on the registers, and only the
   adder inputs behind a buffer that feeds scan move. Tie nets keep their tie cells. This is the run above.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
   * - setup, func, slow corner (ns)
     - +0.217
     - +0.216
   * - hold, func, fast corner (ns)
     - +0.057
     - +0.057
   * - setup, shift, slow corner (ns)
     - +5.443
     - +5.443
   * - clamp path, ``loop_corr`` to the delay integrator, slow corner (ns)
     - +3.682 (3.659 with the flow's SPEF)
     - +1.579 (1.535)
   * - power (mW), IR drop
     - 69.83, 0.165%
     - 69.86, 0.165%

``make clamp-slack`` held stepping A to the 3 ns reserve, and failed as it should on constraints with the
clock cut to 5 ns (1.386 ns). On stepping B it reports the clamp path against the clock alone. The five worst
setup paths (func, slow corner) and hold paths (fast corner) from sign-off's timing reports
(``scripts/worst_paths.py``) are the same paths in both steppings, within a picosecond::

   setup, A      setup, B
   0.217  0.216  u_trk.u_seq.sub[7]      -> u_trk.u_seq.pointer[43]
   0.341  0.340  u_trk.u_seq.sub[7]      -> u_trk.u_seq.pointer[27]
   0.393  0.392  u_trk.u_seq.sub[7]      -> u_trk.u_seq.pointer[62]
   0.400  0.401  u_ing_cnt.count_q[1]    -> u_rec.u_frame.gap_q[17]
   0.412  0.411  u_trk.u_seq.sub[7]      -> u_trk.u_seq.pointer[63]

   hold, A and B
   0.057  cmd_tdata[4]               -> u_cmd.beat_data_q[4]
   0.065  u_ing_wr.sram_din[108]     -> u_ing_sram3.u_macro
   0.066  u_ing_wr.sram_din[123]     -> u_ing_sram3.u_macro
   0.076  u_ing_wr.sram_din[53]      -> u_ing_sram1.u_macro
   0.079  u_ing_wr.sram_din[104]     -> u_ing_sram3.u_macro

Other checks
------------

Both steppings passed the project's layout measurement, clock report (SRAM lead 1.383 ns at the slow
corner), scan shift through eight chains of the same lengths, and the four-state reset check on the final
netlist. Stepping B's bench passed its twelve runs with the two new cases, its mutants were 28 of 30 and 19 of
20, and its coverage 100% of lines and 99.57% of branches. The hand-off views and their new check, and the
spare map, came after this run and were checked on a build whose final DEFs are byte for byte this run's.

Not run here: the release sign-off (``--release``) of either stepping. Equivalence faults inside the patch
end undecided (the specification's known limits).
