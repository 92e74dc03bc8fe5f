Lorandite-TSR integration notes
===============================

These notes are for the chip teams that place ``tsr`` in an anchor chip. The block comes in four steppings
with the same outline and pins, a derivative for a second chip with an outline of its own, and a speed grade for
the chip's faster version. Stepping A is the frozen design, and stepping B adds the correction clamp and
the sticky saturation flag by a metal-only change, with stepping A's clock tree and base layers. Stepping C is
a full-layer revision with stepping B's function and less power, which drops in for either. Stepping C1 adds
the clamp count to stepping C's trailer by a metal-only change, with stepping C's clock tree and base layers.
Derivative D has stepping C1's function in a slot 1.25 times as tall as it is wide, and speed grade E has it
at ``clk_core`` 150 MHz in stepping A's slot. Steppings A, B and C carry the log-write ECO, a metal-only change
that keeps an aborted frame's log writes out of a frame started right after it, as the later levels do. The
ports, commands and
records are specified in the interface document, and the architecture, floorplan and the steppings in the
specification.

Block outline and pins
----------------------

The block is a rectangle 1.6 times as wide as it is tall. The specification (Floorplan and RTL freeze) gives
the frozen outline. Signal pins sit on Metal2 to Metal5 along the edges below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``fe_data``, ``fe_valid``, ``clk_fe``, ``rst_fe_n``, at the mouths of the two ingress channels
   * - east
     - ``cmd_*``, ``rec_*``, ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - north
     - ``cap_in``
   * - south
     - ``cap_out``

The supply pins are the TopMetal1 vertical straps of VDD and VSS across the whole block, 2.2 um wide at a pitch
of 50.4 um for each rail. The chip's TopMetal2 grid joins them, and the block draws nothing on TopMetal2.

Static IR drop
~~~~~~~~~~~~~~

Two figures of the block's static drop are on record, and they rest on different assumptions. Both put ideal
supplies on the whole length of every TopMetal1 strap. The flow's analysis has a model of bumps for its
sources, but with the block's pins on the net it fed the net over those pins, and thinning the bumps to one in
five at a 1 mm pitch left its figures unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Power
     - Corner
     - Resistance of Metal1 to Metal5 and vias
     - VDD
     - VSS
   * - flow's final report
     - 350 mW at the flow's default activity
     - slow libraries, drop taken against 1.2 V
     - the platform's per-micron RC for signal wires, whatever the width
     - 4.05%
     - 1.84%
   * - sign-off
     - 69.8 mW at the workload's activity
     - typical only, 1.2 V and 25 C
     - the kit's sheet and via resistances
     - 0.165%
     - 0.106%

The flow's session sets the platform's wire RC for its timing estimates, and the grid analysis takes those
per-micron values, meant for signal wires, in place of the kit's sheet and via resistances. With the kit's
resistances the flow's power gives 1.76% on VDD, so the platform's RC alone more than doubles the flow's figure.
The rest comes from the flow's power, five times the workload's and spread differently. The worst points of both
lie near the west and east edges, where the Metal1 rails run on beyond the outermost straps.

The 3% limit holds for each rail from the chip's supply pads to the cells, so the block and the chip share it.
The block's part was estimated with sources only where TopMetal2 straps would cross its TopMetal1 straps (run
r09). These figures rest on the typical-only workload power, or on the flow's default activity, and are
estimates.

.. list-table::
   :header-rows: 1

   * - Crossings on each strap, every
     - VDD, workload
     - VSS, workload
     - VDD, default activity
     - VSS, default activity
   * - whole strap
     - 0.17%
     - 0.11%
     - 1.76%
     - 1.22%
   * - 100 um
     - 0.18%
     - 0.12%
     - 1.82%
     - 1.27%
   * - 200 um
     - 0.22%
     - 0.15%
     - 1.79%
     - 1.31%
   * - 400 um
     - 0.25%
     - 0.14%
     - 2.21%
     - 1.60%
   * - 700 um
     - 0.48%
     - 0.33%
     - 2.60%
     - 2.04%
   * - 1,420 um, one strap across the middle
     - 0.78%
     - 0.58%
     - 4.39%
     - 3.62%

The chip's TopMetal2 straps of each rail must therefore cross every TopMetal1 strap of that rail no more than
200 um apart, with a via array at each crossing. The block then takes 0.22% of VDD at the workload. The block is
given 1% of each rail, about four times that figure, to cover the fast corner's higher supply and activity
above the workload. That leaves 2% per rail to the chip's grid, measured from its pads to the crossings over the
block. Should the chip run the block near the flow's default activity, the block takes 1.8% and the chip's share
falls to 1.2%.

Timing at the boundary
----------------------

The clock trees put the ``clk_core`` registers 2.38 ns and the ``clk_fe`` registers 0.79 ns behind their
ports at the slow corner (1.00 ns and 0.34 ns at the fast corner), with 0.23 ns of skew in ``clk_core``. The
port budgets count from the mean register arrival, not from the clock port, because the chip's clock tree
balances the block's registers against its own, so the time a signal has on either side of the edge is set
by where the registers' clock arrives. Port budgets apply at the slow corner with 5% derates.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - samples
     - ``clk_fe``, 31.25 ns
     - 14.0
     -
   * - commands
     - ``clk_core``, 7.2727 ns
     - 2.9
     - 3.3
   * - records
     - ``clk_core``
     - 2.9
     - 3.3
   * - capture bus
     - ``clk_core``
     - 3.6
     - 3.6

The two clocks are asynchronous to each other. The resets are asynchronous inputs, released inside the block
through its own synchronizers. The capture bus passes through exactly two ``clk_core`` register stages, whose
flops stand at the north and south ends of the west corridor. Scan runs at 25 MHz on both clocks with
``scan_en`` and ``test_mode`` high, eight chains, 0 to 6 on ``clk_core`` and 7 on ``clk_fe``.

Hold margins are small at the fast corner: 57 ps on ``cmd_tdata`` into its port register and 65 ps on the
ingress write data into the front-end SRAMs, against 0.21 ns at the slow corner. The budgets' minimum
delays are zero from the mean register arrival, so the chip must hold the MAC's command data at least that
long, and the block adds only these margins of its own.

After a core reset the MAC sends a one-beat null packet before any other command packet, and after a
front-end reset the first two samples are dropped. A frame packet may follow an abort at once on every level.
The interface document gives the outcome of every reset at the ports.

Stepping B at the ports
-----------------------

Stepping B has the same ports, timing budgets and reset behaviour. Two things differ in the records:

* Trailer bit 23 is the sticky saturation flag. It is set when any symbol taken since the previous trailer
  had a valid entry with its saturation bit, whether the symbol's record was written or dropped, and cleared
  by the trailer write and by a core reset. Stepping A drives it low.
* The delay integrator adds each subchirp's correction clamped to a quarter sample either way. Timestamps are
  the same as stepping A's while no correction exceeds that, and otherwise move by at most a quarter sample per
  subchirp. Large initial errors at lock take up to four subchirps to remove, so the first tracked symbols of a
  frame can differ from stepping A's by up to a quarter sample.

Stepping C at the ports
-----------------------

Stepping C has stepping B's function in its RTL and drops in for either stepping. Nothing differs at the
ports: the die, pins, pin shapes, layers, pin order, clocks, modes and constraints are stepping A's, and the
records are stepping B's. What differs for the chip:

* Clock arrival. The chip's tree is balanced to stepping A. Stepping C's registers' mean clock arrival, from
  which the port budgets count, stays within 20 ps of stepping A's: ``clk_core`` 8.5 ps early at the slow
  corner and 9.1 ps late at the fast one, ``clk_fe`` 13.5 ps and 4.1 ps late (``make clock-report-c``, run
  r14). Sign-off counts the ports' hold slack from stepping C's own mean arrival, and its least at the fast
  corner is 90 ps. Stepping C's ``clk_core`` registers run 9.1 ps later than stepping A's at
  the fast corner, so in a tree balanced to stepping A 9.1 ps less of that slack remains, against 57 ps with
  stepping A. The least margin to the window is 6.5 ps, and a later build of stepping C is held to it again by
  the clock report.
* Power. Stepping C draws 59.32 mW on the workload (r14) against stepping B's 69.86 mW, with the
  same activity at the ports, and its static drop is 0.185% (VDD) and 0.130% (VSS) against 0.165%. Most of the saving is in
  the registers' clock pins, behind 687 clock gates that synthesis put on the load enables. The 163 spare
  flops run on ungated clock leaves and draw clock power while unused.
* Timing views. Stepping C's views are written and checked as stepping A's, and their arcs differ from
  stepping A's where the logic behind the ports was built anew. Budgets and checks are the same.
* Spares. Stepping C has its own spare groups at stepping A's places and two clusters for stepping C1 beside
  the correction register and the record builder (``doc/spare_map_c.rst``). Every spare flop runs on an
  ungated ``clk_core`` leaf, so a metal-only change can use any of them without moving a clock pin.

Stepping C1 at the ports
------------------------

Stepping C1 is stepping C with the clamp count, made by a metal-only change on the final layout of stepping C's
own flow. Its die, pins, pin shapes, layers, pin order, clocks, modes and constraints are stepping C's, and its
hand-off views are the same set. Sign-off's [frozen] table holds its clock tree, placement and base layers to
stepping C's final database, so its clock arrival is stepping C's. Only the records differ. Trailer beat 0 bits
[22:16] carry the clamp count, which is zero in steppings A, B and C. It counts the corrections that the clamp
limited while the frame ran, saturating at 127, and the interface document (Records) gives its rules. A MAC that
ignores these bits sees stepping C's records.

Derivative D at the ports
-------------------------

Derivative D is the block for a second anchor chip, in a slot 1.25 times as tall as it is wide. It has
stepping C1's function, ports, clocks, modes, port budgets and constraints, and its own outline, pin places,
clock trees and grid. Its edges are stepping A's. The specification (Derivative D) gives its plan.

.. list-table:: Outline and pins of derivative D (from its final layout)
   :header-rows: 1

   * - Item
     - Place (um)
     - Layer
   * - die
     - 1,586.40 wide, 1,983.00 tall, core 1,565.76 by 1,958.04 from (10.08, 11.34)
     -
   * - ``fe_data[0:63]``, ``fe_valid``, ``clk_fe``, ``rst_fe_n``
     - west edge, y 1,766.52 to 1,821.96, at the north ingress channel's mouth
     - Metal3
   * - ``fe_data[64:127]``
     - west edge, y 157.50 to 210.42, at the south ingress channel's mouth
     - Metal3
   * - ``cmd_*``, ``clk_core``, ``rst_core_n``, ``rec_*``
     - east edge, y 937.02 to 1,066.80
     - Metal3
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east edge, y 914.34 to 935.76
     - Metal3
   * - ``cap_in``
     - north edge, x 12.96 to 117.12, above the capture corridor
     - Metal2 and Metal4
   * - ``cap_out``
     - south edge, x 12.96 to 117.12, below the capture corridor
     - Metal2 and Metal4
   * - VDD straps
     - 31, x 47.88 to 1,559.88 at 50.4 um, the whole die height
     - TopMetal1, 2.2 um wide
   * - VSS straps
     - 31, x 22.68 to 1,534.68 at 50.4 um, the whole die height
     - TopMetal1, 2.2 um wide

The hand-off views give every pin's shape. The block draws nothing on TopMetal2.

D's trees are not balanced to stepping A, since D goes into another chip. The chip's tree must be balanced to
D's own insertion delay, the registers' mean clock arrival, from which the port budgets count. The ``clk_core``
SRAM clock pins lead the registers by 1.558 ns at the slow corner and 0.641 ns at the fast corner.

.. list-table:: Insertion delay of derivative D (mean register clock arrival, extracted, run record r27)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow corner (ns)
     - Fast corner (ns)
     - Skew, slow and fast (ns)
   * - ``clk_core``
     - 6,475
     - 2.183
     - 0.983
     - 0.154, 0.108
   * - ``clk_fe``
     - 175
     - 0.916
     - 0.454
     - 0.037, 0.043

Derivative D's straps run about 1,960 um, against 1,419 um in the steppings, so D's share of the 3% limit comes
from a sweep of its own grid (``make ir-sweep-d``, run record r27). It feeds the grid only at points where the
chip's TopMetal2 straps would cross the block's TopMetal1 straps, placed so that no point of a strap lies more
than half the pitch from a crossing, with each instance's power from sign-off's workload run and the sheet and
cut resistances of the technology LEF. These figures rest on the typical-only workload power and are
estimates.

.. list-table:: Static drop of derivative D by TopMetal2 crossing pitch (workload, 59.4 mW)
   :header-rows: 1

   * - Crossings on each strap
     - VDD
     - VSS
   * - whole strap
     - 0.17%
     - 0.11%
   * - every 100 um
     - 0.17%
     - 0.12%
   * - every 200 um
     - 0.19%
     - 0.12%
   * - every 400 um
     - 0.28%
     - 0.18%
   * - every 700 um
     - 0.38%
     - 0.25%
   * - one, across the middle
     - 0.90%
     - 0.70%

The worst drop of both rails lies at the north end of the capture corridor, near (114 to 130, 1,915 to 1,966)
um, among the ``cap_in`` input buffers. The Metal1 rails at the east edge run 41 um past the last VSS strap, and
the cells there drop at most 0.85 mV on VSS, against the rail's worst of 1.37 mV. The chip's TopMetal2 straps of
each rail must cross every TopMetal1 strap of that rail no more than 200 um apart and within 100 um of each
strap's end, with a via array at each crossing. The block then takes 0.19% of VDD and 0.12% of VSS at the
workload. As for the steppings, the block is given 1% of each rail, which covers the fast corner's higher supply
and activity above the workload, and 2% per rail is left to the chip's grid. Crossings only at a strap's ends
or middle are not enough, since one crossing across the middle already gives 0.90%.

Speed grade E at the ports
--------------------------

Speed grade E is the block for the anchor chip's faster version, which runs ``clk_core`` at 150 MHz
(6.6667 ns). It has stepping C1's function and records, and stepping A's die, rows, ports, pin shapes, layers
and pin order, so that it drops into stepping A's slot; sign-off's [frozen] table holds ports, pins, pin order
and outline to stepping A's final database. Its clock trees, grid and placement are its own. The specification
(Speed grade E) gives its plan.

* Clocks. ``clk_core`` is 6.6667 ns in ``func``, with 220 ps of setup and 50 ps of hold uncertainty. ``clk_fe``
  stays at 31.25 ns, and both clocks shift at 40 ns as before.
* Port budgets. The budgets outside the block stay in nanoseconds, as the table of Timing at the boundary gives
  them: 14.0 ns for the samples, 2.9 ns in and 3.3 ns out for commands and records, 3.6 ns either side for the
  capture bus, from the registers' mean clock arrival. The block keeps 3.55 ns for a command input, 3.15 ns for
  a record output and 2.85 ns from a capture pin to its stage.
* Pins. Stepping A's, on the edges of Block outline and pins. The hand-off views give every pin's shape.
* Supply straps. TopMetal1, 2.2 um wide, the whole die height. VDD has 46 straps: 44 at x = 47.88 to 2,215.08 um
  at a pitch of 50.4 um, as in stepping A, and one more centred 2.52 um inside each core edge, at x = 12.60 and
  2,256.84 um. VSS has stepping A's 45 straps at x = 22.68 to 2,240.28 um at 50.4 um. The edge straps put the
  cells at both ends of every row between straps of both rails. The block draws nothing on TopMetal2.

E's trees are not balanced to stepping A, since the faster chip builds its own. The chip's tree must be balanced
to E's own insertion delay, the registers' mean clock arrival, from which the port budgets count. The
``clk_core`` SRAM clock pins lead the registers by 1.254 ns at the slow corner and 0.522 ns at the fast corner.

.. list-table:: Insertion delay of speed grade E (mean register clock arrival, extracted, run record r27)
   :header-rows: 1

   * - Clock
     - Registers
     - Slow corner (ns)
     - Fast corner (ns)
     - Skew, slow and fast (ns)
   * - ``clk_core``
     - 6,478
     - 2.098
     - 0.973
     - 0.218, 0.131
   * - ``clk_fe``
     - 175
     - 0.584
     - 0.283
     - 0.093, 0.086

Speed grade E draws 63.15 mW on its workload run at 150 MHz, typical corner (sign-off, run record r27), against
stepping C1's 59.33 mW at 137.5 MHz and the goal of at most 66.5 mW. The samples per second are the same, so
the clock network and the registers draw the rise.

E's share of the 3% limit comes from a sweep of its own grid (``make ir-sweep-e``, run record r27), fed only
where the chip's TopMetal2 straps would cross the block's TopMetal1 straps, with each instance's power from
sign-off's workload run and the sheet and cut resistances of the technology LEF, as for derivative D. These
figures rest on the typical-only workload power and are estimates.

.. list-table:: Static drop of speed grade E by TopMetal2 crossing pitch (workload, 63.1 mW)
   :header-rows: 1

   * - Crossings on each strap
     - VDD
     - VSS
   * - whole strap
     - 0.12%
     - 0.13%
   * - every 100 um
     - 0.12%
     - 0.13%
   * - every 200 um
     - 0.14%
     - 0.15%
   * - every 400 um
     - 0.15%
     - 0.14%
   * - every 700 um
     - 0.17%
     - 0.18%
   * - one, across the middle
     - 0.55%
     - 0.56%

The worst drop of both rails lies at the north end of the capture corridor, near (11 to 128, 1,304 to
1,308) um, where the first capture stage's flops, their ``clk_core`` leaf buffers and the ``cap_in`` input and
hold buffers stand closest together. The worst VSS drop is at a ``cap_in`` input buffer west of the outermost VSS
strap, on a Metal1 rail fed from one side (specification, Known limits). The chip's TopMetal2 straps of each rail
must cross every TopMetal1 strap of that rail no more than 200 um apart and within 100 um of each strap's end,
with a via array at each crossing, as for the steppings. The block then takes 0.14% of VDD and 0.15% of VSS at
the workload. As for the steppings, the block is given 1% of each rail, which covers the fast corner's higher supply
and activity above the workload, and 2% per rail is left to the chip's grid.

``make handoff-e`` writes E's hand-off views into ``build/handoff/e``, the same set as the steppings', with
constraints at 6.6667 ns, and ``make check-handoff-e`` holds them to the final layout and to flat timing at
150 MHz: port timing within 0.004 ps of the committed constraints, and no port of the Liberty views more than
4.1 ps optimistic (run record r27).

Metal-only changes
------------------

Steppings B and C1 show the procedure for a later metal-only change. The change is written as a patch in
``eco/`` to the sources of the stepping that it revises, which the build applies to a copy, and the model and
cases get the new behaviour. The ECO script (``flow/eco_stepping_b.tcl`` on stepping A,
``flow/eco_stepping_c1.tcl`` on stepping C) rewires spares and existing cells on a copy of the final database
from a table of spare instance, function and pins, and ``flow/eco_route.tcl`` routes only the changed nets while
every other net is held, with antenna cures by metal bridges alone. Equivalence proves the result against the
patched RTL, sign-off's ``tsr_b`` or ``tsr_c1`` configuration checks it against the base database with a
[frozen] table, and ``make xor-base`` or ``make xor-base-c1`` shows that no layer below Metal1 changed.

The spare map (``doc/spare_map.rst``, written by ``make spare-map``) lists every spare cell with its group,
place, clock leaf and scan position, and which ones stepping B uses. After stepping B, 155 general groups
(2.42% of the cell area) are left whole, each with a scan flop and a mux2, nand2, nor2, inv, xor2 and a21oi,
and no row point is more than 96.7 um from a group. A single gate type can be up to 119 um away. Stepping C's
own groups and clusters are mapped in the same way in ``doc/spare_map_c.rst`` (``make spare-map-c``), and the
spares that stepping C1 uses and leaves in ``doc/spare_map_c1.rst`` (``make spare-map-c1``). After stepping C1,
2.52% of the cell area is left in free spares, and no row point is more than 96.7 um
from a free group. Every spare flop of steppings C and C1 runs on an ungated ``clk_core`` leaf, so a change that
uses one connects only its data input and output.

Hand-off
--------

``make handoff`` writes stepping A's hand-off views into ``build/handoff/a``, ``make handoff-b`` stepping B's
into ``build/handoff/b``, ``make handoff-c`` stepping C's into ``build/handoff/c``, ``make handoff-c1`` stepping
C1's into ``build/handoff/c1`` and ``make handoff-d`` derivative D's into ``build/handoff/d``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tsr_top.gds``, ``tsr_top.lef``
     - the final layout, and its abstract with obstructions over the whole outline on Metal1 to TopMetal1
   * - ``tsr_top_slow.lib``, ``tsr_top_fast.lib``
     - timing views, each written in a session with that corner and its SPEF alone
   * - ``tsr_top.v``, ``tsr_top_pg.v``
     - the final netlist without fill cells, and the same with VDD and VSS on every cell for the chip's LVS
   * - ``tsr_top_slow.spef``, ``tsr_top_fast.spef``
     - parasitics extracted from the final layout with the kit's nominal rules, capacitance times 1.12 (slow,
       maximum RC) and 0.88 (fast, minimum RC), as sign-off extracts them
   * - ``tsr_func_slow.sdc``, ``tsr_func_fast.sdc``, ``tsr_shift_slow.sdc``, ``tsr_shift_fast.sdc``
     - constraints of each mode at each corner

The handed constraints stand alone. Every port delay is a plain number against the clock at the port. For an
input it is the budget plus the clock arrival at the register nearest the mean, and for an output the budget
less that arrival, late for ``-max`` and early for ``-min``. The head of each file lists these arrivals, and
because they differ between corners, each corner has its own file.

``make check-handoff``, ``make check-handoff-b`` and ``make check-handoff-c`` hold the views to the final
layout and netlist. Every pin of any orientation and every routed shape on Metal1 to Metal5 must lie where the
LEF says, the netlists must
hold the placed cells, and the SPEF must carry every routed net. The handed netlist, SPEF and constraints are
then timed port by port, in both modes at both corners, against the committed constraints. Every port's worst
setup and hold slack agreed within 0.01 ps, against a limit of 5 ps, on both steppings, and in a one-off
comparison outside make they also matched sign-off's own port slacks within 0.01 ps.

The Liberty views serve both modes at their corner, and the chip can time the block with them in place of the
netlist. Their delay arcs carry no derate, so the chip's 5% derates apply to them as they do in flat timing,
while their setup and hold arcs already hold the block's derated clock and data paths. Each input's hold arcs
are written with its port net as a lumped capacitance, without the net's wire delay, and its setup arcs with
the net's full wiring. The reset bounds are written with ideal clocks,
because they count no clock latency, once for each mode and under a ``when`` condition on ``scan_en`` and
``test_mode``. The chip must hold both pins by case analysis, as the handed constraints do, or the views take
the larger bound of the two modes.

Timed as one cell with the handed constraints and held against flat timing of the handed netlist and SPEF
under the same constraints, no port of either stepping reads more than 2.8 ps of extra slack, at either corner,
in either mode, for setup or hold (run r09). The views are pessimistic at the inputs with long port nets, by up
to 59 ps in setup and 51 ps in hold at ``scan_in[7]``. The fast-corner hold margin of 57 ps at ``cmd_tdata``
reads 38 ps in the fast view. The views do not model the block's internal paths, crosstalk, or the wiring
between the chip's driver and the pin, which the chip's own timing must add.
