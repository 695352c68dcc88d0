Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second set of cases was found
later by reading the plan and the requirements. Each row gives the failing
case, its severity, the fix that the specification now carries, and the
testbench run or sign-off run that covers it. Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A start 2 us after reset sweeps bank 1, which was never written. A
       start written in the cycle the capture bank fills latches the bank that
       capture then overwrites.
     - high
     - Bank states (empty, full, in sweep) and the capture bank in one
       register. A full capture bank swaps only with a replay bank not in a
       sweep. A start waits for a full replay bank and is decided after the
       swap of its cycle. Every write carries its bank number.
     - ``r1`` (start right after reset, starts around the swap cycle)
   * - R2
     - With 7 lanes and 512 hypotheses, the last pass has idle lanes. If they
       are gated they return no credit and the replay hangs. If they run,
       hypotheses 512 to 517 wrap onto entries 0 to 5.
     - high
     - Active-lane mask for each pass. The replay ignores inactive lanes'
       credits, their gates stay off, the score unit neither writes nor ranks
       them, and the runner-up has a valid flag.
     - ``r2`` (a count that ``LANES`` does not divide, a count of 1)
   * - R3
     - At full block length the peak is 8.1e-5 of the step wide, and 512
       hypotheses over the range are 1.98e-4 apart, so the true rate can lose
       16 dB and fall below the noise.
     - medium
     - Coarse then fine search on one kept block, with a replay length
       register and the largest step increment stated for each length at no
       more than 3 dB of straddle loss.
     - ``r3`` (coarse then fine on one block), straddle figures of the
       reference model
   * - R4
     - A preset step below 1 gives windows with two interpolants. A Farrow
       that emits one interpolant a window loses the second and slips the
       equalizer by half a symbol.
     - medium
     - The second interpolant leaves one cycle after the first, at 8 cycles
       of latency, through a one-entry queue.
     - ``track_below2``
   * - R5
     - The score unit writes ``LANES`` scores in consecutive cycles, so a
       read that waits one cycle meets the next write.
     - low
     - Writes win, and a read waits for the unload to end, at most
       ``LANES + 8`` core cycles.
     - ``r5`` (table reads during every unload)
   * - R6
     - ``axi_rst_n`` clears the held request at a time unrelated to ``clk``,
       so the core can take a partly cleared address. A core reset just
       before an ``axi_clk`` edge lets a write complete into a core in reset.
     - high
     - Each domain's reset asserts and releases on its own clock. The flops
       that the other domain samples are reset synchronously. The AXI ready,
       valid and response outputs also clear at once when ``axi_rst_n``
       falls, so no handshake completes while the slave is in reset.
       ``str_axi`` sees a reset notice before the core enters reset. An
       access in flight gets SLVERR at a core reset and is dropped at an AXI
       reset.
     - ``r6`` (each reset alone in mid-traffic, an access in the first cycle
       after each reset), ``axi_reset_fall`` (an ``axi_rst_n`` pulse between
       edges, with a read presented after it)
   * - R7
     - A first step of 1.0 with an increment of -0.002 reaches a step of 0
       and hangs the replay. A step of 0.30 breaks the pass bound. A count of
       0 ends at once. A count written during a sweep changes its passes.
     - high
     - Count and first and last step are checked at the start, which is
       refused with an error bit. The parameters are latched. A stop bit
       ends a sweep at the next pass boundary.
     - ``r7`` (illegal parameters, a write during a sweep, a stop)
   * - R8
     - The SRAM read path has 0.71 ns of room, not 1.0 ns. With the read
       registers behind their own gate and the macro clock not, a spread of
       0.6 ns leaves -0.02 ns.
     - high
     - Each bank's macro clock pins and read registers hang on the bank's
       gate, which opens on any access and in the cycle after a read. The
       clock script holds read registers to at most 0.3 ns earlier than
       their macro.
     - the clock check (``make check-clock``) on every routed database, SRAM
       read paths in the timing reports
   * - R9
     - Delay cells are about 2.4 times slower at the slow corner than at the
       fast one, so a chain sized at the slow corner misses hold on the
       sample inputs by about 0.2 ns.
     - low
     - The input delay chain is sized at the fast corner (at least 1.3 ns),
       about 3.1 ns at the slow corner, inside 5.7 ns of set-up room. The
       route fix adds a delay cell beside the register of each input whose
       hold slack on the routed wires is under 0.10 ns at the fast corner.
     - the sample hold check (``make check-sample-hold``) on every final
       database, with the fast corner alone, and fast-corner hold in each
       routed sign-off run and in the ECO's

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a trial step of 0.75 the interpolation fraction repeats every four
       interpolants. Linear interpolation lowers the mean power by a pattern
       that the correlator takes as a line, about 700P over a block against
       480P for the true line, so a sweep reports 3 samples a symbol.
     - high
     - Each lane also sums the interpolation weight ``m(256 - m)`` with the
       correlator's signs. The score unit adds that sum times the block's
       mean difference power, measured during capture.
     - ``false_line``, and the reference model's comparison with and without
       the correction
   * - S2
     - With a sample in every cycle at 2 samples a symbol, loop noise takes
       the step below 1 in lock, and pull-in can hold it there for several
       double windows in a row. The second interpolant of a window waits for
       an idle cycle that never comes.
     - high
     - The second interpolant leaves through a one-entry in-order queue, and
       later ones follow at 8 cycles until a cycle brings no interpolant. A
       window places its second interpolant only when none will wait, and
       otherwise moves it to the next window's first sample, so no
       interpolant is dropped.
     - ``track2`` (input in every cycle, double windows at latency 8),
       ``track2_pull_in`` (pull-in from the reset values with a sample in
       every cycle, where a second interpolant meets a waiting one)
   * - S3
     - A block shortened by register is later replayed at full length, so a
       fine sweep reads samples that the short capture never wrote.
     - medium
     - Separate capture and replay lengths. Each bank stores its captured
       length, and a start whose replay length exceeds it is refused.
     - ``r7`` (replay length above the captured length), ``r3``
   * - S4
     - A reset notice given one ``clk`` cycle ahead is seen by ``str_axi`` one
       cycle late in half of the clock phases, so a write is accepted by a
       core already in reset. A one-cycle reset pulse can fall between
       ``axi_clk`` edges.
     - high
     - The notice rises two ``clk`` cycles before the core enters reset. The
       core reset lasts at least two cycles and the notice falls one cycle
       after it ends, whatever the pin's pulse width.
     - ``r6`` (reset pulses of one cycle in both phases of ``axi_clk``)
   * - S5
     - Keeping only a running best and runner-up loses the entries on the
       rising slope of a peak, so the runner-up falls to the noise floor.
     - medium
     - After the last pass the score unit scans the sweep's entries once and
       takes the largest entry more than two indices from the best.
     - ``r2``, ``r3``, ``r5`` and ``workload`` compare the runner-up with the
       reference model's, which applies the definition directly
