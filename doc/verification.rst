Cassiabark-STR verification
===========================

The testbench ``str_tb`` drives ``str_top`` at its ports alone, as the
interface description defines them, and checks the results against the
reference model and the register description. Search results come from the case
files that the model writes, or from the testbench's own copy of the search
arithmetic where a test makes up its blocks. Tracking outputs come cycle by
cycle from the model's tracking cases. Each run selects one test with
``+test=NAME``, or several with ``+test=NAME,NAME``, each after its own
power-up, prints its phases as it goes and ends with ``BENCH PASS``, or stops
at the first ``BENCH FAIL`` with the reason. The sign-off takes at most twelve
runs, so ``axi_turns``, ``axi_reset_fall`` and ``track2_pull_in`` follow
``regs``, ``r6`` and ``track2`` in their runs.

The sign-off runs the testbench in its bench, coverage and mutants checks. To
run it while you work, use::

    signoff run signoff/str.toml --only bench,mutants

Regenerate the case files with ``make cases`` whenever the model changes.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/str_tb.sv``
     - clocks, resets, sample sources, register checks and the tests
   * - ``tb/str_tb_axi.sv``
     - AXI4-Lite master and protocol monitor
   * - ``tb/str_tb_track.sv``
     - player of the tracking cases and symbol checker
   * - ``tb/str_tb_reference.sv``
     - search reference (interpolants, sums, correction, rounding)

The checks below hold in every run and stop it at once. The AXI monitor
samples the bus three quarters into each ``axi_clk`` cycle, so it judges what
the next rising edge takes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Fails when
   * - output timing
     - an AXI output or ``irq`` changes between rising ``axi_clk`` edges,
       except at a fall of ``axi_rst_n``, or any of them is not 0 just after
       ``axi_rst_n`` falls
   * - held responses
     - a response changes before it is taken, or ``bresp``, ``rresp`` or
       ``rdata`` is not 0 while its valid is low
   * - access in progress
     - a ready output is high between an access's last handshake and the rise
       of its response valid
   * - waiting responses
     - ``s_axi_awready`` or ``s_axi_wready`` is high while ``s_axi_bvalid`` is
       high, or ``s_axi_arready`` while ``s_axi_rvalid`` is high
   * - read beside a write
     - ``s_axi_arready`` is high together with the readies that would complete
       a write (both, or the one that a half-received write still needs), or
       a read and the last handshake of a write fall on one edge
   * - turns
     - an access is taken while one of the other kind, passed over at the
       previous access, still waits
   * - reset of ``axi_clk``
     - a ready or valid output is high while ``axi_rst_n`` is low, or before
       the second edge after its synchronizer's release. The monitor judges
       the power-up reset only after its eight edges, because the gate-level
       runs start from random states
   * - reset of ``clk``
     - a ready output is high in the window that the core reset sequence fixes
       after each ``rst_n`` pulse, or a ``sym_*`` output is not 0 after it
   * - watchdog
     - a run passes 500,000 ``clk`` cycles

A search test compares the whole score table, ``BEST``, ``BEST_SCORE``,
``RUNNER_UP``, ``RUNNER_UP_SCORE`` and ``BEST_STEP`` with the case, and checks
the case against the testbench's search reference first, so a drift between
the two copies of the arithmetic shows at once. A tracking test compares
``sym_valid``, ``sym_strobe``, ``sym_lock``, ``sym_i`` and ``sym_q`` in every
cycle, valid or not, and checks each latency to be 7 or 8 cycles.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - one full block at step 0.45 with the live stream tracking, the pass
       limit (``PASS_CYCLES``, printed as figure ``pass_cycles``), the preset
       of ``TRACK_STEP``
   * - ``track2``, ``track4``, ``track_below2``
     - tracking at 2, 3.9 and 1.9 samples a symbol, second interpolants, lock,
       ``STATUS`` bit 6 at 0, outputs after ``TRACK_EN`` is cleared and held
       while samples flow
   * - ``track2_pull_in``
     - pull-in at exactly 2 samples a symbol with a sample in every cycle,
       from ``TRACK_STEP``, the gain table and ``LOCK_THRESHOLD`` at their
       reset values, which the run reads against the case. Every output
       matches the model (no interpolant lost), the latency stays at 8 cycles
       or less, ``STATUS`` bit 6 reads 0, and ``sym_lock`` rises within 3,000
       symbols (6,000 outputs) and stays high
   * - ``r1``
     - a start before any block, a second start while one waits, parameter
       writes while a start waits, 26 starts around the swap of a new block
       with exactly one change from the old block to the new one
   * - ``r2``
     - a count that ``LANES`` does not divide, entries above the count kept
       from an earlier sweep, a discarded partial block, a count of 1
   * - ``r3``
     - ``KEEP_BLOCK``, a coarse sweep while a second block arrives, the fine
       sweep of the whole kept block, the swap once the block is released
   * - ``r5``
     - score table reads on an idle table and during every unload of a
       four-pass sweep
   * - ``r6``
     - ``rst_n`` with writes and reads in flight at each offset and
       ``axi_clk`` phase (a read taken before the write returns the old
       value), a write and a read waiting when the core reset ends, taken in
       turn, a write with its address or its data alone accepted before
       ``rst_n`` (SLVERR once complete, no effect), a sweep aborted by reset,
       ``axi_rst_n`` alone while tracking runs
   * - ``r7``
     - refused starts, the last step at each limit, ``STOP`` of a waiting and
       of a running sweep, ``START`` and ``STOP`` in one write
   * - ``false_line``
     - samples with capture off, discarded blocks (one of them waiting at its
       1,024th sample), a block with a pause before its 1,024th sample, the
       corrected false line at step 0.75
   * - ``regs``
     - reset values, every RW field byte by byte, writes to read-only and
       unused addresses, write orderings, a write and a read presented
       together (either may go first, and the read returns the value that
       its order gives), block lengths, bank states, ``DROPPED``, W1C bits
       and ``irq`` (``STATUS`` bit 6 stays 0), the score table,
       ``TRACK_NOW``, the reset pins in ``test_mode``
   * - ``axi_turns``
     - a lone write or read finds its ready at the first edge. A write and a
       read of ``FIRST_STEP`` presented in one cycle, once with
       ``s_axi_bready`` held until ``s_axi_rvalid`` is seen and once with
       ``s_axi_rready`` held until ``s_axi_bvalid`` is seen, each after a
       lone write and after a lone read so that both kinds lead. The bus must
       not hang (400 ``axi_clk`` cycles at most), the two are never taken at
       one edge, the second waits for the first one's response valid, each
       valid rises at the second edge after its own last handshake, the read
       returns the value that the order gives, and both answer OKAY. A read
       is answered while a write waits for its data, and again for its
       address. Four writes and four reads presented back to back alternate
   * - ``axi_reset_fall``
     - a 300 ps pulse of ``axi_rst_n`` between two ``axi_clk`` edges on an
       idle slave. Readies, valids, responses, read data and ``irq`` are 0
       0.1 ns after the fall and at every edge until the second edge after
       the synchronizer's release, and a read of ``ID`` presented in the
       first cycle after the pulse is taken once ``s_axi_arready`` rises and
       answered with 0x53545201 and OKAY at the second edge. Then a reset of
       five ``axi_clk`` cycles with a write and a read waiting across it,
       and resets that fall with read data waiting, with a write response
       waiting and with a write in progress. None of these is answered, and
       after each the idle slave offers writes first

Cases
-----

``model/generate_cases.py`` writes these into ``tests/cases``, listed with
their purpose in ``cases.txt``.

.. list-table::
   :header-rows: 1

   * - Case
     - Block
     - Sweep
   * - ``workload``
     - 12,288 samples of QPSK at 2.2 samples a symbol
     - one pass at step 0.45
   * - ``r2_count``
     - 1,024 samples at 3.1 samples a symbol
     - ``COUNT`` of 2 ``LANES`` + 3, an idle lane in the last pass
   * - ``r2_one``
     - 1,024 samples at 2.9 samples a symbol
     - ``COUNT`` of 1 at ``SCORE_SHIFT`` 0, no runner-up
   * - ``r3_coarse``, ``r3_fine``
     - 12,288 samples at 2.37 samples a symbol
     - coarse at ``REPLAY_LENGTH`` 1 over 0.54 to 0.66, fine at 12 around the
       coarse best
   * - ``r5``
     - 1,024 samples of 16APSK at 2.6 samples a symbol
     - 4 ``LANES`` hypotheses with a negative increment
   * - ``false_line``
     - 2,048 samples at 2 samples a symbol, roll-off 0.15
     - steps 0.46875 to 0.78125, best at 0.5 only after the correction
   * - ``track2``
     - 2 samples a symbol, valid every cycle
     - preset below 1
   * - ``track4``
     - 3.9 samples a symbol of 16APSK with idle cycles
     -
   * - ``track_below2``
     - 1.9 samples a symbol with idle cycles
     - windows with two interpolants
   * - ``track2_pull_in``
     - exactly 2 samples a symbol, valid every cycle, raised-cosine pulses of
       roll-off 0.35 as after the matched filter, samples on the symbol
       centres and transitions, QPSK at 20 dB
     - ``TRACK_STEP``, gain table and ``LOCK_THRESHOLD`` at their reset
       values, second interpolants moved to the next window, lock from
       output 2,818

Mutants
-------

The sign-off's mutants check draws 30 mutants over all modules and 20 in
control logic, and passes at 26 and 14 caught. A proof replaces a mutant that
changes no output, and a rule sets aside one that shows only in scan mode or
at a RAM's idle pins. Whether that analysis finishes within its time limit
varies with the load of the machine, so mutant 10 below is set aside in some
runs and stays a survivor in others.

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
   * - whole sign-off on run R5 (ecbc06d)
     - 27 of 30
     - 19 of 20
     - 0, 3, 23, 103
   * - bench and mutants, testbench of e57bf03
     - 26 of 30
     - 19 of 20
     - 0, 3, 10, 23, 103
   * - bench and mutants, with the pauses of ``false_line``
     - 27 of 30
     - 19 of 20
     - 0, 3, 23, 103
   * - whole sign-off and release runs of both revisions, runs R7 and R9
     - 28 of 30
     - 19 of 20
     - 0, 3, 103 (23 set aside by the tool's rule: it changes only a RAM's
       idle pins, unused reads or order of words, or scan mode)
   * - bench, coverage and mutants on bb5797b, with ``axi_turns``,
       ``axi_reset_fall`` and ``track2_pull_in`` (lines 99.11%, branches
       98.36%)
     - 27 of 30
     - 19 of 20
     - 0, 3, 23, 103 (1, 10 and 24 proved equivalent in this run)
   * - whole sign-off and release run of the base, run R14
     - 27 of 30
     - 19 of 20
     - 0, 3, 23, 103 (10 mutants set aside by the tool's rule and redrawn)
   * - whole sign-off and release run of the base, run R15
     - 27 of 30
     - 19 of 20
     - 0, 3, 23, 103 (10 mutants set aside by the tool's rule and redrawn)

Mutants that no port can show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No input sequence, resets and register accesses included, makes the mutants
below differ from the design at an output or in a register read. In
functional mode ``scan_en`` and ``test_mode`` are 0. In test mode
``rst_n`` reaches the registers directly, and the RTL has no scan chain that
could load a state.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Mutant
     - Change
     - Reason
   * - 0
     - ``u_sweep.pass_start`` loses its reset
     - A core reset holds the sweep at ``IDLE``, so the pulse falls at the
       first ``clk`` edge of the reset, and a core reset always spans at least
       two edges. In test mode a ``rst_n`` pulse between two edges can leave
       the pulse high for one cycle after the reset. The lanes' clocks are then
       off, and the replay loads its reset values (pass length 0) except for
       the credit counters, which no sample uses before the next pass start
       loads them again.
   * - 3
     - test enable of lane 1's clock gate stuck at 1
     - Lane 1's clock then also runs while the lane is inactive. An inactive
       lane takes no samples, and the replay's credits, the sweep's test for
       the end of the pass and the unload all ignore it. The next pass start
       reloads every lane register that a pass reads. ``scan_en`` at 1 opens
       every gate, which makes the two alike. Only power changes.
   * - 10
     - ``track_en`` removed from the tracking path's clock enable
     - ``TRACK_EN`` rises only with a restart, which opens the gate and loads
       the drain counter to 15, and the counter is loaded again at every edge
       while ``TRACK_EN`` is 1. The enable is therefore already 1 whenever
       ``TRACK_EN`` is. Only a scan load could set ``TRACK_EN`` with the
       counter at 0.
   * - 23
     - ``loss_valid`` inverted in the score unit's clock enable
     - The gate then also opens while the unit is idle, and other terms of the
       enable keep it open in every cycle of ``loss_valid``. The extra edges
       reload the local copies of D and the shift, which every unload loads
       again before use, the scan's entry and distance stages, which a scan
       fills before its first read reaches them, and the table's read
       register, whose macro holds its output while disabled. Only power
       changes.
   * - 103
     - ``accept`` stuck at 1 in the condition of ``term_last`` in the capture
       packer
     - D is then also stored, with the sum so far, in each cycle in which a
       block waits at its 1,024th sample. It goes to the capture bank, whose D
       no sweep reads, and that sample stores the full sum three cycles
       after it reaches the packer. A discarded block leaves its part sum in
       an empty bank, which the next block overwrites before the bank can
       fill.
       ``false_line`` drives both cases and still passes with the mutant,
       although the discarded block's D (22,786 against 1,182) would move its
       best step to 0.75.

Known limits
------------

- ``r2_one`` saturates at ``SCORE_SHIFT`` 0, so its sweep does not see D or
  most errors in the sums. ``r2_count``, ``r3``, ``r5`` and ``false_line``
  cover them.
- The testbench holds ``scan_en`` at 0 and uses ``test_mode`` only in the
  ``regs`` run. Scan shift is checked on the final netlist by
  ``check-scan``.
- The monitor cannot see the core's reset notice, so the rule that a lone
  read or write finds its ready at the first edge is checked in
  ``axi_turns`` alone, with the core idle.
- No run drives the spare cells, whose outputs are open. The spare check
  (``check-spares``) holds their ties, clocking, hold and places on each final
  database instead, and fails on a copy with one cluster and one tile's decap
  removed.
