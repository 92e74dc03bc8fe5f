# Lorandite-TSR

Lorandite-TSR is the timestamp receiver of an IEEE 802.15.4 CSS localization anchor chip. It takes four
antennas' samples at 32 MS/s, finds each antenna's subchirp timing with a bootstrap correlator, tracks the
fractional delay with a delay-locked loop whose early and late chirp templates come from two CORDIC rotators,
and sends one timestamp per symbol and antenna to the MAC. The block is one flat level, `tsr` (top
`tsr_top`), on IHP SG13G2 at 137.5 MHz, with ten SRAMs. The RTL is frozen.

![Routed layout of stepping A](doc/layout.png)

## Targets and results

Stepping A is the frozen design at the frozen outline. Stepping B is the metal-only ECO on stepping A's routed
database that adds the correction clamp and the sticky saturation flag. Stepping C is a full-layer revision
with stepping B's function, laid out anew by its own flow variant to draw less power, which drops in for
either. Figures come from the runs in [runs/](runs/index.rst), on the commit given: r06 is one clean `make
signoff` of steppings A and B, r07 the release sign-off of release 1.0 (commit 2ffd230, tagged `v1.0`), r10
stepping C's first layout and sign-off, r11 the release sign-off of release 1.1, r12 stepping C with clock
gates on every load enable and its clock arrival met, and r13 the release sign-off of release 1.2.

| Target | Required | Stepping A | Stepping B | Stepping C | Run | Commit |
|---|---|---|---|---|---|---|
| throughput | 768 samples per 825 cycles | 768 (`FIGURE samples_per_symbol`) | 768 | 768 | r06, r12 | 8ac5cfc, 967e4c1 |
| size | about 33,000 cells, `BOOT_TAPS` 15 to 19 | 43,391 logic cells at 15 taps (planned size corrected) | 43,667 in the patched RTL's synthesis | 38,509 with 692 clock gates | r01, r06, r12 | b8765a3, 8ac5cfc, 967e4c1 |
| setup, every mode and corner | no negative slack | +0.217 ns (func, slow corner) | +0.216 ns | +0.124 ns | r06, r12 | 8ac5cfc, 967e4c1 |
| hold, every mode and corner | no negative slack | +0.057 ns (fast corner) | +0.057 ns | +0.032 ns | r06, r12 | 8ac5cfc, 967e4c1 |
| power on the workload | stepping C at most 62.87 mW (10% under B) | 69.83 mW | 69.86 mW | 58.29 mW (-16.6%) | r06, r12 | 8ac5cfc, 967e4c1 |
| clock arrival against stepping A | within 20 ps, both clocks and corners | 2.379 and 1.003 ns (`clk_core`), 0.792 and 0.344 ns (`clk_fe`) | the same tree | `clk_core` -5.4 and +18.2 ps, `clk_fe` -7.2 and -13.5 ps | r06, r12 | 8ac5cfc, 967e4c1 |
| clamp reserve (DR-7) | 3 ns from `loop_corr` to the delay integrator on A | 3.682 ns (3.659 ns with the flow's SPEF) | 1.579 ns with the clamp in | clamp in the RTL | r06 | 8ac5cfc |
| utilization | 53% | 53.1% | 53.1% | 52.6%, listed (nothing added to reach a size) | r06, r12 | 8ac5cfc, 967e4c1 |
| outline | 1.6 to 1, fixed at freeze | 2,269.76 x 1,418.60 um, 1.600 | the same | the same, held by [frozen] | r06, r12 | 8ac5cfc, 967e4c1 |
| static IR drop | 3% per rail | 0.165% (ideal supplies at the block's straps) | 0.165% | 0.152% | r06, r12 | 8ac5cfc, 967e4c1 |
| spare cells | 2 to 3% of cell area, 100 um | 2.41%, 96.7 um | 2.42% of cell area left, 96.7 um | 2.46%, 96.7 um | r06, r12 | 8ac5cfc, 967e4c1 |
| SRAM clock lead | 1.1 ns at the slow corner | 1.38 ns | 1.38 ns | 1.56 ns | r06, r12 | 8ac5cfc, 967e4c1 |
| capture pass-through | exactly two `clk_core` stages | 146 of 146 bits | 146 of 146 bits | 146 of 146 bits | r06, r12 | 8ac5cfc, 967e4c1 |
| metal-only change | no cell added, removed, moved or resized; clock tree kept | | 0, 0, 0, 0; clock tree, placement, base layers, pins and outline unchanged; 88 nets rerouted | | r06 | 8ac5cfc |
| base layers | XOR below Metal1 empty | | empty on 10 layers | | r06 | 8ac5cfc |
| equivalence | complete proof | | proved against A's RTL plus the patch, certificate checked | proved against stepping B's RTL, clock gates read as enables | r06, r12 | 8ac5cfc, 967e4c1 |
| scan | shift through every chain | 8 chains | 8 chains | 8 chains, gates' test enables on `scan_en` | r06, r12 | 8ac5cfc, 967e4c1 |
| DRC, LVS, antennas | clean | 0 DRC, LVS clean, no antenna violation | 0 DRC, LVS clean, no antenna violation | 0 DRC, LVS clean, no antenna violation | r06, r12 | 8ac5cfc, 967e4c1 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% lines and branches | 27 of 30, 19 of 20; 100% and 99.56% | 28 of 30, 19 of 20; 100% and 99.57% | 28 of 30, 19 of 20; 100% and 99.57% | r06, r12 | 8ac5cfc, 967e4c1 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | r06, r12 | 8ac5cfc, 967e4c1 |
| release sign-off | SIGNOFF PASS with `--release`, nothing open | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | | r07 | 2ffd230 |
| release 1.1 sign-off | SIGNOFF PASS with `--release` for all three | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | SIGNOFF FAIL (30 passed; the open power goal fails the release bar) | r11 | dfdcdaf |
| release 1.2 sign-off | SIGNOFF PASS with `--release` for all three | SIGNOFF PASS (30 passed, lock and record compared) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | r13 | f540ac7 |
| hand-off views | every view of each stepping, checked | check passes; port timing within 0.003 to 0.008 ps of the committed constraints | the same | the same | r07, r12 | 2ffd230, 967e4c1 |
| Liberty views against flat timing | no port more than 5 ps optimistic, both modes and corners | +2.6 ps at most; up to 59 ps pessimistic in setup, 51 ps in hold | +2.8 ps at most; the same pessimism | +4.2 ps at most | r09, r12 | 57084ff, 967e4c1 |

## State

Release 1.2 is commit f540ac7 (tag `v1.2`). From one clean checkout of it, `make signoff SIGNOFF_ARGS=--release`
gave SIGNOFF PASS for stepping A (30 passed), stepping B (31 passed) and stepping C (31 passed), with the
project's checks on all three and every hand-off view built and checked (r13). Release 1.1 (commit dfdcdaf,
tag `v1.1`) signed off steppings A and B but not stepping C, whose power goal was then open (r11); release 1.0
is commit 2ffd230 (tag `v1.0`), signed off for steppings A and B in r07.

Stepping C carries stepping B's function in its RTL, drops in for either stepping with stepping A's die, pins
and constraints, and draws 58.29 mW on the workload, 16.6% under stepping B (r12). Synthesis puts clock gates on
the registers' existing load enables: it gates a register only where its clear is timed, and every core register
is cleared through the reset synchronizer's test-mode bypass, so stepping C's synthesis reads a generated copy
of the functional-mode constraints in which the reset ports and `test_mode` are timed (`scripts/synthesis_sdc.py`),
and gates 3,231 register bits under 687 gates. Its registers' mean clock arrival is within 20 ps of stepping A's
for both clocks at both corners, with 1.8 ps to spare for `clk_core` at the fast corner. Its utilization is
52.6%, under the outline's 53%, listed in `signoff/pending` since nothing is added to reach a size.

Closed: the specification, the RTL (frozen), the reference model, the testbench (locked), constraints for both
modes, stepping A's layout from synthesis to GDS, stepping B as a patch in `eco/` with its cases, bench, ECO,
proof and sign-off, stepping C's flow variant with its proof, checks and sign-off at its own level, the
hand-off views of all three steppings with standalone constraints and Liberty views held to flat timing at
every port (r09, r12), and the spare maps (`doc/spare_map.rst`, `doc/spare_map_c.rst`). Open and listed: the
proofs that two of the mutants surviving the top bench change no port, which ended undecided (`make
mutant-proofs` fails; unit benches catch all four mutants), and stepping C's utilization above. Stepping C's
clock arrival depends on the build: routing moved it by up to 60 ps between builds with small changes, so a
later change to its flow needs the clock report again. The specification's known limits list these and the
other weaknesses found so far.

## Use

The landing check is `make ci`. It runs the model's self-test, checks the committed test cases against their
generator, runs sign-off's lock, design, bench and mutant checks, stepping B's bench on the patched copy, the
bench in the second simulator, the unit benches and the four-state reset check, then the flow through detailed
placement with its floorplan check, equivalence of the placed netlist with the RTL, and sign-off's early
checks on the globally placed layout, and for stepping C sign-off's lock and design checks, its placement with
the floorplan check and sign-off's early checks on the placed layout. Every project check there has a fault
target that must fail.

| Target | What it does |
|---|---|
| `make bench`, `make mutants`, `make bench-b` | the twelve bench runs under sign-off, its mutants, and stepping B's runs |
| `make sim`, `make xcheck` | the bench in the second simulator, and the four-state reset check |
| `make cases` | regenerates `tests/cases` (both steppings' expectations) from the model |
| `make synth`, `make place`, `make gds` | synthesis and stepping A's layout stages, each rerun only when its inputs change |
| `make synth-b`, `make eco-b`, `make gds-b` | stepping B: synthesis of the patched RTL, the ECO on A's final database, its GDS |
| `make synth-c`, `make place-c`, `make gds-c` | stepping C: synthesis with clock gates, and its own layout stages in `build/stepping_c` |
| `make check-floorplan-c`, `make measure-c`, `make clock-report-c`, `make scan-shift-c`, `make equiv-c` | stepping C's layout, clock arrival against stepping A, scan and equivalence checks, each with its fault target |
| `make check-floorplan`, `make measure`, `make clock-report`, `make scan-shift` | the project's own layout, clock and scan checks (`-b` twins for stepping B) |
| `make clamp-slack`, `make xor-base`, `make equiv-b` | the clamp reserve, the base-layer XOR of B against A, and B's equivalence proof |
| `make handoff`, `make handoff-b`, `make handoff-c` | the hand-off views of each stepping in `build/handoff/a`, `b` and `c` |
| `make check-handoff`, `make check-handoff-b`, `make check-handoff-c` | hold the hand-off views to the layout, the netlist, the port timing and flat timing |
| `make spare-map`, `make spare-map-c` | writes `doc/spare_map.rst` from the final layouts of steppings A and B, and with the second also `doc/spare_map_c.rst` from stepping C's |
| `make check-spare-map-c`, `make spare-map-fault-c` | holds both committed maps to the three final layouts, and its fault target |
| `make power-breakdown`, `make power-breakdown-fault` | a sign-off run's power by group and by unit (`POWER_RUN`, `POWER_DEF`, `POWER_OUT`), held to the run's own figures, and its fault target |
| `make signoff` | rebuilds steppings A, B and C to GDS, runs the project's checks and then the whole sign-off of each |

The project needs the `signoff` command (the sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, and
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools and the step
each one runs are described in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): architecture, formats, loop budget, floorplan, clocking and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, commands, registers and records
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/spare_map.rst](doc/spare_map.rst), [doc/spare_map_c.rst](doc/spare_map_c.rst): the spare cells of steppings A and B, and of stepping C (generated)
- [runs/index.rst](runs/index.rst): the run records
