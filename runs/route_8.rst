Clean sign-off runs of both revisions: runs R8 and R9
=====================================================

Run R8 is one uninterrupted ``make signoff`` of commit ee6b282 from a clean
clone with an empty build folder: the base flow from synthesis to the GDS,
the ECO on its final database, and the whole sign-off with the project's
checks on both revisions. Its base diverged from run R7 although every input
was the same, and reading its databases against run R7's found the cause in
the clock tree stage. Commit 423a923 fixes it, and run R9 is the same
uninterrupted ``make signoff`` of that commit. Run R9's databases are the
release databases. Both runs used 8 threads in each flow stage and ``-j 8``
in each sign-off run.

Why runs of the same inputs diverged
------------------------------------

Runs R7 and R8 had the same synthesized netlist and the same placed
database (same hash), and their logs agree line by line up to the end of
global routing, save for run times, but their databases differ from the
clock tree stage on. Their ``5_cts.odb``, written as DEF, differ only in the
names of the 40 ``clock_split_*`` buffers: each buffer has the same master,
place and loads in both, but carries another number. The names then order
the nets and cells that detailed routing reads (42,601 against 42,617
vertical wires at track assignment), and every stage after it differed (run
R8: extracted setup -0.928 ns against -0.931 ns before the first repair
round). Run R7C's tree stage already reported other arrivals after the split
(2.291 against 2.288 ns). The balancing there places buffers behind the
split ones, so the same cause may explain it, but its databases were not
kept: for run R7C the cause is inferred, not shown.

``flow/cts.tcl`` split the clock nets above the fan-out limit in the order of
``lsort -unique`` on a list of odb handles, and a handle's text holds the
object's memory address, which differs from run to run. Commit 423a923
visits the drivers by instance name instead. Run R9 and a second run of the
flow from the tree stage on its placed database (same scripts, 8 threads,
started while run R9's ECO and sign-off loaded the machine) then wrote
byte-identical databases at every stage: ``5_1_tree.odb``, ``5_cts.odb``,
``6_1_grt.odb``, ``6_2_route.odb``, both repair rounds, the route fix and
``6_final.odb`` with its netlist and DEF. Their SPEF files differ only in
the date line. ``make eco`` on that second base then wrote the same
``6_1_pins.odb``, ``6_2_repair.odb``, ``6_final.odb``, netlist and DEF as
run R9's ECO, byte for byte. The sign-off was not run a second time on these
databases, since they are the same files.

Run R8, commit ee6b282
----------------------

``make signoff`` ran in 9,655 s from an empty build folder, and its log holds
no error from make and no failed check. The base flow took 4,461 s, the ECO
795 s, and the sign-off and project checks of both revisions the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup (ns)
     - Hold (ns)
     - Note
   * - synthesis
     - 41
     -
     -
     - 59,320 logic cells, as in run R7
   * - global placement, scan, placement
     - 195
     - +0.232
     -
     - as in run R7
   * - clock tree, repair, shift repair
     - 369
     - +0.161
     -
     - logs as in run R7; split buffers named in another order
   * - global routing, repaired
     - 120
     -
     -
     - log as in run R7
   * - detailed routing
     - 1,591
     - -0.928 extracted
     - -0.081
     - 0 violations after the antenna rounds
   * - first and second repair rounds
     - 1,125 and 628
     -
     -
     - 133 and 163 (second round) clock trim buffers, as the logs give
   * - route fix
     - 274
     - +0.086
     - +0.052
     - 6 buffers sized up to ``sg13g2_buf_2``, 0 drivers buffered
   * - final, GDS
     - 49
     - +0.086
     -
     - TNS 0

The ECO on its final database: ``sym_*`` setup +0.062 ns on the base pins at
the ECO budget, -0.070 ns after the move, +0.202 ns after repair with 6 port
buffers resized and 2 wider cells set back, +0.261 ns final.

.. list-table:: Sign-off of run R8
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (frozen 7 of 7)
   * - setup, slow corner
     - +0.086 ns
     - +0.086 ns
   * - hold, both modes, fast corner
     - +0.036 ns
     - +0.036 ns
   * - ``sym_*`` setup, slow corner
     - +0.762 ns at 3.3 ns
     - +0.261 ns at 4.0 ns
   * - ``smp_*`` setup, slow corner
     - +2.628 ns at 3.3 ns
     - +1.728 ns at 4.2 ns
   * - power, workload
     - 71.3 mW
     - 71.4 mW
   * - static IR drop
     - 0.078% VDD, 0.064% VSS
     - the same
   * - DRC, LVS
     - no marker, 11 of 11
     - the same

The project's checks passed on both revisions: utilization 54.3%, clock tree
insertion 2.421 to 2.918 ns (mean 2.673 ns, spread 0.497 ns) on both, scan
shift through 8 chains (6,541 flops), four-state reset on the RTL and both
final netlists, latencies 8, 7 and 8 cycles (loop 4) on the synthesized and
both final netlists, sample hold +0.125 ns, the symbol pins in the north
third on the ECO, and the share check at 23 cells counted as moved (0
added, 23 moved, 6 of them resized, 0 removed; 0.030% of 75,410 cells).
Every planted fault failed its check.

Run R9, commit 423a923
----------------------

``make signoff`` of 423a923 ran in 9,816 s from an empty build folder, and
its log holds no error from make and no failed check. The base flow took
4,551 s and the ECO 861 s. ``signoff run ... --release`` on both
revisions and ``make views`` and ``make views-eco`` followed on the same
clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup (ns)
     - Hold (ns)
     - Note
   * - synthesis
     - 41
     -
     -
     - 59,320 logic cells
   * - global placement, scan, placement
     - 198
     - +0.232
     -
     - as in runs R7 and R8
   * - clock tree, repair, shift repair
     - 360
     - +0.161
     -
     - insertion 2.035 to 2.460 ns on global routes, as in run R7
   * - global routing, repaired
     - 120
     -
     -
     - no overflow
   * - detailed routing
     - 1,454
     - -0.855 extracted
     - -0.062
     - 0 violations after the antenna rounds
   * - first repair round
     - 1,030
     -
     -
     - 127 clock trim buffers, 101 drivers buffered, 348 cells added, 764
       nets without wires routed again
   * - second repair round
     - 918
     - +0.095 extracted before it
     - +0.038
     - 72 clock trim buffers, 10 drivers buffered, 107 cells added, 231
       nets routed again
   * - route fix
     - 298
     - +0.115
     - +0.051
     - 3 buffers sized up to ``sg13g2_buf_2`` (``fanout17468`` from 407 fF),
       1 driver buffered
   * - final, GDS
     - 56
     - +0.131
     -
     - TNS 0, extracted at the slow corner

Times leave out the three extractions (23 s each).

.. list-table:: Sign-off of run R9
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - verdict, ``--record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (frozen 7 of 7)
   * - verdict, ``--release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - setup, slow corner
     - +0.131 ns
     - +0.131 ns
   * - hold, both modes, fast corner
     - +0.040 ns
     - +0.040 ns
   * - ``sym_*`` setup, slow corner
     - +0.656 ns at 3.3 ns
     - +0.302 ns at 4.0 ns
   * - ``smp_*`` setup, slow corner
     - +2.598 ns at 3.3 ns
     - +1.698 ns at 4.2 ns
   * - ``smp_*`` hold, fast corner
     - +0.065 ns
     - +0.065 ns
   * - power, workload
     - 71.4 mW
     - 71.5 mW
   * - static IR drop
     - 0.077% VDD, 0.064% VSS
     - the same
   * - DRC, LVS
     - no marker, 11 of 11
     - the same
   * - ECO changes counted by the sign-off
     -
     - 0 added, 0 removed, 23 resized, 23 moved, 65 nets routed again

Each release run's record check compared 16 figures with
``runs/signoff.csv`` and passed. Their verdict lines are in
``runs/reports/r9/``.

The project's checks passed on both revisions: utilization 54.3%, clock tree
insertion 2.429 to 2.894 ns (mean 2.668 ns, spread 0.465 ns) on both, scan
shift through 8 chains (6,541 flops), four-state reset on the RTL and both
final netlists, latencies 8, 7 and 8 cycles (loop 4) on the synthesized and
both final netlists, sample hold +0.115 ns, the symbol pins in the north
third on the ECO, and the share check: 0 cells added, 23 moved, 23 resized, 0 removed, so 31 counted as moved (the 23 port buffers and 8 cells resized in place), 0.041% of 75,426 cells; 5.038% on the planted copy. Every planted fault
failed its check.

Worst setup path
~~~~~~~~~~~~~~~~

From ``timing/func/slow_1p08V_125C/setup.rpt`` of the base sign-off (excerpt
in ``runs/reports/r9/worst_setup.rpt``): start
``u_sweep.multiplier[3]$_DFFE_PN0P_``, end ``u_sweep.product[21]$_DFF_PN0_``,
slack +0.131 ns.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
     - Cells
   * - launch clock, pin to register
     - 2.608
     - trunk, tap 6, three delay buffers, a split buffer and a leaf
   * - clock to output
     - 1.095
     - ``sg13g2_sdfrbpq_1`` driving 7 loads, 179 fF, 1.13 ns slew
   * - first buffer
     - 0.650
     - ``place10890``, a ``sg13g2_buf_1`` driving 7 loads
   * - multiply and sum
     - 4.714
     - 23 stages of the sweep's rate product, the last one a
       ``sg13g2_xnor2_1`` taking 0.66 ns into 57 fF
   * - capture
     - -0.524 setup, -0.250 uncertainty, +0.027 pessimism removed
     - capture clock 2.271 ns after the edge, 0.337 ns before the launch

What limits it: the multiplier register drives its seven loads from the
smallest scan flop, and a ``sg13g2_buf_1`` from placement's repair follows
it, so that 1.75 ns pass before the product logic starts; the capture
register's leaf is also 0.34 ns earlier than the launch's. In runs R7 and R8
the worst path was lane 2's power comparison (+0.088 ns and +0.086 ns); in
run R9 it is the next path, at +0.140 ns, and the third is +0.215 ns.
