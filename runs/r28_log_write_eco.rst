Log-write ECO of steppings A, B and C
=====================================

Steppings A, B and C checked a log write's frame reference at loop cycle 13 only, and ``frame_active`` at
cycle 15. A frame packet that follows an abort within a few cycles starts a frame between the two checks of a
write of the aborted frame, and the write lands in the new frame's log under the aborted frame's symbol
number. The clearing sweep overwrites it later, except at address 0, which the sweep has already passed, so
the new frame's symbol 0 record carries a valid entry with the aborted frame's timestamp. In the failing
input, frame 0xB7 (mask 0x8) started 7 cycles after the abort of frame 55 and reported presence 0xC, with
antenna 2's entry 0x86C7ADEA, 546 samples before its own symbol 0. The interface allows that sequence, so the
32-cycle wait that the integration notes had put on the MAC was no mend. Stepping C1's patch already checked
the reference again at cycle 15, and derivative D and speed grade E carry it.

Fix
---

The term moved from stepping C1's patch into a patch of its own (``eco/log_write_rtl.patch``), which the build
applies to copies of the frozen RTL for every level. Steppings A, B and C are released, so their RTL,
constraints and layout scripts stay as they are and the term reaches their layouts by a metal-only ECO
(``flow/eco_log_write.tcl``):

* Stepping A's layout is the frozen design's final database, built by its unchanged flow, with the ECO.
* Stepping B's ECO now starts from stepping A's database after the ECO, so it keeps the log write's wiring.
* Stepping C's own flow lays out stepping B's RTL as released, without the patch (a copy in
  ``build/stepping_c/released`` that equals the earlier stepping B sources file for file), and its layout is
  that database with the ECO. Stepping C1 still starts from the database of stepping C's own flow, whose ECO
  wires the same term from the same two spare cells.

The edit takes the nand2 and the inverter of the general spare group nearest to ``write_15``'s pins that has
both free. That is group 119 in both databases, the cells that stepping C1's ECO took for the same gate. The
sign-off configurations of ``tsr`` and ``tsr_c`` gained a [frozen] table on the ECO's start with zero cells
added, removed, resized and moved, and ``tsr_b``'s table now starts from stepping A's database after the ECO.
No ECO script or patch became unused: stepping B's and stepping C1's ECOs run as before, and stepping C1's patch
only lost the term that stepping B's sources now carry.

On a clean clone of commit e22b727, ``make -n signoff`` resolves every level, and ``make synth-c`` from the
released copy gave the netlist of stepping C's database byte for byte. A whole clean ``make signoff`` was not
run in this record.

Stepping C1's sources differ from before only in the comment above the term, and the syntheses of stepping C1
and speed grade E from them gave the same netlists byte for byte, so stepping C1, derivative D and speed grade
E keep the layouts of run record r27.

Tests
-----

``log_restart`` (run record r27) is the failing input's kind: an abort times antenna 0's log write of symbol 0
into the second cycle of frame 0xC2's clearing sweep, and frame 0xC2 leaves antenna 0 out.

.. list-table::
   :header-rows: 1

   * - Run
     - Without the term
     - With it
   * - stepping A, second simulator (``make log-restart-frozen``, ``make sim``)
     - ``ERROR 55910.881 ns: frame 194 symbol 0 mismatch: received 01c200f000000000 8012b2f08007804b ...,
       expected 01c200e000000000 8012b2f000000000 ...``
     - pass, with ``clamp_count_restart`` and the twelve runs of the bench
   * - stepping B's RTL, second simulator, on a scratch copy of the earlier stepping B sources
     - the same error
     - pass under sign-off's bench, behind ``commands`` and ``clamp_count_restart`` (``make bench-b``)
   * - stepping C
     - stepping B's RTL as released, as above
     - stepping B's bench, under stepping C's sign-off

Stepping A's bench under sign-off has the twelve runs that sign-off allows, and its locked testbench takes one
case a run, so ``log_restart`` runs for stepping A in the second simulator only, on the RTL; sign-off's gate-level
runs of stepping A do not include it. Stepping C's own netlist before the ECO was not run with the case.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
     - Stepping C
   * - start (final DEF, MD5)
     - frozen design, 09c24c70
     - stepping A after the ECO
     - stepping C's own flow, 8c63ab23
   * - spare cells
     - ``spare_119_2`` nand2, ``spare_119_4`` inverter
     - stepping B's 36, on top of stepping A's two
     - ``spare_119_2`` nand2, ``spare_119_4`` inverter
   * - log write's slack, estimate
     - +4.747 ns
     - as stepping A
     - +4.313 ns
   * - nets routed
     - 6
     - 90 (87 changed, 3 crossing a spare output)
     - 6
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - final DEF (MD5)
     - 9a447b75
     - 54c644e9 (was 4f3e7c2e)
     - e3180a7f

The project's checks passed on the three layouts: measurement, floorplan and clock reports, stepping C's clock
arrival against stepping A's (-8.5 ps and +13.5 ps at the slow corner, +9.1 ps and +4.1 ps at the fast one, as
before), scan shift through eight chains, equivalence (stepping A against the frozen RTL with the patch, stepping
B against its RTL, stepping C against stepping B's RTL with stepping C's hints, each complete with its
certificate checked and each fault case found), the four-state reset check, the base-layer XORs (A against the
frozen design, B against A, C against its own flow: identical on 10 layers), the clamp reserve (A 3.682 ns, B
1.547 ns against the clock alone), the spare maps, and the hand-off views (port timing within 0.008 ps of the
committed constraints, views at most +2.6 ps (A), +2.8 ps (B) and +2.8 ps (C) optimistic against flat timing).

Sign-off
--------

Each level's whole sign-off ran once, one after another at 12 jobs, with the record compared. From their
reports::

    PASS  frozen       7 of 7 items passed, 263 s
    SIGNOFF PASS tsr: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 201 s
    SIGNOFF PASS tsr_b: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 214 s
    SIGNOFF PASS tsr_c: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
     - Stepping C
   * - verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - final DEF (MD5, first 8 digits)
     - 9a447b75 (the frozen design 09c24c70)
     - 54c644e9 (was 4f3e7c2e)
     - e3180a7f (its own flow 8c63ab23)
   * - setup, worst (func, slow)
     - +0.217 ns (release 1.5 +0.217 ns)
     - +0.216 ns (+0.216 ns)
     - +0.231 ns (+0.231 ns)
   * - hold, worst (fast)
     - +0.058 ns (+0.057 ns)
     - +0.058 ns (+0.057 ns)
     - +0.072 ns (+0.072 ns)
   * - power on the workload
     - 69.83 mW
     - 69.86 mW
     - 59.32 mW (goal at most 62.87 mW)
   * - static IR drop, worst rail
     - 0.165%
     - 0.165%
     - 0.185%
   * - nets rerouted (sign-off's count); cells added, removed, resized, moved
     - 6; 0, 0, 0, 0
     - 88 against stepping A; 0, 0, 0, 0
     - 6; 0, 0, 0, 0
   * - mutants, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - lines, branches
     - 100%, 99.56%
     - 100%, 99.57%
     - 100%, 99.57%
   * - synthesized cells (sign-off's count)
     - 45,052
     - 44,890
     - 38,867
   * - record
     - 16 of 16 within 2%
     - 16 of 16
     - 16 of 16

The surviving mutants are the four that the specification's known limits list, each caught by a unit bench.
Stepping B's earlier runs judged the unreset flag's mutant equivalent and counted 28 of 30. Here it ended as a
survivor, in a run that shared the machine with a landing check for its first ten minutes. The landing check
of commit 5aa31be passed in 1,067 s on a clean clone with an empty HOME.

Not done
--------

* No release was made, and release 1.5 carries the earlier layouts of steppings A, B and C.
* The worst hold slack of steppings A and B rose by 0.9 ps against release 1.5. The cause was not traced.
