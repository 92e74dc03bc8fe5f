Lorandite-TSR interface
=======================

The block has four interfaces: the samples from the front end, the command stream from the MAC, the record
stream to the MAC, and the raw-capture bus that passes through to the DMA engine. Test ports serve scan.
Architecture and timing are in the Lorandite-TSR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - east
     - core clock, 137.5 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - east
     - core reset, active low
   * - ``clk_fe``
     - in
     - 1
     -
     - west
     - front-end clock, 32 MHz
   * - ``rst_fe_n``
     - in
     - 1
     - async
     - west
     - front-end reset, active low
   * - ``fe_data``
     - in
     - 128
     - ``clk_fe``
     - west
     - four lanes, lane ``a`` at bits ``[32a+31:32a]``
   * - ``fe_valid``
     - in
     - 1
     - ``clk_fe``
     - west
     - one sample of every antenna in this cycle
   * - ``cmd_tdata``
     - in
     - 32
     - ``clk_core``
     - east
     - command stream data
   * - ``cmd_tvalid``
     - in
     - 1
     - ``clk_core``
     - east
     -
   * - ``cmd_tlast``
     - in
     - 1
     - ``clk_core``
     - east
     - last beat of a packet
   * - ``cmd_tready``
     - out
     - 1
     - ``clk_core``
     - east
     - from a flop, low during reset
   * - ``rec_tdata``
     - out
     - 64
     - ``clk_core``
     - east
     - record stream data
   * - ``rec_tvalid``
     - out
     - 1
     - ``clk_core``
     - east
     - from a flop, low during reset
   * - ``rec_tlast``
     - out
     - 1
     - ``clk_core``
     - east
     - last beat of a packet
   * - ``rec_tready``
     - in
     - 1
     - ``clk_core``
     - east
     -
   * - ``cap_in``
     - in
     - 146
     - ``clk_core``
     - north
     - raw-capture bus from the front end
   * - ``cap_out``
     - out
     - 146
     - ``clk_core``
     - south
     - ``cap_in`` two ``clk_core`` cycles later
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - east
     - 1 during scan, resets then come straight from the pins
   * - ``scan_in``
     - in
     - 8
     -
     - east
     - chain inputs, chains 0 to 6 on ``clk_core``, 7 on ``clk_fe``
   * - ``scan_out``
     - out
     - 8
     -
     - east
     - chain outputs

All stream ports are registered at the east edge. ``cmd_tready``, ``rec_tvalid``, ``rec_tlast`` and
``rec_tdata`` come straight from flops.

Samples
-------

A lane holds ``{flags[3:0], gain[3:0], q[11:0], i[11:0]}`` with ``i`` at bits ``[11:0]``. ``i`` and ``q`` are
two's complement. The block stores ``gain`` and ``flags`` with the sample. It uses ``flags[0]`` (front-end
clipping) as an overload mark, which sets the saturation flag of the symbol in which the sample is correlated,
and ignores the other bits. The front end presents one sample of all four antennas in each ``clk_fe`` cycle with
``fe_valid`` high, at most one every cycle. Samples are dropped while ``rst_fe_n`` is low and in the first two
``clk_fe`` cycles after its release, while the writer's reset synchronizer releases. The sample presented in the
third cycle after the release is written with index 0.

Command packets
---------------

Every packet starts with a header beat. ``tlast`` must come exactly on the packet's last beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:24]``
     - code
   * - ``[23:16]``
     - length, the number of beats after the header
   * - ``[15:0]``
     - ignored

.. list-table:: Codes
   :header-rows: 1

   * - Code
     - Packet
     - Length
     - Effect
   * - 0x00
     - null
     - 0
     - none; the MAC sends one first after every core reset
   * - 0x01
     - configuration
     - 1 to 255
     - each beat writes one register: ``[31:24]`` address, ``[23:0]`` value
   * - 0x02
     - frame
     - 1
     - starts a frame: ``[7:0]`` sequence number, ``[15:8]`` ``NSYM`` (1 to 255), symbol numbers 0 to
       ``NSYM - 1`` to record, ``[19:16]`` antenna mask, other bits ignored
   * - 0x03
     - abort
     - 0
     - ends the running frame with its trailer

Rules:

* A packet takes effect when its ``tlast`` beat is accepted, with one exception. The register writes of a
  configuration packet take effect beat by beat, so the writes ahead of a malformed beat stay done. The
  malformed beat itself (an early ``tlast``, or the announced last beat without ``tlast``) writes nothing.
* A ``tlast`` earlier than the length says ends the packet, which is discarded. The next beat is a header.
* A beat at the announced end without ``tlast`` makes the slave discard beats up to and including the next
  ``tlast``. Unknown codes, a configuration packet of length 0, a frame packet with a length other than 1 or
  zero symbols, and null or abort packets with a length other than 0 are discarded in the same way. A
  discarded packet whose header carries ``tlast`` ends with the header.
* Every discarded packet adds one to the command drop count, which the next trailer reports and which then
  restarts from zero (saturating at 255). The count restarts when the trailer's first beat is written, so a
  drop in that cycle goes to the next trailer, and drops between frames wait for the next trailer. The discard
  after a core reset is not counted.
* After ``rst_core_n`` the slave discards beats up to and including the first ``tlast``. The MAC sends a null
  packet first after every core reset, so nothing of value is lost.
* ``cmd_tready`` is high in every cycle outside reset, so the slave takes a beat in every cycle. It rises with
  the third ``clk_core`` edge after ``rst_core_n`` is released, because the core's reset synchronizer releases
  on the second.
* A frame packet while a frame is running, or while the previous frame's trailer waits for queue space, is
  discarded and counted as a drop. An abort packet with no frame running has no effect. A frame packet while
  the front end is held in reset starts a frame that ends at once with cause 4.
* Register writes reach the configuration registers at once, but a frame uses the values that were written
  before its frame packet. The registers are copied into the frame's active set when the frame starts and that
  set is held until the frame's trailer, so a configuration packet sent during a frame changes only later
  frames.
* Writes to an address that is not in the register map are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``BOOT_CODE0``
     - ``[23:0]``
     - 0
     - phase codes of bootstrap taps 0 to 11, tap ``m`` at ``[2m+1:2m]``, tap 0 on the newest sample
   * - 0x01
     - ``BOOT_CODE1``
     - ``[13:0]``
     - 0
     - phase codes of taps 12 to 18; codes of taps beyond ``BOOT_TAPS`` are unused
   * - 0x02
     - ``BOOT_CTRL``
     - ``[8:0]`` ``BOOT_THRESH``, ``[10:9]`` ``BOOT_SUB``, ``[12:11]`` ``BOOT_ADV``
     - 0x1FF, 0, 0
     - peak threshold, subchirp that the template matches, start advance in samples
   * - 0x03
     - ``GAPS``
     - ``[7:0]`` ``G_SHORT``, ``[15:8]`` ``G_LONG``
     - 10, 70
     - symbol gaps in samples, ``G_SHORT`` not above ``G_LONG``, ``G_SHORT + G_LONG`` at least 10
   * - 0x04
     - ``LOOP``
     - ``[7:0]`` ``LOOP_GAIN``, ``[15:8]`` ``ACQ_TIMEOUT``
     - 64, 8
     - loop gain in 1/64, unsigned, acquisition time-out in symbols (0 means none)
   * - 0x08 to 0x0B
     - ``W0`` to ``W3``
     - ``[19:0]``
     - 0
     - start frequency of subchirp ``k``, signed, 2\ :sup:`-20` turn per sample
   * - 0x0C to 0x0F
     - ``MU0`` to ``MU3``
     - ``[15:0]``
     - 0
     - chirp rate of subchirp ``k``, signed, 2\ :sup:`-20` turn per sample squared
   * - 0x10 to 0x13
     - ``BIAS0`` to ``BIAS3``
     - ``[7:0]``
     - 0
     - carrier-offset bias gain of subchirp ``k``, signed, in 1/256

Records
-------

The record stream carries two kinds of packet, 64-bit beats, ``tlast`` on the last beat.

.. list-table:: Symbol record (three beats)
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[63:56]``
     - code 0x01
   * - 0
     - ``[55:48]``
     - frame sequence number
   * - 0
     - ``[47:40]``
     - symbol number
   * - 0
     - ``[39:36]``
     - presence mask, bit ``a`` for antenna ``a``
   * - 0
     - ``[35:32]``
     - saturation flags
   * - 0
     - ``[31:0]``
     - zero
   * - 1
     - ``[31:0]``, ``[63:32]``
     - entries of antennas 0 and 1
   * - 2
     - ``[31:0]``, ``[63:32]``
     - entries of antennas 2 and 3

An entry is ``{valid, sat, 2'b00, timestamp[27:0]}``, and zero for an absent antenna. The timestamp is the
sample index of the symbol's start (subchirp 0), with 10 fractional bits, modulo 2\ :sup:`18` samples.

.. list-table:: Frame trailer (two beats)
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[63:56]``
     - code 0x02
   * - 0
     - ``[55:48]``
     - frame sequence number
   * - 0
     - ``[47:40]``
     - symbol records written
   * - 0
     - ``[39:32]``
     - symbols dropped for lack of queue space (saturating)
   * - 0
     - ``[31:28]``
     - antennas that locked
   * - 0
     - ``[27:24]``
     - end cause: 0 complete, 1 acquisition time-out, 2 abort command, 3 overrun, 4 front-end reset
   * - 0
     - ``[23]``
     - stepping A: zero. Steppings B, C and C1: sticky saturation flag, set when any symbol taken since the
       previous trailer had a valid entry with its saturation bit set
   * - 0
     - ``[22:16]``
     - steppings A, B and C: zero. Stepping C1: clamp count, the corrections that the clamp limited while the
       frame ran (below)
   * - 0
     - ``[15:8]``
     - command drop count
   * - 0
     - ``[7:0]``
     - zero
   * - 1
     - ``[63:32]``
     - consumed samples, all antennas, from the first lock: every replay read, and the samples of every gap
       (``G_SHORT`` or ``G_LONG``) and forward step, so a sample that a backward step brings back counts twice
   * - 1
     - ``[31:0]``
     - tracked cycles: ``clk_core`` cycles from the first lock to the trailer

The throughput figure is ``round(consumed x 825 / tracked cycles)``. When the reader keeps up with four
antennas at 32 MS/s, the figure approaches 768 as a frame grows, and a 200-symbol frame with the gaps of
sequences I to IV gives 767 to 769. Tracked cycles count from the first lock, while the replay starts up to
``G_LONG`` samples after the lock decision (``BOOT_SUB`` 3) or up to ``G_LONG - G_SHORT`` samples before it
(``BOOT_SUB`` 0 to 2).

The clamp count of stepping C1 counts the subchirp corrections, over all four antennas, that the correction
clamp limited to a quarter sample.

* A correction counts in the cycle in which the loop applies it, when its value lies more than 256 either way
  (in 2\ :sup:`-10` sample). The loop applies at most one correction per cycle.
* Only corrections applied while the frame runs, from its frame packet to its end, count. A correction that
  leaves the loop's pipeline after the end, as after an abort, counts in no frame.
* The count is cleared when a frame starts and by ``rst_core_n``, and holds from the frame's end until the
  trailer is written. A frame that ends at once on a front-end reset reports 0.
* The count saturates at 127.

Ordering:

* Records leave in symbol order, each frame's trailer after its last symbol record.
* A symbol that no antenna logged is not written, and is not counted as written or dropped.
* When several end causes meet in one cycle, the trailer reports the highest of front-end reset (4), overrun
  (3), abort (2), time-out (1) and complete (0). A lock in the same cycle as the time-out wins, and the frame
  goes on. The time-out counts from the first cycle after the frame start in which the count is usable.
* Within a frame the trailer always finds room. Across frames under back-pressure the next trailer can wait
  for queue space, and its tracked cycles include the wait.
* A packet cut by ``rst_core_n`` is incomplete. The MAC discards a packet that is not followed by the rest of
  its beats, which it knows from the code.
* The trailer is always written, except when ``rst_core_n`` ends the frame.

Resets seen at the ports
------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Commands
     - Records
     - Samples
   * - ``rst_core_n`` low
     - ``cmd_tready`` low
     - ``rec_tvalid`` low, queue emptied
     - still written
   * - first cycle after ``rst_core_n``
     - ``cmd_tready`` low until the third edge, then beats are accepted and discarded up to the first ``tlast``
     - idle
     - still written
   * - ``rst_fe_n`` low
     - accepted
     - running frame ends with cause 4
     - dropped
   * - first cycle after ``rst_fe_n``
     - accepted
     - accepted
     - dropped in the first two cycles, then written from index 0
