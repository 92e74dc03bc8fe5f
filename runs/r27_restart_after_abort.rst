Frames started right after an abort: mend and new layouts of steppings C1, D and E
==================================================================================

A frame packet may follow an abort within a few cycles, and the frame then starts while subchirps of the
aborted frame are still in the loop's pipeline, since no frame end flushes it. Three effects followed:

* Stepping C1's clamp count took the aborted frame's limited corrections that left the correction register
  after the new frame's start, since ``frame_active`` was high again.
* A log write of the aborted frame's last subchirp took the reference at loop cycle 13, while the aborted
  frame's reference still stood, and ``frame_active`` at cycle 15, when the new frame already ran. When the
  write lands in the second cycle of the new frame's clearing sweep, the entry at address 0 survives and the
  new frame's symbol 0 record carries an antenna of the aborted frame.
* The loop's link assertions demanded the next link of an antenna whose tracking the frame's end had cleared,
  and failed once the new frame raised ``frame_active``.

Fix
---

The reference (``frame_ref_valid``) is cleared when a frame starts and set at its first lock, which comes at
least a symbol later, so it tells the two frames apart at every stage of the pipeline. Stepping C1's patch, which
derivative D and speed grade E carry, takes a correction into the count only while the reference is set, and a
log write also checks the reference at cycle 15. The link assertions hold each link only while the antenna
tracks. Steppings A, B and C are frozen and keep the log-write race, which the known limits and the integration
notes give with a wait of 32 cycles between an abort and the next frame packet.

The rest of the state that the loop's pipeline feeds needs no change. An ended frame's antennas stop tracking one
cycle after its end, so the sequencer takes none of their steps (a step is taken only in the pause state), and
the consumed and tracked counts follow the sequencer. Each antenna's loop bank (delay, carrier estimate and its
seen flag) is cleared when the antenna is injected at its next lock, which comes after the last stale update.
The sticky saturation flag is set from the log's entries, which the reference now guards.

Stepping C1 stays a metal-only change on stepping C's final database. The ECO takes three more spare cells:
``spare_33_3`` (nor2) gives ``frame_active`` and the reference together from their inverted copies for the
count's enable, and ``spare_119_2`` and ``spare_119_4`` (nand2 and inverter) give ``write_15`` and the reference
for the two gates of the log writes. Derivative D and speed grade E are laid out anew by their flows.

Tests
-----

Two generated cases cover the race. ``clamp_count_restart`` aborts frame 0xB1, whose count has saturated, 4
samples after a subchirp's end, and frame 0xB2 starts 7 cycles after the abort beat, behind two null packets
that let the abort's trailer go first. In a scratch copy of the bench the limited corrections of antennas 3, 0
and 1 left the correction register 4 to 6 cycles after the start (2 to 5 at 150 MHz). ``log_restart`` times an
abort and null packets so that antenna 0's log write of the aborted frame's symbol 0 lands in the second cycle
of frame 0xC2's clearing sweep, and frame 0xC2 leaves antenna 0 out. Before and after the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - stepping C1's bench, ``clamp_count_restart``
     - ``ERROR 550498.117 ns: trailer of frame 178: clamp count 64, expected 61``
     - pass
   * - stepping C1's bench, ``log_restart``
     - ``ERROR 55910.881 ns: frame 194 symbol 0 mismatch: received 01c200f000000000 ...``
     - pass
   * - speed grade E's bench, both cases
     - the same two errors at 150 MHz
     - pass, under sign-off and in the second simulator
   * - stepping A in the second simulator, ``clamp_count_restart``
     - ``concurrent assertion failed`` at ``tsr_tb.dut.u_trk.loop_update_in_time``
     - pass
   * - steppings A and B, ``log_restart``
     - fails (a spurious antenna 0 entry in frame 0xC2's symbol 0)
     - fails, frozen and listed

Stepping A's bench already has the twelve runs that sign-off allows, so ``clamp_count_restart`` runs for
stepping A alone under ``make sim``. Steppings B, C1 and E run it behind ``commands``, and C1 and E also run
``log_restart`` there. The case generator's check on stale corrections now asks for them ahead of the next
frame's first lock, where it asked for them ahead of its start; with every correction moved 200 us later it
stops with ``frame 178 locks within 16 samples of a limited correction of the frame before``.

Layouts
-------

Stepping C1's ECO reused stepping C's final database unchanged (final DEF ``8c63ab23``, built again here byte for
byte, as was the old stepping C1 at ``9acac701``). Its estimates at the slow corner kept +3.17 ns on the count's
bits and +4.31 ns on the log write. The router took 130 nets, ended with no violation and no antenna, and the
final DEF is ``3b2e6f86``. Derivative D and speed grade E were synthesized from the patched RTL and laid out by
their flows in about ten minutes each, with no routing violation at the end. Their final DEFs are ``ae8ba997``
(D, was ``cb9c5db1``) and ``16760eac`` (E, was ``2fdbbff3``).

The project's checks passed on all three: measurement, floorplan and clock reports, scan shift through eight
chains, equivalence against the patched RTL (complete, certificate checked, with each fault case found), the
four-state reset check, the spare maps, the base-layer XOR of stepping C1 against stepping C, and the hand-off
views (port timing within 0.004 ps of the committed constraints; views at most +2.8 ps (C1), +2.4 ps (D) and
+4.1 ps (E) optimistic against flat timing).

Sign-off
--------

Each level's whole sign-off ran once with ``--record``, which wrote its rows of ``runs/signoff.csv`` again, so
the record check reads N/A in these runs and counts among the passed checks of the next one. They ran one after
another, at 14 jobs, after the release build of run record r26 had ended.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping C1
     - Derivative D
     - Speed grade E
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - final DEF (MD5, first 8 digits)
     - 3b2e6f86 (was 9acac701)
     - ae8ba997 (was cb9c5db1)
     - 16760eac (was 2fdbbff3)
   * - setup, worst (func, slow)
     - +0.238 ns, ``u_loop.u_error.remainder_d[1][0]`` to ``remainder_d[2][14]`` (as before)
     - +0.220 ns, ``u_loop.u_vector.x_q[2][7]`` to ``y_q[3][17]`` (was +0.148 ns)
     - +0.275 ns, ``u_loop.u_vector.y_q[1][3]`` to ``x_q[2][14]`` (was +0.241 ns)
   * - hold, worst (fast)
     - +0.073 ns, ``u_ing_wr.sram_din[71]`` to ``u_ing_sram2`` (as before)
     - +0.072 ns, ``cmd_tdata[25]`` to ``u_cmd.beat_data_q[25]`` (was +0.079 ns)
     - +0.068 ns, ``u_ing_wr.sram_din[115]`` to ``u_ing_sram3`` (was +0.050 ns)
   * - power on the workload
     - 59.33 mW (as before)
     - 59.37 mW (was 59.16 mW; goal at most 62.87 mW)
     - 63.15 mW (was 63.52 mW; goal at most 66.5 mW)
   * - static IR drop, VDD and VSS
     - 0.185%, 0.130% (as before)
     - 0.167%, 0.115% (was 0.148%, 0.224%)
     - 0.121%, 0.126% (was 0.137%, 0.114%)
   * - utilization
     - 52.17% (stepping C's cells)
     - 53.40%
     - 52.57%
   * - synthesized cells (sign-off's count)
     - 39,242 (was 38,965)
     - 39,242
     - 40,261 (was 39,968)
   * - nets rerouted, cells added, removed, resized, moved
     - 130; 0, 0, 0, 0
     - laid out anew
     - laid out anew
   * - mutants, coverage
     - 27 of 30, 19 of 20; 100% of lines, 99.57% of branches
     - 27 of 30, 19 of 20; 100%, 99.57%
     - 27 of 30, 19 of 20; 100%, 99.36%
   * - SRAM lead (``clk_core``), slow and fast
     - stepping C's tree
     - 1.558 and 0.641 ns (was 1.361 ns slow)
     - 1.254 and 0.522 ns (was 1.313 and 0.553 ns)
   * - spare cells
     - 68 used, 2.52% of cell area left, reach 96.7 um
     - 2.62%, 98.8 um, clusters 0.0 and 3.7 um from their anchors
     - 2.63%, 96.7 um, clusters 7.6 and 9.1 um from their anchors

Derivative D's VSS figure fell because its ``clk_core`` root buffers no longer set it. The worst drop of both
rails now lies at the north end of the capture corridor, among the ``cap_in`` input buffers, and the cells on
the east edge's rails, which run 41 um past the last VSS strap, drop at most 0.85 mV on VSS.

Speed grade E's worst VSS drop now lies at a ``cap_in`` input buffer at (11.0, 1,303.9) um, west of the outermost
VSS strap, on a Metal1 rail fed from one side, which the known limits already list. It is 1.52 mV, against
1.37 mV in run record r24.

Grid sweeps
-----------

``make ir-sweep-d`` and ``make ir-sweep-e`` ran on the new layouts with the instance power of these sign-offs, and
each fault target failed as it must (``FAIL  VDD at whole: the analysis draws 59.4 mW, the report totals 60.3650
mW`` for D). With the chip's TopMetal2 crossing every strap at least every 200 um, the block takes 0.19% of VDD
and 0.12% of VSS (D) and 0.14% and 0.15% (E), within the 1% that the integration notes give it.

.. list-table:: Static drop by crossing pitch, VDD and VSS
   :header-rows: 1

   * - Crossings on each strap
     - Derivative D
     - Speed grade E
   * - whole strap
     - 0.167%, 0.114%
     - 0.121%, 0.126%
   * - every 200 um
     - 0.194%, 0.122%
     - 0.141%, 0.149%
   * - every 700 um
     - 0.380%, 0.251%
     - 0.165%, 0.179%
   * - one, across the middle
     - 0.900%, 0.698%
     - 0.552%, 0.556%

Landing check
-------------

``.ci/run`` on a clean clone of commit 764dd2f, with an empty HOME at 4 threads, passed in 20.8 minutes with the
release build of run record r26 beside it. Stepping A's mutant figures stayed at 27 of 30 and 19 of 20.

Not run
-------

* The whole sign-offs wrote their records and so did not compare them; the next whole run compares them.
* No release was made from these layouts. Release 1.5 (run record r26) carries the earlier layouts of steppings
  C1, D and E.
* The old stepping C1 netlist was not checked against the mended RTL.
