Timing views held to flat timing, and the two IR-drop figures
=============================================================

This run holds the hand-off Liberty views of both steppings to flat timing port by port, finds why they were
optimistic, and writes them again. It was made in a clone at commit 57084ff on the final layouts of stepping A
and stepping B of release 1.0, which it did not rebuild. ``make handoff handoff-b`` wrote both hand-off folders
afresh, and ``make check-handoff check-handoff-fault check-handoff-b check-handoff-fault-b`` passed, with
``HANDOFF_THREADS=2``.

Views against flat timing
-------------------------

The check now times each corner's view as the one cell of a wrapper whose ports carry the block's names, with
the handed constraints of each mode, so that the driving cells and loads at the pins are the ones of flat
timing. Flat timing is the port session on the handed netlist and SPEF under the same constraints. A port that
reads more than 5 ps of extra slack in the view fails, as does a check timed on one side only.

On the views of release 1.0 the check failed in all four mode and corner pairs. Stepping A::

   FAIL  view timing func-slow 541 setup and 539 hold checks, most optimistic +2262.8 ps at rst_core_n (at most +5)
         rst_core_n: setup slack 5.1807 ns in the view, 2.9178 ns flat, 2262.8 ps optimistic
         rst_fe_n: setup slack 6.6514 ns in the view, 5.9394 ns flat, 712.0 ps optimistic
         scan_in[7]: hold slack 1.1916 ns in the view, 1.1381 ns flat, 53.5 ps optimistic
         cmd_tdata[6]: hold slack 0.7152 ns in the view, 0.6819 ns flat, 33.3 ps optimistic
         ...
         cmd_tdata[0]: hold slack 0.7357 ns in the view, 0.7054 ns flat, 30.3 ps optimistic
         ...
         and 35 more
         check   most optimistic              most pessimistic
         setup   rst_core_n       +2262.8 ps   scan_in[7]         -59.1 ps
         hold    scan_in[7]         +53.5 ps   cap_in[135]         -2.8 ps

Cause
-----

The derates were checked first. In a flat session with ideal transitions at ``clk_core`` (0.0966 ns) and
``cmd_tdata[0]`` (0.174 ns), the falling hold relation at the port register is 1.60413 ns with the 5% derates
and 1.45941 ns without. The slow view's table holds 1.60402 ns at that point, and its setup value of
-1.20745 ns matches the derated -1.20753 ns. The check arcs therefore carry the block's derates, and the delay
arcs carry none, as the chip's derates expect. With ``set_input_transition 0.15`` in place of every driving
cell on both sides, the old views matched flat timing in the functional mode to within 0.7 ps optimistic in
hold and 6.1 ps pessimistic in setup at both corners, resets aside.

The error came from the port nets. The optimistic inputs are those whose port net is long, 0.13 to 0.24 pF at
``cmd_*``, ``rec_tready`` and ``scan_in``, against 0.06 pF or less at ``cap_in``, which stayed within 3 ps. In
flat timing at the slow corner, the driving cell of ``cmd_tdata[0]`` takes 0.1611 ns into the net's wiring, and
the input buffer follows with no further wire delay. In the view the same driver takes 0.1403 ns into the pin's
lumped 0.1398 pF, and the hold arc then adds the net's wire delay and slew as the view's writer saw them from an
ideal source, about 0.04 ns more to the buffer. The data thus reached the register about 30 ps later than in
flat timing, which is optimistic in hold and pessimistic in setup.

The resets had a second cause. Their bound is a maximum delay that counts no clock latency, while the writer
turned it into a setup arc less the capture clock's latency (2.26 ns at the slow corner). It also wrote the
views with ``test_mode`` low, so the shift mode's path through the synchronizer bypass to every flop was not
in them.

Fix
---

The constraints and the layout scripts are unchanged. After the flow's abstract step writes a corner's base
view, three more sessions write the same corner's model. In the first, the input port nets are lumped
capacitance (``scripts/lump_port_nets.py``), and the handed view takes its hold arcs from it. The other two
have ideal clocks and the case analysis of one mode each, and give the reset arcs, which the handed view holds
under ``when : "!scan_en & !test_mode"`` and ``when : "scan_en & test_mode"`` (``scripts/merge_view_arcs.py``).
The setup arcs keep the port nets' full wiring.

::

   LUMPED 322 input port nets, 11.2062 pF
   MERGED 318 hold arcs from /work/hv/build/handoff/a/logs/tsr_top_slow_hold.lib, 6 reset arcs under '!scan_en & !test_mode' and 'scan_en & test_mode'
   PASS  view timing func-slow 541 setup and 539 hold checks, most optimistic +2.6 ps at rec_tdata[30] (at most +5)
         check   most optimistic              most pessimistic
         setup   cap_in[135]         +2.5 ps   scan_in[7]         -59.1 ps
         hold    rec_tdata[30]       +2.6 ps   scan_in[7]         -51.4 ps
   PASS  view timing func-fast 541 setup and 539 hold checks, most optimistic +1.5 ps at rec_tdata[48] (at most +5)
         check   most optimistic              most pessimistic
         setup   cap_in[101]         +0.9 ps   scan_in[7]         -33.7 ps
         hold    rec_tdata[48]       +1.5 ps   scan_in[7]         -51.1 ps

The tables give the view's slack less the flat slack, so a positive figure is optimistic. Stepping B's
figures are within 0.2 ps of stepping A's, with +2.8 ps the most optimistic after the fix.

.. list-table:: Data ports of stepping A, the same in both modes except where noted (ps)
   :header-rows: 1

   * - Corner and check
     - Before, most optimistic
     - Before, most pessimistic
     - After, most optimistic
     - After, most pessimistic
   * - slow, setup
     - +2.5 ``cap_in[135]``
     - -59.1 ``scan_in[7]``
     - +2.5 ``cap_in[135]``
     - -59.1 ``scan_in[7]``
   * - slow, hold
     - +53.5 ``scan_in[7]``
     - -2.8 ``cap_in[135]``
     - +2.6 ``rec_tdata[30]`` (func), ``cap_out[19]`` (shift)
     - -51.4 ``scan_in[7]``
   * - fast, setup
     - +0.9 ``cap_in[101]``
     - -33.7 ``scan_in[7]``
     - +0.9 ``cap_in[101]``
     - -33.7 ``scan_in[7]``
   * - fast, hold
     - +27.3 ``scan_in[7]``
     - -1.1 ``cap_in[122]``
     - +1.6 ``rec_tdata[48]``
     - -51.1 ``scan_in[7]``

.. list-table:: Reset bounds of stepping A, setup (ps)
   :header-rows: 1

   * - Port and mode
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - ``rst_core_n``, func
     - +2262.8
     - -16.6
     - +925.5
     - -4.3
   * - ``rst_fe_n``, func
     - +712.0
     - -9.6
     - +306.7
     - -3.5
   * - ``rst_core_n``, shift
     - +6836.5
     - -12.5
     - +2755.9
     - -2.8
   * - ``rst_fe_n``, shift
     - +1781.3
     - -1.9
     - +732.2
     - -0.9

The block's tightest hold port, ``cmd_tdata[4]`` at the fast corner, has 57.0 ps flat and 38.1 ps in the
fast view. ``check-handoff-fault`` now also times a copy of the fast view whose hold arcs at ``cap_in[0]`` are
20 ps lower, and it fails as it must::

   FAIL  view timing func-fast 541 setup and 539 hold checks, most optimistic +17.7 ps at cap_in[0] (at most +5)
         cap_in[0]: hold slack 0.2556 ns in the view, 0.2380 ns flat, 17.7 ps optimistic

The seven earlier faults failed their own parts, and the turned pin passed, as before.

The two IR-drop figures
-----------------------

The flow's final report gives 4.86e-02 V on VDD (4.05% of 1.2 V) and 2.21e-02 V on VSS (1.84%) at 0.35 W,
and sign-off gives 0.165% and 0.106% at 69.8 mW. The flow's grid analysis was run again on stepping A's final
DEF in scratch sessions of the layout tool, nothing of which is committed. With the flow's power and the
platform's wire RC, which the flow's session sets for its timing estimates, it gave 4.04% and 1.70%. The
workload runs set each of the 182,576 instances of r06's sign-off power report to its power there, and every
one of them is an instance of the release layout.

.. list-table:: Scratch runs on stepping A's final layout
   :header-rows: 1

   * - Power
     - Resistances
     - Sources
     - VDD
     - VSS
   * - 0.349 W, default activity, slow libraries
     - platform's wire RC
     - block pins
     - 4.04%
     - 1.70%
   * - the same
     - the same
     - bumps 1 mm apart, one in five
     - 4.04%
     - 1.70%
   * - the same
     - kit's sheet and via values
     - block pins
     - 1.76%
     - 1.22%
   * - 69.8 mW, each instance's power from r06's sign-off
     - kit's
     - block pins
     - 0.17%
     - 0.11%
   * - the same
     - kit's
     - TopMetal2 crossings every 200 um
     - 0.22%
     - 0.15%

The analysis fed each net over the block's TopMetal1 pins whatever its bump settings, so both figures have ideal
supplies on every strap. The flow's figure is high because of its power, five times the workload's and spread
differently, and because its session gives the grid the platform's per-micron values for signal wires in place
of the kit's resistances. The typical-corner workload run came within 0.1 mV of sign-off's drop on both rails.
The integration notes give the sweep of crossing pitches and what the chip's TopMetal2 must provide: straps
crossing every TopMetal1 strap no more than 200 um apart, 1% of each rail kept for the block, and 2% left to the
chip's grid. These figures are estimates, as they rest on the typical-only workload power or on the flow's
default activity.

Not checked
-----------

* The views were compared with flat timing under the handed constraints alone, with their driving cell and
  load at every port. Other drivers or longer chip wiring at the pins were not tried.
* The reset arcs hold under conditions on ``scan_en`` and ``test_mode``. A chip that leaves either pin free
  gets both bounds, and that case was not timed.
* The IR sweep places ideal sources at the crossings, so the TopVia2 arrays and the TopMetal2 straps
  themselves are not in it, and it was run on stepping A alone. No corner other than typical was given the
  workload's power.
* Sign-off was not rerun, since neither layout nor any constraint changed.
