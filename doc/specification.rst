Cassiabark-STR specification
============================

Cassiabark-STR finds and follows the symbol timing of one channel of a
DVB-S2/DVB-C demodulator. It captures a block of 8-bit complex samples,
searches the block for the symbol rate with parallel search lanes, presets a
tracking loop from the best rate and delivers 10-bit complex samples at two
samples per symbol to the equalizer. The chip carries two instances, one for
each channel.

The block is built flat in IHP SG13G2. The core clock ``clk`` runs at
120 MHz (8.333 ns), and the register interface runs on ``axi_clk`` at 60 MHz,
which the chip divides from ``clk``. Thirteen SRAM macros and about 59,000
logic cells (at ``LANES`` = 6, from trial synthesis) are placed in one level,
``str``, whose top module is ``str_top``.

The ports and registers are given in the interface description. This page
gives the function, the arithmetic, the clocking and the floorplan. Every
number that the testbench and the reference model need is stated here once.

Data flow
---------

Every valid input sample goes both to the tracking path and to the capture
packer. The capture packer writes blocks of samples into one of two banks of
SRAM. A sweep replays a full bank to the search lanes, one pass for each group
of ``LANES`` hypotheses, and the score unit writes the line magnitude of each
hypothesis into the score table. At the end of a sweep the best hypothesis can
preset the tracking loop, which then runs on the live stream.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - capture and banks
     - ``str_capture``, ``str_bank`` (2), ``str_sram_512x64`` (12)
     - ``clk``
     - packs samples, writes a block, keeps the bank states
   * - replay
     - ``str_replay``
     - ``clk``
     - reads the replay bank and feeds every active lane
   * - search lane
     - ``str_lane`` (``LANES``)
     - ``clk``, gated
     - resamples, squares and correlates one hypothesis
   * - score unit
     - ``str_score``, ``str_sram_512x32``
     - ``clk``, gated
     - corrects and rounds the sums, writes the table, ranks
   * - sweep sequencer
     - ``str_sweep``
     - ``clk``
     - checks and latches the parameters, runs the passes
   * - tracking path
     - ``str_track`` with ``str_farrow``, ``str_nco``, ``str_gardner``,
       ``str_loop``, ``str_lock_detect``
     - ``clk``, gated
     - interpolates the live stream and tracks the symbol timing
   * - register file
     - ``str_regs``
     - ``clk``
     - configuration and status
   * - AXI4-Lite slave
     - ``str_axi``
     - ``axi_clk``
     - handshakes of the register interface
   * - resets
     - ``str_reset_sync`` (2), ``str_core_reset``
     - both
     - synchronizers and the core reset sequence
   * - clock gates
     - ``str_clock_gate``
     - ``clk``
     - one for each lane, each bank, the score unit and the tracking path

Parameter ``LANES`` sets the number of search lanes. It is 6 in this release
(see Size). The number of passes of a sweep is ``ceil(COUNT / LANES)``.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - input sample ``smp_i``, ``smp_q``
     - signed 8-bit two's complement
   * - output sample ``sym_i``, ``sym_q``
     - signed 10-bit, two fraction bits (4 LSB of output = 1 LSB of input)
   * - search step (input samples for each interpolant at 4 interpolants a
       trial symbol)
     - unsigned, 24 bits, 23 fraction bits (U1.23)
   * - step increment
     - signed 24-bit two's complement, 23 fraction bits
   * - tracking step (input samples for each output interpolant at 2 output
       samples a symbol)
     - unsigned, 24 bits, 22 fraction bits (U2.22)
   * - score table entry
     - unsigned 32-bit line magnitude

A search step of s corresponds to 4s input samples a symbol, and a tracking
step of the same bits corresponds to 2 times that value in samples per
interpolant. So the tracking preset copies the 24 bits of the best search
step unchanged.

The legal search steps are ``STEP_MIN`` = 0x39999A (0.4500001) to
``STEP_MAX`` = 0x900000 (1.125). These cover inputs of 2 to 4 samples a
symbol with a search of 10% on either side.

Capture
-------

Word format
~~~~~~~~~~~

The packer builds 64-bit words of four samples, oldest in the low bits.
Sample j of a word (j = 0 to 3) occupies bits ``16j+15`` to ``16j``, with the
I part in the upper byte and the Q part in the lower byte. Word w of a bank
(w = 0 to 3,071) is row ``w mod 512`` of macro ``w / 512`` of that bank, so a
bank holds 12,288 samples.

Block length
~~~~~~~~~~~~

``CAPTURE_LENGTH`` sets the captured block length in units of 1,024 samples
(1 to 12). It is sampled when a block starts and is stored with the bank as
the bank's captured length. ``REPLAY_LENGTH`` sets the number of samples that a
sweep replays, in the same units, and is latched at the start command. A
coarse sweep shortens only the replay length, so the fine sweep can replay the
whole captured block.

Bank states and swap
~~~~~~~~~~~~~~~~~~~~

Each bank is in one of three states: ``EMPTY`` (0), ``FULL`` (1) or
``SWEEP`` (2). The states of both banks and the selection of the capture bank
are held in one register of ``str_capture``. After a core reset both banks are
``EMPTY`` and bank 0 is the capture bank.

The register is updated once a cycle in this order:

1. The capture bank becomes ``FULL`` two cycles after its block's last sample
   reaches the packer.
2. A swap takes place when the capture bank is ``FULL``, the replay bank is
   not in ``SWEEP``, and ``KEEP_BLOCK`` does not hold the replay bank
   (``KEEP_BLOCK`` = 1 and the replay bank is ``FULL``). The two banks change
   roles, and the new capture bank becomes ``EMPTY``.
3. A start that is pending is taken when the replay bank, after any swap of
   the same cycle, is ``FULL``. The replay bank becomes ``SWEEP``.
4. At the end of a sweep the replay bank returns to ``FULL``.

So a start in the cycle of a swap is given the bank that has just become full,
and a start that arrives before any block is complete waits with
``START_PENDING`` set until the first block is. A sweep therefore never reads
a bank that was not written.

Every write carries its bank number and word address down the write pipeline,
so a swap never redirects a write that is in flight.

Capture timing
~~~~~~~~~~~~~~

A sample that is valid at the pins in cycle n reaches the packer in cycle
n + 1. It is written to position ``p`` of the capture bank if the capture bank
is ``EMPTY`` and ``CAPTURE_EN`` is 1 in that cycle, where ``p`` counts the
samples of the block from 0. The first sample of a block sets ``p`` = 0 and
samples the capture length. After position ``CAPTURE_LENGTH * 1024 - 1`` no
further sample is written to that bank, and a sample that arrives before the
bank has become ``FULL`` is counted as dropped. The capture bank becomes
``FULL`` two cycles after its block's last sample reaches the packer, so at one
sample a cycle the next sample is dropped and the one after it starts the next
block. ``BLOCK_INFO`` shows a bank's captured length from the cycle in which
the bank becomes ``FULL``.

A valid sample that finds no ``EMPTY`` capture bank is not captured and
increments ``DROPPED`` (saturating at 2^32 - 1). Samples that arrive while
``CAPTURE_EN`` is 0 are not counted. Clearing ``CAPTURE_EN`` during a block
discards the partial block (the bank stays ``EMPTY`` and the next block starts
at position 0). Clearing ``CAPTURE_EN`` after a block's last sample keeps the
block.

To know exactly which samples form a block, the testbench leaves at least 16
idle cycles between blocks.

Difference power
~~~~~~~~~~~~~~~~

While a block is captured, the packer sums the power of the first differences
of its first 1,024 samples:

.. math::

   S = \sum_{j=1}^{1023} (i_j - i_{j-1})^2 + (q_j - q_{j-1})^2

S is at most 27 bits. It is stored with the bank, and ``D = S >> 10`` (17
bits) is used by the score unit to remove the bias of linear interpolation
(see Score unit).

Replay and lane feed
--------------------

A pass reads samples 0 to ``L - 1`` of the replay bank in order, where
``L = REPLAY_LENGTH * 1024`` as latched at the start command, and issues each
sample to every active lane. The replay holds one credit counter for each lane,
initialized to the lane's input buffer depth (8). A sample is issued only when
every active lane has a credit, and issue decrements every active lane's
credit. A lane returns one credit for each sample that it consumes.

Issue and credit return each cross the corridor through two register stages,
so the replay's issue decision depends only on its own registers. The credits
of inactive lanes are ignored. This replaces a one-cycle ready loop across
the block, which could not be timed at 120 MHz, and lets each lane run at its
own rate instead of the slowest lane's.

The replay reads one SRAM word for every four samples. The read data passes
from the macro into a register at its pins, then through the bank's read merge
register, so a read takes four cycles from address to the replay's word buffer.

Search lane
-----------

A lane resamples the block at a trial step ``s`` (its hypothesis) with four
interpolants a trial symbol, squares each interpolant and correlates the power
against a line at a quarter of the interpolant rate.

Interpolants
~~~~~~~~~~~~

Interpolant k (k = 0, 1, ...) lies at position ``t = k * s`` in units of
2^-23 samples, computed exactly. With ``n = t >> 23``, ``f = t mod 2^23`` and
the 8-bit fraction ``m = f >> 15``, and for each of I and Q separately:

.. math::

   d = x_{n+1} - x_n, \qquad y = x_n + ((m \cdot d + 128) \gg 8)

where ``>>`` is an arithmetic shift (floor). d is 9 bits signed, and y lies
between x_n and x_(n+1). Interpolants are produced for every k with
``n <= L - 2``, so a pass at a step of 0.45 on a full block gives 27,305
interpolants.

Power and correlation
~~~~~~~~~~~~~~~~~~~~~

The power of an interpolant is ``p = yi^2 + yq^2`` (16 bits unsigned), and the
interpolation weight is ``b = m * (256 - m)`` (at most 16,384). The four signed
32-bit sums of a lane start at 0 and take each interpolant by ``k mod 4``:

.. list-table::
   :header-rows: 1

   * - k mod 4
     - RE
     - IM
     - BRE
     - BIM
   * - 0
     - + p
     -
     - + b
     -
   * - 1
     -
     - - p
     -
     - - b
   * - 2
     - - p
     -
     - - b
     -
   * - 3
     -
     - + p
     -
     - + b

No multiplier is needed for the correlation.

Linear interpolation lowers the mean power of an interpolant by about
``b / 65536 * E|x_(n+1) - x_n|^2``. At steps where the fraction ``m`` repeats
every four interpolants (0.75, and more weakly 0.625, 0.875 and 1.125), this
loss forms a line at the correlator's frequency whatever the symbol rate, and
it can exceed the true line. The sums BRE and BIM let the score unit add the
loss back.

Throughput
~~~~~~~~~~

A lane produces one interpolant a cycle and consumes at most one sample a
cycle, so a pass at step s takes about ``max(L / s, L)`` cycles plus fill and
unload. At the slowest step (0.45) on a full block a pass must end within
28,000 cycles (figure ``pass_cycles``).

Score unit
----------

At the end of a pass the score unit unloads the sums of each active lane in
lane order, one lane a cycle, and writes the magnitude of hypothesis
``h = pass * LANES + lane`` into entry h of the score table. For a lane with
sums RE, IM, BRE and BIM, and the replay bank's D:

.. math::

   B_r = (BRE + 2^{12}) \gg 13, \qquad RE' = RE + ((B_r \cdot D) \gg 3)

and IM' likewise from BIM. With ``SH = SCORE_SHIFT``, each corrected sum is
rounded to 16 bits with saturation:

.. math::

   r = \mathrm{sat}_{16}((RE' + 2^{SH-1}) \gg SH) \quad (SH \ge 1), \qquad
   r = \mathrm{sat}_{16}(RE') \quad (SH = 0)

where ``sat16`` limits to -32,768 to 32,767. The entry is
``rRE^2 + rIM^2`` (32 bits unsigned). All shifts are arithmetic.

Best and runner-up
~~~~~~~~~~~~~~~~~~

The best entry is the largest written in the sweep, the lowest index winning a
tie. It is updated as entries are written. After the last pass the score unit
reads entries 0 to H - 1 of the table, where H is the number of hypotheses
scored, and sets the runner-up to the largest entry whose index differs from
the best by more than two, again the lowest index winning a tie. The
runner-up is valid only if such an entry exists (so never for H of 3 or less),
and otherwise ``RUNNER_UP`` and ``RUNNER_UP_SCORE`` read 0.
A running update alone would lose entries on the rising slope of a peak.

Entries at and above H keep the values of an earlier sweep.

Table access
~~~~~~~~~~~~

The AXI slave reads the table at 0x800 to 0xFFF. Writes of the unload have
priority over reads, reads have priority over the runner-up scan, and the
scan pauses for a read. A read that meets an unload waits until the unload
ends, at most ``LANES + 8`` core cycles.

Sweep sequencer
---------------

A sweep covers ``COUNT`` hypotheses, hypothesis n having the step
``FIRST_STEP + n * STEP_INCREMENT`` (n = 0 to COUNT - 1), in
``ceil(COUNT / LANES)`` passes over the replay bank. Lane l of pass p carries
hypothesis ``p * LANES + l`` and is active when that number is below
``COUNT``. The replay ignores inactive lanes, their clock gates stay off, and
the score unit neither writes nor ranks them.

Start checks
~~~~~~~~~~~~

A start while a sweep runs or waits is refused with ``BUSY_ERROR`` alone
set, whatever its parameters, and changes nothing. Otherwise a start command
is refused, with ``PARAM_ERROR`` set, when ``COUNT`` is 0 or above 512, or
``FIRST_STEP`` or the last step ``FIRST_STEP + (COUNT - 1) * STEP_INCREMENT``
(computed exactly) lies outside ``STEP_MIN`` to ``STEP_MAX``. A start that
passes these checks latches its parameters at the command, so later writes do
not touch this sweep, and waits for a full replay bank (``START_PENDING``). When it is taken, a
replay length above the bank's captured length refuses it with
``PARAM_ERROR``.

Passes and end of sweep
~~~~~~~~~~~~~~~~~~~~~~~

Each pass loads the steps of its active lanes, replays the bank, waits until
every active lane has taken its last interpolant, and unloads the scores. The
number of core cycles from the start of the pass's set-up to the end of its
unload is measured, and the longest of the sweep is given in ``PASS_CYCLES``.

After the last pass the runner-up scan runs, then ``DONE`` is set, which
raises ``irq`` when ``IRQ_EN`` is 1. If ``PRESET_EN`` is 1, ``TRACK_STEP``
then takes the best step (``BEST_STEP``) and the tracking path restarts as on
``TRACK_LOAD``.

``STOP`` ends a sweep after the pass that is running, with the scan, ``DONE``
and ``STOPPED`` as above, so at least one pass is always scored. ``STOP``
cancels a pending start without setting ``DONE``. A core reset aborts a
sweep.

Coarse and fine search
~~~~~~~~~~~~~~~~~~~~~~

With a full block at 2 samples a symbol, the correlation peak falls to half
its power about 7.2e-5 of the step from its centre, so 512 hypotheses cannot cover the search range at
full resolution. You search in two stages over one captured block:

1. Set ``KEEP_BLOCK`` so that the replay bank is not swapped out.
2. Run coarse sweeps at a short ``REPLAY_LENGTH``, on which the peak is wide,
   over the whole range. The largest increment grows with the square of the
   step, so the range takes several sweeps, each at the increment of its
   slow end (table below) and starting where the last one ended. At 1,024
   samples two sweeps cover 0.45 to 1.125 (512 hypotheses at 5,872 from 0.45,
   then 141 at the increment of 0.808), at 4,096 four, and at 8,192 seven.
   Use at least the replay length that the table of coarse results below
   gives for the roll-off of the signal.
3. Run a fine sweep at the full ``REPLAY_LENGTH`` around the coarse best, one
   coarse increment on either side.

The line of a block of L samples at step s falls to half its power at a
relative step error of ``0.443 * 4s / L``. For at most 3 dB of straddle loss
the increment must not exceed ``3.54 * s^2 / L``. The table gives that
largest increment in units of 2^-23 at the slow end of each search. At
exactly 2 or 4 samples a symbol the hypothesis on the rate needs no
interpolation while its neighbours do, which costs them about 1 dB more, so
the loss there can reach 4 dB.

.. list-table:: Largest step increment for 3 dB straddle loss (units of 2^-23)
   :header-rows: 1

   * - Replay length
     - s = 0.45
     - s = 0.5
     - s = 0.75
     - s = 1.0
   * - 1,024
     - 5,872
     - 7,250
     - 16,312
     - 29,000
   * - 2,048
     - 2,936
     - 3,625
     - 8,156
     - 14,500
   * - 4,096
     - 1,468
     - 1,812
     - 4,078
     - 7,250
   * - 12,288
     - 489
     - 604
     - 1,359
     - 2,417

The shorter the replay, the more often a coarse sweep misses the rate at
small roll-offs, because the line of the symbol rate then carries little
power against the noise of the scores. The table counts the signals of the
reference model's coarse search study whose best coarse hypothesis lay more
than one increment from the rate, so that the fine sweep could not find it.
Each roll-off had 48 signals with raised-cosine pulses (as after the matched
filter), QPSK and 16APSK alternately, 2.0 to 3.0 samples a symbol, 12 to
20 dB and 28 LSB rms, with the specified arithmetic and no saturation of the
scores. The figures come from the study's run on commit b42c8ac (report in
``runs/reports/coarse_search.txt``).

.. list-table:: Signals of 48 whose rate a coarse search missed
   :header-rows: 1

   * - Roll-off
     - 1,024
     - 2,048
     - 4,096
     - 8,192
     - 12,288
     - Shortest replay length
   * - 0.35
     - 7
     - 0
     - 0
     - 0
     - 0
     - 2 (2,048 samples)
   * - 0.25
     - 39
     - 21
     - 0
     - 0
     - 0
     - 4 (4,096 samples)
   * - 0.20
     - 48
     - 43
     - 15
     - 0
     - 0
     - 8 (8,192 samples)
   * - 0.15
     - 48
     - 48
     - 41
     - 18
     - 4
     - none

Use at least the shortest replay length of the table for the signal's
roll-off. None of 48 signals bounds the miss rate only to about 6% (at 95%
confidence), so one length more leaves margin where time allows. At roll-off
0.15 (DVB-C) and 2 to 3 samples a symbol the specified scores miss the rate
in 4 of 48 signals even on a full block, so the search cannot be relied on
there. The study did not cover inputs above 3 samples a symbol.

Tracking path
-------------

The tracking path runs on the live stream whenever ``TRACK_EN`` is 1. A cubic
Farrow interpolator produces two interpolants a symbol under an
interpolation-control NCO. The interpolants alternate between on-time
(``sym_strobe`` = 1) and mid-symbol, starting with an on-time one after each
restart. A Gardner detector forms one error for each on-time interpolant, a
proportional-integral loop updates the NCO step, and a lock detector steps the
loop through a table of four gain entries and drives ``sym_lock``.

Pipeline
~~~~~~~~

Cycle numbers in this section give the cycle in which a register holds a
value, so a register loaded from a value held in cycle c holds its result in
cycle c + 1. A sample valid at the pins in cycle n passes these registers:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Place
   * - n + 1
     - input register
     - west column
   * - n + 2
     - corridor register
     - east column
   * - n + 3
     - coefficient sums and the NCO's fraction for the window that this sample
       completes
     - east column
   * - n + 4
     - first Horner stage
     - east column
   * - n + 5
     - second Horner stage
     - east column
   * - n + 6
     - third Horner stage
     - east column
   * - n + 7
     - output register, ``sym_*`` valid
     - east edge

The latency from a sample that completes a window to its interpolant at the
east pins is therefore 7 cycles. The limit is 8.

Interpolation
~~~~~~~~~~~~~

The window of a sample x3 holds the four newest samples x0, x1, x2, x3 (x3
newest), and its interpolants lie between x1 and x2 at the NCO's fraction mu
(10 bits). The interpolator is cubic convolution (Keys, a = -1/2) in Farrow
form, computed for I and Q alike:

.. math::

   a_3 &= -x_0 + 3x_1 - 3x_2 + x_3 \\
   a_2 &= 2x_0 - 5x_1 + 4x_2 - x_3 \\
   a_1 &= x_2 - x_0 \\
   a_0 &= 2x_1

.. math::

   h_2 &= ((a_3 \cdot mu + 2^7) \gg 8) + 4a_2 \\
   h_1 &= ((h_2 \cdot mu + 2^9) \gg 10) + 4a_1 \\
   h_0 &= ((h_1 \cdot mu + 2^9) \gg 10) + 4a_0 \\
   y   &= \mathrm{sat}_{10}((h_0 + 1) \gg 1)

h2, h1 and h0 carry 2y in units of a quarter, and y carries the interpolant
in units of a quarter of an input LSB (about 4 times the input). ``sat10``
limits to -512 to 511, which a full-scale input can reach.

NCO
~~~

The NCO holds a position ``phi`` (U2.22) and uses the step ``s`` of the loop.
It acts once for each window, in the cycle in which the corridor register
holds the window's newest sample (n + 2), and only once the window holds four
samples taken since the last restart. Its fractions are held with the
coefficient sums in cycle n + 3.

1. If ``phi < 1``, the window yields an interpolant at ``mu = phi >> 12``
   (the top 10 fraction bits), and ``phi = phi + s``.
2. If an interpolant was yielded and still ``phi < 1``, the window yields a
   second interpolant at ``mu = phi >> 12``, and ``phi = phi + s``.
3. ``phi = phi - 1``.

The step is limited to 0.75 to 2.5 (0x300000 to 0xA00000), so a window yields
0, 1 or 2 interpolants. A restart sets ``phi`` to 0.

Second interpolant
~~~~~~~~~~~~~~~~~~

A window yields two interpolants when the step is below 1, as in pull-in from
a preset below 2 samples a symbol, or when the loop takes the step below 1
with input at exactly 2 samples a symbol. The pipeline takes one interpolant a
cycle, so the second waits in a one-entry queue ahead of the first Horner
stage and leaves one cycle after the first, at 8 cycles of latency. While the
queue is occupied every later interpolant also leaves at 8 cycles. The queue
empties in the first cycle that brings no interpolant (an idle input cycle or
a window that yields none), and the latency returns to 7.

In terms of jobs, each cycle adds the interpolants of its window to the queue
in order, and the oldest interpolant waiting enters the first Horner stage.
Each interpolant's latency is 7 cycles plus the cycles it waited.

A window places its second interpolant only if no interpolant will wait in the
queue at the end of its cycle. Otherwise the NCO places the first one alone
and starts the next window at fraction 0, so the second interpolant moves to
the first sample of the next window. It then comes later by one sample less
its fraction, which is at most 1 minus the step. The queue therefore never
holds two interpolants, no interpolant is dropped and the latency never
exceeds 8 cycles, whatever the input. This matters with a sample in every
cycle at 2 samples a symbol: while the loop pulls in with the step below 1,
double windows can follow each other with no empty window between them, and
in lock the timing point can lie on the window edge. Input below 2 samples a
symbol needs idle cycles, because the output can carry at most one
interpolant a cycle. Without them the NCO keeps moving second interpolants
and the loop cannot follow the symbol rate.

Gardner detector and loop
~~~~~~~~~~~~~~~~~~~~~~~~~

For each on-time interpolant k after the first since a restart, with the
previous on-time interpolant and the mid-symbol interpolant between them:

.. math::

   e_k = (I_{k-1} - I_k) I_{mid} + (Q_{k-1} - Q_k) Q_{mid}

(22 bits signed), taken from the 10-bit interpolants as they appear at the
pins. With the shifts ``KP`` and ``KI`` of the gain entry in force, the loop
computes

.. math::

   v = \mathrm{rs}(e_k, KP), \qquad A' = \mathrm{sat}_{24}(A + \mathrm{rs}(e_k, KI)),
   \qquad s = \mathrm{clamp}(s_0 + A' + v, \; 0\mathrm{x}300000, \; 0\mathrm{x}A00000)

where A is the 24-bit signed integrator and A' its new value, s0 is the
``TRACK_STEP`` sampled at the last restart, and ``rs(e, n)`` is the rounding
shift ``(e + 2^(n-1)) >> n`` for n of 1 or more and e itself for n = 0. The
shifts round because a plain arithmetic shift adds half an LSB of bias to
every error, which the integrator turns into a timing offset. A late strobe
gives a negative error and a smaller step.

An on-time interpolant at the east pins in cycle t gives its products in
cycle t + 1, the error in t + 2, the shifted terms in t + 3, and the new
integrator and step in t + 4. The NCO uses the new step for the windows that
it handles from cycle t + 4. The latency from a Gardner error's last
interpolant to the NCO update is therefore 4 cycles. The limit is 7.

Lock detector
~~~~~~~~~~~~~

For each on-time interpolant with a Gardner error, the lock metric is

.. math::

   m_k = (|I_k| + |Q_k|) - (|I_{mid}| + |Q_{mid}|)

The detector sums m in a 27-bit signed register over a dwell of ``2^DWELL``
errors of the entry in force. At the end of a dwell, with the arithmetic shift
``avg = sum >> DWELL``:

- if ``avg >= LOCK_THRESHOLD``, the entry steps to the next one, or, at entry
  3, stays and sets the lock flag;
- otherwise the entry returns to 0 and the lock flag clears.

The sum and the count then restart. An on-time interpolant at the pins in
cycle t gives its metric in cycle t + 1, and the new entry and lock flag are
held in cycle t + 2. The shifted terms of that interpolant's error are formed
from the entry held in cycle t + 2, so they use the entry after that
interpolant was counted.
``sym_lock`` shows the lock flag.

Restart
~~~~~~~

``TRACK_LOAD``, the preset, and ``TRACK_EN`` going to 1 restart the tracking
path. When ``TRACK_EN`` is cleared, the path takes no further samples, the
interpolants of samples already taken still leave within 15 cycles, and the
path then stops with its state held. A restart clears ``phi``, the integrator, the window, the queue, the
detector's history, the lock detector (entry 0, lock flag clear) and the
interpolants in flight, and sets the loop step to ``TRACK_STEP`` (limited as
above). For the outputs to follow from the port, keep ``smp_valid`` low from
before the register write until 8 cycles after its response.

Outputs
~~~~~~~

``sym_valid`` is high for one cycle with each interpolant. ``sym_strobe`` is 1
with on-time interpolants and 0 otherwise. ``sym_i`` and ``sym_q`` hold their
last value while ``sym_valid`` is low. All ``sym_*`` outputs are 0 after a core
reset.

Register interface and resets
-----------------------------

``str_axi`` runs the AXI4-Lite handshakes on ``axi_clk``. ``str_regs`` holds
the configuration and status on ``clk``. The two pass one access at a time by
a four-phase request and acknowledge, timed as synchronous paths between the
related clocks. There is no synchronizer between them, because ``axi_clk`` is
divided from ``clk`` and its rising edges are aligned with every other
``clk`` edge.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronized to ``clk`` by two flip-flops with an asynchronous
clear, so a pulse of any width is seen. ``str_core_reset`` then drives two
registered signals, the reset notice that ``str_axi`` samples and the core
reset that clears the ``clk`` domain:

- the notice rises in the first ``clk`` edge that sees the synchronized
  request, and the core reset follows two cycles later;
- the core reset lasts at least two cycles, and longer while the request is
  held;
- the core leaves reset three cycles after the request ends, and the notice
  falls one cycle after that.

So ``str_axi`` always sees the notice at an ``axi_clk`` edge before the core
enters reset, and sees it fall only once the core runs again.

If ``rst_n`` rises in ``clk`` cycle c, the core reset is released in cycle
c + 6, and the first sample that the core can take is the one at the pins in
cycle c + 6. This holds wherever in the cycle ``rst_n`` rises and however
long it was low. A synchronizer that resolves late, when ``rst_n`` rises
close to a ``clk`` edge, delays both by one cycle.

AXI reset
~~~~~~~~~

``axi_rst_n`` is synchronized to ``axi_clk`` by two flip-flops with an
asynchronous clear and one more register, whose output resets the
``axi_clk`` domain synchronously. The registers that the core samples
(request, address and write data) therefore change only at ``axi_clk``
edges, and the core never sees a partly cleared request. The slave's ready,
valid and response outputs and ``irq`` are also cleared asynchronously by the
second flip-flop's output, so they fall as soon as ``axi_rst_n`` falls and no
handshake completes while the slave is in reset. They stay low until the
synchronous reset has ended, and the ready outputs rise at the second
``axi_clk`` edge after the synchronizer's release.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core returns to its defaults: configuration, bank states, scores,
       sweep, tracking path and outputs. Samples are dropped while it lasts.
       While the notice is high, ``str_axi`` accepts no address or data. An
       access already accepted that the core has not answered is answered with
       SLVERR.
   * - ``axi_rst_n`` alone
     - The AXI slave drops any open transaction without a response and holds
       its ready outputs low. The configuration is kept. A write whose request
       had reached the core before the reset takes effect.

In ``test_mode`` both synchronizers and the core reset sequence pass the reset
pins through, so scan controls every register.

Power-up
~~~~~~~~

Both resets must be asserted at power-up for at least 8 cycles of their
clocks, with both clocks running.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (``func``)
     - Period (``shift``)
     - Source
   * - ``clk``
     - 8.333 ns
     - 40 ns
     - chip clock, south edge
   * - ``axi_clk``
     - 16.666 ns
     - 40 ns
     - the chip's divide-by-two of ``clk``, south edge

The modes are ``func`` and ``shift`` (``scan_en`` = 1). The chip delivers
``axi_clk`` with its rising edges aligned with every other ``clk`` edge at the
block's pins within 0.10 ns, which the constraints add as inter-clock
uncertainty.

Clock gates are instantiated through ``str_clock_gate``, which holds the kit's
``sg13g2_slgcp_1``, one for each lane, each bank, the score unit and the
tracking path. Their test enable is ``scan_en``. A bank's gate feeds the clock
pins of its six macros and their read registers, and opens on any access and
in the cycle after a read, so that each macro and its read registers share one
branch of the tree.

Full scan uses eight chains. Chain 0 holds the ``axi_clk`` domain and chains 1
to 7 the ``clk`` domain, balanced by length, so no chain mixes clocks. No chain
ends on a synchronizer's first stage. Scan ports are in the RTL from the start,
with ``scan_out`` tied low until the chains are stitched.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - capture banks 0 and 1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 12
     - 784.48 x 191.34
   * - score table
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 416.64 x 191.34

The wrappers ``str_sram_512x64`` and ``str_sram_512x32`` tie the BIST inputs
inactive, the bit masks to all ones and ``A_DLY`` high, as the macro's
datasheet asks. There is no memory BIST. Every macro's read data goes straight
into a register at its pins, with no logic in between, because at the slow
corner the clock-to-output time is 6.42 to 6.73 ns and the read path keeps
only about 0.7 ns:

.. math::

   8.333 - 0.25 - 1.05 \times 6.73 - 0.31 = 0.71 \text{ ns}

where 0.31 ns is the scan flip-flop's set-up time. About 0.58 ns remains for
wire and skew once the derate of the unshared clock path is counted.

Floorplan
---------

The block is about 2:1, long west to east. Samples enter on the west edge and
symbols leave on the east edge. The register interface, clocks, resets and
scan are on the south edge. Signals use Metal1 to Metal5, the block's grid
uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

The outline was fixed at RTL freeze from the first routed database (run R1
in the run records), which held 1.077 mm2 of standard cells with the tree,
repair and hold buffers and the antenna diodes, and 1.881 mm2 of macros. At
54% utilization and 2:1 this gives the outline below. Utilization is the
standard-cell area (tree, repair and hold buffers included, fill and decap
excluded) plus the macro area, over the core area, measured on the routed
database, and it must hold 54 +/- 2%.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 3,321.12 x 1,670.76 um, 5,548,794 um2
   * - core
     - 3,311.52 x 1,655.64 um, 5,482,685 um2, origin at (4.80, 7.56) um
   * - rows
     - 438 rows of 3.78 um, sites of 0.48 um

The strips and columns of the first 3,140 x 1,570 um plan are scaled to this
outline and snapped to the rows. Heights below are from the core's south edge.

.. list-table:: Regions, south to north
   :header-rows: 1

   * - Region
     - y (um)
     - Contents
   * - south channel
     - 0 to 98.28
     - clock, reset, scan and AXI pin access
   * - strip B2
     - 98.28 to 289.62
     - bank 1 macros 3 to 5, MX (pins north)
   * - channel CB
     - 289.62 to 415.80
     - bank 1 write pipeline, read registers, read merge
   * - strip B1
     - 415.80 to 607.14
     - bank 1 macros 0 to 2, R0 (pins south)
   * - corridor
     - 607.14 to 1,148.22
     - lane feed, lanes 0 to 5 west to east, live sample path
   * - strip A2
     - 1,148.22 to 1,339.56
     - bank 0 macros 3 to 5, MX
   * - channel CA
     - 1,339.56 to 1,464.30
     - bank 0 logic, as channel CB
   * - strip A1
     - 1,464.30 to 1,655.64
     - bank 0 macros 0 to 2, R0, flush with the north edge

The macros of a strip stand 52.8 um apart from x = 231.84 to 2,690.88 um. The
west column (x below 231.84 um) holds the input registers, the capture packer
and sequencer and the replay, where the channels and the corridor meet. The
east column (x above 2,690.88 um) holds the tracking path at corridor height,
with the symbol output registers at the east edge near y = 1,104 um, midway
between the base and ECO pin positions. The score SRAM (MX, pins north),
score unit, sweep sequencer and register file sit in the south part of the
east column near the AXI pins. A placement blockage covers the east column
north of the corridor (x above 2,717.28 um, y above 1,148.22 um), which stays
free for the ECO's pins and buffers.

The grid uses Metal1 followpins, Metal5 horizontal straps that cross the
SRAMs' Metal4 supply pins, and TopMetal1 vertical straps, with the supply pins
on TopMetal1. The static drop must stay within 3% on each rail.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Design rule
   * - SRAM read
     - 8.333 - 0.25 - 1.05 x 6.73 - 0.31 = 0.71 ns
     - register at the pins on the macro's gated branch
   * - symbol outputs, ECO
     - 8.333 - 4.0 - 0.25 = 4.083 ns from the clock pin
     - output registers clocked at most 2.6 ns after the pin, placed midway
       between the two pin positions
   * - sample inputs, hold
     - minimum input delay 0 against the input registers' clock (about 1.2 ns
       at the fast corner)
     - at least 1.3 ns of delay on the port side at the fast corner, about
       3.1 ns at the slow corner, inside the 5.7 ns of set-up room at 4.2 ns
       input delay; on the routed wires, one or two more delay cells beside
       the register of each input whose hold slack is under 0.10 ns, since
       the repair rounds raise the registers' leaves and sign-off's
       extraction reads their clock later than the flow's
   * - scan ports, shift hold
     - minimum delays of 0 against the mean clock arrival, while the first
       flop of a chain may sit on a late leaf (an SRAM read register, about
       0.45 ns after the earliest) and the repair rounds still move leaves
     - 0.30 ns of hold slack at the fast corner before routing, on the path
       of each ``scan_in`` to its first flop and each last flop to its
       ``scan_out``
   * - replay pass
     - 27,305 interpolants at step 0.45 plus fill, set-up and unload
     - at most 28,000 cycles
   * - placed trial netlist
     - slow corner with scan flip-flops, clock gates, 5% OCV and 0.25 ns
       uncertainty
     - worst slack at least -0.42 ns (5% of the period)

The clock tree targets, measured at the slow corner over every register and
macro clock pin, are an insertion delay of at most 3.0 ns and a spread of at
most 0.6 ns, with both clocks in one skew group. Each macro's read registers
may be clocked at most 0.3 ns earlier than the macro's clock pin.

The ``clk`` tree is built in three parts. A trunk of ``sg13g2_buf_16`` cells
starts at a root beside the clock pin and ends in twelve taps, each at the
centre of a group of registers and clock gates in one band between the SRAM
strips (the channels, the corridor, the south edge and the east column), so
that no trunk node stands on a strip. A tap drives the clock gates of its
group and one buffer for its ungated registers. The tree builder then buffers
each tap's register net and each gated net, with at most 8 sinks a leaf
because the kit's fanout limit binds clock nets too. ``axi_clk`` gets its own
tree from its pin. The branches are balanced by buffers at their heads and
leaves, on clock arrivals from global routes, since only Metal5 crosses a
strip and placement estimates miss the detours through the gaps. Global
routes still read the clock wires of the trunk and the SRAM strips well
below their extracted capacitance, so each repair round on the routed wires
first removes the delay buffers on the path of every sink later than
2.85 ns, from the leaf up, and then adds delay buffers to each leaf whose
earliest sink comes more than 0.45 ns before the latest one.

The scan enable (6,541 ``SCE`` pins) and the core reset (5,589 ``RESET_B``
pins) each reach every part of the die, and they are built as trees at
placement rather than left to design-rule repair. Their sinks are split by
halving across the wider side into groups of at most 8, the fanout limit, and
each higher level joins at most 8 nodes of the level below. A node's buffer is
placed at the sink nearest the middle of all the sinks below it, and buffers
grow by level: ``sg13g2_buf_2`` at the leaves, then ``buf_4``, ``buf_8`` and
``buf_16``. The trunk runs from the port's input buffer (``scan_en``) or the
reset bypass gate (``rst_n``) to the top node near the middle of the die, with
repeaters that design-rule repair adds on the long upper nets. The repair
rounds on the routed wires see both trees, with ``scan_en`` released from its
case analysis and each reset buffer sized to keep its routed load under 70% of
its capacitance limit.

Size
----

The planned size is about 59,000 logic cells at ``LANES`` = 6 (59,834 in
synthesis in runs R13 to R15, buffers and ties aside). The first estimate was about 32,000 cells,
with ``LANES`` between 6 and 10 to be set after trial synthesis. Trial
synthesis with 8 lanes gave 64,921 logic cells, because the kit's cells are
small two- and three-input gates. A lane is about 4,000 cells, the score unit
8,400 and the tracking path 11,300. ``LANES`` is therefore set to 6, the
count nearest the estimate, and the design is neither cut nor padded to reach
it. A sweep of 512 hypotheses then takes 86 passes.

RTL freeze
----------

The RTL is frozen at the state of commit 6e02260, with ``LANES`` = 6, and the
outline above is fixed with it. The first routed database and its sign-off
run called for no RTL change, because every miss that they showed lies in the
clock tree, the repair steps or the routing. From here on an RTL change needs
a reason from a report, a review or a failing test, and it is recorded with
that reason in the run records.
