Design review
=============

The plan was reviewed before design work by engineers who had no part in it and worked concrete cases through
it. A second reading of the plan and the requirements added five cases, and the plans of steppings C and C1 and of derivative D
were reviewed in the same way before their work began. Every finding below changed the design
or the specification, and each names the test or run that covers it. Bench runs are the testbench's
``+test=`` runs. A case marked open has no covering result yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Antenna 1's last sample meets the multipliers at cycle 401 and a 22-cycle loop delivers its correction at
       423, which is antenna 3's cycle. The real latency is 24 cycles.
     - high
     - The loop bound is 20 cycles on the four-cycle grid. The loop is planned in 20 stages, and an RTL assertion
       checks where the corrected template meets the antenna's own next sample.
     - loop-latency assertion in every bench run, tightest in ``acq_i_even`` and ``workload``
   * - DR-2
     - Subchirps of a symbol follow each other with no gap, so three of four corrections would land two
       subchirps late or mid-subchirp.
     - high
     - The replay pauses four slots at each subchirp boundary and skips the gap samples, 168 slots per symbol
       against 206.25.
     - ``workload`` (figure 768, no overrun) and the sequence I acquisition runs
   * - DR-3
     - On sequence I one bootstrap peak cannot tell a 162-sample from a 222-sample symbol, and a wrong guess is
       60 samples off.
     - high
     - The detector finds two peaks of the same subchirp one symbol apart, and their spacing gives the gap
       parity.
     - ``acq_i_even``, ``acq_i_odd``, ``acq_iv_even``, ``acq_iv_odd``
   * - DR-4
     - A saturating template phase clips within six samples, so every frame would carry the saturation flag.
     - high
     - Phase and fractional delay wrap and never flag. The other accumulators saturate and flag.
     - ``saturation`` (flags set only by overload) and ``workload`` (flags never set)
   * - DR-5
     - With the reader at 100 and the writer at 130, a front-end reset makes the distance to the reset pointer
       156, inside the window, and 125 stale samples are replayed.
     - high
     - ``rst_fe_n`` reaches ``clk_core`` through its own synchronizer. It aborts the frame, holds the readers
       and masks the count, and the readers reload once the count has been stable for three cycles.
     - ``reset_fe``
   * - DR-6
     - A configuration packet cut after its header by a core reset leaves its second beat to be read as a
       header.
     - medium
     - Packets carry a code and a length, and the slave discards up to the next ``tlast`` after a reset or a
       mismatch and counts the drops. Record packets carry a code and the frame number.
     - ``reset_core`` and ``commands``
   * - DR-7
     - Stepping B's 12-bit clamp built from generic spares on a 140 um grid needs a 700 to 1,400 um select net,
       2.5 to 3 ns against 2 ns reserved.
     - high
     - Stepping A places an ECO cluster within about 20 um of ``loop_corr`` and keeps 3 ns of setup slack on the
       path to the delay integrator. B is routed with all repair off.
     - the floorplan check (clamp cluster beside every ``loop_corr`` flop, drive-2 select buffer); closed by
       r06: on stepping A's extracted layout the clamp path has 3.682 ns of setup slack at the slow corner
       (``make clamp-slack``), and the ECO on A's routed database fits the clamp in 26 of the cluster's 30
       gates, leaves 1.579 ns with the clamp in, changes no cell and no base layer, and signs off as
       stepping B
   * - DR-8
     - Two words per symbol give under 128 symbols per buffer, and a 170-symbol frame swapped per frame loses
       its trailer.
     - medium
     - The timestamp logs hold the frame. The frame buffers form a queue of two 256-word halves, whole symbols
       are dropped and counted when both are full, and a trailer slot is always kept. Stepping B's sticky flag
       is set from every symbol taken, dropped ones too, and cleared with the trailer write.
     - ``backpressure``, and for the flag the records unit bench on stepping B (``make unit-b``, run record r17)
   * - DR-9
     - The centre column of about 0.32 mm\ :sup:`2` was planned to hold 0.47 mm\ :sup:`2` of cells.
     - high
     - Each region has a cell-area budget. The centre holds only the template generator and its rotators.
     - the floorplan check's region densities (west 29%, centre 44%, east 41% at the frozen outline)
   * - DR-10
     - 156 spare groups of 182 um\ :sup:`2` come to 3.6% of the cell area, 4.1% with ties.
     - medium
     - A general group is one scan flop and six gates, about 125 um\ :sup:`2`, about 2.5% in all.
     - the floorplan and layout checks' spare share and reach (2.41%, 96.7 um at the frozen outline)
   * - DR-11
     - With a 0.4 to 0.6 ns SRAM clock lead, about 500 SRAM inputs miss hold by 0.3 to 0.45 ns at the slow
       corner.
     - medium
     - The ``clk_core`` SRAM clock pins lead the mean register arrival by at least 1.1 ns. The ``clk_fe`` write
       ports take hold buffers.
     - the clock report's SRAM lead (at least 1.38 ns at the slow corner) and sign-off's hold slack at both
       corners
   * - DR-12
     - The two rotators alone are about 6,000 cells, so the template generator is nearer 9,500 than 7,000, and
       fifteen taps save at most about 1,900 cells.
     - medium
     - The units were re-estimated bit slice by bit slice. The first synthesis sets ``BOOT_TAPS`` and corrects the
       planned size if needed. Function is never cut and nothing is padded.
     - cell count of the first synthesis in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - ``rst_fe_n`` falls just before a ``clk_core`` edge while a frame runs. Its asynchronous assertion reaches
       frame-control flops that are not in reset, so some see the abort and some do not.
     - high
     - The reset synchronizer's output passes through two more ``clk_core`` flops, and only that synchronous
       signal aborts, holds and masks. The synchronized count is delayed by the same two cycles.
     - ``reset_fe``, the ingress unit bench with random front-end resets, and sign-off's crossing check
   * - SR-2
     - After every reset, and after a short packet, the slave discards up to the next ``tlast`` and so loses the
       next good packet.
     - medium
     - The MAC sends a one-beat null packet after every core reset. An early ``tlast`` ends the packet there,
       and the next beat is a header.
     - ``reset_core`` and ``commands``
   * - SR-3
     - Antennas that lock in different symbols, or never, have no common place in the records, and a builder
       that waits for all four never reaches the trailer.
     - high
     - Symbols are numbered per frame from the sample index, common to all antennas. Logs hold complete symbols
       under that number with a valid bit, and each symbol closes at a fixed time with missing antennas marked.
     - ``stagger``
   * - SR-4
     - A 20-symbol frame never fills a 256-word half, so neither its records nor its trailer reach the MAC.
     - high
     - Each half has a word count, and the halves swap whenever the drained half is empty and the written half
       holds a complete packet.
     - ``stagger`` (short frame with no frame after it) and every short acquisition run
   * - SR-5
     - A configuration packet for the next frame arrives mid-frame and changes the gaps of the frame being
       tracked.
     - high
     - Configuration takes effect at the next frame packet. The registers are copied into an active set at the
       frame's start and held until its trailer.
     - ``commands``

Stepping C review
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The SRAM lead floor of 1.1 ns lets a cheaper ``clk_core`` register tree arrive at about 2.10 ns in place
       of 2.38 ns at the slow corner. Sign-off still passes, since the port budgets count from the block's own
       mean arrival, but the chip's tree is balanced to stepping A: inputs lose about 0.28 ns of setup, and a
       later arrival of more than 57 ps breaks hold at ``cmd_tdata``.
     - high
     - The drop-in includes the registers' mean clock arrival of both clocks, within 20 ps of stepping A's at
       both corners. Savings in the tree come below its root, and delay chains at the root keep the arrival.
     - ``make clock-report-c`` against stepping A's final layout at both corners, and sign-off's clock arrival
       figures of both steppings (r10, r12). Stepping C's ``clk_core`` root now stands midway between its port
       and its load, as stepping A's does, which removed the long root net that made r10's trees run late at
       the fast corner: ``clk_core`` -5.4 and +18.2 ps, ``clk_fe`` -7.2 and -13.5 ps (r12). Builds moved by up
       to 60 ps with small changes, so a stage after detailed routing now sets the arrival by measured kinds of
       each root's last stages: ``clk_core`` -8.5 and +9.1 ps, ``clk_fe`` +13.5 and +4.1 ps, at least 6.5 ps
       inside the bound (r14). Each build is checked.
   * - DR-14
     - New enables in stepping C's RTL change register next states, so equivalence cannot prove them register
       by register, and they add mutants that the locked bench cannot answer.
     - high
     - Stepping C changes no RTL. Clock gates come from synthesis, on the registers' existing load enables
       only, and are proved as enables against stepping B's RTL.
     - ``make equiv-c`` (a complete proof of stepping C's final netlist against stepping B's RTL, with 687
       gates from synthesis on 3,231 bits in r12) and sign-off's mutants on ``tsr_c`` (r10, r12)
   * - DR-15
     - Stepping C's tree, margin, sizing and spare settings in the flow configuration and hooks that stepping A
       reads would move stepping A's power outside its record, fail the release runs of ``tsr`` and ``tsr_b``,
       and give stepping B's ECO another database.
     - medium
     - Stepping C is a flow variant of its own (``flow/stepping_c``) with its own build folder. Stepping A's and
       B's files stay as released, and their rows in the run table stay as r06 recorded them.
     - the release run of 1.1, whose record check holds steppings A and B to their released figures (r11)
   * - DR-16
     - With 769,382 um\ :sup:`2` of SRAM in a 3,137,340 um\ :sup:`2` core, a change of about 15,700 um\ :sup:`2` of
       cells moves utilization by half a point, and clock gates and sizing remove more than that.
     - low
     - The outline stays stepping A's, fixed at RTL freeze. Stepping C's utilization is measured and listed as
       a miss with its figure, since nothing is added to reach a size. Its floorplan check takes the frozen
       outline.
     - ``make measure-c``: the routed utilization came to 53.1% in r10, and to 52.6% in r12 once the clock
       gates replaced the enable multiplexers, and is 52.2% in r14; the pending list holds that figure and its
       reason

Stepping C1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The correction register and its valid bit load in every ``clk_core`` cycle, and the divider pipeline that
       feeds them runs free. A clamped correction of +308 (``clamp_step``) stays beyond a quarter sample in
       cycles in which the valid bit is low, and between frames a stale bias can hold it there. Counted from the
       register's bits alone, the count reaches 127 within about 130 cycles and every trailer reports 127.
     - high
     - The count steps only when the correction register's valid bit (``valid_11``) and the limit condition are
       set together.
     - stepping C1's expected records of ``workload`` (4 and 3) and ``clamp_step`` (6), the 35 us idle gap of
       ``clamp_count_abort``, in which ``loop_corr`` holds -1675 with ``valid_11`` low and the next frame
       reports 0, and the count's unit bench, whose ``valid_term`` section fails the ``valid_dropped`` mutant
   * - DR-18
     - On an abort at cycle t the trailer's first beat is written at t+2, but the issue pipeline is not
       flushed, so a subchirp issued at t gives a correction at about t+16. Counted since the previous trailer,
       it lands in the next frame's trailer, and under back-pressure whether it lands before its own trailer
       depends on ``rec_tready``. The model, timed in ns, cannot predict that count.
     - high
     - The count runs only while the frame runs, from its frame packet to its end, and only once the frame has
       its reference (``frame_ref_valid``), which is cleared when a frame starts and set at its first lock. A
       frame packet a few cycles after an abort starts a frame before the ended frame's corrections have left
       the pipeline, and the reference keeps them out of it. The count is cleared at frame start and by the core
       reset, and holds from the frame's end until its trailer is written.
     - ``clamp_count_abort`` (frame 0xA1 aborted with limited corrections in the loop's pipeline, frame 0xA2
       reports 0), ``clamp_count_restart`` (frame 0xB2 starts 7 cycles after the abort of frame 0xB1, before three limited
       corrections of 0xB1 leave the pipeline, and reports its own 61), and the unit bench's ``frame_window`` section, which fails the
       ``frame_dropped`` mutant. The top bench alone passes that mutant (specification, Known limits).
   * - DR-19
     - Each general group has one flop, and stepping C's free-flop reach is already 96.7 um. Only about eight
       east-region groups can give up their flop and keep 100 um, spread over x 1,580 to 2,090 um and y 389 to
       1,160 um. A 7-bit counter with saturation and clear across them has nets of 200 to 800 um on _1 cells,
       about 8 ns against 7.05 ns, and no buffer may be added.
     - high
     - Stepping C carries two clusters for stepping C1 within the 3% cap: ``eco_limit`` beside ``loop_corr``,
       with a buf_2 for the limit condition, and ``eco_count`` (8 scan flops and 47 gates) beside the record
       builder.
     - the trial ECO of stepping C1 on stepping C's routed database, with +3.03 ns of setup
       slack on the count's paths at the slow corner (r15), and the spare map of stepping C1
       (``make check-spare-map-c1``), with 2.52% of the cell area left (r27) and a reach of
       96.7 um
   * - DR-20
     - No case can place a limited correction in the exact cycle of the trailer's first beat, since the model
       is not exact to the cycle, so a mutant that restarts the count at 0 instead of at one step there passes
       every run. With DR-18's frame window the two events never meet, and the rule would be unreachable logic.
     - medium
     - The count is cleared at frame start by a plain clear with priority, and its cycle rules have a unit
       bench. The frame's reference is low in the clear's cycle, so no correction counts there.
     - the unit bench's ``clear_priority`` section, which fails the ``restart_one`` mutant, and sign-off's
       mutants on ``tsr_c1``, each survivor in the patch to be caught by the unit bench
   * - DR-21
     - Stepping C's spare groups carry only low ties. Opening a spare clock gate needs a 1 on its enable, so a
       change would spend a spare inverter per gate or borrow a net that happens to be 1.
     - low
     - Stepping C uses no spare clock gate, so the finding does not apply. Every spare flop hangs on an ungated
       ``clk_core`` leaf ahead of every clock gate, and no high tie is needed.
     - the spare map's clock check, which holds every spare flop of steppings C and C1 to an ungated
       ``clk_core`` leaf and fails on a flop moved behind the bootstrap detector's gate
       (``make spare-map-fault-c``, ``make spare-map-fault-c1``)

Derivative D review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - Every SRAM supply pin is a full-height vertical Metal4 stripe, and the grid joins them with horizontal
       Metal5 straps at a 20 um pitch. A macro turned by 90 degrees for the tall outline would have its
       stripes parallel to the straps, and only about one in seven would be crossed.
     - medium
     - Derivative D's SRAMs keep orientations that leave their stripes vertical (``N`` and ``FS``), and its plan
       fits them with the frame buffers under the ingress pairs.
     - sign-off's macro supply and LVS checks on ``tsr_d`` (r21), and the floorplan check's list of
       orientations and stripes, 1,264 Metal4 stripes all vertical (``make check-floorplan-d``)
   * - DR-23
     - With only a ceiling at stepping A's die area, any core from about 2.98 to 3.14 mm\ :sup:`2` passes, the
       project's checks hold a 1.6 ratio with two points of utilization, and nothing holds the chip's slot.
     - low
     - The locked limits of ``tsr_d`` hold the die area between 3,139,000 and 3,198,000 um\ :sup:`2`. The outline,
       1,586.40 by 1,983.00 um, was fixed at D's first placement and stands in the specification. D's floorplan
       check holds the 1.25 ratio and the exact die, and its measurement the routed utilization to 53% within
       half a point.
     - sign-off's goals on ``tsr_d`` (r21, r27), ``make check-floorplan-d`` and ``make measure-d`` (53.4%), and
       ``make check-floorplan-fault-d``, which fails on the die given stepping A's width and height
   * - DR-24
     - D's TopMetal1 straps run about 1,960 um instead of 1,419 um, and stepping A's figures show the drop
       rising with the spacing of the chip's TopMetal2 crossings, so the chip team needs D's own assumption.
     - low
     - D's integration notes give the block's share of the limit and the crossing pitch that it assumes, from a
       sweep of D's own grid.
     - sign-off's IR figure on ``tsr_d`` and the crossing sweep of D's final layout (r21, r27)
   * - DR-25
     - General groups alone carry a change of a gate or two and a flop. A 7-bit counter spread over groups on
       a 140 um grid has nets of 200 to 800 um on _1 cells, and stepping C1 took 62 of its 65 cells from
       clusters.
     - low
     - Derivative D carries a general ECO cluster beside the correction register and one beside the record
       builder (6 scan flops on ungated leaves, 6 xor2, 4 mux2, 4 a21o, 6 nand2, 4 inv and a buf_2 each), with
       all spares at 2.62% of the cell area.
     - D's spare map and its faults (``make check-spare-map-d``, ``make spare-map-fault-d``), and the
       floorplan check's cluster distances, 0.0 and 3.3 um from their anchors
   * - DR-26
     - Speed grade E may add a register where layout cannot close a path, but the model that writes E's cases
       took only the core period. An added stage ahead of a frame buffer's write data would delay every record
       write by a cycle, and the cases' cycle-level figures and the clamp count's unit bench would still hold
       stepping C1's latency.
     - medium
     - The specification states each latency that E adds, the model takes it as a parameter beside the core
       period wherever it moves a predicted figure, and E's cases come from the model with both; a change on a
       path that a unit bench holds cycle by cycle brings its own copy of that bench in E's patch. E needed no
       RTL change: at its placement no loop, divider or CORDIC stage reads under +0.15 ns, and the 22 negative
       endpoints are SRAM read data that the tree's lead closes, so every latency stays stepping C1's.
     - E's bench on E's cases at 6.6667 ns (``make bench-e``, 12 of 12 runs, 768 samples per 900-cycle symbol)
       and sign-off's bench, mutants and coverage on ``tsr_e`` (r24, r27); the failing endpoints by unit at each
       placement (r23)
   * - DR-27
     - The plan gave up to 0.85 ns of setup and of hold at every SRAM input, where the slow-corner Liberty gives
       negative setup at DIN and ADDR, 0.14 to 0.41 ns at the enables and up to 1.11 ns of hold at DIN, so the
       1.1 ns lead rested on the wrong reason and the write budgets were the same for every pin.
     - low
     - The figures by pin class: the read budget of about 1.5 ns at a 1.1 ns lead, the write budgets for the
       enables (about 4.6 ns) and for DIN and ADDR (more than 5.6 ns), and the frame buffer's DIN hold margin of
       about 0.17 ns at 1.1 ns as the reason for that floor. E's ``clk_core`` SRAM lead is 1.254 ns at the slow
       corner.
     - E's clock report (``make clock-report-e``: 1.254 ns slow, 0.522 ns fast) and sign-off's setup and hold at
       the SRAM pins at both corners on ``tsr_e`` (r24, r27)
   * - DR-28
     - The plan scaled all of stepping C's power goal by 150 / 137.5 to 68.59 mW, while the same samples per
       second hold the combinational and SRAM power, so an E that lost 5 mW of stepping C's savings would still
       pass.
     - low
     - The goal is stepping C's with only its clock and sequential groups scaled, 66.5 mW, locked in
       ``tsr_e``'s limits.
     - sign-off's power goal on E's workload run at 150 MHz (r24, r27)
   * - DR-29
     - In steppings A, B and C a log write checks the frame's reference at loop cycle 13 and ``frame_active``
       at cycle 15. Frame 55 (mask 0xF) is aborted while antenna 2's log write of symbol 0 is at cycle 14, and
       frame 0xB7 (mask 0x8) starts 7 cycles after the abort beat. The write lands at address 0 behind the new
       frame's clearing sweep, and frame 0xB7's symbol 0 record carries presence 0xC with frame 55's timestamp.
     - high
     - The log-write ECO checks the reference again at cycle 15 in steppings A, B and C, metal-only from two
       spare cells (specification, Log-write ECO). Stepping C1, derivative D and speed grade E carry the same
       term.
     - ``log_restart`` on the bench of every level, stepping A's in the second simulator, and
       ``make log-restart-frozen``, which fails it on the frozen RTL (r28)
