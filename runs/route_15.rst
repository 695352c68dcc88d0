Hold margin at the sample inputs: run R15
=========================================

Run R15 lays out the current RTL again with a route fix that delays each
sample input whose hold slack on the routed wires is under 0.10 ns at the
fast corner. It is one ``make signoff`` of commit 160259a at 8 threads a
stage, on a new clone that held a copy of run R14's build folder:

1. The first start re-extracted run R14's routed database, because the
   extraction rules then compared file dates and the clone's scripts were
   newer than the copied SPEFs. A SPEF carries its date, so the first repair
   round saw a changed input and started again. It was stopped in its first
   minutes, and the build folder was copied again with all its file dates
   set to the time of the copy. e02f446 makes the extraction and streaming
   rules compare their inputs' content, as the other stages do.
2. ``make signoff`` of 160259a then ran through without a stop. The RTL, the
   constraints and every script up to the second repair round are those of
   run R14 (ea6e76a), so make kept run R14's databases up to the second
   repair round by their input hashes. It ran the route fix, the final stage,
   the GDS, the ECO, and the sign-off and the project's checks of both
   revisions.

While make ran, the four sessions of ``make views`` and of ``make
views-eco`` ran outside make with the same commands, each corner in a session of
its own, and ``signoff run ... --release`` ran on each revision after its
``--record`` run.

Sign-off
--------

.. list-table:: Sign-off of run R15
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - verdict, ``--record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (frozen 7 of 7)
   * - verdict, ``--release``
     - SIGNOFF PASS, 29 passed (record 16 of 16)
     - SIGNOFF PASS, 30 passed (record 16 of 16)
   * - setup, slow corner
     - +0.103 ns
     - +0.125 ns
   * - hold, both modes
     - +0.037 ns (functional and shift, fast corner)
     - +0.037 ns
   * - sample input hold, fast corner (sample hold check)
     - +0.175 ns
     - +0.175 ns
   * - clock-pin slew, typical corner
     - 141.6 ps
     - 141.6 ps
   * - clock insertion (clock check)
     - 2.412 to 2.916 ns, spread 0.504 ns
     - 2.412 to 2.916 ns, spread 0.504 ns
   * - power, workload
     - 74.1 mW
     - 74.1 mW
   * - static IR drop
     - 0.099%
     - 0.099%
   * - DRC, LVS
     - no marker, 11 of 11
     - the same
   * - mutants
     - 90.0% of all, 95% of control (survivors 0, 3, 23, 103)
     - the same
   * - coverage
     - lines 99.11%, branches 98.36%
     - the same
   * - wire length
     - 4.457 m
     - 4.470 m

Sample inputs
-------------

In run R14 the sign-off read 8 ps of hold from ``smp_i[1]`` and 17 ps from
``smp_valid`` at the fast corner, while the flow read 0.061 and 0.069 ns on
the same database. The sample registers hang on leaves that the repair
rounds had raised (``clock_trim_6_4_repair_1917571`` and
``clock_trim_6_4_repair_917561``, 74 and 73 ps), and
the flow's extraction reads their clock earlier than sign-off's: it reaches
``u_capture.in_i[1]`` at 1.30 ns against 1.36 ns, 50 ps of the difference on
the trunk up to ``clock_tap_5``, about 30 ps of that by the output of the
long-wire buffer ``wire16349`` (fast corner, both timed on run R14's final
database, with the flow's and the sign-off's SPEF).

The route fix now adds a ``sg13g2_dlygate4sd3_1`` beside the register of an
input, at most two, while the flow's hold slack from that input is under
0.10 ns. In this run it added one cell each to ``smp_valid`` (0.069 to
0.314 ns) and ``smp_i[1]`` (0.061 to 0.306 ns); the other 15 inputs read
0.175 to 0.409 ns and got none. The sample hold check reads 0.175 ns at
worst (0.061 ns in run R14), and the sign-off's worst fast-corner hold is
now 0.037 ns in both modes, on scan-chain links into the next flop's
``SCD`` pin (the worst from ``u_score.sram_addr[8]`` into a read register of
bank 1's sixth SRAM).
In the ECO revision's sign-off, at its input budget of 4.2 ns, set-up from
the sample inputs is 1.629 ns at worst, from ``smp_i[1]`` (1.652 ns from
``smp_i[7]`` in run R14).

Set-up
------

The worst set-up path is now the score unit's clock-gate enable
(``u_score.squared_valid`` to ``u_score.u_gate.u_cell/GATE``), +0.103 ns,
against +0.139 ns on run R14's final database. Its fan-out buffers
``fanout17378`` and ``fanout17583`` read 26 and 8 ps slower. The route fix's
changes differ from run R14's only by the two delay cells and their routing,
and the antenna repair and detailed routing that follow them; the cause of
the slower buffers was not traced further. Run R14's worst path
(``u_sweep.multiplier[5]`` to ``u_sweep.product[27]``, +0.125 ns) is
unchanged, and it is the ECO revision's worst: there the enable path reads
+0.200 ns, 66 ps of the gain at ``place8957``, one of the three cells that
the ECO's repair sized up and then set back to their base masters.

The project's other checks
--------------------------

Base revision, in ``make signoff-base``: floorplan (utilization 54.9%),
clock (above), spares (99 of 99 clusters, 1,287 spares and 495 ties,
farthest logic cell 142.6 um; decap least 2,214 um2 a tile,
1,067,112 um2), scan shift (8 chains, 6,538 flops), four-state reset on the
RTL and the final netlist, sample hold +0.175 ns at the fast corner,
latencies 8, 7 and 8 with loop 4 on the synthesized and final netlists, and
every planted fault failed its check. ECO revision, in ``make signoff-eco``:
clock (the same figures), scan shift, four-state reset on the final
netlist, sample hold +0.175 ns, latencies 8, 7 and 8 with loop 4, spares (99
of 99; decap least 2,214 um2 a tile, 1,066,965 um2), floorplan with the
symbol pins in the north third, and the share check, 23 of 78,081 cells
(0.029%: 0 added, 23 moved, 4 resized, 0 removed); every planted fault
failed its check. Excerpts are in ``runs/reports/r15/``.

Hand-off views
--------------

``make views`` on the base wrote the abstract with 171 drawn pins, 169 pins
in the pin list (west 17, east 23, south 129), the scan order (108 flops in
chain 0 and 918 or 919 in each of chains 1 to 7), 1,782 spare and tie
cells, and the timing views of the three corners, each in a session of its
own; its models give 1.498, 2.200 and 3.433 ns from ``clk`` to
``sym_valid`` at the fast, typical and slow corners with the ports
undriven. ``make views-eco`` wrote the same pin, scan and spare lists from
the ECO's database, and its models give 1.501, 2.201 and 3.420 ns.

Repeat of the route fix
-----------------------

42cf773 changes a comment of the route fix, so its stage hash differs from
160259a's. ``make`` of two SPEF targets at 42cf773 (the second repair
round's and the ECO's pin move's), on a copy of run R15's build folder, ran
the route fix again at 8 threads (1,113 s) and
nothing else: it wrote a ``6_5_fix.odb`` byte-identical to run R15's, so the
final stage's input hash was unchanged and every later stage kept run R15's
results. The extraction rules of e02f446 kept run R14's SPEFs by their
input hashes in the same make.

Run time
--------

.. list-table:: Run time by stage, seconds
   :header-rows: 1

   * - Stage
     - Run R14
     - Run R15
   * - synthesis to the second repair round
     - run R13's to detailed routing, then 2,743 and 1,262
     - kept from run R14
   * - route fix
     - 1,091
     - 1,143
   * - final, GDS
     - 52, 9
     - 53, 10
   * - ECO: pin move, extraction, repair, final, GDS
     - 799, 29, 810, 73, 11
     - 823, 31, 848, 81, 13
   * - base sign-off and checks (``make signoff-base``)
     - about 3,970
     - about 4,070
   * - ECO sign-off and checks (``make signoff-eco``)
     - about 2,920
     - about 2,920
   * - whole ``make signoff``
     - 13,828 (ea6e76a)
     - 9,998 (160259a)

The two sign-off targets' times are taken from the times of their files.
The release runs and the views shared the machine with make, so the run
times are not a clean measure. The whole target ended with exit status
0.

.. figure:: images/route_15.png

   Run R15, base revision.
