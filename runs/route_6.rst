Closure of both revisions: runs R6, R7 and R7C
==============================================

Run R6 is the flow of commit 25a24c9 from synthesis to the final database,
followed by a whole ``signoff run`` and the project's checks. It fixed each
of the four misses of run R5 in the stage that made it, and its sign-off
failed on one new capacitance pin. Run R7 built the base from an empty build
folder with a scripted stage on the routed database that fixes that class,
then built the ECO revision on its final database and signed off and released
both. Run R7C is ``make signoff`` from a clean clone with an empty build
folder.

Causes and fixes after run R5
-----------------------------

Each row names the sign-off line of run R5 that called for the fix and the
stage that now makes it.

.. list-table::
   :header-rows: 1

   * - Class and R5 line
     - Cause
     - Fix, and where it is made
   * - shift hold, ``scan_in[6]`` to ``u_bank1.gen_sram[5].u_sram.rdata[0]$_DFF_P_/SCD``,
       -0.031 ns fast, -0.005 ns typical
     - The repair rounds on the routed wires timed functional mode only, and
       a scan input pin reaches the scan input of its first flop directly.
     - ``flow/repair_shift.tcl`` gives every ``scan_in`` first flop and every
       ``scan_out`` 0.30 ns of hold at the fast corner with delay cells
       (5 cells in R6). ``flow/route_repair.tcl`` repairs hold in both modes
       on the extracted wires: it reads the shift constraints and the same
       SPEF after the functional pass, repairs hold in shift mode, and
       then reads the functional constraints again and reports their slack.
   * - slew, ``fanout16664/A`` 2.600 ns against 2.507 ns, 9 pins
     - The scan enable reached 6,541 SCE pins through ``sg13g2_buf_1``
       fan-out buffers that placement's repair made, and the repair rounds did
       not see the tree with ``scan_en`` held at 0.
     - ``flow/place.tcl`` builds the scan enable tree by recursive bisection
       of its sinks (6,551 sinks, 1,025 buffers, ``sg13g2_buf_2`` at the
       leaves up to ``sg13g2_buf_16`` at the trunk) and repairs with 20% slew
       and capacitance margin. The rounds on the routed wires release
       ``scan_en`` and ``test_mode`` from their constants while they repair
       design rules.
   * - capacitance, ``place9611/X`` 376.4 fF against 300 fF, and
       ``u_capture.write_data[14]$_DFFE_PN0P_/Q`` 308.5 fF
     - The core reset tree was a placement repair's ``sg13g2_buf_1`` cells,
       which the rounds kept free of new buffers, and antenna diodes were
       added after the repair on pins that it had left near the limit.
     - ``flow/place.tcl`` builds the core reset tree in the same way (5,591
       sinks, 879 buffers). The rounds size the reset tree's buffers to 70%
       of their limit on the routed wires and buffer or size up every driver
       above 80% of its limit, the capture write data included, so that the
       diodes added afterwards leave margin.
   * - repair guard
     - A round that only resized a cell removed its nets' wires, and the
       guard counted only nets whose pins changed, so it could skip routing.
     - ``flow/guard.tcl`` counts nets without wires. ``make
       check-repair-guard-fails`` resizes one routed cell on a copy of the
       final database and shows the guard finding nets to route
       (``resize_only: FAIL the guard finds 2 nets`` on run R6).

Run R6
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - placement
     - +0.232
     -
     - scan enable and core reset trees built
   * - tree, global routes, repaired
     - +0.162
     - +0.100
     - tree mean 2.153 ns, spread 0.383 ns on global routes; 5 scan port
       delay cells
   * - global routing, repaired
     - -0.251
     - -0.052
     - no overflow
   * - detailed routing, extracted
     - -0.931
     - -0.062
     - 0 violations, 3,007 s
   * - first repair round
     - +0.082
     - +0.053 (shift)
     - 133 clock trim buffers, 102 drivers buffered, 360 cells added, 797
       nets without wires routed again
   * - first round, extracted
     - +0.078
     - +0.046
     -
   * - second repair round
     - +0.093
     -
     - 50 clock trim buffers, 10 drivers buffered
   * - final report
     - +0.088
     -
     - extracted at the slow corner

Hold in the table is the worst of both modes at the fast corner once the
rounds time shift mode. The whole ``signoff run signoff/str.toml`` on the
final database passed 28 checks, among them equivalence, RTL, gate-level
simulation, DRC, LVS (11 of 11 items), IR drop, power, routing, antenna,
mutants, coverage and slack (42 of 42 items, setup and hold in both modes at
every corner). It failed in one class::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout17461/X 305.2 fF (at most 300)

``fanout17461`` is a ``sg13g2_buf_1`` that the second round inserted on the
1.35 mm net ``net17451``, sized from wire-load models because the new net had
no extracted wire yet, and the net also carries three antenna diodes. No
round follows the second one, so its buffers are never seen on routed wires.
The new ``route_fix`` stage (``flow/route_fix.tcl``) reads the second round's
extracted wires, sizes up every buffer whose load exceeds 80% of its limit
(to the next size that brings it under 70%) and buffers other drivers there,
legalizes only the changed cells, and routes their nets again.

The project's checks on run R6's final database passed: floorplan
(utilization 54.3%), clock tree (insertion 2.421 to 2.897 ns, spread
0.476 ns), scan shift through the 8 chains, four-state reset on the RTL and
sample hold (+0.111 ns at the fast corner). Reset on the final netlist and
the latencies were not run on it, since run R7 followed.

Run R7
------

Run R7 is ``make signoff`` on commit 3d3ccd7 with 8 threads per stage. The
base flow from synthesis to the GDS ran from an empty build folder on commit
f0eaf6c, and ``make signoff`` stopped after the base GDS with ``No rule to
make target '/6_final.gds'``, because the ECO folder was set after the rule
that names it. Commit 3d3ccd7 changes only that assignment in the Makefile,
so ``make signoff`` on it reused the base stages by their input hashes and
went on with the ECO and the sign-off of both revisions. The ECO was built
again with the repair of dd349b9, as the ECO section below says.

Every stage up to the second repair round gave the same figures as run R6,
with the same scripts and 8 threads.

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
     - 217
     - +0.232
     -
     - scan enable tree 1,025 buffers (1 + 2 + 14 + 112 + 896 by level),
       core reset tree 879 buffers
   * - clock tree, repair, shift repair
     - 411
     - +0.162
     - +0.100
     - insertion 2.035 to 2.460 ns on global routes; 92 delay cells on the
       sample inputs, 5 on the scan ports
   * - global routing, repaired
     - 135
     - -0.251
     - -0.052
     - no overflow (Metal2 32.0%, Metal3 32.2% of resources)
   * - detailed routing, extracted
     - 1,349
     - -0.931
     - -0.062
     - 0 violations after two antenna rounds
   * - first repair round
     - 888
     - +0.082
     - +0.053
     - 133 clock trim buffers, 102 drivers buffered, 360 cells added, 797
       nets routed again
   * - second repair round
     - 679
     - +0.093
     - +0.053
     - extracted +0.078 / +0.046 ns before it; 50 clock trim buffers, 10
       drivers buffered, 79 cells added, 174 nets routed again
   * - route fix
     - 295
     - +0.088
     - +0.053
     - ``fanout17461`` 305 fF and ``wire17462`` 255 fF sized up to
       ``sg13g2_buf_2``, ``u_bank0.gen_sram[2].u_sram.rdata[45]$_DFF_P_``
       (283 fF) buffered; 6 nets routed again, 0 violations
   * - final, GDS
     - 48
     - +0.088
     -
     - TNS 0, extracted at the slow corner

Times include extraction. Hold is the worst of both modes at the fast corner.

Whole sign-off of the base revision
-----------------------------------

``signoff run signoff/str.toml --record`` on run R7's final database::

   SIGNOFF PASS str: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Among its lines::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_pass_cycles=27344 synth_cells=62875 die_area_um2=5.5488e+06 core_area_um2=5.4827e+06 cell_area_um2=1.0947e+06 wire_length_um=4.3742e+06 power_mw=71.327 period_ns=8.333 setup_slack_ns=0.088161 hold_slack_ns=0.039352 timed_endpoints=39415 exceptions=9 excepted_endpoints=14 max_delays_ns=8.333

Before and after, by class
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are the whole sign-off's figures on the final database.

.. list-table::
   :header-rows: 1

   * - Class
     - Run R5 (ecbc06d)
     - Run R7
   * - setup, slow corner
     - +0.160 ns
     - +0.088 ns
   * - hold, functional mode
     - passed at every corner
     - +0.039 ns at the fast corner
   * - hold, shift mode
     - -0.031 ns fast, -0.005 ns typical, on ``scan_in[6]``
     - +0.039 ns at the fast corner
   * - slew
     - 9 pins over, worst 2.600 ns against 2.507 ns
     - 0 pins over at every corner and mode
   * - capacitance
     - 6 pins over, worst 376.4 fF against 300 fF
     - 0 pins over at every corner and mode
   * - fan-out
     - 0 over
     - 0 over (reset tree buffers at 8 of 8)
   * - routing, DRC, LVS, antenna
     - 0 violations, no marker, 11 of 11, pass
     - 0 violations, no marker, 11 of 11, pass
   * - static IR drop
     - 0.08% VDD, 0.06% VSS
     - 0.078% VDD, 0.065% VSS
   * - power, workload
     - 72.0 mW
     - 71.3 mW
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 0, 3 and 103, mutant 23 set aside)
   * - ``signoff/pending``
     - 4 rows
     - empty

Setup lost 0.072 ns against run R5 and stays non-negative. The scan port
delay cells, the scan enable and reset trees built at placement and the hold
repair in both modes change the placement and the repair rounds. Run R5's
worst path was not written into its record, so the two runs are not compared
path by path.

Worst setup path
~~~~~~~~~~~~~~~~

From ``timing/func/slow_1p08V_125C/setup.rpt`` of the sign-off: start
``gen_lane[2].u_lane.term_power[0]$_DFFE_PN0P_``, end
``gen_lane[2].u_lane.power_other[28]$_DFFE_PN0P_``, group ``clk``, slack
+0.0882 ns.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
     - Cells
   * - launch clock, pin to register
     - 2.772
     - trunk, tap 7, lane 2's clock gate, 4 levels of its gated tree
   * - clock to output
     - 0.608
     - ``sg13g2_sdfrbpq_1`` driving 73 fF
   * - carry chain
     - 3.292
     - an inverter and 14 alternating ``a21oi``/``o21ai``/``a21o`` stages of
       the power accumulator's adder, 0.14 to 0.24 ns each
   * - sum bit
     - 0.970
     - ``cell_548``, a ``sg13g2_xor2_1`` driving 86.7 fF with a 1.13 ns slew
   * - compare and select
     - 2.750
     - 18 ``nor``/``nand`` stages up to the D pin
   * - capture
     - -0.354 setup, -0.250 uncertainty, +0.219 pessimism removed
     - capture clock 2.532 ns after the clock edge, 0.240 ns before the
       launch

What limits it: 7.62 ns from the launch clock pin to the D pin in one cycle of lane 2's
power comparison, a ripple-carry sum followed by a compare, and within it
one ``sg13g2_xor2_1`` that drives two loads over a long wire and takes
0.97 ns. The capture register is clocked 0.24 ns before the launch register
by lane 2's own gated tree, most of which the removed pessimism (0.22 ns)
gives back. The next paths are +0.170 ns and +0.171 ns.

Project checks on the base revision
-----------------------------------

``make signoff-base`` ran the project's checks on run R7's final database
and netlist after the sign-off. Each passed, and each planted fault failed
its check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``check-final``)
     - pass, utilization 54.3% (1,094,662 um2 of cells), 0 cells in the ECO
       area or the SRAM keep-outs, 6,541 flops in 8 chains, 169 pins on their
       sides
   * - clock tree (``check-clock``), slow corner SPEF
     - pass, 6,554 sinks, insertion 2.421 to 2.897 ns (mean 2.667 ns), spread
       0.475 ns, 23 symbol output registers at or before the mean
   * - scan shift (``check-scan``), final netlist
     - pass, 6,541 flops in 8 chains flushed
   * - four-state reset (``check-reset``)
     - pass on the RTL and on the final netlist, 3 phases each
   * - latencies (``check-latency``)
     - pass on the synthesized and the final netlists: window 8, 7 and 8
       cycles (track2, track4, track_below2), loop 4 cycles
   * - sample hold (``check-sample-hold``)
     - pass, worst +0.111 ns at the fast corner
   * - planted faults
     - a damaged floorplan, a late clock leaf, a cut chain, an output
       register without reset, a sample register without its delay cells,
       late symbol outputs and a round that only resizes each failed their
       check (``resize_only: FAIL the guard finds 2 nets to route after the
       resize``)

ECO revision on run R7
----------------------

``make eco`` (scripts of 3d3ccd7) built the ECO revision on run R7's final
database in 828 s with 0 routing violations after each stage: the 23
``sym_*`` pins moved 551.88 um north, their port buffers moved beside their
drivers, and the repair sized 7 cells, so that ``sym_*`` setup went from
+0.192 ns on the base pins at the ECO budget to +0.026 ns after the move and
+0.318 ns after repair. The worst slack of the design stayed +0.088 ns.

``make signoff-eco`` ran ``signoff run signoff/str_eco.toml --record``, which
failed ``frozen`` alone::

   fail placement: 1 changes: place8335 (was 3129.12 839.16 R0, is 3128.64 839.16 R0)
   SIGNOFF FAIL str_eco (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

``place8335`` drives the ``sym_q[5]`` port buffer, and the repair sized it
from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, so legalization moved it one site.
Commit bdea2e4 listed it under ``frozen.except``, and the same database then
passed (``SIGNOFF PASS str_eco: 30 passed``). That exception named a cell
that the repair chose on this one base: run R7C's repair sized 18 other cells
and would have failed the check both on their moves and on the listed name
that matched no change. Commit dd349b9 therefore removes the exception and
makes the repair give every cell other than a symbol port buffer its base
master back when it grew wider. ``make eco`` on the same base then set
``place8335`` back (``sym_*`` +0.173 ns before routing, +0.211 ns final),
and the whole release run on that database gave::

   SIGNOFF PASS str_eco: 31 passed; not applicable: rebuilt, levels, faults

The project's checks on that ECO database and netlist passed: clock tree
(the base's figures, 2.421 to 2.897 ns, spread 0.475 ns), scan shift through
the 8 chains, four-state reset, both latencies (window 8, 7 and 8 cycles,
loop 4), sample hold (+0.111 ns), floorplan with the symbol pins in the
north third, and the share check: 0 cells added, 23 moved, 6 resized, 0
removed, 23 counted as moved, 0.030% of 75,410 cells against 4%. The base
database failed the ECO's floorplan check, and a copy with 3,769 cells moved
failed the share check (5.027%), as their planted faults should.
``doc/eco.rst`` gives the figures in full.

Release runs
------------

``signoff run ... --release`` passed on both of run R7's databases, the base
with the configuration of f0eaf6c and the ECO with that of dd349b9::

   SIGNOFF PASS str: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS str_eco: 31 passed; not applicable: rebuilt, levels, faults

Each record check compared 16 figures with ``runs/signoff.csv`` and passed.
The kit's extra DRC rules were not run, which the tool notes for a release of
over 10,000 cells. The verdict lines of both release runs, the worst setup
path, the route fix stage, the share check and the frozen failure are in
``runs/reports/r7/``.

Run R7C, a clean clone
----------------------

Run R7C is ``make signoff`` from a clean clone of bdea2e4 with an empty build
folder, started while other runs loaded the machine. It built the base flow
from synthesis to the GDS, signed it off and ran the project's checks on it;
its ECO stages were stopped twice and the ECO was built again after the
fixes of dd349b9 and f4ad687, with ``make signoff-eco`` of f4ad687 on the
same clone. No base flow file changed between those commits.

The base diverged from run R7 in the clock tree stage. The synthesized
netlist was identical (same hash), and the logs of global placement, scan
stitching and placement were identical line by line; the tree stage's branch
balancing gave 1.826 to 2.291 ns against 1.826 to 2.288 ns in run R7, and
every later stage differed from there. The cause was not found. The tree
stage and those after it ran on 8 threads each, with other runs on the
machine, so that the flow is not shown to repeat exactly under load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R7
     - Run R7C
   * - setup, slow corner (sign-off)
     - +0.088 ns
     - +0.220 ns
   * - hold, both modes, fast corner (sign-off)
     - +0.039 ns
     - +0.031 ns
   * - route fix
     - 2 buffers sized up, 1 driver buffered
     - 3 buffers sized up, 2 drivers buffered
   * - power, workload
     - 71.3 mW
     - 73.0 mW
   * - static IR drop
     - 0.078% VDD, 0.065% VSS
     - 0.083% VDD, 0.065% VSS
   * - utilization
     - 54.3%
     - 54.4%
   * - clock insertion, spread (clock check)
     - 2.421 to 2.897 ns, 0.475 ns
     - 2.457 to 2.959 ns, 0.501 ns
   * - sample hold, fast corner
     - +0.111 ns
     - +0.181 ns
   * - base sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

On run R7C's base the project's checks all passed: floorplan, clock tree,
scan shift, four-state reset on the RTL and the final netlist, both latencies
on the synthesized and final netlists, sample hold, and every planted fault.

Its ECO showed two faults of the ECO's repair that run R7's base did not.
With the scripts of dd349b9, the repair sized 18 cells, among them hold
buffers near the old pins that it made ``sg13g2_buf_1`` in place of
``sg13g2_dlygate4sd3_1``. Those were left free, legalization moved them to
make room for the larger port buffers, and the sign-off's frozen check
failed::

   fail placement: 6 changes: hold17808 (was 3241.44 820.26 MX, is 3242.88 820.26 MX), hold17810 (was 3215.04 831.6 R0, is 3216.48 831.6 R0), ...

Commit f4ad687 locks every base cell but the port buffers while the ECO
legalizes, and run R7C's ECO was built again with it: ``sym_*`` setup
+0.313 ns in the flow's final report, with those buffers in their places.
On run R7's base the scripts of f4ad687 wrote the same repaired database as
those of dd349b9, byte for byte (6 resized, 2 moved in the repair, ``sym_*``
+0.211 ns), so the later ECO stages were not run again and run R7's release
database stands for f4ad687.

``make signoff-eco`` of f4ad687 on run R7C's clone then gave::

   SIGNOFF PASS str_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with ``frozen`` 7 of 7 (the sign-off counted 0 cells added, 0 removed, 18
resized and 23 moved, 62 nets routed again), setup +0.220 ns and hold
+0.031 ns for the whole design, and power 73.1 mW. The project's checks in the
same target passed on its ECO database and netlist: clock tree (6,554 sinks,
insertion 2.464 to 2.959 ns, spread 0.495 ns, against 2.457 to 2.959 ns and
0.501 ns on its base, with the same tree cells and places; the rerouted nets
change the extracted wires near it), scan shift through the 8 chains,
four-state reset, both latencies, sample hold (+0.181 ns), floorplan with
the symbol pins in the north third (54.4%), and the share check: 0 cells
added, 23 moved, 18 resized, 0 removed, 29 counted as moved, 0.038% of
75,738 cells. Its planted faults failed as they should (5.034% on the copy
with cells moved).


