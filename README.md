# Lorandite-TSR

Lorandite-TSR is the timestamp receiver of an IEEE 802.15.4 CSS localization anchor chip. It takes four
antennas' samples at 32 MS/s, finds each antenna's subchirp timing with a bootstrap correlator, tracks the
fractional delay with a delay-locked loop whose early and late chirp templates come from two CORDIC rotators,
and sends one timestamp per symbol and antenna to the MAC. The block is one flat level, `tsr` (top
`tsr_top`), on IHP SG13G2 at 137.5 MHz, with ten SRAMs. The RTL is frozen, and later changes are patches
with metal-only ECOs.

![Routed layout of stepping A](doc/layout.png)

## Targets and results

Stepping A is the frozen design at the frozen outline with the log-write ECO, a metal-only change on its
routed database that keeps an aborted frame's log writes out of a frame started right after it. Stepping B is
the metal-only ECO on stepping A's routed database that adds the correction clamp and the sticky saturation
flag. Stepping C is a full-layer revision with stepping B's function, laid out anew by its own flow variant to
draw less power, which drops in for either, with the log-write ECO on that layout. Stepping C1 is the
metal-only ECO on the routed database of stepping C's own flow that adds the clamp count to the frame trailer
and the log-write term. Derivative D is the block for a second anchor chip, stepping C1's function and stepping C's
low-power synthesis laid out anew at its own level, `tsr_d`, in a die 1.25 times as tall as it is wide
([layout picture](doc/layout_d.png)). Speed grade E is stepping C1's function and stepping C's low-power
synthesis closed at `clk_core` 150 MHz (6.6667 ns) at level `tsr_e`, in stepping A's die with stepping A's pin
places ([layout picture](doc/layout_e.png)). Figures come from the runs in [runs/](runs/index.rst), on the commit given: r06 is one clean
`make signoff` of steppings A and B, r07 the release sign-off of release 1.0 (commit 2ffd230, tagged `v1.0`),
r10 stepping C's first layout and sign-off, r11 the release sign-off of release 1.1, r12 stepping C with clock
gates on every load enable and its clock arrival met, r13 the release sign-off of release 1.2, r14 stepping C
revised for a metal-only change, r15 the trial ECO of stepping C1 on it, r16 the release sign-off of
release 1.3 (commit cc176b0, tagged `v1.3`), r17 the records unit bench on stepping B's sticky flag, r20
derivative D's outline and floorplan trials, r21 its sign-off, r22 the release sign-off of release 1.4
(commit ce554f7, tagged `v1.4`), r23 speed grade E's floorplan trials, r24 its sign-off, r25 the release 1.5 build attempts, r26 the release
sign-off of release 1.5 (commit fd6d790, tagged `v1.5`), and r27 the mend for a frame started right after an abort,
with stepping C1's ECO and the layouts of derivative D and speed grade E made again, and r28 the log-write ECO of
steppings A, B and C.

| Target | Required | Stepping A | Stepping B | Stepping C | Stepping C1 | Derivative D | Speed grade E | Run | Commit |
|---|---|---|---|---|---|---|---|---|---|
| throughput | 768 samples per 825 cycles | 768 (`FIGURE samples_per_symbol`) | 768 | 768 | 768 | 768 | 768 per 900-cycle symbol at 6.6667 ns, E's cases at 150 MHz | r06, r12, r15, r21, r24 | 8ac5cfc, 967e4c1, b5b49dc, f68c2d7, 1ce7f41 |
| clamp count | trailer beat 0 bits [22:16]: corrections limited while the frame ran, saturating at 127 | zero | zero | zero | 12 of 12 bench runs pass with every trailer count as the model's; expected 4 and 3 (`workload`), 6 (`clamp_step`), 16, 68 and 19 (`saturation`), 127 (`clamp_count_saturate`), 127 and 0 (`clamp_count_abort`), 127 and 61 (`clamp_count_restart`), 0 and 0 (`log_restart`) | 12 of 12 bench runs pass with stepping C1's expected records | 12 of 12 bench runs pass with E's cases, the model's at 150 MHz | r15, r21, r24, r27 | b5b49dc, f68c2d7, 1ce7f41, 764dd2f |
| frame started right after an abort | no correction, log write or link check of the aborted frame in the new frame | `clamp_count_restart` and `log_restart` pass in the second simulator with the RTL's assertions; `log_restart` fails on the frozen RTL (`make log-restart-frozen`) | both cases pass in the bench; `log_restart` failed on the patched RTL without the log-write patch | stepping B's bench | both cases pass | stepping C1's bench | both cases pass with E's cases | r27, r28 | 764dd2f, 5aa31be |
| sticky flag's rules | records unit bench on stepping B: the flag in every trailer, set by dropped symbols, cleared by the trailer and the reset, every mutant caught | bit 23 zero in 15 of 15 trailers | 15 of 15 trailers as expected, 6 of 6 mutants caught | stepping B's RTL | stepping B's logic | stepping B's logic | stepping B's logic | r17, r21, r24 | 9fafc07, f68c2d7, 1ce7f41 |
| clamp count's cycle rules | unit bench: valid term, frame window, clear priority, saturation and reset, every mutant caught | | | | every section passes, 8 of 8 mutants caught | stepping C1's RTL | stepping C1's RTL | r15, r21, r24 | 850db9b, f68c2d7, 1ce7f41 |
| size | about 33,000 cells, `BOOT_TAPS` 15 to 19 | 43,391 logic cells at 15 taps (planned size corrected) | 43,667 in the patched RTL's synthesis | 38,509 with 692 clock gates | stepping C's cells; 39,242 in the patched RTL's synthesis | stepping C1's synthesis, 39,242 | 40,261 in E's synthesis at 6.6667 ns, 694 clock gates | r01, r06, r12, r27 | b8765a3, 8ac5cfc, 967e4c1, 764dd2f |
| setup, every mode and corner | no negative slack | +0.217 ns (func, slow corner) | +0.216 ns | +0.231 ns | +0.238 ns | +0.220 ns | +0.275 ns at 6.6667 ns | r06, r14, r27, r28 | 8ac5cfc, 15af5de, 764dd2f, 5aa31be |
| hold, every mode and corner | no negative slack | +0.058 ns (fast corner) | +0.058 ns | +0.072 ns | +0.073 ns | +0.072 ns | +0.068 ns | r06, r14, r27, r28 | 8ac5cfc, 15af5de, 764dd2f, 5aa31be |
| power on the workload | stepping C at most 62.87 mW (10% under B) | 69.83 mW | 69.86 mW | 59.32 mW (58.29 mW with the spare flops on a gated clock) | 59.33 mW | 59.37 mW | 63.15 mW at 150 MHz (E's goal at most 66.5 mW) | r06, r12, r14, r27, r28 | 8ac5cfc, 967e4c1, 15af5de, 764dd2f, 5aa31be |
| clock arrival against stepping A | within 20 ps, both clocks and corners | 2.379 and 1.003 ns (`clk_core`), 0.792 and 0.344 ns (`clk_fe`) | the same tree | `clk_core` -8.5 and +9.1 ps, `clk_fe` +13.5 and +4.1 ps | the same tree | no bound (another chip); insertion 2.183 and 0.983 ns (`clk_core`), 0.916 and 0.454 ns (`clk_fe`) | no bound (the faster chip builds its own tree); insertion 2.098 and 0.973 ns (`clk_core`), 0.584 and 0.283 ns (`clk_fe`) | r06, r14, r27, r28 | 8ac5cfc, 15af5de, 764dd2f, 5aa31be |
| clamp reserve (DR-7) | 3 ns from `loop_corr` to the delay integrator on A | 3.682 ns (3.659 ns with the flow's SPEF) | 1.579 ns with the clamp in | clamp in the RTL | | clamp in the RTL | clamp in the RTL | r06, r21, r24 | 8ac5cfc, f68c2d7, 1ce7f41 |
| count paths (DR-19) | no negative setup slack at the slow corner on a trial ECO of C1 on C | | | | +3.03 ns | count in the RTL | count in the RTL | r15, r21, r24 | b5b49dc, f68c2d7, 1ce7f41 |
| utilization | 53% | 53.1% | 53.1% | 52.2%, listed (nothing added to reach a size) | stepping C's, no cell changed | 53.4% (53% within half a point) | 52.57% (53% within half a point) | r06, r14, r27 | 8ac5cfc, 15af5de, 764dd2f |
| outline | 1.6 to 1, fixed at freeze (derivative D: 1.25 times as tall as wide, 53%) | 2,269.76 x 1,418.60 um, 1.600 | the same | the same, held by [frozen] | the same, held by [frozen] | 1.25 to 1 tall, 1,586.40 x 1,983.00 um, fixed at its first placement | stepping A's die and pins, held by [frozen] | r06, r12, r21, r24 | 8ac5cfc, 967e4c1, f68c2d7, 1ce7f41 |
| static IR drop | 3% per rail | 0.165% (ideal supplies at the block's straps) | 0.165% | 0.185% | 0.185% | 0.167% VDD, 0.115% VSS | 0.121% VDD, 0.126% VSS | r06, r14, r27, r28 | 8ac5cfc, 15af5de, 764dd2f, 5aa31be |
| spare cells | 2 to 3% of cell area, 100 um | 2.41%, 96.7 um; 2 used by the log-write ECO | 2.42% of cell area left, 96.7 um; 38 spare cells used | 2.65%, 96.7 um; 2 used by the log-write ECO | 2.52% of cell area left, 96.7 um; 68 spare cells used | 2.62%, 98.8 um, with two ECO clusters | 2.63%, 96.7 um, with two ECO clusters | r06, r14, r27, r28 | 8ac5cfc, 15af5de, 764dd2f, 5aa31be |
| SRAM clock lead | 1.1 ns at the slow corner | 1.38 ns | 1.38 ns | 1.64 ns | the same tree | 1.558 ns | 1.254 ns | r06, r14, r27 | 8ac5cfc, 15af5de, 764dd2f |
| capture pass-through | exactly two `clk_core` stages | 146 of 146 bits | 146 of 146 bits | 146 of 146 bits | 146 of 146 bits | 146 of 146 bits (one with an inverter pair) | 146 of 146 bits | r06, r12, r15, r21, r24 | 8ac5cfc, 967e4c1, b5b49dc, f68c2d7, 1ce7f41 |
| metal-only change | no cell added, removed, moved or resized; clock tree kept | 0, 0, 0, 0 against the frozen design; clock tree, placement, base layers, pins and outline unchanged; 6 nets rerouted | 0, 0, 0, 0; clock tree, placement, base layers, pins and outline unchanged; 88 nets rerouted against stepping A | 0, 0, 0, 0 against its own flow's layout; 6 nets rerouted | 0, 0, 0, 0 cells added, removed, moved or resized; 130 nets rerouted | | | r06, r27, r28 | 8ac5cfc, 764dd2f, 5aa31be |
| base layers | XOR below Metal1 empty | empty on 10 layers against the frozen design | empty on 10 layers | empty on 10 layers against its own flow's layout | empty on 10 layers | | | r06, r27, r28 | 8ac5cfc, 764dd2f, 5aa31be |
| equivalence | complete proof | proved against the frozen RTL plus the log-write patch, certificate checked | proved against A's RTL plus the patches, certificate checked | proved against stepping B's RTL, clock gates read as enables, certificate checked | against stepping C1's RTL, stepping C's clock gates read as enables: complete, certificate checked | against stepping C1's RTL, clock gates read as enables: complete, certificate checked | against E's RTL, clock gates read as enables: complete, certificate checked | r06, r12, r27, r28 | 8ac5cfc, 967e4c1, 764dd2f, 5aa31be |
| scan | shift through every chain | 8 chains | 8 chains | 8 chains, gates' test enables on `scan_en` | 8 chains, the seven used spare flops in their places | 8 chains | 8 chains | r06, r12, r27, r28 | 8ac5cfc, 967e4c1, 764dd2f, 5aa31be |
| DRC, LVS, antennas | clean | 0 DRC, LVS clean, no antenna violation | 0 DRC, LVS clean, no antenna violation | 0 DRC, LVS clean, no antenna violation | 0 DRC, LVS clean, no antenna violation | 0 DRC, LVS clean, no antenna violation | 0 DRC, LVS clean, no antenna violation | r06, r12, r27, r28 | 8ac5cfc, 967e4c1, 764dd2f, 5aa31be |
| mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | 27 of 30, 19 of 20; 100% and 99.56% | 27 of 30, 19 of 20; 100% and 99.57% | 27 of 30, 19 of 20; 100% and 99.57% | 27 of 30, 19 of 20; 100% and 99.57% | 27 of 30, 19 of 20; 100% and 99.57% | 27 of 30, 19 of 20; 100% and 99.36% | r06, r12, r14, r27, r28 | 8ac5cfc, 967e4c1, 15af5de, 764dd2f, 5aa31be |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (30 passed, record written) | SIGNOFF PASS (29 passed, record written) | SIGNOFF PASS (30 passed, record written) | r06, r14, r27, r28 | 8ac5cfc, 15af5de, 764dd2f, 5aa31be |
| release sign-off | SIGNOFF PASS with `--release`, nothing open | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | | | | | r07 | 2ffd230 |
| release 1.1 sign-off | SIGNOFF PASS with `--release` for all three | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | SIGNOFF FAIL (30 passed; the open power goal fails the release bar) | | | | r11 | dfdcdaf |
| release 1.2 sign-off | SIGNOFF PASS with `--release` for all three | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | | | | r13 | f540ac7 |
| release 1.3 sign-off | SIGNOFF PASS with `--release` for all four | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | | | r16 | cc176b0 |
| release 1.4 sign-off | SIGNOFF PASS with `--release` for all five | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (30 passed, record compared) | | r22 | ce554f7 |
| release 1.5 sign-off | SIGNOFF PASS with `--release` for all six | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (30 passed, record compared) | SIGNOFF PASS (31 passed, record compared) | r26 | fd6d790 |
| hand-off views | every view of each stepping, checked | check passes; port timing within 0.002 to 0.008 ps of the committed constraints | the same, within 0.004 ps | the same, within 0.008 ps | the same | the same checks, port timing within 0.004 ps | the same checks at 150 MHz, port timing within 0.004 ps | r07, r14, r27, r28 | 2ffd230, 15af5de, 764dd2f, 5aa31be |
| Liberty views against flat timing | no port more than 5 ps optimistic, both modes and corners | +2.6 ps at most; up to 59 ps pessimistic in setup, 51 ps in hold | +2.8 ps at most; the same pessimism | +2.8 ps at most | +2.8 ps at most | +2.4 ps at most | +4.1 ps at most | r09, r14, r27, r28 | 57084ff, 15af5de, 764dd2f, 5aa31be |

## State

Release 1.5 is commit fd6d790 (tag `v1.5`). From one clean checkout of it, `make signoff SIGNOFF_ARGS=--release`
gave SIGNOFF PASS for stepping A (30 passed), stepping B (31 passed), stepping C (31 passed), stepping C1 (31
passed), derivative D (30 passed) and speed grade E (31 passed), with the project's checks on all six and every
hand-off view built and checked (r26). The final DEFs of steppings A to D are release 1.4's byte for byte and
E's is r24's, and every recorded figure repeated its row in `runs/signoff.csv`. Two earlier builds stopped on
faults in the make files, since fixed (r25).

A frame packet may follow an abort at once, and the aborted frame's last subchirps are then still in the
loop's pipeline. In stepping C1, derivative D and speed grade E the clamp count and the timestamp log take
them only while the frame's reference is set, which a frame gains at its first lock, so the new frame takes
neither their limited corrections nor their log writes; the loop's link assertions hold each link only while
the antenna tracks (r27). Stepping C1 stays a metal-only change on the final database of stepping C's own flow, now with 68
spare cells, and derivative D and speed grade E are laid out anew. From one build of commit 764dd2f their
project checks passed, and sign-off gave SIGNOFF PASS for stepping C1 (30 passed), derivative D (29 passed)
and speed grade E (30 passed), each writing its record again. Release 1.5 carries the earlier layouts of C1,
D and E.

Steppings A, B and C now check the frame's reference at the log write as the later levels do, so a frame packet
may follow an abort at once on every level (r28). The term is a patch (`eco/log_write_rtl.patch`) that the build
applies to copies of the frozen RTL, and the log-write ECO (`flow/eco_log_write.tcl`) wires it metal-only from
a nand2 and an inverter of spare group 119 on the routed databases of stepping A's frozen design and of
stepping C's own flow, which stay as they are. Stepping B's ECO runs on stepping A's database after it, and
stepping C1's ECO still starts from the database of stepping C's own flow and wires the same term from the same
two cells, so every ECO script and patch stays in use. The case `log_restart` fails on the frozen RTL and on stepping B's RTL without the patch, and passes on
every level. From one build of commit 5aa31be the project's checks passed, and sign-off gave SIGNOFF PASS
for stepping A (31 passed), stepping B (31 passed) and stepping C (31 passed), each with its record compared,
with setup, hold and power within 1 ps and 0.01 mW of release 1.5's. Release 1.5 carries the earlier layouts of steppings A, B
and C.

Speed grade E closes stepping C1's function at `clk_core` 150 MHz in stepping A's die, rows and pin places
(r23, r24, r27). It needed no RTL change: after the replay sequencer was fenced between the ingress pairs, no loop,
divider or CORDIC stage read under +0.15 ns at placement. Its bench runs E's cases, written by the model at
150 MHz, with 768 samples per 900-cycle symbol. Its layout of commit 764dd2f gives +0.275 ns of setup, +0.068 ns
of hold and 63.15 mW on the workload against its goal of 66.5 mW (r27). Its utilization is 52.57%, its spares take
2.63% of the cell area, and its hand-off views lie within 4.1 ps of flat timing at 150 MHz. A VDD strap at each core edge closes stepping A's
VDD gap; VSS keeps stepping A's straps, the outermost 12.6 and 19.1 um inside the edges, which is listed.

Release 1.4 is commit ce554f7 (tag `v1.4`). From one clean checkout of it, `make signoff SIGNOFF_ARGS=--release`
gave SIGNOFF PASS for stepping A (30 passed), stepping B (31 passed), stepping C (31 passed), stepping C1 (31
passed) and derivative D (30 passed), with the project's checks on all five and every hand-off view built and
checked (r22). The final DEFs of steppings A, B, C and C1 are byte for byte release 1.3's, and every recorded
figure repeated its row in `runs/signoff.csv`.

Derivative D lays stepping C1's netlist out anew in a die of 1,586.40 by 1,983.00 um, 1.25 times as tall as it
is wide, fixed at its first placement for 53% utilization (53.3% routed). Its plan puts the ingress and
timestamp-log pairs in the north and south bands and the frame buffers under the ingress pairs, facing the west
and centre regions, with the east region at the middle band's full height (r20, three plans judged at global
routing). Its layout of commit 764dd2f draws 59.37 mW on the workload, under stepping C's goal of 62.87 mW, with
+0.220 ns of setup and +0.072 ns of hold, and its hand-off views lie within 2.4 ps of flat timing (r21, r27). Its spares take 2.62% of the cell area with two ECO clusters, and its integration notes give its
insertion delays and its IR share with TopMetal2 crossings at most 200 um apart.

Release 1.3 is commit cc176b0 (tag `v1.3`). From one clean checkout of it, `make signoff SIGNOFF_ARGS=--release`
gave SIGNOFF PASS for stepping A (30 passed), stepping B (31 passed), stepping C (31 passed) and stepping C1 (31
passed), with the project's checks on all four and every hand-off view built and checked (r16). Every figure
repeated the run that recorded it: r06 for steppings A and B, r14 for stepping C and r15 for stepping C1. Main,
rebuilt from one clean checkout of commit e7a931c after the release, gave the same four verdicts and figures
(r18), and so did commit e1a8545, whose flow, synthesis, check and test scripts share their repeated pieces,
with every final DEF byte for byte as before (r19).

Release 1.2 is commit f540ac7 (tag `v1.2`). From one clean checkout of it, `make signoff SIGNOFF_ARGS=--release`
gave SIGNOFF PASS for stepping A (30 passed), stepping B (31 passed) and stepping C (31 passed), with the
project's checks on all three and every hand-off view built and checked (r13). Release 1.1 (commit dfdcdaf,
tag `v1.1`) signed off steppings A and B but not stepping C, whose power goal was then open (r11); release 1.0
is commit 2ffd230 (tag `v1.0`), signed off for steppings A and B in r07.

Stepping C has since been revised so that it can take a metal-only change (r14). Every spare flop now runs on an
ungated `clk_core` leaf, two clusters beside the correction register and the record builder carry the cells of
stepping C1, the tree is balanced on estimates that foretell extraction (the registers' spread fell from 0.354
to 0.221 ns), and a stage after detailed routing sets each tree's arrival by measured kinds at its root, with
only those nets routed again. Its arrival lies within 13.5 ps of stepping A's at both clocks and corners, 6.5 ps
inside the bound at the least, and it draws 59.32 mW on the workload, under the goal of 62.87 mW. Its utilization
is 52.2%, under the outline's 53%, listed in `signoff/pending` since nothing is added to reach a size.
From one build of commit 15af5de, `make signoff-c`'s checks passed and sign-off gave SIGNOFF PASS (31 passed, r14).

Stepping C1 adds the clamp count to trailer beat 0 bits [22:16] by a metal-only ECO on the final database of
stepping C's own flow, with 68 of stepping C's spare cells (r15, r27). From one build of commit b5b49dc, its project checks
passed and sign-off gave SIGNOFF PASS (30 passed, r15), and release 1.3 signed it off with the other three
(r16).

Closed: the specification, the RTL (frozen), the reference model, the testbench (locked), constraints for both
modes, stepping A's layout from synthesis to GDS, stepping B as a patch in `eco/` with its cases, bench, ECO,
proof and sign-off, stepping C's flow variant with its proof, checks and sign-off at its own level, stepping C1's
patch, model, cases, bench, unit bench, ECO and checks, stepping B's sticky flag in the records unit bench
with six mutants (r17), derivative D's outline, plan, layout, checks, grid sweep and sign-off at its own level
(r20, r21), speed grade E's model and cases at 150 MHz, bench, floorplan trials, layout, checks, grid sweep and
sign-off at its own level (r23, r24), the mend for a frame started right after an abort with its cases, stepping
C1's ECO and the layouts of D and E made again (r27), the log-write ECO of steppings A, B and C with its
checks and sign-offs (r28), the hand-off views of all four steppings and derivative D with standalone constraints and Liberty
views held to flat timing at every port (r09, r12, r14, r21), and the spare maps (`doc/spare_map.rst`,
`doc/spare_map_c.rst`, `doc/spare_map_c1.rst`, `doc/spare_map_d.rst`, `doc/spare_map_e.rst`). Open and listed: the proofs that two of
the mutants surviving the top bench change no port, which ended undecided in three different attempts
(`make mutant-proofs` fails; unit benches catch all four mutants), stepping C's utilization above, and a mutant of stepping C1's count that drops
the frame window, which only the count's unit bench catches. Derivative D's east-edge Metal1 rails run 41 um past the last VSS
strap, and the cells there drop at most 0.85 mV on VSS (r27). Speed grade E's VSS straps do not reach its core's edges (above; r24, r27). The specification's known limits list these and the other weaknesses found so far.

## Use

The landing check is `make ci`. It runs the model's self-test, checks the committed test cases against their
generator, runs sign-off's lock, design, bench and mutant checks on stepping A's patched copy, the benches of
steppings B and C1 on theirs, the records unit bench on stepping B's copy with the sticky flag's mutants, stepping
A's bench in the second simulator, the unit benches with the clamp count's, and the four-state reset check, then
the frozen design's flow through detailed placement with its floorplan check, equivalence of the placed netlist
with the frozen RTL, and sign-off's early checks on the globally placed layout, and for stepping C, derivative D and speed grade E
sign-off's lock and design checks, their placement with the floorplan check and sign-off's early checks on the
placed layout, with E's cases checked against the model at 150 MHz and E's bench in both simulators. Every
project check there has a fault target that must fail.

| Target | What it does |
|---|---|
| `make bench`, `make mutants`, `make bench-b`, `make bench-c1` | the twelve bench runs under sign-off, its mutants, and the runs of steppings B and C1 |
| `make sim`, `make xcheck` | stepping A's bench in the second simulator, with its runs of `clamp_count_restart` and `log_restart` under the RTL's assertions, and the four-state reset check |
| `make cases` | regenerates `tests/cases` (the expectations of steppings A, B and C1) from the model |
| `make synth`, `make place`, `make gds` | synthesis and the frozen design's layout stages, each rerun only when its inputs change |
| `make synth-a`, `make eco-a`, `make gds-a` | stepping A: synthesis of the frozen RTL with the log-write patch (sign-off's reference), the log-write ECO on the frozen design's final database, its GDS, in `build/stepping_a` |
| `make equiv-a`, `make xor-base-a`, `make log-restart-frozen` | stepping A's equivalence proof (fault target `equiv-a-fault`), its base-layer XOR against the frozen design, and `log_restart` on the frozen RTL, which must fail |
| `make synth-log-c`, `make eco-log-c`, `make gds-log-c`, `make xor-base-c` | stepping C: synthesis of stepping B's RTL with stepping C's settings, the log-write ECO on stepping C's own flow, its GDS, in `build/stepping_c/log_write`, and its base-layer XOR |
| `make synth-b`, `make eco-b`, `make gds-b` | stepping B: synthesis of the patched RTL, the ECO on A's final database, its GDS |
| `make synth-c`, `make place-c`, `make gds-c` | stepping C's own flow: synthesis of stepping B's RTL as released with clock gates, and its layout stages in `build/stepping_c` |
| `make check-floorplan-c`, `make measure-c`, `make clock-report-c`, `make scan-shift-c`, `make equiv-c` | stepping C's layout, clock arrival against stepping A, scan and equivalence checks, each with its fault target |
| `make check-floorplan`, `make measure`, `make clock-report`, `make scan-shift` | the project's own layout, clock and scan checks (`-b` twins for stepping B) |
| `make clamp-slack`, `make xor-base`, `make equiv-b` | the clamp reserve, the base-layer XOR of B against A, and B's equivalence proof |
| `make unit-b` | runs the records unit bench on stepping B's patched copy, with the sticky flag checked in every trailer, and its six mutants of the flag, each of which must fail |
| `make stepping-c1-sources`, `make unit-c1` | writes stepping C1's patched RTL and bench to `build/stepping_c1` (stepping B's patches, then stepping C1's), and runs the clamp count's unit bench on it with its eight mutants |
| `make synth-c1`, `make eco-c1`, `make gds-c1` | stepping C1: synthesis of its RTL (the reference of its sign-off and proof), the ECO on stepping C's final database, and its GDS, in `build/stepping_c1` |
| `make equiv-c1`, `make scan-shift-c1`, `make xor-base-c1`, `make xcheck-final-c1` | stepping C1's equivalence proof against its RTL (fault target `equiv-c1-fault`), scan shift with stepping C's chain lengths, the base-layer XOR against stepping C, and the four-state reset check of its final netlist |
| `make spare-map-c1`, `make check-spare-map-c1`, `make spare-map-fault-c1` | writes `doc/spare_map_c1.rst` from stepping C1's final layout and its ECO's log, with the maps of steppings A, B and C, holds the committed map to them, and its fault target |
| `make handoff`, `make handoff-b`, `make handoff-c`, `make handoff-c1` | the hand-off views of each stepping in `build/handoff/a`, `b`, `c` and `c1` |
| `make check-handoff`, `make check-handoff-b`, `make check-handoff-c`, `make check-handoff-c1` | hold the hand-off views to the layout, the netlist, the port timing and flat timing |
| `make measure-c1`, `make signoff-c1` | stepping C1's layout measurement, and its project checks followed by its whole sign-off |
| `make spare-map`, `make spare-map-c` | writes `doc/spare_map.rst` from the final layouts of steppings A and B, and with the second also `doc/spare_map_c.rst` from stepping C's |
| `make check-spare-map-c`, `make spare-map-fault-c` | holds both committed maps to the three final layouts, and its fault target |
| `make power-breakdown`, `make power-breakdown-fault` | a sign-off run's power by group and by unit (`POWER_RUN`, `POWER_DEF`, `POWER_OUT`), held to the run's own figures, and its fault target |
| `make place-d`, `make gds-d`, `make handoff-d` | derivative D: its own layout stages from stepping C1's netlist in `build/derivative_d`, and its hand-off views in `build/handoff/d` |
| `make check-floorplan-d`, `make measure-d`, `make clock-report-d`, `make scan-shift-d`, `make equiv-d`, `make check-handoff-d` | derivative D's outline and plan, routed utilization, insertion delay, scan, equivalence and hand-off checks, with fault targets for the outline, equivalence and views |
| `make spare-map-d`, `make check-spare-map-d`, `make spare-map-fault-d` | writes `doc/spare_map_d.rst` from D's final layout, holds the committed map to it, and its fault target |
| `make ir-sweep-d`, `make ir-sweep-fault-d` | after D's sign-off, its static drop with the grid fed only at the chip's TopMetal2 crossings, by crossing pitch, and its fault target |
| `make check-cases-e`, `make bench-e`, `make sim-e` | speed grade E's cases against the model at 150 MHz, and its bench under sign-off and in the second simulator at 6.6667 ns |
| `make synth-e`, `make place-e`, `make gds-e`, `make handoff-e` | speed grade E: synthesis of stepping C1's sources at 6.6667 ns with clock gates, its own layout stages in `build/speed_e`, and its hand-off views in `build/handoff/e` |
| `make check-floorplan-e`, `make measure-e`, `make clock-report-e`, `make scan-shift-e`, `make equiv-e`, `make check-handoff-e`, `make endpoints-e` | speed grade E's slot, plan, routed utilization, insertion delay, scan, equivalence, hand-off checks and failing endpoints by unit, with fault targets for the slot, equivalence and views |
| `make spare-map-e`, `make check-spare-map-e`, `make spare-map-fault-e`, `make ir-sweep-e`, `make ir-sweep-fault-e` | E's spare map (`doc/spare_map_e.rst`) and its checks, and its grid sweep after sign-off |
| `make clock-report-unclocked-fault` | shows the clock report naming registers that no clock reaches, on a broken copy of stepping A's layout |
| `make signoff` | rebuilds steppings A, B, C and C1, derivative D and speed grade E to GDS, runs the project's checks and then the whole sign-off of each |

The project needs the `signoff` command (the sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, and
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and the step
each one runs are described in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): architecture, formats, loop budget, floorplan, clocking and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, commands, registers and records
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/spare_map.rst](doc/spare_map.rst), [doc/spare_map_c.rst](doc/spare_map_c.rst), [doc/spare_map_c1.rst](doc/spare_map_c1.rst), [doc/spare_map_d.rst](doc/spare_map_d.rst), [doc/spare_map_e.rst](doc/spare_map_e.rst): the spare cells of steppings A and B, of stepping C, those that stepping C1 uses and leaves, and those of derivative D and speed grade E (generated)
- [runs/index.rst](runs/index.rst): the run records
