Derivative D: outline and floorplan trials
==========================================

Derivative D lays stepping C1's netlist out anew in a die 1.25 times as tall as it is wide. Stepping A's three
columns of SRAMs need 1,904 um across and the core is about 1,566 um wide, so the plan was drawn again. This
record gives how the outline was fixed and the three plans that were judged at global routing. Every run used
8 threads for the layout (trials 2 and 3 used 3), from stepping C1's synthesized netlist (``bebad2fc``), on
commit 87386ba with the trial's plan file.

Outline
-------

A first placement at a provisional die of 1,592 by 1,990 um, with the spare groups, had 1,619,101 um\ :sup:`2`
of cells and SRAMs after placement repair. In stepping C the same figure grew by 0.50% to the routed layout
(1,628,502 to 1,636,703 um\ :sup:`2`), so 1,627,261 um\ :sup:`2` was expected once routed. A die of 1,586.40 by
1,983.00 um (exactly 1.25, 3,145,831 um\ :sup:`2`) gives a core of 1,565.76 by 1,958.04 um on whole rows and
sites, which is 53.1% on that estimate. The outline was fixed there in ``flow/derivative_d/config.mk`` and not
moved after. The routed layout of trial 1 came out at 1,632,053 um\ :sup:`2` over 3,065,821 um\ :sup:`2`, which
is 53.2%.

Trials
------

The three plans share the bands. The ingress pairs stand in the north and south bands behind the capture
corridor, and the timestamp-log pairs on the east edge of the same bands, with a pocket of 316 um between them
that takes both pairs' channel mouths. They differ in the frame buffers and the fences.

1. Frame buffers under the ingress pairs, facing each other across the west and centre regions. The east
   region runs the full height between the timestamp-log pairs, and the pocket opens straight down into it.
2. Frame buffers on the east edge under the timestamp logs, as in stepping A. The west and centre regions then
   take the full middle height and the east region lies between the frame buffers.
3. Trial 1 with the record unit unfenced, so that its queue could sit at the frame buffers' pins.

.. list-table:: Trials at global routing
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Tightest area
     - Die above 100%
     - Wire length (m)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - 1
     - 606
     - 110%
     - 0.0%
     - 4.95
     - +0.40
     - +0.06
   * - 2
     - failed (GRT-0116)
     - 496%
     - 7.3%
     - 6.34
     - +0.68 (tree)
     - +0.10 (tree)
   * - 3
     - 2,920
     - 127%
     - 0.4%
     - 5.40
     - +0.44
     - +0.10

Stepping C's global routing ended with 4,858 tracks of overflow, 114% at its tightest and 0.8% of the die
above 100%, and its detailed routing closed. Trial 1 is well inside that.

Trial 2 failed at the pocket's outlet. Its tightest area, (835, 1570) to (864, 1598) um, is the 20 um gap
between the north ingress pair and the frame buffer below it, where the ingress read data and the
timestamp-log wiring must turn west to get past the frame buffer, which closes the pocket from below. Its
placement had 0.01 ns of setup slack before the tree. Trial 3 spread the record unit along the frame buffers'
pins and lengthened the wires to the timestamp logs and the east pins, by 9% in all. Its tightest area is the
south timestamp-log pair's channel mouth on the east edge, as in trial 1. The frame buffers' read data is
registered in their own wrappers, which no fence holds, so trial 1's record unit in the east region does not
lengthen that path.

Trial 1 is the plan (``flow/derivative_d/plan.tcl``). Its worst setup path at global routing ends in the loop
unit's divider (``u_trk.u_loop.u_error.remainder_d[1][22]``, +0.40 ns) and its worst hold path at the north
ingress SRAM's write data (``u_ing_sram0`` ``A_DIN[14]``, +0.06 ns, on ``clk_fe``).

.. list-table:: Regions of trial 1 at fencing (units' cells from synthesis)
   :header-rows: 1

   * - Region
     - Box (um)
     - Units
     - Cells (um\ :sup:`2`)
     - Density
   * - west
     - 140.16, 506.78 to 522.40, 1,471.76
     - ingress reader and writer (not fenced), bootstrap detector
     - 156,479
     - 42%
   * - centre
     - 542.40, 506.78 to 924.64, 1,471.76
     - template generator
     - 163,496
     - 44%
   * - east
     - 944.64, 321.56 to 1,575.84, 1,656.98
     - correlators, loop unit, records, commands
     - 339,525
     - 40%

Not checked
-----------

* Only trial 1 was routed in detail. The trials' figures at global routing rest on the placement estimate.
* No plan with the timestamp logs beside the ingress pairs, or with the frame buffers as a facing pair, was
  tried.
