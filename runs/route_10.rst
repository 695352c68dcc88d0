Release 1.1 with decap and spare cells: runs T10 and R10
========================================================

Release 1.0 left the rows with fill cells alone after routing, so the block
had no decoupling capacitance and no spare cells. Commit 5bb1fff adds both to
the base flow. ``flow/spares.tcl`` places 99 clusters of spare cells after
global placement and scan stitching, ahead of legalization, repair and the
clock tree, and ``flow/route.tcl`` fills the free row sites with decap ahead
of detailed routing. The later stages remove fill cells only, plus the decap
that a new or resized cell needs. Run T10 tried the new stages on the
full-size design, and run R10 is the ``make signoff`` of the release.

Run T10, the spare stage on the full design
-------------------------------------------

Run T10 ran the spare stage's first version and the stages after it from a
scan database that release 1.0's flow (be2b512) had built, in a checkout of
its own, and stopped in the clock tree stage:

.. code-block:: text

   Error: cts.tcl, 316 invalid command name "NULL"

The spare flip-flops had no clock net. The spare stage tied every input of
signal type SIGNAL, and the database types a flop's ``CLK`` as CLOCK, so
``CLK`` was passed over. The stage now connects ``CLK`` to the core clock
before it filters the other pins. The same run's logs then showed the spare
cells' supply pins left open:

.. code-block:: text

   [WARNING ODB-0383] spare_61_buf_0 is marked do not touch and will be skipped in global connections.

The stage held each cell with ``dont_touch`` as it made it, and
``global_connect`` passes over held cells. It now connects the supplies of
every spare cell first, stops if any supply pin is still open, and only then
sets the hold. Both fixes are in 5bb1fff. On the globally routed database of
run T10, the decap stage stopped in ``check_placement`` (113 cells not in
rows): the ECO area's blockage cuts the row below its south edge, which the
stage had filled. Rows that the blockage touches at all now end at the ECO
area.

Run R10, make signoff of 5bb1fff and 571e834
--------------------------------------------

``make signoff`` of 5bb1fff started on a clean clone with an empty build
folder, at 8 threads a stage. It stopped in the first repair round on the
routed wires:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 11 instances:
   [INFO DPL-0035]  u_capture.write_data\[0\]$_DFFE_PN0P_
   [INFO DPL-0035]  u_bank1.gen_sram\[2\].u_sram.rdata\[54\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Repair had upsized eleven flops whose neighbours are locked, as every
unchanged cell is in that legalization. The decap is fixed, so no free run
within reach was as wide as a flop, and legalization gave up. Commit 571e834
adds ``flow/decap_room.tcl``: each new, moved or resized cell that overlaps
another cell goes to the nearest place in the rows whose only occupants are
decap, and that decap is removed. The repair rounds, the route fix and both
ECO stages call it ahead of legalization. ``make signoff`` of 571e834 then
ran on the same clone. The stages up to detailed routing have the same
inputs in both commits, so their databases were kept, and the flow went on
from the first repair round.

.. code-block:: text

   route: 81371 sg13g2_decap_8 and 6314 sg13g2_decap_4 placed in 594853 of 1069256 free sites (1079301 um2); 474403 sites (860757 um2) left free
   route_repair: 736 new, moved or resized cells, 40 decap cells removed under them
   route_repair: 736 new, moved or resized cells placed, 704 of them moved up to 96.7 um, 617 decap cells removed for them
   route_repair: 63 new, moved or resized cells placed, 46 of them moved up to 22.8 um, 16 decap cells removed for them
   route_fix: 7 new, moved or resized cells placed, 4 of them moved up to 7.6 um, 4 decap cells removed for them
   eco: 23 new, moved or resized cells placed, 23 of them moved up to 4.8 um, 14 decap cells removed for them

Most of the cells that moved were new buffers, which repair puts on their
driver and legalization always moves. The first repair round added 468
delay buffers on early clock leaves, against 127 in run R9: on the extracted
wires the latest clock sinks, the read registers of
``u_bank1.gen_sram[0]``, arrived at 2.658 ns, 0.83 ns after the earliest,
and every leaf more than 0.45 ns early is raised. The spare flip-flops
arrived from 2.039 to 2.370 ns, inside that range. The second round found
2.047 to 2.566 ns and added 2. The decap cost routing time: each detailed
routing pass, the incremental ones after repair and each antenna round
included, took longer than in run R9. Runs T10 and a CI run shared the
machine with run R10's detailed routing, and run R11 with its ECO and
sign-off.

.. list-table:: Base revision, run R9 against run R10
   :header-rows: 1

   * - Figure
     - Run R9 (423a923)
     - Run R10 (571e834)
   * - setup, slow corner, sign-off
     - +0.131 ns
     - +0.049 ns
   * - hold, both modes, fast corner, sign-off
     - +0.040 ns
     - +0.052 ns
   * - power, workload, sign-off
     - 71.4 mW
     - 76.1 mW (clock 33.5 mW)
   * - placed cells without fill or decap, sign-off
     -
     - 77,428
   * - cell area, sign-off
     - 1,094,960 um2
     - 1,127,621 um2
   * - utilization, floorplan check
     - 54.3%
     - 54.9%
   * - decap
     - none
     - 87,003 cells, 1,071,467 um2, 2.978 nF
   * - spare cells
     - none
     - 99 clusters, 1,287 cells and 495 tie cells
   * - clock insertion, clock check
     - 2.429 to 2.894 ns, spread 0.465 ns
     - 2.126 to 2.592 ns, spread 0.466 ns
   * - clock trim buffers, repair rounds
     - 127 and 72
     - 468 and 2
   * - static IR drop, sign-off
     - 0.077% VDD
     - 0.109% (1.31 mV)
   * - wire length, sign-off
     - 4.37 m
     - 4.45 m
   * - sign-off verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 27 passed, clocks failed

.. list-table:: Run time by stage, seconds
   :header-rows: 1

   * - Stage
     - Run R9
     - Run R10
   * - synthesis
     - 41
     - 65
   * - global placement, scan, spares, placement
     - 198
     - 298
   * - clock tree, repair, shift repair
     - 360
     - 687
   * - global routing
     - 120
     - 239
   * - detailed routing with decap
     - 1,454
     - 2,511
   * - first repair round
     - 1,030
     - 1,859
   * - second repair round
     - 918
     - 2,799
   * - route fix
     - 298
     - 1,110
   * - final, GDS
     - 56
     - 58
   * - ECO, pin move
     -
     - 672

Run R10's times are not a clean measure: run T10's stages and a CI run
shared the machine up to detailed routing, and run R11 from the ECO on.
Every detailed routing pass after repair ran its antenna rounds twice in
run R10.

The tree came out 0.30 ns earlier than in run R9. The spare flip-flops
joined the clock pin's sinks ahead of the trunk, and the trunk's twelve taps
fell elsewhere. So insertion has 0.408 ns left under its 3.0 ns limit,
against 0.106 ns in run R9, and the spread is the same.

The worst setup path is ``u_score.square_im[2]`` to
``u_score.sram_wdata[27]`` at +0.049 ns, through the score unit's squaring
adder. Its largest stage is ``u_score.cell_8166`` (``sg13g2_xor2_1``), which
takes 1.53 ns to drive 142 fF of wire to the write data register 291 um
south; an earlier version of this record named ``u_score.cell_7999``
(``sg13g2_nand2_2``, 0.66 ns into 149 fF) instead. ``runs/route_12.rst``
breaks the path down. The lane 2 power comparison of run R9 comes
next at +0.180 ns. Both revisions' excerpts are in ``runs/reports/r10/``.

Sign-off of run R10 and its fixes
---------------------------------

The base revision's sign-off failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 218 s
           fail slew/func/typ_1p20V_25C: 243.67 ps (at most 150), u_bank0.read_data[54]$_DFFE_PN0P_/CLK; 6 of 6739 pins over
   SIGNOFF FAIL str (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, among them DRC with no marker, LVS (11 of 11),
routing, equivalence, gate-level simulation, IR drop and power. The six pins
are five read-data registers of bank 0 and ``spare_13_dff_0``, in bank 0's
channel, on the leaf ``clknet_5_28__leaf_clock_registers_8_net``. Its
``sg13g2_buf_16`` stands in the corridor at (1,256.6, 1,145.3) um, and the
wire crosses the A2 SRAM strip to its loads 230 um north (299 ps at the slow
corner). Commit 472ec8d adds a step to the route fix, the scripted last
stage on the routed wires: each clock leaf whose register pins read over
170 ps at the slow corner gets a ``sg13g2_buf_8`` at its registers' centre.
On run R10's last repair database it buffers that leaf and the one of
clusters 18 and 19 (175 ps), and no other.

The spare check failed on the 99 tie-high nets:

.. code-block:: text

   spare_check: FAIL tie net spare_00_tiehi_0_net is not dont_touch
   spare_check: 99 of 99 clusters found, 1287 spare cells, 495 tie cells, 1.75% of 73602 logic cells; 87003 decap cells, 1071467 um2
   spare_check: FAIL (99 failures)

Each repair round holds every net that reaches a ``RESET_B`` pin while it
repairs, and releases them all after, the spare flip-flops' tie-high nets
among them. Commit 2c81856 leaves nets that are held already out of that
list. Every other rule of the check passed on both revisions: all 99
clusters whole and in place, every input tied, every output open, the spare
flops out of the chains and on the clock tree, the farthest logic cell
142.6 um from a cluster, and 1,880 um2 of decap in the least logic tile.

The scan shift simulation flushed all eight chains of the base netlist, then
failed on its count:

.. code-block:: text

   scan_shift: FAIL the chains hold 6541 flops of 6739

It counted every scan flop of the netlist as one that the chains must hold,
the 198 spare flops too. Commit cf84701 leaves the spare flops out of that
count, and reports them apart. The check itself still wants every other
scan flop in a chain, and the spare check holds that no spare is in one. The
fixed check then passed on run R10's base netlist, run outside
``make signoff``, and the ECO revision's check in run R10's ``make signoff``
ran with it.

Run R11
-------

Run R11 is ``make signoff`` of 2c81856 on a second clone, started from run
R10's databases up to detailed routing, whose inputs are unchanged. Commit
472ec8d reached that clone before its route fix. Its repair rounds gave the
same figures as run R10's, and its route fix buffered the two leaves:

.. code-block:: text

   route_fix: clknet_5_28__leaf_clock_registers_8_net reaches 6 registers at 299 ps, buffered by clock_leaf_1
   route_fix: clknet_5_31__leaf_clock_registers_8_net reaches 6 registers at 175 ps, buffered by clock_leaf_2
   final: worst slack 0.049 ns, TNS 0.000 ns

On its base final database the spare check passed (99 of 99 clusters, the
tie-high nets held, least logic tile 1,880 um2). Run R11 was in the ECO's
repair stage when this record was written. Its ECO was later completed,
and the sign-off of both revisions was run outside make on its databases, without
``--record``: every check passed but ``record``, which compared the figures
with run R9's record (cell area and power grew with the new cells), and the
clock-pin slew was 121.98 ps. Run R12, the clean ``make signoff`` of release
1.1, wrote the same databases (``runs/route_12.rst``).

Run R10's ECO
-------------

The ECO on run R10's base moved the 23 symbol port buffers and removed 14
decap cells for them. Its sign-off gave the base's verdict, the clock-pin
slew alone failing, with the frozen table passing (7 of 7). The share check
and the ECO's floorplan check were run outside make on its databases:

.. code-block:: text

   eco_share: 0 cells added (0 antenna diodes), 23 moved, 1 resized, 0 removed, so 23 counted as moved
   eco_share: PASS, 23 cells added or moved, 0.030% of the base's 77441 cells (0.032% of its 288402 instances with 70 fillers placed anew), limit 4.0%

In its ``make signoff``, the ECO's scan shift check (with the count of
cf84701), reset check and sample hold check (+0.284 ns) passed. Its latency
check and the checks after it were still running when this record was
written.

.. figure:: images/route_10.png

   Run R10, base revision.

.. figure:: images/route_10_eco.png

   Run R10, ECO revision, with the symbol pins in the north third of the east
   edge (the pins are too small to show at this scale).

.. figure:: images/route_10_marked.png

   Run R10, base revision: spare clusters in green, decap in cyan, with the
   wires hidden. The ECO area in the north-east stays empty.
