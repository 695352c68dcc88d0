Cassiabark-STR interface
========================

This page gives what you see at the ports and in the registers of
``str_top``. The function behind them is in the specification.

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
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 120 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     - register clock, 60 MHz, divided from ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - south
     - register interface reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - passes the reset pins through the synchronizers
   * - ``scan_in``
     - in
     - 8
     - shift
     - south
     - scan chain inputs, chain 0 on ``axi_clk``
   * - ``scan_out``
     - out
     - 8
     - shift
     - south
     - scan chain outputs
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - west
     - input sample valid, at most one a cycle, no back-pressure
   * - ``smp_i``, ``smp_q``
     - in
     - 8 each
     - ``clk``
     - west
     - input sample, signed
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - east
     - output interpolant valid
   * - ``sym_strobe``
     - out
     - 1
     - ``clk``
     - east
     - 1 with an on-time interpolant
   * - ``sym_lock``
     - out
     - 1
     - ``clk``
     - east
     - timing lock
   * - ``sym_i``, ``sym_q``
     - out
     - 10 each
     - ``clk``
     - east
     - output interpolant, signed, two fraction bits
   * - ``s_axi_aw*``
     - in/out
     - ``awaddr`` 12, ``awvalid``, ``awready``
     - ``axi_clk``
     - south
     - write address
   * - ``s_axi_w*``
     - in/out
     - ``wdata`` 32, ``wstrb`` 4, ``wvalid``, ``wready``
     - ``axi_clk``
     - south
     - write data
   * - ``s_axi_b*``
     - in/out
     - ``bresp`` 2, ``bvalid``, ``bready``
     - ``axi_clk``
     - south
     - write response
   * - ``s_axi_ar*``
     - in/out
     - ``araddr`` 12, ``arvalid``, ``arready``
     - ``axi_clk``
     - south
     - read address
   * - ``s_axi_r*``
     - in/out
     - ``rdata`` 32, ``rresp`` 2, ``rvalid``, ``rready``
     - ``axi_clk``
     - south
     - read data
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - south
     - sweep done, a level registered on ``axi_clk``

AWPROT and ARPROT are not present. Outputs are driven from registers.

Samples and symbols
-------------------

A sample is taken in every ``clk`` cycle in which ``smp_valid`` is 1. The
block never stalls the input. ``sym_valid`` is 1 for one cycle with each
output interpolant, ``sym_strobe`` marks the on-time ones, and ``sym_i`` and
``sym_q`` hold their last value while ``sym_valid`` is 0. ``sym_lock`` is a
level. All ``sym_*`` outputs are 0 after a core reset.

The latency from the sample that completes a window to its interpolant is 7
cycles, or 8 cycles while the second interpolant of a window waits. See the
specification for the input rule that this needs.

AXI4-Lite slave
---------------

The slave serves one access at a time on the core side, and answers on the
write response and read data channels independently. A response that waits
for ``s_axi_bready`` or ``s_axi_rready`` holds up no access of the other
kind. Addresses are byte addresses whose two low bits are ignored. Write
strobes are honoured byte by byte. The slave accepts a write address and write
data in either order, or together.

An access is in progress from its last handshake until the ``axi_clk`` edge
after the one at which its response valid rises. A write whose one half was
accepted before a core reset is in progress only until its response valid
rises. ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low while an access is in progress,
while either domain is in reset, and while the core's reset notice is high.
``s_axi_awready`` and ``s_axi_wready`` are also low while a write response
waits, and ``s_axi_arready`` while read data waits. The slave never raises
``s_axi_arready`` in a cycle in which a write could complete (both write
channels, or the one that a half-received write still needs, ready), so a read
and the last handshake of a write never fall on one edge. While it waits, the
slave keeps the readies of one kind high, at first those of writes. A valid of
the other kind that is presented alone turns the readies over at the next
edge, and when both kinds are presented they take turns. A read is accepted
and answered while a write waits for its address or its data.

``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` are 0 while their valid is
low. All AXI outputs and ``irq`` change on rising ``axi_clk`` edges only,
except when ``axi_rst_n`` falls. The ready and valid outputs, the responses,
the read data and ``irq`` then clear at once, without waiting for an edge.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - read or write of a register below 0x800
     - OKAY
   * - read of an unused address below 0x800
     - OKAY, data 0
   * - write of an unused address or a read-only register
     - OKAY, no effect
   * - read of the score table (0x800 to 0xFFF)
     - OKAY, the entry's value
   * - write of the score table
     - SLVERR, no effect
   * - an access accepted while the core then enters reset, not yet answered
     - SLVERR
   * - a write whose address or data alone was accepted before a core reset
     - SLVERR at the first ``axi_clk`` edge after the other half is accepted

The response valid of a register access rises at the second ``axi_clk`` edge
after its last handshake, and that of a read of an idle score table at the
fourth. Two accesses are refused by the slave without reaching the core, and
their SLVERR response valid rises at the first ``axi_clk`` edge after their
last handshake: a write whose one half was accepted before a core reset, and
an access whose last handshake falls on the edge at which the readies fall for
the core's reset notice.

Registers
---------

All registers are on ``clk`` and take their reset values on a core reset.
A reset of ``axi_clk`` alone keeps them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53545201
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - ``LANES``
     - [7:0] ``LANES``
   * - 0x008
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``CAPTURE_EN``, [1] ``KEEP_BLOCK``, [2] ``PRESET_EN``,
       [3] ``TRACK_EN``, [4] ``IRQ_EN``
   * - 0x00C
     - ``COMMAND``
     - WO, reads 0
     -
     - [0] ``START``, [1] ``STOP``, [2] ``TRACK_LOAD``, [3] ``CLEAR_DROPPED``
   * - 0x010
     - ``STATUS``
     - RO and W1C
     - 0x00000000
     - see below
   * - 0x014
     - ``CAPTURE_LENGTH``
     - RW
     - 12
     - [3:0] block length in units of 1,024 samples, 1 to 12
   * - 0x018
     - ``REPLAY_LENGTH``
     - RW
     - 12
     - [3:0] replayed length in units of 1,024 samples, 1 to 12
   * - 0x01C
     - ``FIRST_STEP``
     - RW
     - 0x400000
     - [23:0] step of hypothesis 0, U1.23
   * - 0x020
     - ``STEP_INCREMENT``
     - RW
     - 0
     - [23:0] signed increment between hypotheses
   * - 0x024
     - ``COUNT``
     - RW
     - 1
     - [9:0] hypotheses of a sweep, 1 to 512
   * - 0x028
     - ``SCORE_SHIFT``
     - RW
     - 8
     - [3:0] rounding shift of the corrected sums
   * - 0x02C
     - ``DROPPED``
     - RO
     - 0
     - samples not captured, saturating
   * - 0x030
     - ``PASS_CYCLES``
     - RO
     - 0
     - [15:0] longest pass of the last sweep in ``clk`` cycles, saturating
   * - 0x034
     - ``BEST``
     - RO
     - 0
     - [31] valid, [8:0] index
   * - 0x038
     - ``BEST_SCORE``
     - RO
     - 0
     - best entry
   * - 0x03C
     - ``RUNNER_UP``
     - RO
     - 0
     - [31] valid, [8:0] index
   * - 0x040
     - ``RUNNER_UP_SCORE``
     - RO
     - 0
     - runner-up entry
   * - 0x044
     - ``BEST_STEP``
     - RO
     - 0
     - [23:0] step of the best hypothesis, U1.23
   * - 0x048
     - ``TRACK_STEP``
     - RW
     - 0x400000
     - [23:0] base tracking step s0, U2.22
   * - 0x04C
     - ``TRACK_NOW``
     - RO
     - 0x400000
     - [23:0] step of the loop now, U2.22
   * - 0x050
     - ``LOCK_THRESHOLD``
     - RW
     - 0x00C
     - [11:0] signed threshold of the lock metric
   * - 0x054
     - ``BLOCK_INFO``
     - RO
     - 0
     - [3:0] bank 0 captured length, [7:4] bank 1 captured length
   * - 0x060 to 0x06C
     - ``GAIN0`` to ``GAIN3``
     - RW
     - see below
     - [3:0] ``KP``, [8:4] ``KI``, [15:12] ``DWELL``
   * - 0x800 to 0xFFF
     - score table
     - RO
     -
     - entry n at 0x800 + 4n

Writes of ``CAPTURE_LENGTH`` and ``REPLAY_LENGTH`` outside 1 to 12 leave the
register unchanged. Only bits [3:0] are checked and stored. Bits outside the
fields read 0. ``TRACK_NOW`` reads ``TRACK_STEP`` while tracking is off.
``BLOCK_INFO`` keeps a bank's length until the bank next becomes ``FULL``. A
sample dropped in the cycle in which ``CLEAR_DROPPED`` acts is not counted.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``BUSY``
     - RO
     - a sweep runs
   * - 1
     - ``START_PENDING``
     - RO
     - a start waits for a full replay bank
   * - 2
     - ``DONE``
     - W1C
     - a sweep has ended
   * - 3
     - ``STOPPED``
     - W1C
     - the last sweep ended by ``STOP``
   * - 4
     - ``PARAM_ERROR``
     - W1C
     - a start was refused for its parameters
   * - 5
     - ``BUSY_ERROR``
     - W1C
     - a start was refused because a sweep ran or waited
   * - 6
     - none
     - RO
     - reads 0 (the tracking queue cannot overflow)
   * - 7
     - ``LOCK``
     - RO
     - the lock flag (``sym_lock``)
   * - 9:8
     - ``BANK0_STATE``
     - RO
     - 0 empty, 1 full, 2 in sweep
   * - 11:10
     - ``BANK1_STATE``
     - RO
     - as bank 0
   * - 12
     - ``CAPTURE_BANK``
     - RO
     - the bank that captures
   * - 14:13
     - ``GAIN_ENTRY``
     - RO
     - the gain entry in force

``irq`` is ``DONE`` and ``IRQ_EN``, registered once on ``clk`` and then once
on ``axi_clk``. It is 0 while the ``axi_clk`` domain is in reset.

Starting and ending a sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start that is taken clears ``DONE``, ``STOPPED``, ``BEST``,
``BEST_SCORE``, ``RUNNER_UP`` and ``RUNNER_UP_SCORE``. ``BEST`` and
``BEST_SCORE`` then follow the entries as they are written, ``RUNNER_UP`` and
``RUNNER_UP_SCORE`` are final once ``DONE`` is set, and ``BEST_STEP`` keeps
the last sweep's step until the sweep ends. When a start is taken, the bank
shows ``SWEEP`` one cycle before ``BUSY`` rises, and ``START_PENDING`` is
still set in that cycle. A start that is refused at the take (a replay length
above the bank's captured length) leaves the bank in ``SWEEP`` for one more
cycle, with neither ``START_PENDING`` nor ``PARAM_ERROR`` set in it.

A start while a sweep runs or waits sets ``BUSY_ERROR`` alone, whatever its
parameters. ``STOP`` during the last pass, up to the end of its unload, sets
``STOPPED``. ``STOP`` after that has no effect.

At the end of a sweep ``BUSY`` falls one cycle before ``DONE`` is set and the
replay bank returns to ``FULL``, so poll ``DONE`` rather than ``BUSY``.

The reset values of the gain table and the lock threshold lock the loop
within about 3,000 symbols at 2 and 4 samples a symbol for an input of about
28 LSB rms on each component (QPSK and 16APSK, 12 to 20 dB). The loop gain
scales with the square of the input level, so set the table for the level
that the channel filter delivers.

.. list-table:: Gain table reset values
   :header-rows: 1

   * - Entry
     - ``KP``
     - ``KI``
     - ``DWELL``
   * - 0
     - 0
     - 8
     - 8
   * - 1
     - 0
     - 9
     - 7
   * - 2
     - 1
     - 10
     - 8
   * - 3
     - 1
     - 11
     - 8

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read of the score table during a score unload
     - the read waits until the unload ends, at most ``LANES + 8`` core cycles
       longer than on an idle table, and returns the entry as written
   * - AXI read of the score table during the runner-up scan
     - the read is served first and the scan pauses
   * - start command in the cycle of a bank swap
     - the start takes the bank that has just become full
   * - start command before any block is full
     - the start waits with ``START_PENDING`` until a block is full
   * - start command while a sweep runs or waits
     - refused, ``BUSY_ERROR`` set, the running sweep is unchanged
   * - parameter write (``COUNT``, ``FIRST_STEP``, ``STEP_INCREMENT``,
       ``REPLAY_LENGTH``, ``SCORE_SHIFT``) during a sweep or a pending start
     - the register changes and the sweep keeps the values latched at its
       start
   * - ``CAPTURE_LENGTH`` write during a block
     - takes effect from the next block
   * - ``TRACK_STEP`` write while tracking runs
     - takes effect at the next restart
   * - ``GAIN0`` to ``GAIN3`` or ``LOCK_THRESHOLD`` written while tracking
       runs
     - takes effect at once, also for the dwell under way. A dwell that has
       already counted 2^``DWELL`` errors ends with the next one
   * - ``STOP`` during a sweep
     - the sweep ends after the running pass, with ``DONE`` and ``STOPPED``
   * - write and read of one register presented together
     - the slave takes one of them first (the one whose turn it is) and the
       other after the first one's response valid rises; each is answered at
       the second edge after its own last handshake, whatever the master does
       with ``s_axi_bready`` and ``s_axi_rready``
   * - ``COMMAND`` with several bits set
     - ``CLEAR_DROPPED``, ``STOP``, ``START`` and ``TRACK_LOAD`` act in that
       order in one cycle, so ``STOP`` with ``START`` stops nothing that the
       same write starts
   * - transfer in flight at ``rst_n``
     - answered with SLVERR unless the core answered before its reset
   * - transfer in flight at ``axi_rst_n``
     - dropped without a response; a write that had reached the core takes
       effect. The ready and valid outputs fall as soon as ``axi_rst_n``
       falls, so no handshake completes at any edge while the slave is in
       reset
   * - access in the first cycle after a reset ends
     - accepted once the ready outputs rise, and served normally
