Lorandite-TSR specification
===========================

Lorandite-TSR timestamps IEEE 802.15.4 CSS frames on four antennas for the localization anchor chip. Samples
from the front end are buffered per antenna, a bootstrap correlator finds each antenna's subchirp timing, and
a delay-locked loop then tracks the fractional delay subchirp by subchirp with early and late chirp templates
that two CORDIC rotators generate on the fly. Each symbol's four subchirp delays are averaged into one
timestamp per antenna, logged, and sent to the MAC as records. The method follows "Timestamping of IEEE
802.15.4 CSS by CORDIC-based Chirp Interpolation" (Exel et al.), sections III-A and III-B.

The block is one flat level, ``tsr`` (top module ``tsr_top``), on IHP SG13G2. Because there is no hardened
partition, the sign-off's own timing of the whole layout is the flat timing, and no separate flat analysis is
needed. Ports, commands, registers and
record words are specified in the interface document (Lorandite-TSR interface). This document gives the
architecture, the numbers that verification needs, and the floorplan and clocking.

Sizes and rates
---------------

A CSS symbol lasts 6 us. The front end delivers 32 MS/s per antenna, so a symbol carries 192 samples per
antenna and 768 samples over the four antennas. At 137.5 MHz a symbol lasts exactly 825 ``clk_core`` cycles.

Every unit from the read side of the ingress buffers onwards runs on ``clk_core`` and is interleaved. A free
running two-bit phase counter (reset to 0) numbers the cycles, and antenna ``a`` owns the cycles with phase
``a`` at the correlator multipliers. One group of four cycles is a slot, and a slot moves at most one sample of
every antenna. A symbol is 206.25 slots.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - cycles per symbol
     - 825
     - 6 us x 137.5 MHz
   * - samples per symbol, four antennas
     - 768
     - 4 x 6 us x 32 MS/s
   * - slots per symbol
     - 206.25
     - 825 / 4
   * - subchirp length
     - 38 samples
     - 802.15.4 CSS subchirp at 32 MS/s
   * - replay slots per symbol
     - 168
     - 4 x 38 samples plus 4 x 4 pause slots
   * - loop bound
     - 20 cycles
     - 22 cycles in the requirements, rounded down to the four-cycle grid
   * - ingress buffer window
     - 2 to 240 samples behind the writer
     - 256-word buffer, 16 words of guard

Size
----

Cells are counted as sign-off counts them, as the logic cells of the synthesized netlist with buffers and tie
cells aside. The plan expected about 35,500 at 19 taps and asked for ``BOOT_TAPS`` within 15 to 19 to come
nearest 33,000. The first synthesis gave 44,653 logic cells at 19 taps and 43,391 at 15 taps, so
``BOOT_TAPS`` is 15 and the planned size is corrected to about 43,400 logic cells. The function was not cut
to reach a size.

Size rule. The specification's cell ceiling is 66,000, twice the requirements' planned size of about 33,000,
because synthesis settings alone move the count by up to half. Sign-off allows the synthesized netlist 1.5
times the ceiling, buffers and tie cells aside. The corrected planned size of about 43,400 lies well inside
both.

.. list-table:: Unit sizes (logic cells, each unit synthesized alone at the slow corner)
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
     - Main contributors
   * - ingress
     - 1,500
     - 884
     - Gray crossing, live reader, port sharing
   * - bootstrap detector (15 taps)
     - 9,000 at 19 taps
     - 6,145
     - 29-sample delay lines of four antennas (about 900 flops), shared adder tree
   * - replay sequencer
     - part of ingress
     - 1,381
     - per-antenna pointers and schedule
   * - template generator
     - 9,500
     - 10,166
     - offset products W x tau, MU x tau and MU x tau x (tau - 1), two 15-iteration rotators of about
       1,730 cells each
   * - correlators
     - 6,000
     - 6,436
     - four 12 x 10 multipliers per arm, 20-bit accumulators of four antennas
   * - loop unit
     - 6,500
     - 10,293
     - divider (about 3,200), 18-bit vectoring CORDIC (about 3,400), magnitudes, averaging
   * - records
     - 1,200
     - 3,234
     - active configuration copy (259 flops), prefetch buffer, queue control, trailer counters
   * - commands
     - 1,500
     - 1,007
     - register file
   * - capture pass-through
     - 300
     - 292
     - two stages of 146 flops

The units synthesized alone add up to 39,838. The flat synthesis of the whole block gives 43,391 because it
maps the cross-unit paths for speed. The estimate figures of this table are synthesis estimates at the slow
corner, before scan, clock tree and repair.

Subchirp timing
---------------

A symbol is four 38-sample subchirps back to back (152 samples) followed by a gap. The gap alternates between
consecutive symbols, 40 - 2n and 40 + 2n samples with n = 15, 10, 5 and 0 for sequences I to IV. These figures
are taken from the CSS PHY's subchirp and time-gap definitions in IEEE 802.15.4-2011. The standard's text was
not available while this document was written, so the figures are the working figures of the plan and are
marked for confirmation against clause 13 of the standard. The hardware takes the subchirp frequencies, chirp
rates and both gaps from configuration registers, within the limit on the smallest gaps below.

.. list-table:: Gaps per sequence (samples)
   :header-rows: 1

   * - Sequence
     - Short gap
     - Long gap
     - Symbol pair
   * - I
     - 10
     - 70
     - 162 + 222
   * - II
     - 20
     - 60
     - 172 + 212
   * - III
     - 30
     - 50
     - 182 + 202
   * - IV
     - 40
     - 40
     - 192 + 192

Sequence I has the tightest timing, because its short gap leaves the replay only 10 samples to catch up.

The replay takes 168 slots (672 cycles) per symbol, and a pair of symbols lasts
``(304 + G_SHORT + G_LONG) x 825 / 192`` cycles. With gaps that add up to less than 9 samples the replay falls
further behind with every pair until the frame ends in an overrun. ``G_SHORT + G_LONG`` must therefore be at
least 10, which leaves about five cycles per pair.

Sample numbering
----------------

The front-end writer counts the samples it writes in an 18-bit counter, which restarts at zero when
``rst_fe_n`` is released. Every sample has an index ``s``, this count modulo 2\ :sup:`18`, and the ingress
buffers store it at address ``s mod 256``. The count crosses to ``clk_core`` as an 18-bit Gray code, so the
core knows the absolute index after a reset of either domain. All timestamps are given in this index, with 10
fractional bits.

Data flow
---------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module prefix
     - Function
   * - ingress
     - ``ing_``
     - front-end writer, Gray count crossing, live reader, read port sharing
   * - bootstrap detector
     - ``boot_``
     - half-rate correlator on 4-bit samples, peak search per antenna
   * - replay sequencer
     - ``trk_``
     - per antenna subchirp sequencing, replay reads, pauses and gap skips
   * - template generator
     - ``tgen_``
     - arm offsets, phase and frequency accumulators, early and late CORDIC rotators
   * - correlators
     - ``corr_``
     - early and late complex multipliers, integrate-and-dump
   * - loop unit
     - ``loop_``
     - magnitudes, divider, bias, delay integrator, averaging, symbol numbers, log writes
   * - records
     - ``rec_``
     - frame control, record builder, output queue, AXI4-Stream master
   * - commands
     - ``cmd_``
     - AXI4-Stream slave, packet parser, configuration registers
   * - capture pass-through
     - ``cap_``
     - 146 bits, two ``clk_core`` stages

SRAMs, clock gates, synchronizers and reset synchronizers are only instantiated through the wrappers
``sram_2p_256x32``, ``sram_1p_256x32``, ``sram_1p_256x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Ingress
~~~~~~~

The writer runs on ``clk_fe``. In every cycle with ``fe_valid`` high it writes the four lanes of ``fe_data``
into the four two-port buffers at address ``s mod 256`` and advances the count. It never stalls. The count's
Gray code is registered in ``clk_fe`` and passes through a two-stage synchronizer into ``clk_core``, where it
is converted back to binary and delayed by two more cycles (the pointer delay, see Resets).

Each buffer's read port is shared by two readers. The live reader reads antenna ``a`` at phase
``(a + 2) mod 4`` and delivers every new sample to the bootstrap detector in index order, as soon as it is at
least two samples behind the writer. It restarts at the first slot boundary after a frame starts, from the
writer's count at that boundary, and after ``count_ok`` returns, from the count then. The replay sequencer may
read antenna ``a`` in any other phase.

``count_ok`` qualifies the count for every reader. It is low during either reset, while the front end is
held, and until the count has shown the same value in three consecutive cycles. Once high it stays high while
the count advances by zero or one per cycle, and any other step clears it. Read data
is registered in the SRAM wrapper, in flops at the DOUT pins with no logic in between, so a read returns data
two clock edges after its address register is loaded.

Bootstrap detector
~~~~~~~~~~~~~~~~~~

The detector works on the live stream of every antenna that the frame enables and that is not yet locked.
A sample is reduced to 4-bit I and Q by taking bits [11:8] of the 12-bit values (signed). A delay line of
``2 BOOT_TAPS - 1`` samples per antenna holds the newest samples ``x[0]`` (newest) to ``x[2 BOOT_TAPS - 2]``.
The delay lines read as zero before the frame's first sample, so a magnitude is computed for every live sample
from the first one.

For ``BOOT_TAPS`` = T taps (15 to 19), the correlation at each new sample is

``y = sum over m = 0 .. T-1 of rot(x[2m], c[m])``

where ``c[m]`` is the two-bit phase code of tap ``m`` from ``BOOT_CODE`` and ``rot`` turns the sample back by
``c x 90`` degrees: ``rot((i, q), 0) = (i, q)``, ``rot((i, q), 1) = (q, -i)``, ``rot((i, q), 2) = (-i, -q)``,
``rot((i, q), 3) = (-q, i)``. The sums are exact (9 bits each). The magnitude is ``|yi| + |yq|``.

The peak search per antenna:

#. Search. The first sample whose magnitude is at least ``BOOT_THRESH`` opens a window of 38 samples (that
   sample and the 37 after it). The largest magnitude in the window gives the first peak ``p1`` (the earliest
   sample on a tie).
#. Second peak. The same subchirp of the next symbol peaks at ``p1 + 152 + g`` for the gap ``g`` that follows
   the first peak's symbol. The detector takes the largest magnitude (the earliest sample on a tie within a
   window) over ``p1 + 152 + G_SHORT - 2`` to ``+ 2``, and over ``p1 + 152 + G_LONG - 2`` to ``+ 2``. The
   larger of the two (the short one on a tie) gives ``p2`` and the parity: if it was the short window, the
   second peak's symbol is followed by the long gap.
   If the larger maximum is below ``BOOT_THRESH``, the search restarts with the sample after the long window.
#. Lock. The subchirp that the template matches is ``BOOT_SUB``. Tracking starts with subchirp
   ``BOOT_SUB + 1`` at sample ``p2 + 1 + BOOT_ADV``, or, when ``BOOT_SUB`` is 3, with subchirp 0 of the next
   symbol at ``p2 + 1 + BOOT_ADV + g2``, where ``g2`` is the gap after the second peak's symbol. The detector
   hands the antenna to the replay sequencer with this start index, the subchirp number and the parity.

Only one decision per antenna is made per frame, and a lock that would come after the frame has ended is
dropped. The detector's clock gate is open while any enabled antenna
of an active frame has not locked.

Replay sequencer
~~~~~~~~~~~~~~~~

For each locked antenna the sequencer replays the samples of each subchirp, ``n`` = 0 to 37, from the ingress
buffer. Between two subchirps it pauses four slots, so that the correction from subchirp ``k`` reaches the
template of subchirp ``k + 1`` (see The tracking loop). After subchirp 3 it skips the gap samples of the
symbol (short and long alternately) and continues with subchirp 0 of the next symbol. The start of every
subchirp also moves by the loop's integer step (-2 to +2 samples).

A replay read is issued only when the sample is at least two samples behind the writer. Otherwise the slot
passes with no sample for that antenna, and the template generator and correlators hold their state. If an
antenna's next sample falls more than 240 samples behind the writer, that is an overrun, which aborts the
frame.

Template generator
~~~~~~~~~~~~~~~~~~

The template of subchirp ``k`` for an arm with time offset ``tau`` (in samples) is the discrete chirp

``theta[0] = W[k] * tau + MU[k] * tau * (tau - 1) / 2``, ``f[0] = W[k] + MU[k] * tau``,
``theta[n+1] = theta[n] + f[n]``, ``f[n+1] = f[n] + MU[k]``

and the template sample is ``exp(j 2 pi theta[n])``. This is the chirp with start frequency ``W[k]`` and chirp
rate ``MU[k]`` shifted by ``tau``, computed exactly in discrete time. With the antenna's fractional delay
``eps`` the early arm uses ``tau = -eps + 1/2`` and the late arm ``tau = -eps - 1/2``, so the arms lie half a
sample either side of the estimated peak.

.. list-table:: Template formats
   :header-rows: 1

   * - Quantity
     - Format
     - Behaviour
   * - ``W[k]``, start frequency
     - signed 20 bits, 2\ :sup:`-20` turn per sample
     - configuration
   * - ``MU[k]``, chirp rate
     - signed 16 bits, 2\ :sup:`-20` turn per sample squared
     - configuration
   * - ``eps``, ``tau``
     - signed, 2\ :sup:`-10` sample; ``eps`` 10 bits, ``tau`` 12 bits
     - ``eps`` wraps
   * - ``theta``, phase
     - unsigned 20 bits, 2\ :sup:`-20` turn
     - wraps
   * - ``f``, frequency
     - signed 20 bits, 2\ :sup:`-20` turn per sample
     - saturates, flags

The offsets are ``theta[0] = ((W * tau) >>> 10) + ((MU * tau * (tau - 1024)) >>> 21)`` and
``f[0] = sat20(W + ((MU * tau) >>> 10))``, with ``tau`` in 2\ :sup:`-10` samples and ``>>>`` an arithmetic
shift (rounding towards minus infinity). The phase sum is taken modulo 2\ :sup:`20`. When they saturate,
``f[0]`` and the running ``f`` flag the subchirp whose template they form, and so set the antenna's saturation
flag for that subchirp's symbol. This holds for ``f[0]`` of subchirp 0 as well, although the previous symbol's
last update computes it. ``f`` is not stepped after a subchirp's last sample.

Each arm has its own CORDIC rotator, pipelined in five stages of three iterations. The rotator takes
``z = theta[19:4]`` (16 bits). With ``q = (z + 2^13)[15:14]`` and the residual ``r = z - q * 2^14`` (signed,
in [-2\ :sup:`13`, 2\ :sup:`13`)), the start vector is (1180, 0) turned by ``q`` quarter turns: (1180, 0),
(0, 1180), (-1180, 0) or (0, -1180). Fifteen iterations ``i`` = 0 to 14 follow, with ``d = +1`` when
``r >= 0`` and -1 otherwise: ``x' = x - d * (y >>> i)``, ``y' = y + d * (x >>> i)``,
``r' = r - d * A[i]``, where ``A[i] = round(atan(2^-i) / (2 pi) * 2^16)``. ``x`` and ``y`` are 13-bit signed.
The template is ``(x >>> 2, y >>> 2)``, 10-bit signed, of magnitude about 486.

Correlators
~~~~~~~~~~~

Each arm multiplies the sample (12-bit I and Q) by the conjugate template:
``pi = si * ti + sq * tq`` and ``pq = sq * ti - si * tq``, then takes ``(p >>> 6)``. The products are
integrated over the 38 samples of the subchirp in 20-bit signed accumulators that saturate and flag, and
are dumped on the last sample. The multipliers take two cycles and the dump a third.

Loop unit
~~~~~~~~~

From the early and late sums ``E`` and ``L`` (20-bit complex):

#. Magnitudes. ``me = (Ei >>> 8)^2 + (Eq >>> 8)^2`` and likewise ``ml``, with the 12-bit truncated parts.
#. Sum and difference. ``S = me + ml`` and ``D = me - ml``.
#. Divider. ``e = sign(D) * min(511, floor(|D| * 512 / S))``, and ``e = 0`` when ``S`` is zero. The quotient
   is formed three bits per stage. A quotient of 512 (one arm exactly zero) saturates to 511 and flags.
#. Gain and bias into the correction register ``loop_corr`` (12 bits, saturating, flags):
   ``loop_corr = sat12(b - ((e * LOOP_GAIN) >>> 6))``, where ``b`` is the carrier-offset bias below.
#. Delay integrator. ``u = eps + loop_corr``; the integer step is ``floor((u + 512) / 1024)`` (-2 to +2) and
   the new ``eps = u - 1024 * step``, in [-512, 511]. The delay integral, a 16-bit signed sum of the steps,
   saturates and flags. The stepping B clamp will sit ahead of this stage.
#. Template offsets of the next subchirp from the new ``eps``, as in Template generator.

Bias. A vectoring CORDIC measures the angle ``psi`` of ``V = (E >>> 8) + (L >>> 8)`` of every subchirp, in
2\ :sup:`-16` turn and kept modulo a quarter turn (14 bits). The 13-bit signed sums are shifted left by three,
so ``x`` and ``y`` are 18 bits, and when ``Vi`` is negative the vector starts turned by half a turn. Each of the
15 iterations ``i`` uses the same table ``A``. It turns the vector clockwise and adds ``A[i]`` to the angle when
``y >= 0``, and turns it anticlockwise and subtracts ``A[i]`` otherwise. The phase change between
two consecutive subchirps of the same symbol, reduced modulo a quarter turn to [-2\ :sup:`13`,
2\ :sup:`13`) to remove the DQPSK symbol, is the carrier-offset estimate ``c``. The pair across the symbol gap
is not used, because the carrier advances over 38 plus the gap samples there and the estimate would come out
1.3 to 2.8 times too large. The update of subchirp ``k`` uses the bias ``b = (c * BIAS[k]) >>> 8`` with ``c``
of the pair (``k - 2``, ``k - 1``), and subchirps 0 and 1 use the pair (2, 3) of the previous symbol. That pair
is complete before the update, so the vectoring CORDIC is not on the 20-cycle path. ``BIAS[k]`` is a
signed 8-bit register per subchirp. ``c`` is zero from lock until the first pair has been measured.

Averaging. Subchirp ``k`` of a symbol starting at replay index ``S_k`` gives the estimate
``t_k = (S_k - 38 k - S_0) * 1024 + u_k`` relative to the symbol's own start ``S_0``, where ``u_k`` is the sum
``eps + loop_corr`` of its update and the index difference is taken modulo 2\ :sup:`18`. The four estimates are
added in a 30-bit sum, and the symbol's timestamp is ``(S_0 * 1024 + (sum >>> 2)) mod 2^28``
(18-bit index, 10-bit fraction). A symbol that straddles the index wrap is therefore averaged correctly. Relative to ``S_0`` the sum needs only 17
bits (each estimate lies within a few samples of the start), so it cannot overflow and the hardware builds no
clamp for it.

Symbol numbers. The first antenna to lock in a frame sets the reference ``R``, the start index of subchirp 0 of
the symbol in which its tracking starts (incomplete when ``BOOT_SUB`` is 0 to 2, and then not recorded). When
antennas decide on the same sample, the lowest-numbered one locks first. A symbol of any antenna whose
subchirp 0 starts at ``S_0`` has the number ``floor(((S_0 - R + 96) mod 2^18) / 192)``, common to all antennas.
Only complete symbols (four tracked subchirps) are logged, and numbers at or above the frame's symbol count
``NSYM`` are not. With ``BOOT_SUB`` 0 to 2 a frame therefore gives at most ``NSYM - 1`` records.

Log. Each antenna's timestamp log (``u_tsl_sram0..3``, 256 x 32) holds one entry per symbol number, at the
symbol number's address. The entry is ``{valid, sat, 2'b00, timestamp[27:0]}``. The saturation flag is set
when any saturating accumulator of the antenna saturated during the symbol. The logs are cleared when a frame
starts, which takes 256 cycles, long before the first lock.

Accumulators by kind
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Behaviour
   * - template phase ``theta``
     - wraps, never flags
   * - fractional delay ``eps`` (carry into the integer step)
     - wraps, never flags
   * - frequency ``f`` and start frequency ``f[0]``
     - saturates, flags
   * - integrate-and-dump sums
     - saturates, flags
   * - normalized error ``e``
     - saturates, flags
   * - correction register ``loop_corr``
     - saturates, flags
   * - delay integral
     - saturates, flags
   * - four-subchirp sum
     - cannot overflow (17 bits relative to the symbol start)

The tracking loop
-----------------

The correction of subchirp ``k`` of antenna ``a`` must reach subchirp ``k + 1`` of the same antenna within 22
cycles of the last sample entering the correlator multipliers. Antenna ``a`` meets the multipliers only in its
own phase, so the bound is 20 cycles (five slots). The replay pause of four slots at every subchirp boundary
places the next subchirp's first sample exactly 20 cycles after the last one. The loop is fully pipelined,
because the four antennas' subchirps end in consecutive cycles.

.. list-table:: Loop budget (cycle 0: last sample at the multipliers)
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0 - 1
     - complex multiply, early and late
   * - 2
     - integrate-and-dump, sums dumped on the last sample
   * - 3 - 4
     - squared magnitudes of early and late
   * - 5
     - sum and difference, one-arm-zero test
   * - 6 - 8
     - divider, three quotient bits per stage
   * - 9
     - loop gain and carrier-offset bias products
   * - 10
     - ``loop_corr`` loads
   * - 11
     - delay integrator ``u = eps + loop_corr`` and the new ``eps`` (stepping B clamp ahead of it)
   * - 12 - 14
     - integer step from ``u``, template offsets for early and late, start phase and frequency
   * - 15 - 19
     - CORDIC rotation, three iterations per stage
   * - 20
     - corrected template meets the antenna's next sample at the multipliers

An assertion in the RTL checks the bound where the corrected template meets the sample: the first sample of
every subchirp after the first must be multiplied with a template whose offsets come from the previous
subchirp's update, and no later than 20 cycles after that subchirp's last sample if the sample was available.
The assertions check each link of the loop only while the antenna still tracks. A frame's end does not flush
the pipeline, and the next frame can start before the ended frame's last subchirps have left it.

Records
-------

The frame controller starts a frame on a frame command, clears the logs, and enables the detector for the
antennas in the command's mask. The frame ends when symbol ``NSYM - 1`` has been closed, when no antenna has
locked within ``ACQ_TIMEOUT`` symbols (192 samples each) of the frame start, on an abort command, on an overrun
or on a front-end reset. A frame started by a command takes configuration values that were written before
that command, because the registers are copied into an active set when the frame starts and held until its
trailer.

Symbol ``n`` closes when the writer's index reaches ``R + 192 (n + 3)``. By then every antenna that tracks the
symbol has logged it, because an antenna's subchirp 0 starts within 96 samples of ``R + 192 n``, a symbol ends
at most 318 samples after that point and the replay is at most 240 samples behind. On close the record builder
reads the four logs at address ``n`` and writes a three-word symbol record, with a presence mask for the
antennas that logged the symbol. Antennas that never locked, or lost the symbol, are absent from the mask.

The output queue is the two frame buffers (``u_frb_sram0..1``), two halves of 256 words. The builder writes one
half while the AXI4-Stream master drains the other. Each half has a word count. The halves swap when the
drained half is empty and the written half holds at least one complete packet, so that every frame drains,
trailer included, without waiting for another frame. A symbol record is written only if its three words fit
in the written half with two words to spare for the trailer, or the halves can swap; otherwise the whole
symbol is dropped and counted. The trailer always fits.

Commands
--------

The command slave accepts one 32-bit beat per cycle. Every packet starts with a header beat giving a code and
the number of beats that follow. A packet is taken only when ``tlast`` comes exactly on its last beat. A
``tlast`` that comes early ends the packet there, and the next beat is a header. A missing ``tlast`` makes the
slave discard beats up to and including the next ``tlast``. Unknown codes are discarded the same way. Every
discarded packet is counted. After ``rst_core_n`` the slave discards up to the first ``tlast``, so the MAC
sends a one-beat null packet first after every core reset.

Clocks, resets and test
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
   * - ``clk_core``
     - 7.2727 ns (137.5 MHz)
     - everything but the front-end writer, and the B ports of the ingress buffers
   * - ``clk_fe``
     - 31.25 ns (32 MHz)
     - front-end writer and the A ports of the ingress buffers

The clocks are asynchronous. Only the Gray count and the front-end reset pass from ``clk_fe`` to
``clk_core``, and nothing passes back.

Both resets are active low, asserted asynchronously and released through a reset synchronizer in their own
domain. In ``test_mode`` the synchronizers pass the reset pin straight through.

* ``rst_core_n`` alone. The core logic returns to idle and any frame in progress is lost without a trailer.
  ``cmd_tready`` and ``rec_tvalid`` are low during the reset. The writer keeps writing. After release the
  readers load from the synchronized count once it has been stable for three cycles, and the command slave
  discards up to the first ``tlast``.
* ``rst_fe_n`` alone. The writer stops and its count restarts at zero, and samples are dropped during the
  reset. The front-end reset also reaches ``clk_core`` through its own reset synchronizer. Its output passes
  through two more ``clk_core`` flops, and only that synchronous signal aborts the frame (the trailer reports
  it), holds both readers and masks the count, so that running logic never sees an asynchronous change. The
  synchronized count is delayed by the same two cycles, so the mask is in place before the count can jump to
  zero. After release the readers load from the count once it has been stable for three cycles.

Full scan with mux-D scan flops. Chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_fe``, so no chain
crosses domains, and no chain ends on a synchronizer's first stage. Clock gates (``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, test enable tied to ``scan_en``) sit on each antenna's state banks in the template
generator, correlators and loop unit, and on the bootstrap detector.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk_core`` 7.2727 ns, ``clk_fe`` 31.25 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 40 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Ports and clocks
   * - ``u_ing_sram0..3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - sample buffer per antenna
     - A writes on ``clk_fe``, B reads on ``clk_core``
   * - ``u_tsl_sram0..3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - timestamp log per antenna, 255 symbols at most
     - ``clk_core``
   * - ``u_frb_sram0..1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - output queue halves
     - ``clk_core``

Read timing. Clock to read data is about 5.3 ns at the slow corner, which leaves 7.27 - 5.3 = 1.97 ns for
the flop at the DOUT pins before uncertainty (0.22 ns) and derates. The ``clk_core`` SRAM clock pins therefore
lead the mean register arrival by at least 1.1 ns at the slow corner. The lead also covers the SRAM input hold
times (0.85 to 1.2 ns at the slow corner). The ``clk_fe`` write ports take hold buffers instead, because they
have ample setup. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are tied off.

The clock tree gives the ``clk_core`` SRAM clock pins a branch of their own from the clock port, and two delay
buffers at the root of the register tree make the lead. On the layout at the frozen outline the least lead is
1.38 ns at the slow corner and 0.54 ns at the fast corner, so no hold cells are budgeted for the SRAM inputs
(figures from the project's clock report on the extracted layout).

Known limits
------------

* The live reader has no overrun detection of its own. At the specified 32 MS/s it reads one sample per
  antenna and slot, against a capacity of 34.4 MS/s, so it never falls behind. A front end that runs faster
  than 34.4 MS/s makes it read overwritten samples during acquisition; once an antenna tracks, the replay's
  overrun check ends the frame.
* The replay sequencer decides a read two cycles before it drives the read enable, and only the enable is
  qualified by ``count_ok`` again. If ``count_ok`` falls in those two cycles while the frame runs, the read is
  dropped but the slot still delivers a sample, which is the buffer's last output, where Replay sequencer asks
  for a slot with no sample. Within the specified clocks ``count_ok`` falls during a frame only with a
  front-end reset, which ends the frame first. The count steps by two in one ``clk_core`` cycle, and so
  clears ``count_ok``, only if ``clk_fe`` runs faster than ``clk_core``. The bench does not test this case.
* At 15 bootstrap taps the detector's margin is small on sequences III and IV. With the signals of the test
  cases the side lobes reach 60 against peaks of 59 to 63, so weaker signals may not acquire there.
* Synthesis builds the test-mode bypass of ``reset_sync`` from gates ahead of the asynchronous clears and warns
  of a possible glitch. ``test_mode`` is static in each mode, so the bypass does not switch while the flops run.
* Sign-off's RTL check pairs registers by name, and some RTL register bits find no flop of that name in the
  netlist. Most of them are present under another name. Synthesis names a bit of an unpacked array by its
  element (``divisor_d[1][5]``), while the check's reader numbers the whole array as one vector with element 0
  at the top, so 341 bits of ``ant_d``, the first three stages of ``divisor_d`` and ``remainder_d`` and the
  vectoring stages' ``x_q``, ``y_q`` and ``z_q`` have no partner of the same name. The bits with no flop at all
  are never read in the RTL, and synthesis removes them: the last divider stage's ``divisor_d`` and
  ``remainder_d`` (49 bits), the low 17 bits of ``gap_q``, 24 bits of ``live_data`` with the 28 ingress read
  bits behind them, and the eight bootstrap code bits above tap 14 in ``cfg`` and ``cfg_active``. No register
  is constant from reset or equal to another. Synthesis's array naming by bits pairs more of them by name but
  renames others after the wires that copy them and costs 267 cells, so it is not used. The check proves the
  netlist equal to the RTL with these bits unpaired, and every register that the stepping B patch reads keeps
  its RTL name.
* Stepping B settles more slowly after a lock, because the clamp takes up to four subchirps to remove a
  large initial error. On ``acq_i_odd`` antenna 1 is still 0.154 sample off at the fourth symbol, against
  0.062 in stepping A, so the case generator allows stepping B four symbols to settle instead of three.
* In stepping B no case of the top bench sets the sticky flag from a dropped symbol, since the back-pressure
  run, the only one that drops symbols, has no saturation, and sign-off drew no mutant in the flag's logic.
  The records unit bench on stepping B's copy covers both (Verification of stepping B).
* The model counts consumed samples exactly only when a frame ends between subchirps. The cases end their
  frames there.
* Stepping A's bench can print its pass line after a failure when run with ``+keep_going`` or when an end
  check fails. Sign-off fails such a run on the failure line, and stepping B's bench does not do this.
* Equivalence proves stepping B's final netlist against the patched RTL, and its fault case is the capture
  path's. Faults inside the patch (an inverted clamp select, an inverted trailer selection) end undecided
  in the proof's budget, because only long runs bring them to a port, so the bench stands for them.
* Four of sign-off's mutants survive the top bench in steppings A and B (27 of 30 and 19 of 20 are caught,
  run record r28). Earlier runs of stepping B judged the unreset flag's mutant below equivalent (28 of 30).
  Each is kept as a patch in ``tests/mutants``, and ``make unit`` shows that a unit bench catches it.
  Sign-off's bench rules keep these benches out of its mutant count.

  - ``sat_d`` of the divider's last stage never reset. The flag then stays set from the moment the reset
    falls until the next ``clk_core`` edge. The loop error unit's reset bench drops the reset between edges
    and catches this. The top cannot show it, because the reset synchronizer holds the reset for at least two
    edges, which clear the stage before it, and the flag travels with a valid bit that is reset.
  - A constant in ``ing_reader`` that moves antenna 3's live read from the slot's last phase to its second.
    The mutant changes antenna 3's SRAM pins, and equivalence from reset finds that within 32 frames. The
    ingress unit bench catches it through ``replay_outside_live_phase`` and through its replay data check. It
    reaches the records only through the ``count_ok`` case above.
  - Antenna 0's clock gate stuck open. Antenna 0's banks then get every ``clk_core`` edge. Every register
    behind the gate loads only with a valid item or an initialization of antenna 0, so no register, port or
    SRAM pin should change. The top-level gating bench catches the mutant by hierarchical reference, as
    antenna 0's clock passes all 3000 edges of an idle period.
  - The drain condition inverted. The antenna gates then stay open while idle. They close only at the one
    edge after a frame ends with an antenna tracking, and that edge loses a bank write of the ended frame.
    The tracking core's unit bench catches this through ``bank_clock_open`` and through its check of the
    clock enables after the frame, and the gating bench through the enables and clocks of an idle period.

  Equivalence of the mutated RTL with the frozen RTL from reset (``make mutant-proofs``) ended undecided after
  about 11 minutes for the unreset flag and for the open clock gate, so their claim that no port or SRAM pin
  changes still rests on the argument above. Three different attempts ended so, the last with registers that no
  reset sets chosen after the reset and a budget of 25 minutes (the tool notes in ``tools/``). The target fails
  and is a listed miss.
* Stepping C's registers' mean clock arrival meets stepping A's within 20 ps with 6.5 ps to spare at the least,
  for ``clk_fe`` at the slow corner (run record r14). The stage after routing leaves a clock that lies within
  15 ps as it is, so a build may keep as little as 5 ps. Routing moved the arrival by up to 60 ps between builds
  with small changes (run record r12), and the stage corrects it only as far as the kinds of three cells at each
  root reach, so the clock report checks each build.
* Stepping C's synthesis reads a generated copy of the functional-mode constraints in which the reset ports
  carry no maximum-delay exception and ``test_mode`` has an input delay, since synthesis gates a register's
  enable only where its clear is timed. The copy is for synthesis alone; the layout's repair and sign-off read
  the committed constraints.
* Stepping C's utilization is 52.2% (run record r14), under the 53% that the frozen outline was set
  for, since the clock gates replaced the enable multiplexers. Nothing was added to reach a size, and the figure
  stands in the pending list.
* A mutant of stepping C1's count that drops the frame-window term passes every bench case. Only a limited
  correction between a frame's end and the writing of its trailer would show it, and the model, which is not
  exact to the cycle, cannot place one there. Only the count's unit bench catches it (``frame_dropped``, in
  its ``frame_window`` section).
* Derivative D's Metal1 rails at the east edge run 41 um past the last VSS strap, so the cells there are fed
  from one side. Their worst VSS drop is 0.85 mV, under the rail's worst of 1.37 mV at the capture corridor's
  north end (run record r27). It is far under the limit and was not mended.
* Speed grade E's VSS straps keep stepping A's pattern, whose outermost straps stand 12.6 um inside the core's
  west edge and 19.1 um inside its east edge; only VDD has a strap at each edge. The cells past the last VSS
  strap hang on Metal1 rails fed from one side, up to 19.1 um long, and one of them, a ``cap_in`` input buffer
  at (11.0, 1,303.9) um, sets the rail's worst drop, 1.52 mV or 0.126% (run record r27). The only place for a west VSS strap is
  about 7 um inside the edge, in the capture corridor, where a strap 5 um inside took the corridor's tracks (run
  record r23), so none was added.
* The case generator does not check where a frame's end falls against the replay's reads, where the consumed
  count can differ by a read. At 150 MHz the read of antennas 1 and 2 comes ahead of ``clamp_step``'s frame end,
  so that case's steps were reordered; a case that falls into the race at another period is found only by the
  bench failing. The generator also does not check that an antenna's first lock is clear of a second boundary
  of the same kind, and first locks are often near ties, so a change of period can move a lock by a subchirp.
* The bench's drain after the last trailer is 1,650 ``clk_core`` cycles, two symbols at 137.5 MHz but about 1.8
  symbols at 150 MHz. Every case of speed grade E ends its records inside it (``make bench-e``).
* Speed grade E's least hold margin is 68 ps at the fast corner, on the front end's write data into the ingress
  SRAMs (``clk_fe``), whose clock pins do not lead the registers (run record r27).
* The four mutants above that survive the top bench also survive speed grade E's bench at 150 MHz, in sign-off's
  draws on ``tsr_e`` (run records r24 and r27), and ``make unit`` catches each on the same RTL.

Floorplan
---------

The plan's estimate of 0.85 mm\ :sup:`2` of standard cells (after scan, clock tree and repair) and
0.769 mm\ :sup:`2` of SRAM gave a core of about 3.05 mm\ :sup:`2` at 53% utilization, about 2,210 by
1,380 um at 1.6 to 1. Utilization is the area of all standard cells except filler and decap, plus the SRAMs,
over the core area. Until RTL freeze the flow sized the die from the synthesized netlist, with 18% allowed for
clock tree and repair and 2.5% for spares.

RTL freeze
~~~~~~~~~~

The RTL is frozen. Later RTL changes need a reason from a report, a review or a failing test, and they are
made as patches that the build applies to a copy, with a metal-only ECO on the routed database: stepping B's
and the log-write ECO.

The first routed design, at the estimated die of 2,300 by 1,437.5 um, had 898,340 um\ :sup:`2` of standard
cells and 769,382 um\ :sup:`2` of SRAM over a core of 3.2226 mm\ :sup:`2`, which is 51.7%. The core that gives
53% is 1,667,722 / 0.53 = 3.1465 mm\ :sup:`2`. With the core 10 um inside the die on every side, on whole rows
of 3.78 um and sites of 0.48 um, the frozen die follows. The flow trims the core to its rows, so the core of the
routed layout is slightly smaller than the one computed here, and the layout at the frozen outline has 53.1%
(sign-off's figures in the table).

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm\ :sup:`2`)
   * - die
     - 2,269.76
     - 1,418.60
     - 3.2199
   * - core, computed
     - 2,249.76
     - 1,398.60
     - 3.1465
   * - core, routed layout
     - 2,249.28
     - 1,394.82
     - 3.1373

The die is 1.600 times as wide as it is tall, and the floorplan uses this outline from freeze on.

.. list-table:: SRAM sizes (kit datasheets)
   :header-rows: 1

   * - Macro
     - Width x height (um)
     - Area (um\ :sup:`2`)
     - Count
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,267
     - 4
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 49,489
     - 4
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - 2

::

   N   cap_in
   +----+-------------------+--------+--------------------+
   |cap1| ING0 (R0)         | TSL0   |        FRB0 (R0)   |
   |    |   channel 0/1     |  ch    |                    |
   |    | ING1 (MX)         | TSL1   |  correlators       |
   | c  |                   |        |  loop unit         | E  cmd_*, rec_*,
   | o  |  ingress read,    | tgen,  |  records           |    clk_core, test
   | r  |  bootstrap        | CORDIC |  commands          |
   | r  |                   |        |                    |
   |    | ING2 (R0)         | TSL2   |                    |
   |    |   channel 2/3     |  ch    |                    |
   |cap2| ING3 (MX)         | TSL3   |        FRB1 (MX)   |
   +----+-------------------+--------+--------------------+
   W fe_*, clk_fe at the two ingress channel mouths        S cap_out

* The SRAMs are horizontal strips with every pin on one long edge. Pairs face each other across a channel of
  about 70 um (ingress pair, 344 um deep) or 60 um (timestamp-log pair, 298 um deep). The frame buffers sit
  alone at the north-east and south-east corners with their pins towards the core.
* Samples enter each ingress channel at its west mouth and read data leaves at its east mouth.
* Each region has a cell-area budget, and none is planned above about 60% local density. The west region
  between the ingress pairs holds the ingress and the bootstrap detector, the centre between the
  timestamp-log pairs holds the template generator and its rotators, and the east region between the frame
  buffers holds the correlators, loop unit, records and commands.
* SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so no vertical wire crosses an SRAM strip. The
  capture bus therefore has its own corridor, about 110 um wide, along the west edge outside the ingress SRAMs.
  Its first-stage flops are placed at the north end beside ``cap_in`` and its second stage at the south end
  beside ``cap_out``, and the full cycle between them covers the 1.3 mm run on Metal2 and Metal4.
* Signals use Metal1 to Metal5. The grid uses Metal1 rails, TopMetal1 vertical straps (the block's supply pins,
  fed from the chip's TopMetal2) and Metal5 straps over each SRAM across its Metal4 supply pins. ``VDD!`` and
  ``VDDARRAY!`` join VDD. TopMetal2 carries nothing of the block's. The static IR drop limit of 3% holds for
  each rail from the chip's pads to the cells, so the block and the chip's grid share it. Sign-off judges the
  block alone, fed at its TopMetal1 straps, and the integration notes give the share that the chip's grid is
  left.

Spare cells
-----------

A general spare group is one scan flop (on a ``clk_core`` leaf and in a scan chain, D tied low) and six gates
(mux2, nand2, nor2, inv, xor2, a21oi), about 125 um\ :sup:`2` with its ties. Groups stand on a grid of at most
140 um, so that no row point is more than 100 um from a group. On the planned outline that is about 160 groups,
20,000 um\ :sup:`2` or about 2.4% of the cell area, inside the required 2 to 3%. All spare inputs are tied.

Stepping B
----------

Stepping B adds two changes metal-only on stepping A's routed database, so stepping A carries what they need.
The changes are written as a patch to the frozen RTL (``eco/``), which the build applies to a copy. Everything
not named here behaves as in stepping A.

Correction clamp
~~~~~~~~~~~~~~~~

The delay integrator adds the clamped correction ``c = min(256, max(-256, loop_corr))``, a quarter sample at
most either way, so ``u = eps + c``. The same ``u`` gives the integer step, the new ``eps`` and the estimate
``u_k`` of the averaging, so a clamped subchirp moves both the template and the symbol's timestamp by at most
a quarter sample. ``loop_corr`` itself, its saturation to 12 bits and its flag are unchanged, and the clamp
sets no flag. Corrections within plus or minus 256 give the records of stepping A.

Sticky saturation flag
~~~~~~~~~~~~~~~~~~~~~~

A flag register in the record builder is set in every cycle in which the builder holds a closed symbol's four
entries for its decision and at least one of them is valid with its saturation bit set. That is the symbol
record's saturation mask, so a symbol sets the flag whether its record is then written or dropped for lack of
queue space. The flag is cleared in the cycle in which the trailer's first word is written, and by
``rst_core_n``. Trailer bit 23 carries the flag as it stands in that cycle. A trailer therefore reports
whether any symbol taken since the previous trailer had a saturated entry, which within one frame is every
symbol of that frame.

ECO
~~~

Stepping A carries the clusters that the change needs. The clamp cluster (12 mux2, 5 nand2, 5 nor2, 3 a21oi,
2 inv, 2 xor2 and a buf_2 for the select) stands within about 20 um of ``loop_corr``'s outputs, and the flag
cluster (one scan flop and 9 gates) beside the record builder. Stepping A keeps at least 3 ns of setup slack
from ``loop_corr`` to the delay integrator at the slow corner, so that the clamp fits in the cycle.

The ECO is a scripted stage (``flow/eco_stepping_b.tcl``) on a copy of stepping A's final database. It only
reconnects pins, so no cell is added, removed, moved or resized, and fill, taps and the clock tree stay. The
script holds the mapping as a table of spare instance, function and pins.

* Clamp, 26 of the cluster's 30 gates. ``over`` is ``!(b10 & b9 & b8)`` for a negative value and
  ``b10 | b9 | b8 & (b7 | ... | b0)`` for a positive one, chosen by the sign in one mux2. Where ``over`` is set, the 11 output mux2 give bits 10 and 9 the sign, bit 8
  a one and bits 7 to 0 a zero. Bit 11 passes unchanged.
* The adder's inputs move from each ``loop_corr`` bit to the clamp output. Where a scan data input hangs
  behind a repair buffer or inverter pair of the bit, that buffer stays on the register and only the adder
  inputs behind it move, so every scan chain keeps its order and length.
* Flag, 9 gates and the flop. Synthesis left the builder's decisions on nets of their own: a closed symbol
  with an entry in its decision cycle, the trailer write, and the trailer's first and second words selected.
  The entries' saturation mask is bits 35 to 32 of the write data in the decision cycle. The flop's next
  state is ``!write & (flag | decide & any_saturated)``.
* Bit 23 of the write data is one and-or gate in stepping A, tracked cycles bit 23 while the second trailer
  word is selected. Both inputs of its and-term take one new signal from a nand2, an xor2 and a mux2 of the
  flag cluster: the flag during the first trailer word, tracked cycles bit 23 during the second, and zero
  elsewhere. The beats' path into the gate stays as it is.
* The clamp's select buf_2 drives the output muxes of bits 7 to 0, and ``over`` itself those of bits 10 to 8,
  to keep the kit's fanout limit of 8.

The routing step (``flow/eco_route.tcl``) runs on a scratch copy read from DEF. Every routed net that the edit
left alone becomes a special net with fixed shapes, so the router keeps clear of it and moves no neighbour or
clock wire. A spare output had no net in stepping A, so a Metal2 wire of another net may cover it and leave
no way in. Such a net is routed again too. The router runs without timing and with antenna cures by metal
bridges alone, so it adds no cell. The new wiring of the routed nets is then spliced into the edited DEF, whose
other nets keep stepping A's wires exactly.

Stepping B is proved equivalent to stepping A's RTL plus the patch, signed off with the same limits and a
[frozen] table, and its GDS is unchanged below Metal1.

Verification
~~~~~~~~~~~~

The model's stepping switch gives every case a second expectation, ``expect_b.hex``, and stepping B's bench is
stepping A's with a patch that reads it and checks trailer bit 23. Eight of the twelve runs expect other
records in stepping B, mostly because corrections at lock reach up to 618 on sequence I. Two directed cases
cover the change:

* ``clamp_step``. At symbol 3 of an eight-symbol frame the delay steps by +1.5, -1.8, +0.4 and -1.2 samples on
  antennas 0 to 3. The unclamped corrections reach +308, -480, 126 and -277, so B clamps two, two, none and one
  subchirps, and its records differ from A's from symbol 3 on antennas 0, 1 and 3 by up to a quarter sample.
* ``sticky_flag``. A frame with one saturated symbol sets bit 23, the next frame's trailer has it clear, a
  saturated frame cut by a core reset writes no trailer, and the frame after the reset has it clear.

Sign-off runs at most twelve bench runs, so stepping B's bench takes a list of cases in one run, each from a
fresh reset of both domains, and the two new cases run behind ``reset_fe`` and ``stagger``. On stepping A's
RTL, B's bench fails ten of its twelve runs, the two new cases among them.

The records unit bench (``tests/unit/reccmd``) also runs on stepping B's copy (``make unit-b``). In each of
the 15 trailers that it checks, it expects bit 23 to be set exactly when a symbol that the frame closed has a
valid entry with its saturation bit set. The frames include one whose five symbols are all dropped for lack
of queue space, frames with no symbol after a saturated one, a frame whose absent entries carry the
saturation bit without the valid bit, and a frame after a core reset that cut a saturated frame. The flag's
set and clear never meet in one cycle, because the builder decides on a symbol and writes the trailer's first
word in different states, so no mutant of their order is drawn. Each of six mutants of the flag in
``tests/unit/reccmd/mutants_b`` must fail the bench at the flag's check:

.. list-table:: Mutants of the sticky flag
   :header-rows: 1

   * - Mutant
     - Change
     - Frames that fail
   * - ``no_clear``
     - the trailer write leaves the flag set
     - six, the first ``time-out``
   * - ``written_only``
     - only a written symbol sets the flag
     - ``no room``, whose symbols are all dropped
   * - ``absent_entries``
     - the flag takes the saturation bit of an entry without its valid bit
     - five, ``saturation bits of absent entries`` among them
   * - ``any_state``
     - the flag takes the log's read data outside the decision
     - three, the first ``waiting trailer``
   * - ``no_reset``
     - the core reset leaves the flag as it is
     - ``after a reset in a frame``
   * - ``late_clear``
     - the trailer takes the flag as cleared, so zero
     - six, the first ``complete``

Stepping C
----------

Stepping C is a full-layer revision that carries stepping B's function and draws less power, and it drops
into the chip in place of steppings A and B. Its RTL is stepping B's, and its bench, cases and time limits are
stepping B's. It changes no RTL, so every difference from stepping B lies in synthesis and layout. Steppings A
and B stay as released: their RTL, constraints, layout scripts and settings are not changed, and stepping C is
a flow variant of its own (``flow/stepping_c``) that reads stepping A's settings and replaces some of its
hooks, in its own build folder. That flow lays out stepping B's RTL as released, without the log-write patch,
and stepping C's layout is its final database with the log-write ECO.

Stepping C was revised so that it can take a metal-only change, and stepping C1 is the first such change. The
revision puts every spare flop on an ungated clock leaf, adds two clusters for stepping C1, balances the tree on
estimates of extraction and sets the clock arrival on the routed layout.

Drop-in
~~~~~~~

The die, the ports, their pin shapes, layers and order, the clocks, modes and constraints are stepping A's.
Sign-off's [frozen] table holds ports, pins, pin order and outline to stepping A's final database. The chip's
clock tree is balanced to stepping A, so the registers' mean clock arrival, from which the port budgets count,
must stay within 20 ps of stepping A's for both clocks at both corners: ``clk_core`` 2.38 ns slow and 1.00 ns
fast, ``clk_fe`` 0.79 ns slow and 0.34 ns fast. The trees are built of buffers, as stepping A's is. From the
slow corner to the fast one a wire's delay falls to about 0.78 of its slow figure and a cell's to about 0.40,
since extraction scales capacitance and not resistance, so the long nets at a tree's root set how late it runs
at the fast corner relative to the slow one (run record r12). The ``clk_core`` root therefore stands midway
between the port and its load, as stepping A's does, and a chain of buffers at the port, its kinds chosen for
both corners, brings the registers to their targets. The ``clk_fe`` root stays by the port, so that the
hand-off view's clock pin carries no long net. It takes a chain where its target asks for one, as in run record
r14's build; without one, the size of the root and of the buffers that it drives, and their place, set its
arrival.

The tree is balanced on estimates that foretell extraction from the kit's rules, which a hook of the layout
tool sets before the tree is built. On the platform's wire values alone the ``clk_core`` registers came out
0.354 ns apart at the slow corner once routed, over the clock report's limit of 0.3 ns. With the estimates the
routed spread is 0.221 ns (run record r14).

The tree hook sets each root's delay until the registers' mean arrival, taken from the placement estimate,
comes nearest its target at both corners. Routing and extraction then add to the arrival, so each target is
stepping A's figure less the change that routing brought in run record r14's build and less a reserve that the
stage after routing closes. The flow variant's configuration holds the targets.

.. list-table:: Targets of the tree hook
   :header-rows: 1

   * - Clock and corner
     - Stepping A (ns)
     - Routing change (ps)
     - Reserve (ps)
     - Target (ns)
   * - ``clk_core``, slow
     - 2.3787
     - 80
     - 45
     - 2.2540
   * - ``clk_core``, fast
     - 1.0035
     - 25
     - 12
     - 0.9665
   * - ``clk_fe``, slow
     - 0.7920
     - 49
     - 35
     - 0.7080
   * - ``clk_fe``, fast
     - 0.3438
     - 19
     - 10
     - 0.3150

The arrival is set after detailed routing by a scripted stage (``flow/stepping_c/arrival.tcl``), ahead of fill.
The arrival check first measures both trees on the routed layout against stepping A. A clock that lies within
15 ps of stepping A at both corners, 5 ps inside the bound, keeps its kinds and its routes. For a clock farther
off at either corner, the stage tries kinds for the last two buffers of the delay chain and for the root
(``buf_2`` to ``buf_16``, ``buf_4`` to ``buf_16``, and ``buf_8`` or ``buf_16``). Each trial routes only the
nets of those three cells again and is measured, and the stage keeps the kinds that bring both corners nearest.
The kinds set how much of each stage's delay is wire delay, which scales between the corners differently from
cell delay, so they move the two corners by different amounts. Where a clock has no chain, the root and the
buffers that it drives take those places.

.. list-table:: Registers' mean clock arrival against stepping A (run record r14)
   :header-rows: 1

   * - Clock
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``clk_core``
     - -8.5
     - +9.1
   * - ``clk_fe``
     - +13.5
     - +4.1

Every figure lies at least 5 ps inside the bound, and the least margin is 6.5 ps, for ``clk_fe`` at the slow
corner.

The outline was fixed at RTL freeze for 53% utilization. Stepping C's cells take less area, since the clock
gates replaced the multiplexers of the load enables, and nothing is added to reach a size. Its routed
utilization is 52.2% (run record r14), listed in the pending list with that reason.

Power
~~~~~

Stepping B draws 69.86 mW on the workload. The goal is at most 62.87 mW, 10% less, and each change was chosen
from a breakdown of stepping B's power by group and unit (``make power-breakdown``):

* Clock gates with a test enable (``sg13g2_slgcp_1``) on the registers' existing load enables, inserted by
  synthesis and proved as enables by equivalence against stepping B's RTL. Synthesis gates an enable only where
  the registers' asynchronous clear is timed to their clock, and every core register is cleared through the
  test-mode bypass of its reset synchronizer (``rst_out_n = test_mode ? rst_in_n : stage2_q``). Stepping C's
  synthesis therefore reads a copy of the functional-mode constraints, generated by
  ``scripts/synthesis_sdc.py``, in which the reset ports carry no maximum-delay exception and the static
  ``test_mode`` pin has an input delay on ``clk_core``. It gates 3,231 register bits under 687 gates, and keeps
  no enable multiplexer. The layout moves each gate's test enable from its tie to ``scan_en``, so that shift
  clocks every flop as in stepping A.
* Sink clusters of the clock tree driven by a small buffer.
* Power recovery after the clock tree, on paths with more than 0.5 ns of setup slack.

A gate's enable comes from its register bank's enable logic, and the gates of one bank share it, so one enable
net may span 600 um to gates that are clocked early at the tree's leaves. The layout's repair reads 0.4 ns more
setup uncertainty at the gates' clock pins than the committed constraints give, for that reason. The run
records give each attempt with its figures.

The spare flops cost power. They hang on ungated ``clk_core`` leaves, so that a metal-only change can use them
(see Spare cells), and their clock pins toggle in every cycle while they are unused. With the spare flops on
the bootstrap detector's gated clock, stepping C drew 58.29 mW on the workload (run record r12). With them on
ungated leaves it draws 59.32 mW (run record r14), against the goal of 62.87 mW.

Spare cells
~~~~~~~~~~~

Stepping C has its own 155 general groups, placed as stepping A's, and none of stepping B's clusters, since the
clamp and the flag are in its RTL. All 163 spare flops, one in each general group and eight in the count cluster
below, hang on ``clk_core`` ahead of every clock gate, on ungated leaves. Each is reset with the core and has its
place in a scan chain. Any spare flop can therefore hold state that runs in every cycle, which a count during
tracking needs. Until run record r14 the general groups' flops sat on the bootstrap detector's gated clock, which
runs only while a frame is acquired and in shift, and a change could not have used them without moving a clock
pin. No spare clock gate is placed, so no spare needs a high tie.

Stepping C also carries two clusters for stepping C1, as stepping A carried its clusters for stepping B. Each
has a few cells more than the count needs.

.. list-table:: Clusters for stepping C1
   :header-rows: 1

   * - Cluster
     - Place
     - Cells
     - Use in stepping C1
   * - ``eco_limit``
     - beside the correction register ``loop_corr``
     - 21 gates: 5 nor2, 6 nand2, 3 a21oi, 2 inv, 2 mux2, 2 and2 and one buf_2
     - decodes the limit condition and drives it to the record builder on the buf_2
   * - ``eco_count``
     - beside the record builder
     - 8 scan flops and 47 gates: 14 and2, 2 nand2, 10 nor2, 8 xnor2, 8 a21o, 2 inv and 3 buf_2
     - the count flops, the incrementer with its clear and saturation, and the gates that put the count on
       the frame buffers' write data

The spare cells take 2.65% of stepping C's cell area, and no row point is more than
96.7 um from a free group (run record r14). The spare map of stepping C (``doc/spare_map_c.rst``) is
written from its final layout, names every spare's clock leaf and scan position, and holds the groups and
clusters to their make-up, the share and the reach, and every spare flop to an ungated ``clk_core`` leaf.

A change that uses a spare flop connects only its data input and output, since its clock leaf, reset and scan
position are in place, and a spare gate's inputs move from their ties to the change's nets. The rules that a
metal-only change keeps are given under Stepping C1 (Metal-only rules).

Stepping C1
-----------

Stepping C1 is a metal-only revision of stepping C that adds the clamp count to the frame trailer. Stepping C
ships without the count and stepping C1 adds it, as stepping A shipped without the clamp and stepping B added
it. Everything not named here behaves as in stepping C.

Clamp count
~~~~~~~~~~~

Trailer beat 0 bits [22:16], zero in steppings A, B and C, carry the number of subchirp corrections that the
clamp limited while the frame ran, over all four antennas, saturating at 127. A correction counts in the cycle
in which the loop applies it, when the correction register's valid bit (``valid_11`` in ``loop_update``) is set
and ``loop_corr`` lies beyond the clamp (``loop_corr > 256`` or ``loop_corr < -256``). It counts only while the
frame runs, from its frame packet to its end (``frame_active`` in ``rec_frame``), and once the frame has its
reference (``frame_ref_valid`` in ``rec_frame``, set at the frame's first lock and cleared when a frame starts).
The count's ``corr_valid`` is the valid bit and the reference together. The loop applies at most one
correction per cycle, so the count takes at most one step per cycle.

.. list-table:: Next state of the count (``rec_clamp_count``), first match wins
   :header-rows: 1

   * - Condition
     - Next count
   * - ``rst_n`` low (the core reset, asynchronous and active low like every other register)
     - 0
   * - ``frame_start``, the registered one-cycle pulse of ``rec_frame``
     - 0
   * - ``frame_active``, ``corr_valid`` and ``corr_limit`` set, and the count below 127
     - count + 1
   * - otherwise
     - count

The count therefore holds from the frame's end until the trailer is written, and after that until the next
frame starts. A frame that ends at once, on a front-end reset, reports 0.

Each rule answers a finding of the design review. The correction register and its valid bit load in every
cycle and the divider pipeline runs free, so a limited value can sit in ``loop_corr`` while ``valid_11`` is low,
and between frames. Counted from the register's bits alone, every trailer would report 127 (DR-17). No frame
end flushes the loop's pipeline, so the subchirps of an ended frame give corrections up to about 20 cycles
later, after the trailer's first beat. A frame packet that follows an abort within a few cycles starts the next
frame before they have left. The frame window keeps them out of the ended frame, and the reference keeps them
out of the next one, whose first lock comes at least a symbol after its start (DR-18). The clear is a plain
clear with priority. A correction in the clear's cycle does not restart the count at one, because the
reference is low in that cycle (DR-20).

Log writes
~~~~~~~~~~

A log write checks the frame's reference at loop cycle 15 as well as at cycle 13 (section Log-write ECO).
Stepping C1's sources carry that term through stepping B's, and its ECO wires it from the same two spare cells
of stepping C's database as the log-write ECO of stepping C.

Sources
~~~~~~~

The change is a patch (``eco/stepping_c1_rtl.patch``) on stepping C's sources, which are stepping B's patched
sources, as stepping B's patch is on stepping A's. ``make stepping-c1-sources`` applies stepping B's patches
with the log-write patch and then stepping C1's RTL and bench patches to a copy in ``build/stepping_c1``.

.. list-table:: RTL patch
   :header-rows: 1

   * - File
     - Change
   * - ``loop_update.sv``
     - exports ``corr_valid`` (``valid_11``) and ``corr_limit`` (the limit condition), which ``loop_top``,
       ``trk_core`` and ``tsr_top`` carry to ``rec_top``
   * - ``rec_clamp_count.sv``
     - new module, the count
   * - ``rec_top.sv``
     - instantiates the count (``u_clamp_count``) on the frame controller's ``frame_start`` and ``frame_active``,
       with ``corr_valid`` taken only while ``frame_ref_valid`` is set
   * - ``rec_builder.sv``
     - puts the count on bits 22 to 16 of the ``TRAILER0`` write data

The count needs 7 flops and about 40 gates: the limit decode, a 7-bit incrementer with saturation and clear, and
the selection of the frame buffers' write data on bits 16 to 22, which carry timestamp bits in symbol records.

Metal-only rules
~~~~~~~~~~~~~~~~

Stepping C1 keeps the requirements' rules for stepping B:

* No cell is added, removed, moved or resized, and the clock tree stays as it is.
* The spares that stepping C1 uses keep the clock leaves and scan positions that stepping C gave them.
* The spare cells left after stepping C1 take at least 2% of the cell area, with no row point more than 100 um
  from a free group.
* Antennas are fixed by a layer change only, never by a diode.
* No layer below Metal1 changes.

ECO
~~~

The ECO is a scripted stage (``flow/eco_stepping_c1.tcl``) on a copy of the final routed database of stepping C's
own flow, which stays as it is. It only rewires stepping C's spare cells and existing cells, from a table of spare
instance, function and pins, and times its choices at the slow corner with stepping C's final constraints. The
routing step then routes only the changed nets with every repair step off and every other net held, as for
stepping B, and fixes antennas by a layer change alone. The spliced database goes through stepping C's final
report and GDS steps. Beside the count, the edit takes a nor2 of the general group by the record builder for the
count's enable (``frame_active`` and ``frame_ref_valid``), and a nand2 and an inverter of the group nearest the
log writes' gates for ``write_15`` and ``frame_ref_valid``.

.. list-table:: Checks of stepping C1
   :header-rows: 1

   * - Check
     - What it holds
     - Target
   * - sign-off, level ``tsr_c1`` (``signoff/tsr_c1.toml``)
     - stepping C's limits, the power goal on the workload run included, and a [frozen] table on stepping C's
       final database for ports, clock tree, placement, base layers, pins, pin order and outline, with zero
       cells added, removed, resized and moved
     - ``make signoff-c1``
   * - equivalence
     - a complete proof of stepping C1's final netlist against stepping C1's RTL, with stepping C's clock gates
       read as enables. The fault case inverts the data input of the count's bit 2.
     - ``make equiv-c1``, ``make equiv-c1-fault``
   * - base layers
     - the XOR of every layer below Metal1 against stepping C's GDS is empty
     - ``make xor-base-c1``
   * - scan
     - the chains traced in the final layout have stepping C's lengths and shift through the final netlist
     - ``make scan-shift-c1``
   * - four-state reset
     - the reset check on the final netlist
     - ``make xcheck-final-c1``
   * - spare map (``doc/spare_map_c1.rst``)
     - the spares that stepping C1 uses, each used flop on an ungated ``clk_core`` leaf, and the share and reach
       of the spares left
     - ``make spare-map-c1``, ``make check-spare-map-c1``, ``make spare-map-fault-c1``
   * - hand-off views
     - stepping C1's LEF, Liberty, netlists, SPEF, GDS and standalone constraints, held to its layout, netlist
       and flat timing as stepping C's are
     - ``make handoff-c1``, ``make check-handoff-c1``, ``make check-handoff-fault-c1``

The ECO on the revised stepping C's routed database gives the figures below (run record r27, with the
reference's three cells; the count alone gave the same timing in run record r15).

.. list-table:: Stepping C1's layout
   :header-rows: 1

   * - Figure
     - Value
   * - spare cells used
     - 68: 15 of the limit cluster, 47 of the count cluster and 6 of three general groups
   * - spare cells left
     - 2.52% of the cell area
   * - reach of the spares left
     - 96.7 um
   * - setup slack, worst
     - +0.238 ns
   * - hold slack, worst
     - +0.073 ns
   * - setup slack on the count's paths, slow corner
     - +3.03 ns in run record r15; the edit's estimates keep +3.17 ns, and +4.31 ns on the log write

Verification
~~~~~~~~~~~~

The model has a stepping C1, whose records are stepping B's but for the count, and it writes ``expect_c1.hex``
for every case. Stepping C1's bench is stepping B's with a patch (``eco/stepping_c1_bench.patch``) that reads
``expect_c1.hex`` and checks bits [22:16] of every trailer. The model times corrections in ns, and its times lie
-38 to +153 ns off the RTL's. It therefore refuses a case in which a limited correction within 16 samples of a
frame's end leaves the count undecided, unless the count saturates either way.

Four directed cases cover the change:

* ``clamp_count_saturate``. A sample clock 0.7% off moves the delay by 0.27 sample per subchirp, more than the
  clamp's quarter sample, so the loop falls behind and limits most corrections on every antenna. Frame 0x7F
  has 169 limited corrections and reports 127.
* ``clamp_count_abort``. Bias gains of 127 turn a 60 kHz carrier offset into corrections far beyond the clamp.
  Frame 0xA1 is aborted while limited corrections are still in the loop's pipeline, and its count saturates at
  127 before the abort, so it reports 127 either way. In the 35 us idle gap that follows, ``loop_corr`` holds
  -1675 with ``valid_11`` low. Frame 0xA2 runs with gains that keep its corrections within the clamp and
  reports 0.
* ``clamp_count_restart``. Frame 0xB1 saturates its count on a 92 kHz carrier offset with bias gains of 127 and
  is aborted at the end of the subchirp after its burst. Two null packets later, the fewest that let the
  abort's trailer go first, frame 0xB2 starts 7 cycles after the abort beat, while the limited corrections of
  three antennas are still in the loop's pipeline. They leave the correction register 4 to 6 cycles after the
  start (2 to 5 at 150 MHz). Two antennas dump their last subchirps while they still track and update them
  after the start, which the loop's link assertions see. Frame 0xB2 reports its own 61 limited corrections.
* ``log_restart``. Frame 0xC1 is aborted while antenna 0's log write of symbol 0 is in the loop's pipeline, and
  null packets time frame 0xC2 so that the write lands in the second cycle of its log clearing sweep, after
  the sweep has passed address 0. Frame 0xC2 leaves antenna 0 out, so its symbol 0 record must not carry
  antenna 0. The abort's sample and the number of null packets differ at 150 MHz. Every level's bench runs
  this case, stepping A's in the second simulator (section Log-write ECO).

Sign-off allows twelve bench runs, so the new cases run behind other cases, as stepping B's do, in the runs
``commands,clamp_count_abort,clamp_count_restart,log_restart`` and ``stagger,clamp_step,clamp_count_saturate``.
Stepping B's bench runs ``clamp_count_restart`` and ``log_restart`` behind ``commands``.

.. list-table:: Counts in stepping C1's expected records
   :header-rows: 1

   * - Case
     - Count per frame
   * - ``workload``
     - 4, 3
   * - ``clamp_step``
     - 6
   * - ``saturation``
     - 16, 68, 19
   * - ``clamp_count_saturate``
     - 127 (169 limited corrections)
   * - ``clamp_count_abort``
     - 127, 0
   * - ``clamp_count_restart``
     - 127, 61
   * - ``log_restart``
     - 0, 0

The count's unit bench (``tests/unit/clampcount``, ``make unit-c1``) drives ``rec_clamp_count`` against a cycle model, in
directed sections and a random run. Eight mutants of the module, each a patch that breaks one rule, must each
fail the random run and the section that holds the broken rule.

.. list-table:: Unit bench of the count
   :header-rows: 1

   * - Section
     - Rule
     - Mutant
   * - ``reset``
     - the asynchronous clear between edges, held over counting edges, and the count after its release
     - ``reset_one``, ``sync_reset``
   * - ``count_condition``
     - a step only with ``frame_active``, ``corr_valid`` and ``corr_limit`` together
     - ``valid_dropped``, ``frame_dropped``
   * - ``valid_term``
     - no step on a limited value without the valid bit, between frames and within one
     - ``valid_dropped``
   * - ``frame_window``
     - no step between frames or after the frame's end, an abort with a limited correction in the loop's
       pipeline, and a frame that ends at once
     - ``frame_dropped``, ``end_clear``
   * - ``clear_priority``
     - a frame start with the count condition clears the count to 0
     - ``restart_one``
   * - ``saturation``
     - the count stays at 127
     - ``wrap``
   * - ``one_step``
     - at most one step per cycle
     - ``double_step``

Known limits
~~~~~~~~~~~~

The bench checks the count only where the model can decide it, so the count's cycle rules rest on the unit
bench. The mutant that only the unit bench catches is listed with the specification's known limits.

Log-write ECO
-------------

Every level takes a frame packet right after an abort without letting the aborted frame's log writes into the
new frame. A log write leaves ``loop_average`` at loop cycle 16, as ``log_wr_valid[a] <= write_15 &&
frame_active && frame_ref_valid && ant_15 == a``. ``write_15`` carries the frame's reference of cycle 13, and
the reference is checked again at cycle 15, since a frame can start between the two. The reference is cleared
when a frame starts and set at its first lock, at least a symbol later, so a write of the ended frame that
reaches cycle 15 after the start is dropped, and the new frame's log holds its own entries only.

Steppings A, B and C are frozen and released, so the term is a patch to the frozen RTL
(``eco/log_write_rtl.patch``), which the build applies to copies, and a metal-only ECO on their routed
databases. Stepping C1, derivative D and speed grade E carry the same patch among their sources.

.. list-table:: Levels and the log-write term
   :header-rows: 1

   * - Level
     - Sources
     - Layout
   * - stepping A
     - the frozen RTL with the log-write patch (``build/stepping_a``)
     - the frozen design's final database (``build/flow``) with the log-write ECO
   * - stepping B
     - the frozen RTL with stepping B's patches and the log-write patch
     - stepping A's final database, which carries the log-write ECO, with stepping B's ECO
   * - stepping C
     - stepping B's
     - stepping C's own flow, which lays out stepping B's RTL as released, with the log-write ECO
       (``build/stepping_c/log_write``)
   * - stepping C1, derivative D, speed grade E
     - stepping B's with their own patches
     - stepping C1's ECO on stepping C's own flow, which wires the same term from the same spare cells, and the
       layouts of D and E from stepping C1's synthesis

The databases that the ECO starts from stay as they are, so stepping C1 still starts from the database of
stepping C's own flow. Stepping C1's, derivative D's and speed grade E's syntheses are the same as before the
patch moved from stepping C1's patch into stepping B's sources, netlist for netlist.

ECO
~~~

The script (``flow/eco_log_write.tcl``) finds ``write_15`` and ``frame_ref_valid`` by their registers' names
and takes the nand2 and the inverter of the general spare group nearest to ``write_15``'s pins whose two cells
are both free. The nand2 reads ``write_15`` and the copy of ``frame_ref_valid`` in its own polarity, with room
for a load, nearest to it, and the inverter gives ``eco_log_write``. The logic loads of ``write_15`` move to
``eco_log_write``, and the next flop's scan input stays. The edit times the new path at the slow corner on
placement estimates with the level's final constraints and stops on negative slack. Routing, splicing and the
final report and GDS steps are stepping B's, with only the changed nets routed and every other net held.

.. list-table:: The edit on each database
   :header-rows: 1

   * - Level
     - Spare cells
     - Loads moved
     - Nets routed
     - Log write's slack, estimate
   * - stepping A
     - ``spare_119_2`` (nand2), ``spare_119_4`` (inverter)
     - 2
     - 6
     - +4.747 ns
   * - stepping C
     - ``spare_119_2`` (nand2), ``spare_119_4`` (inverter), as stepping C1's ECO
     - 2
     - 6
     - +4.313 ns

Stepping B's ECO reroutes 90 nets on stepping A's database after the log-write ECO, and it keeps the log
write's wiring as stepping A has it.

Verification
~~~~~~~~~~~~

.. list-table:: Checks of the log-write ECO
   :header-rows: 1

   * - Check
     - What it holds
     - Target
   * - sign-off, levels ``tsr``, ``tsr_b`` and ``tsr_c``
     - each level's limits, and a [frozen] table on the database that the ECO starts from for ports, clock
       tree, placement, base layers, pins, pin order and outline, with zero cells added, removed, resized and
       moved. Stepping C's drop-in rule for ports, pins, pin order and outline against stepping A is held by
       the sign-off of stepping C's own flow, whose final DEF is the ECO's start.
     - ``make signoff-a``, ``make signoff-b``, ``make signoff-c``
   * - bench
     - ``log_restart`` on every level: stepping A's in the second simulator, with ``clamp_count_restart``, since
       its bench under sign-off is full, and steppings B and C in their bench behind ``commands``
     - ``make sim``, ``make bench-b``
   * - the case without the term
     - ``log_restart`` on the frozen RTL must fail at frame 194's symbol 0 record
     - ``make log-restart-frozen``
   * - equivalence
     - complete proofs of stepping A's final netlist against the frozen RTL with the log-write patch and of
       stepping C's against stepping B's RTL, with the fault cases of steppings A and C
     - ``make equiv-a``, ``make equiv-c`` and their fault targets
   * - base layers
     - the XOR of every layer below Metal1 against the ECO's start is empty, and stepping B's against stepping A's
     - ``make xor-base-a``, ``make xor-base-c``, ``make xor-base``
   * - spare maps
     - the spares that the ECO uses, and the share and reach of the spares left
     - ``make check-spare-map``, ``make check-spare-map-c``

The three layouts keep release 1.5's figures (run record r28):

.. list-table:: Steppings A, B and C after the log-write ECO
   :header-rows: 1

   * - Figure
     - Stepping A
     - Stepping B
     - Stepping C
   * - sign-off
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - setup and hold slack, worst
     - +0.217 ns, +0.058 ns
     - +0.216 ns, +0.058 ns
     - +0.231 ns, +0.072 ns
   * - power on the workload
     - 69.83 mW
     - 69.86 mW
     - 59.32 mW
   * - nets rerouted against the start, sign-off's count
     - 6
     - 88
     - 6

Derivative D
------------

Derivative D is the block for a second anchor chip, whose floorplan gives it a slot 1.25 times as tall as it is
wide, with the same edges as stepping A. It carries stepping C1's function and stepping C's low-power
synthesis, and it is laid out anew at its own level, ``tsr_d``. Its sources are stepping C1's (stepping A's
frozen RTL with the stepping B, log-write and C1 patches), and its netlist is stepping C1's synthesis, with clock gates on
the registers' existing load enables and their test enables on ``scan_en``. No RTL changes. The bench is
stepping C1's, with stepping C1's expected records. Steppings A, B, C and C1 stay as released, and derivative
D is a flow variant of its own (``flow/derivative_d``) that reads stepping C's settings, with a plan and an
outline of its own, in its own build folder.

Function, clocks, modes, port budgets and every other target stay as for stepping C1. D goes into another chip,
so its clock arrival has no drop-in bound.

Outline
~~~~~~~

The die was sized at D's first placement with its spare groups for 53% utilization on the routed layout, and
it is not moved after. That placement had 1,619,101 um\ :sup:`2` of cells and SRAMs after placement repair. In
stepping C the same figure grew by 0.50% to the routed layout, so about 1,627,300 um\ :sup:`2` was expected
once routed. With the core 10 um inside the die and on whole rows and sites, the die below gives 53.1% on that
estimate (run record r20). The routed layout comes to 53.4% (run record r27).

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (mm\ :sup:`2`)
   * - die
     - 1,586.40
     - 1,983.00
     - 3.1458
   * - core, routed layout
     - 1,565.76
     - 1,958.04
     - 3.0658

The die is exactly 1.25 times as tall as it is wide. The locked limits hold its area between 3,139,000 and
3,198,000 um\ :sup:`2`, and the floorplan check holds the ratio and the exact die to D's settings, and the
routed utilization to 53% within half a point.

Floorplan
~~~~~~~~~

Stepping A's three columns of SRAMs do not fit across the width (703 + 417 + 784 um against a core of 1,566 um),
and the west-to-east data flow now crosses the short side. The SRAMs keep orientations that leave their Metal4
supply stripes vertical (``N`` and ``FS`` here), since the grid joins those stripes with horizontal Metal5
straps. A macro turned by 90 degrees would need a grid of its own.

::

   N   cap_in
   +----+-------------------+-----------+----------+
   |cap1| ING0 (R0)         |           | TSL0 (R0)|
   |    |   channel 0/1     |  pocket   |   ch     |
   |    | ING1 (MX)         |           | TSL1 (MX)|
   | c  | FRB0 (R0)              |      |          |
   | o  |  west      | centre    |  east region    | E  cmd_*, rec_*,
   | r  |  ingress   | template  |  correlators    |    clk_core, test
   | r  |  read,     | generator |  loop unit      |
   | i  |  bootstrap |           |  records        |
   | d  |            |           |  commands       |
   | o  | FRB1 (MX)              |      |          |
   | r  | ING2 (R0)         |           | TSL2 (R0)|
   |    |   channel 2/3     |  pocket   |   ch     |
   |cap2| ING3 (MX)         |           | TSL3 (MX)|
   +----+-------------------+-----------+----------+
   W fe_*, clk_fe at the two ingress channel mouths   S cap_out

* The north and south bands each hold an ingress pair behind the capture corridor and a timestamp-log pair on
  the east edge, each pair facing its channel as in stepping A. Between them lies a pocket of 316 um that takes
  the ingress channels' east mouths and the timestamp-log channels' west mouths.
* The frame buffers sit under the north ingress pair (upright, pins down) and over the south one (mirrored,
  pins up), so that both face the west and centre regions between them. They reach 82 um past the ingress
  pairs' east ends and leave the pockets open into the east region.
* The east region runs the middle band's full height, from the frame buffers' east ends to the east edge
  between the timestamp-log pairs. The loop unit and the correlators stand in it beside the template generator
  in the centre region, for the 22-cycle budget.
* The capture corridor runs the west edge, 110 um wide and about 1.96 mm long, with its first stage at the
  north end beside ``cap_in`` and its second stage at the south end beside ``cap_out``, placed by script.
* Pins keep stepping A's edges and rules: the samples at the two ingress channel mouths on the west, the
  commands, records, core clock, reset and test pins at mid height on the east, and the capture bus above and
  below the corridor.
* The frame buffers' read data is registered in their own wrappers, which no fence holds. With the frame
  buffers on the east edge under the timestamp logs, as in stepping A, global routing failed at the pocket's
  outlet, and with the record unit unfenced, routing overflowed more (run record r20).

.. list-table:: Regions (units' cells from synthesis, at fencing)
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

The grid is stepping A's: Metal1 rails, TopMetal1 vertical straps 2.2 um wide at 50.4 um for each rail (the
block's supply pins, now about 1,960 um long), and Metal5 straps over each SRAM across its Metal4 supply pins.

Clocks
~~~~~~

The trees are built as stepping C's, and the SRAM clock pins lead the registers by at least 1.1 ns at the slow
corner. The tree builder put the ``clk_fe`` root amid the ingress writers of both bands, about 400 um from the
pin, and a timing view lumps a port's net into the pin's capacitance, so the hand-off views read that tree up to
8.8 ps later than flat timing. The tree hook therefore moves the root beside the pin. The integration notes give
the insertion delays.

Spare cells
~~~~~~~~~~~

Derivative D has its own general groups, each flop on an ungated ``clk_core`` leaf and in a chain, as in the
revised stepping C, with no row point more than 100 um from a group. General groups serve a change of a few
gates and a flop near one place. A change of several flops needs its cells gathered, and both late changes so
far landed in the loop unit and the record builder, so D also carries two general ECO clusters.

.. list-table:: ECO clusters of derivative D
   :header-rows: 1

   * - Cluster
     - Place
     - Cells
   * - ``eco_loop``
     - beside the correction register ``loop_corr``
     - 6 scan flops and 25 gates: 6 xor2, 4 mux2, 4 a21o, 6 nand2, 4 inv and one buf_2
   * - ``eco_record``
     - beside the record builder
     - the same

The spare map of derivative D (``doc/spare_map_d.rst``) is written from its final layout, names every spare
flop's clock leaf and scan position, and holds the groups and clusters to their make-up and places, the share
and the reach.

Verification
~~~~~~~~~~~~

Derivative D is signed off at level ``tsr_d`` with the locked limits of ``signoff/tsr_d.limits.toml``: the
requirements' limits as level ``tsr`` states them, D's die area band and stepping C's power goal of at most
62.87 mW on the workload. Equivalence proves D's final netlist against stepping C1's sources with the clock
gates read as enables. The project's checks are stepping C1's: the floorplan check and measurement in D's
mode, the clock report, scan shift through every chain, the four-state reset check, the spare map and the
hand-off views held to flat timing.

Speed grade E
-------------

Speed grade E is the block for the anchor chip's faster version, whose fabric and so ``clk_core`` run at
150 MHz (6.6667 ns). It carries stepping C1's function and stepping C's low-power synthesis, laid out anew at its
own level, ``tsr_e``, in stepping A's die with stepping A's rows and pin places, so that it drops into the same
slot. Its sources are stepping C1's (stepping A's frozen RTL with the stepping B, log-write and C1 patches) with E's bench
patch (``eco/speed_e_bench.patch``), its netlist is synthesized at 6.6667 ns with clock gates on the registers'
existing load enables and their test enables on ``scan_en``, and it is a flow variant of its own
(``flow/speed_e``) in its own build folder. Steppings A, B, C and C1 and derivative D stay as released.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk_core`` has a period of 6.6667 ns in ``func``, with stepping A's uncertainty (220 ps setup, 50 ps hold),
5% derates and both corners. ``clk_fe`` stays at 31.25 ns, and both clocks shift at 40 ns. The constraints are
the same files as every level's, which read ``clk_core``'s period from ``TSR_CORE_PERIOD`` where a level sets
it, so E keeps every exception with its written reason: the reset inputs and the ``clk_fe`` to ``clk_core``
crossing are bounded by one ``clk_core`` period, now 6.6667 ns, and have no hold check. Neither lies inside one
clock.

The port budgets stay in nanoseconds, because the paths outside the block do not get shorter with the clock.
Counted from the registers' mean clock arrival, that leaves the block the time below.

.. list-table:: Port budgets of speed grade E
   :header-rows: 1

   * - Interface
     - Outside (ns)
     - Inside at 6.6667 ns (ns)
     - Inside at 7.2727 ns (ns)
   * - samples, ``clk_fe``
     - 14.0
     - 16.45
     - 16.45
   * - command input
     - 2.9
     - 3.55
     - 4.15
   * - record output
     - 3.3
     - 3.15
     - 3.75
   * - capture bus, either side
     - 3.6
     - 2.85
     - 3.45

The inside figures are the period less the outside budget and the setup uncertainty, 220 ps on ``clk_core``
and 800 ps on ``clk_fe``.

RTL
~~~

No RTL changes. Every loop stage keeps its cycle, so the cycle counts, the loop budget of The tracking loop and
the 22-cycle correction bound are stepping C1's, and the records' contents and order at the ports are stepping
C1's. The first placement's failing endpoints were grouped by unit (``make endpoints-e``). With ideal clocks,
before the tree gives the SRAMs their lead, the loop unit's worst was -0.104 ns, the correlators' -0.092 ns, the
template generator's -0.071 ns and the replay sequencer's -0.067 ns (run record r23). After the floorplan
changes below the loop unit reads +0.179 ns at placement, and only 22 endpoints are negative, all of them SRAM
read data that the tree's lead then closes. No path needed a restructured stage, so the model's added-latency
parameters stay at zero and E's cases are the model's at 150 MHz with stepping C1's latencies.

Verification at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the bench at the design description's first clock period, 6.6667 ns. The model takes the
``clk_core`` frequency as a parameter (137.5 MHz by default, which writes the released cases byte for byte), and
``model/gen_cases.py --core-mhz 150`` writes E's cases with the same case list into ``tests/cases_e``. Two
cases change their stimulus at 150 MHz, so that each keeps the coincidence it was written for: the back-pressure
run releases ``rec_tready`` for its last symbol one symbol earlier, and ``clamp_step`` applies its steps in the
order 1.5, 0.4, -1.8 and -1.2 samples, since at 150 MHz the read of antennas 1 and 2 comes ahead of the frame's
end. E's bench patch changes only the case folder and the symbol length, which becomes the ``clk_core`` cycles in
a 6 us symbol at the run's period, rounded: 825 at 7.2727 ns and 900 at 6.6667 ns. The throughput target is 768
samples per 900-cycle symbol. The locked testbench, the released cases and the bench patches of steppings B and
C1 are unchanged.

Floorplan
~~~~~~~~~

Speed grade E starts from stepping C's plan (stepping A's regions, fences, SRAM places and capture corridor)
and takes derivative D's spare groups, ECO clusters and tree hook. Three things differ, each from a trial at
global routing or sign-off (run record r23):

* The replay sequencer (``u_trk.u_seq``) is fenced in the west region, between the two ingress pairs. Left
  unfenced it settled at the mouth of the south ingress channel, where the writer's data enters that pair, and
  global routing overflowed there by 7,843 tracks. It addresses the read ports of all four ingress SRAMs.
* One more VDD strap on TopMetal1 stands centred 2.52 um inside each core edge, at x = 12.60 um and
  2,256.84 um, so that the cells at both ends of the rows sit between straps of both rails. Stepping A's pattern
  leaves its last VDD straps 38 um from the west edge and 44 um from the east edge. Centred 5 um inside, the west
  strap's via stacks took tracks from the capture corridor and one capture path detoured across the die.
* No scan chain ends on a spare flop, since a chain's last flop drives its ``scan_out`` pin and is then not free
  for a change. The stitch moves a spare flop off a chain's end; no chain of the earlier levels ended on one, and
  their layouts are unchanged.

Utilization is 52.57% on the routed layout (``make measure-e``, run record r27), within half a point of 53%, with nothing added
or cut to reach a size.

Clocks
~~~~~~

E has no arrival bound against stepping A, since the faster chip builds its own tree; the integration notes
give E's insertion delays at both corners. The ``clk_core`` SRAM clock pins lead the registers by 1.254 ns at
the slow corner at the least (``make clock-report-e``), above the 1.1 ns floor at which the frame buffer's DIN
hold keeps about 0.17 ns, and the enable paths into the SRAMs meet setup with that lead. The clock gates'
enables are timed at 150 MHz in sign-off's setup and hold.

Power
~~~~~

The goal is at most 66.5 mW on E's workload run at 150 MHz: stepping C's goal with its clock and sequential
groups scaled by 150 / 137.5 and its combinational and SRAM groups held, since the samples per second are the
same. E draws 63.15 mW on its workload run (sign-off, typical corner, run record r27), 3.35 mW under the goal,
against stepping C1's 59.33 mW at 137.5 MHz and the plan's estimate of about 62.7 mW before sizing.

Spare cells and grid
~~~~~~~~~~~~~~~~~~~~

E's spares are derivative D's kinds: general groups, each flop on an ungated ``clk_core`` leaf and in a chain,
and the ECO clusters ``eco_loop`` beside ``loop_corr`` and ``eco_record`` beside the record builder, 7.6 and
9.1 um from their anchors. They take 2.63% of the cell area, and no row point is more than 96.7 um from a free
group. The spare map of speed grade E (``doc/spare_map_e.rst``) is written from its final layout. The grid is
stepping A's with the two edge straps above, and the integration notes give E's share of the IR limit.

Verification
~~~~~~~~~~~~

Speed grade E is signed off at level ``tsr_e`` with the locked limits of ``signoff/tsr_e.limits.toml``: the
requirements' limits as level ``tsr`` states them with ``clk_core`` at 6.6667 ns in ``func``, the port budgets
in nanoseconds, stepping A's die area band and the power goal above. Sign-off's [frozen] table holds E's ports,
pins, pin order and outline to stepping A's final database. Equivalence proves E's final netlist against E's
sources with the clock gates read as enables. The project's checks are derivative D's in E's mode: the
floorplan check against stepping A's slot, the measurement, the clock report, scan shift through every chain,
the four-state reset check, the spare map and the hand-off views held to flat timing at 150 MHz.
