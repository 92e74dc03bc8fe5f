Release 1.0: the release sign-off of both steppings
===================================================

Main was cloned at commit 2ffd230 into an empty folder beside the locked limits, where ``make signoff
SIGNOFF_ARGS=--release`` ran at 8 threads. Since r06 the hand-off views of both steppings, their standalone
constraints and check, the spare map and its check had joined ``make signoff``, so this run builds and checks
every hand-off view as well. The run took 62.2 minutes on a lightly loaded machine.

Verdicts::

   SIGNOFF PASS tsr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tsr_b: 31 passed; not applicable: rebuilt, levels, faults

With ``--release`` nothing may be open, and nothing was: ``signoff/pending`` does not exist. The lock was
compared and passed for both, and the record check compared each stepping's main figures with
``signoff.csv`` from r06 and passed (16 of 16 items each). The figures are r06's to the last digit.

The project's checks in the same run, on both steppings:

::

   PASS  clamp path slack 3.682 ns (required 3.00)          stepping A, extracted layout
   FAIL  clamp path slack 1.386 ns (required 3.00)          stepping A, the fault target's 5 ns clock
   PASS  clamp path slack 1.579 ns (required 0.00)          stepping B, with the clamp in
   PASS  base layers (10 layers, 11 shape and text sets) identical
   PASS  port timing func-slow 541 ports, largest difference from the original constraints 0.003 ps (at most 5)
   HANDOFF CHECK PASS                                        both steppings, with every fault target failing
   PASS  SRAM lead 1.383 ns, least over the clk_core SRAMs   both steppings
   SCAN SHIFT PASS                                           both steppings, eight chains each
   equiv: EQUIVALENT (exit 0)                                stepping B's final netlist against the patched RTL

The five worst setup paths (func, slow corner) and hold paths (fast corner) from sign-off's timing reports
are r06's, the same paths in both steppings within a picosecond::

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

The committed spare map equals the one the release layouts give. The hand-off folders ``build/handoff/a``
and ``build/handoff/b`` hold the GDS, LEF, slow and fast Liberty, the netlist with and without supplies, SPEF
at both RC corners and the constraints of both modes at both corners, each checked by ``check-handoff`` or
``check-handoff-b``.

The commit that this run built, 2ffd230, is tagged ``v1.0``.

Not run or not passed here: ``make mutant-proofs`` (the proofs of two surviving mutants end undecided and
stand as a listed miss), and the Liberty views' input timing against flat timing, which was compared once by
hand (up to 54 ps optimistic in hold at the command and scan inputs).
