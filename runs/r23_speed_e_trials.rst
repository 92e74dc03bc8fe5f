Speed grade E: closing 150 MHz in stepping A's slot
====================================================

Speed grade E lays stepping C1's function out anew at ``clk_core`` 150 MHz (6.6667 ns) in stepping A's die,
rows and pin places. This record gives E's first placement, the failing endpoints by unit at each placement,
and the five layouts that were judged on the way to the one signed off. Every run used 8 threads, from E's
synthesis of stepping C1's sources at 6.6667 ns (``34f2b799``, stepping C's clock gates on the load enables),
in the working tree that became commits 87c9dbb to 153f0a0. No RTL change was needed.

Synthesis
---------

Synthesis at 6.6667 ns gave 39,439 logic cells, 6,486 registers and 694 clock gates (689 for 3,238 bits), for
654,920 um\ :sup:`2` of cells against stepping C1's 646,415 um\ :sup:`2` at 7.2727 ns. Its own estimate, with
ideal clocks and wires by fan-out, read -1.19 ns in the loop unit's vectoring CORDIC and the template
generator's rotators. The same estimate read -1.32 ns for stepping C1 at 7.2727 ns, which closed with +0.238
ns, so it was not taken as a sign that the stages do not fit.

Failing endpoints at placement
------------------------------

``make endpoints-e`` lists the setup endpoints under a bound on the placed layout with ideal clocks, grouped by
unit (``scripts/failing_endpoints.tcl``). With ideal clocks the SRAM clock pins do not yet lead the registers,
so the read paths from the SRAMs' data outputs read about 1.3 ns worse than they will after the tree.

.. list-table:: Worst setup slack by unit at placement, ideal clocks (ns)
   :header-rows: 1

   * - Unit
     - Trial 1, 606 endpoints under 0.3 ns
     - Trial 5, 300 endpoints under 0.3 ns
   * - frame buffer read data (``u_frb_sram0``, ``u_frb_sram1``)
     - -0.275, -0.162
     - -0.088, -0.067
   * - timestamp log read data (worst of four)
     - -0.121
     - -0.020
   * - ingress read data (worst of four)
     - -0.087
     - 0.000
   * - loop unit (``u_trk.u_loop``)
     - -0.104 (128 endpoints)
     - +0.179 (43)
   * - correlators (``u_trk.u_corr``)
     - -0.092 (21)
     - +0.156 (12)
   * - template generator (``u_trk.u_tgen``)
     - -0.071 (106)
     - +0.162 (12)
   * - replay sequencer (``u_trk.u_seq``)
     - -0.067 (36)
     - none under 0.3

At trial 5's placement only 22 endpoints are negative, all of them SRAM read data. No loop, divider or CORDIC
stage is within 0.15 ns of failing at placement, so none was restructured and the 22-cycle correction bound
keeps its stages.

Trials
------

1. Stepping C's plan and settings as they are, with derivative D's spares and tree hook.
2. Trial 1 with the replay sequencer fenced in the west region, between the two ingress pairs.
3. Trial 2 with one more VDD strap centred 5 um inside each core edge.
4. Trial 3 with the edge straps centred 2.5 um inside each edge.
5. Trial 4 with the rule that no chain ends on a spare flop.

.. list-table:: Trials at global routing and at sign-off's timing
   :header-rows: 1

   * - Trial
     - Overflow (tracks, edges short)
     - Tightest area
     - Die above 100%
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - 1
     - 7,843, 377
     - 130% at (173, 144)
     - 1.6%
     - not routed
     -
   * - 2
     - 1,680, 35
     - 126% at (806, 1,195)
     - 0.2%
     - +0.271
     - +0.070
   * - 3
     - 2,658, 15
     - 119% at (806, 1,195)
     - 0.4%
     - -0.040
     - +0.012
   * - 4
     - 2,018, 27
     - 119% at (821, 1,195)
     - 0.2%
     - +0.238
     - +0.059
   * - 5
     - 1,685, 16
     - 118% at (821, 1,195)
     - 0.2%
     - +0.241
     - +0.050

The setup and hold figures are sign-off's (``--only slack``) on each trial's final layout, at both corners in
both modes. The flow repaired every trial to zero at global routing with its 0.3 ns margin.

Trial 1 overflowed at the mouth of the south ingress channel. The congestion report names the ingress
writer's data into that pair (``u_ing_wr.sram_din``) and the replay sequencer's pointers there, and the
sequencer, which no fence holds, had settled at that mouth (median cell at 114, 253 um, against 287, 1,213 um in
stepping C). It addresses the read ports of all four ingress SRAMs, so trial 2 fences it in the west region
between the pairs. The overflow fell to a fifth and moved to the north end of the gap beside the frame buffer,
where stepping C also has its tightest area.

Trial 2 met timing but left the last VDD strap 38 um from the core's west edge and 44 um from its east edge,
as stepping A's pattern does, so trial 3 adds one VDD strap inside each edge (``flow/speed_e/pdn.tcl``). Its
west strap, centred 5 um inside, falls in the capture corridor, whose north end carries the first capture
stage. The corridor's hot edges there rose from 61 to 148, and the net from a hold buffer to the first stage
of ``cap_in[61]`` was routed on Metal5 to x = 851 um and back, 279 fF with a 1.76 ns edge, which missed the
capture budget by 0.040 ns. Trial 4 centres the straps 2.5 um inside the edges, at the rows' outer ends, and
the corridor's hot edges fell to 80, with timing met.

Trial 4's spare map failed its reach: chain 4 ended on ``spare_84_flop``, whose output then drives
``scan_out[4]``, so that flop is not free, and the farthest row point from a free spare flop came to
101.9 um at the east edge. Trial 5 moves spare flops off a chain's end (``flow/scan_stitch.tcl``). No chain of
steppings A to C1 or derivative D ended on a spare flop, and their placed layouts came out byte for byte as
released (``d4f0cc03``, ``dcd4b512``, ``62c7cbfc``). Trial 5's reach is 96.7 um.

Trial 5 is the layout that was signed off (run record r24). Its final DEF, ``2fdbbff3``, came out the same
when the flow ran again from synthesis.

What was not tried
------------------

No RTL restructuring, since nothing failed at the loop's stages. The SRAM read paths were left to the tree's
lead, as in every earlier level.
