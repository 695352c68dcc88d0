Clock insertion within its limit: run R14
=========================================

Run R14 lays out the current RTL again, with repair rounds that lower late
clock branches on the extracted wires. It is one ``make signoff`` of commit
ea6e76a on the clone that held run R13's build folder, at 8 threads a
stage:

1. ``make signoff`` of b07cde1 stopped in the first repair round with
   GRT-0703: ``remove_buffers`` inside an incremental global routing session
   failed on the merged net. ea6e76a removes the delay buffers before that
   session starts.
2. ``make signoff`` of ea6e76a then ran through without a stop. The RTL,
   the constraints and every script from synthesis to detailed routing are
   those of run R13 (697e57f), so make kept run R13's databases up to
   detailed routing by their input hashes. It ran both repair rounds, the
   route fix, the final stage, the GDS, the ECO, and the sign-off and the
   project's checks of both revisions.

While make ran the ECO revision, the four sessions of ``make views`` ran on
the base's final database outside make, with the same commands, and ``signoff
run ... --release`` ran on each revision after its ``--record`` run.

Sign-off
--------

.. list-table:: Sign-off of run R14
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
     - +0.125 ns
     - +0.125 ns
   * - hold, both modes
     - +0.008 ns (functional, fast corner)
     - +0.008 ns
   * - clock-pin slew, typical corner
     - 141.6 ps
     - 141.6 ps
   * - clock insertion (clock check)
     - 2.412 to 2.917 ns, spread 0.505 ns
     - 2.412 to 2.917 ns, spread 0.505 ns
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

Hold at the fast corner has 8 ps left in functional mode (37 ps in shift
mode). The repair rounds repair hold with a margin of 0.05 ns on their own
extraction; the route fix after them changed setup paths and clock leaves.

Mutant 23 (``loss_valid`` inverted in the score unit's clock enable) was set
aside by the tool's rule in run R13 and survives in this run, as it did in
the function-only run of bb5797b; ``doc/verification.rst`` gives the reason
that no port shows it.

Clock insertion delay
---------------------

Run R13 missed the 3.0 ns insertion limit (3.132 ns). Its routed database,
timed at the slow corner on its extracted wires and on global-route
estimates as the tree stage times it (``runs/study/clock_wires.tcl`` and
``clock_wires.py``, report in ``runs/reports/r14/clock_wires_r13.txt``),
shows the cause: the estimates read the wires of the trunk and of the
branches in the SRAM strips at a half to a third of their extracted
capacitance, most of it coupling, while the leaves read about right.

.. list-table:: Clock wire capacitance in run R13's routed database, slow corner, fF
   :header-rows: 1

   * - Nets
     - Global-route estimate
     - Extracted
   * - the 21 trunk nets (root, long-wire buffers, trunk, taps)
     - 2,090
     - 3,336
   * - ``clknet_0_u_bank1.gated_clk``
     - 74
     - 200
   * - ``clknet_3_2__leaf_u_bank1.gated_clk``
     - 55
     - 170
   * - the 1,063 leaf nets
     - 19,083
     - 15,238

The tree stage had balanced bank 1's gated branch as early and given it
three delay buffers (0.559 ns); extracted, it came out latest, at 3.146 ns
against 2.506 ns estimated. With the delay of every delay buffer taken out,
the latest sink would have read 2.820 ns.

The repair rounds on the routed wires now lower late branches before they
raise early leaves. Every sink later than 2.85 ns gets back the delay of the
delay buffers on its path, from the leaf up, and the merged nets are routed
again with the round's other changes.

.. list-table:: Clock arrivals by stage, slow corner
   :header-rows: 1

   * - Stage
     - Sinks over 2.85 ns
     - Delay buffers removed
     - Arrivals after removal
     - Leaf buffers added
   * - first repair round, on run R13's routed wires
     - 503
     - 10
     - 2.132 to 2.838 ns
     - 33 (813 in run R13)
   * - second repair round
     - 72
     - 5 (8 sinks stay over by at most 1 ps)
     - 2.335 to 2.848 ns
     - 29

The route fix then buffered five register leaves whose clock edges came
slow (up to 288 ps at the slow corner), and the final database reads 2.412
to 2.917 ns with a spread of 0.505 ns. The latest sinks are lane 3's power
registers, whose paths hold no delay buffer.

Route fix
---------

The second round's database read -1.018 ns of setup on its extracted wires
(TNS -8.715 ns). The route fix buffered the same SRAM input as in run R13
(``u_bank1.gen_sram[3].u_sram.u_macro/A_ADDR[8]``, 686 ps), sized up six
buffers, buffered two drivers and five clock leaves, and read +0.125 ns; the
sign-off reads +0.125 ns on the final database.

Repair moves
------------

The first repair round placed 288 new, moved or resized cells, and one of
them came 943.1 um from the place that repair gave it (116.2 um in run R13).
That cell was not identified in this run. The second round moved cells up
to 15.2 um, the route fix up to 9.1 um and the ECO up to 1.4 um.

The project's other checks
--------------------------

Base revision, in ``make signoff-base``: floorplan (utilization 54.9%),
clock (above), spares (99 of 99 clusters, 1,287 spares and 495 ties,
farthest logic cell 142.6 um; decap least 2,214 um2 a tile, 1,067,145 um2),
scan shift (8 chains, 6,538 flops), four-state reset on the RTL and the
final netlist, sample hold +0.061 ns at the fast corner, latencies 8, 7 and 8
with loop 4 on the synthesized and final netlists, and every planted fault
failed its check. ECO revision, in ``make signoff-eco``: clock (the same figures), scan shift, four-state reset on the final netlist, sample hold +0.061 ns, latencies 8, 7 and 8 with loop 4, spares (99 of 99; decap least 2,214 um2 a tile, 1,066,998 um2), floorplan with the symbol pins in the north third, and the share check, 23 of 78,079 cells (0.029%: 0 added, 23 moved, 4 resized, 0 removed); every planted fault failed its check. Excerpts are in ``runs/reports/r14/``.

Hand-off views
--------------

``make views`` on the base wrote the abstract with 171 drawn pins, 169
pins in the pin list (west 17, east 23, south 129), the scan order (108
flops in chain 0 and 918 or 919 in each of chains 1 to 7), 1,782 spare and
tie cells, and the timing views of the three corners, each in a session of
its own. The fast model gives 1.499 ns from ``clk`` to ``sym_valid`` with
the ports undriven. ``make views-eco`` wrote the same pin, scan and spare lists from the ECO's database, and its model gives 1.502, 2.202 and 3.422 ns from ``clk`` to ``sym_valid`` at the fast, typical and slow corners.

Run time
--------

.. list-table:: Run time by stage, seconds
   :header-rows: 1

   * - Stage
     - Run R13
     - Run R14
   * - synthesis to detailed routing
     - 3,666
     - kept from run R13
   * - first repair round
     - 2,056
     - 2,743
   * - second repair round
     - 3,022
     - 1,262
   * - route fix
     - 1,087
     - 1,091
   * - final, GDS
     - 54, 9
     - 52, 9
   * - ECO: pin move, extraction, repair, final, GDS
     - 656, 27, 651, 62, 9
     - 799, 29, 810, 73, 11
   * - base sign-off and checks (``make signoff-base``)
     - 3,172
     - about 3,970
   * - ECO sign-off and checks (``make signoff-eco``)
     - 2,208
     - about 2,920
   * - whole ``make signoff`` of ea6e76a
     -
     - 13,828

The two sign-off targets' times are taken from the times of their files.
The release runs, the views and the clock-wire study shared the machine
with make, so the run times are not a clean measure. The whole target ended
with exit status 0.

.. figure:: images/route_14.png

   Run R14, base revision.
