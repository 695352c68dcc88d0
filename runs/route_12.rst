Release 1.1 signed off: run R12
===============================

Run R12 is one uninterrupted ``make signoff`` of commit ca8018f from a
clean clone with an empty build folder, at 8 threads a stage. It built both
revisions with decap and spare cells from synthesis to the GDS, and then ran
the whole sign-off (with ``--record``) and the project's checks on each.
It took 13,519 s (225 minutes). Both sign-offs passed and every project
check passed on both revisions, and every ``FAIL`` line in its log comes from
a planted fault that its check caught, but the target ended with exit status
2: the share check's planted fault stopped before its check could run (see
the last section).
``signoff run ... --release`` on both revisions, ``make views`` and
``make views-eco`` followed on the same clone; both release runs passed, and
their record checks compared 16 figures each with run R12's
``runs/signoff.csv`` (excerpts in ``runs/reports/r12/release_*.txt``).

Run R12 wrote the same databases as runs R10 and R11. Its synthesized
netlist and its databases after placement, the clock tree and detailed
routing are byte for byte those of run R10, and every later database of
both revisions (both repair rounds, the route fix, the base and ECO final
databases and netlists) is byte for byte that of run R11, which started from
run R10's detailed routing with the same flow. The GDS files differ in their
bytes and were not compared further. So every figure of run R11 is run
R12's too, and the flow repeats at 8 threads across a clean start and a
resumed one.

.. list-table:: Sign-off of run R12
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
     - +0.049 ns
     - +0.049 ns
   * - hold, both modes, fast corner
     - +0.052 ns
     - +0.052 ns
   * - ``sym_*`` setup, slow corner
     - +1.158 ns
     - +0.314 ns
   * - ``smp_*`` hold, fast corner (sample hold check)
     - +0.284 ns
     - +0.284 ns
   * - clock-pin slew, typical corner
     - 121.98 ps at ``spare_68_dff_1/CLK`` (at most 150 ps)
     - the same
   * - power, workload
     - 76.09 mW
     - 76.18 mW
   * - static IR drop
     - 0.109% VSS, 0.098% VDD
     - the same
   * - DRC, LVS
     - no marker, 11 of 11
     - the same
   * - wire length
     - 4.455 m
     - 4.468 m

Release 1.1 against release 1.0
-------------------------------

.. list-table:: Run R9 (release 1.0) against run R12 (release 1.1)
   :header-rows: 1

   * - Figure
     - Run R9 (423a923)
     - Run R12 (ca8018f)
   * - setup, slow corner, sign-off
     - +0.131 ns
     - +0.049 ns
   * - hold, both modes, fast corner, sign-off
     - +0.040 ns
     - +0.052 ns
   * - power, workload, sign-off
     - 71.4 mW
     - 76.1 mW
   * - cell area, sign-off (fill and decap left out)
     - 1,094,960 um2
     - 1,127,668 um2
   * - placed cells without fill or decap, share check
     - 75,426
     - 77,443
   * - utilization, floorplan check
     - 54.3%
     - 54.9%
   * - decap, decap report
     - none
     - 86,999 cells, 1,071,416 um2, 2.978 nF; 6.8 times the 0.440 nF
       switched a cycle
   * - spare cells, spare check
     - none
     - 99 clusters, 1,287 cells and 495 tie cells, 1.75% of 73,604 logic
       cells
   * - clock insertion and spread, clock check
     - 2.429 to 2.894 ns, spread 0.465 ns
     - 2.126 to 2.592 ns, spread 0.466 ns (ECO: 2.128 to 2.592, 0.464)
   * - clock trim buffers, repair rounds
     - 127 and 72
     - 468 and 2
   * - static IR drop, sign-off
     - 0.077%
     - 0.109%
   * - ECO share, share check
     - 31 counted as moved, 0.041%
     - 23 counted as moved (0 added, 23 moved, 1 resized in place, 0
       removed), 0.030%
   * - sign-off verdicts, ``--record``
     - SIGNOFF PASS, 29 and 30 passed
     - SIGNOFF PASS, 28 and 29 passed

Run R9's sign-off had one check more on each revision because its
``record`` check compared figures; run R12's ``--record`` wrote them, so
that check had nothing to judge (N/A). The release runs compare them.

.. list-table:: Run time by stage, seconds, 8 threads a stage
   :header-rows: 1

   * - Stage
     - Run R9
     - Run R12
   * - synthesis
     - 41
     - 49
   * - global placement, scan, spares, placement
     - 198
     - 234
   * - clock tree, repair, shift repair
     - 360
     - 441
   * - global routing
     - 120
     - 141
   * - detailed routing with decap and two antenna rounds
     - 1,454
     - 2,222
   * - first repair round
     - 1,030
     - 1,476
   * - second repair round
     - 918
     - 2,221
   * - route fix
     - 298
     - 855
   * - final, GDS
     - 56
     - 53
   * - ECO: pin move, extraction, repair, final, GDS
     - 861 in all
     - 557, 21, 575, 55, 8
   * - whole ``make signoff``
     - 9,816
     - 13,519

The base flow took 7,767 s with the three extractions (22 to 23 s each),
against 4,551 s in run R9, and the ECO 1,216 s against 861 s. Each
revision's sign-off with the project's checks took about 38 minutes. Run R11's own sign-off and ECO stages, at 4 threads,
shared the machine with run R12's synthesis and placement, its repair
rounds and its route fix, so those times are not a clean measure. The decap
is most of the growth: each detailed routing pass after repair runs the router's first
passes over about 2.8 million Metal1 shapes, decap included, and its
antenna rounds.

What the new cells did to the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree came out 0.30 ns earlier than in run R9, with the same spread. The
198 spare flip-flops joined the core clock's sinks ahead of the trunk, and
the trunk's taps fell elsewhere. Insertion has 0.408 ns left under its
3.0 ns limit, against 0.106 ns in run R9. On the extracted wires the first
repair round found the clock arrivals at 1.828 to 2.658 ns, and raised every
leaf more than 0.45 ns early with 468 delay buffers (127 in run R9); the
second round found 2.047 to 2.566 ns and added 2. The route fix buffered
the two leaves that cross an SRAM strip to their registers
(``clknet_5_28__leaf_clock_registers_8_net`` at 299 ps and
``clknet_5_31__leaf_clock_registers_8_net`` at 175 ps at the slow corner),
so the worst clock-pin slew at the typical corner fell from run R10's
243.67 ps to 121.98 ps. The spare flops' clock pins are sinks of the
balanced tree, so the clock check's insertion and spread include them.

Worst setup path
~~~~~~~~~~~~~~~~

From ``timing/func/slow_1p08V_125C/setup.rpt`` of the base sign-off (excerpt
in ``runs/reports/r12/worst_setup.rpt``): start
``u_score.square_im[2]$_DFFE_PN0P_``, end
``u_score.sram_wdata[27]$_DFFE_PN0P_``, slack +0.049 ns.

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ns)
     - Cells
   * - launch clock, pin to register
     - 2.475
     - trunk, tap 11, the score unit's clock gate, four tree levels and two
       trim buffers from the first repair round
   * - clock to output
     - 0.409
     - ``sg13g2_sdfrbpq_1``
   * - squaring adder
     - 5.999
     - 28 stages; ``u_score.cell_7999`` (``sg13g2_nand2_2``) takes 0.66 ns
       into 149 fF, and ``u_score.cell_8166`` (``sg13g2_xor2_1``) 1.53 ns
       into 142 fF
   * - last gate
     - 0.437
     - ``u_score.cell_8170`` (``sg13g2_a21oi_1``) at the register
   * - capture
     - -0.427 setup, -0.250 uncertainty, +0.163 pessimism removed
     - capture clock 2.014 ns after the edge, 0.461 ns before the launch

What limits it: the last XOR of the squaring adder stands in the corridor
at (2,575.7, 631.3) um, and its one load, the gate in front of the write
data register, stands 291 um south at (2,574.2, 340.2) um beside the score
unit's SRAM. An ``sg13g2_xor2_1`` drives that wire at a 1.82 ns edge. The
launch register's leaf also carries two of the first repair round's trim
buffers, which put it 0.461 ns after the capture register's. Run R10's
record named the NAND2 as the largest stage of this path; the XOR is.

Decap and spare cells
---------------------

From ``make report-decap`` on both final databases, with each revision's
sign-off power (excerpts in ``runs/reports/r12/``):

.. code-block:: text

   decap_report: reading build/flow/6_final.odb
   decap_report: 86999 decap cells, 1071416 um2, 2.978 nF at the typical corner, in 126 tiles of 200 um (15 to 25414 um2 a tile)
   decap_report: wrote 126 tiles to runs/reports/r12/decap_tiles_base.csv
   decap_report: 76.1 mW at 1.20 V and 120 MHz switches 0.440 nF a cycle, so the decap is 6.8 times that
   decap_report: 2258 clock tree drivers, nearest decap 7.7 um at the median, 13.7 um at the 95th percentile, 45.4 um at most
   decap_report: u_bank0.gen_sram\[0\].u_sram.u_macro, nearest decap 27.6 um from a supply pin, 22471 um2 of decap within 50 um of its edge
   decap_report: u_bank0.gen_sram\[1\].u_sram.u_macro, nearest decap 28.3 um from a supply pin, 15297 um2 of decap within 50 um of its edge
   decap_report: u_bank0.gen_sram\[2\].u_sram.u_macro, nearest decap 27.7 um from a supply pin, 18550 um2 of decap within 50 um of its edge
   decap_report: u_bank0.gen_sram\[3\].u_sram.u_macro, nearest decap 28.1 um from a supply pin, 36295 um2 of decap within 50 um of its edge
   decap_report: u_bank0.gen_sram\[4\].u_sram.u_macro, nearest decap 28.3 um from a supply pin, 28684 um2 of decap within 50 um of its edge
   decap_report: u_bank0.gen_sram\[5\].u_sram.u_macro, nearest decap 29.4 um from a supply pin, 44859 um2 of decap within 50 um of its edge
   decap_report: u_bank1.gen_sram\[0\].u_sram.u_macro, nearest decap 30.6 um from a supply pin, 20102 um2 of decap within 50 um of its edge
   decap_report: u_bank1.gen_sram\[1\].u_sram.u_macro, nearest decap 30.1 um from a supply pin, 23948 um2 of decap within 50 um of its edge
   decap_report: u_bank1.gen_sram\[2\].u_sram.u_macro, nearest decap 30.9 um from a supply pin, 27448 um2 of decap within 50 um of its edge
   decap_report: u_bank1.gen_sram\[3\].u_sram.u_macro, nearest decap 27.9 um from a supply pin, 36838 um2 of decap within 50 um of its edge
   decap_report: u_bank1.gen_sram\[4\].u_sram.u_macro, nearest decap 29.3 um from a supply pin, 38747 um2 of decap within 50 um of its edge
   decap_report: u_bank1.gen_sram\[5\].u_sram.u_macro, nearest decap 27.4 um from a supply pin, 40955 um2 of decap within 50 um of its edge
   decap_report: u_score.u_sram.u_macro, nearest decap 28.0 um from a supply pin, 24806 um2 of decap within 50 um of its edge
   decap_report: done

On the ECO database the decap report gives 86,985 cells, 1,071,254 um2 and
2.977 nF, 6.8 times the 0.441 nF switched a cycle at 76.2 mW; the ECO removed
14 decap cells for its moved buffers. The tile tables,
``runs/reports/r12/decap_tiles_base.csv`` and ``decap_tiles_eco.csv``, are
written by ``scripts/decap_report.tcl`` (``make report-decap`` with
``DECAP_TILES`` set).

Decap sits 7.7 um from a clock tree driver at the median (45.4 um at most)
and 27 to 31 um from each SRAM's nearest supply pin. The spare check passed on both revisions:

.. code-block:: text

   spare_check: reading build/flow/6_final.odb
   spare_check: 99 clusters planned
   spare_check: 99 of 99 clusters whole, 1287 spare cells and 495 tie cells found
   spare_check: 198 spare flops are sinks of the core clock tree, at most 14 cells below the port clk
   spare_check: 495 tie cells hold 2970 spare inputs
   spare_check: 1287 spare outputs open
   spare_check: 198 spare flops with SCD, SCE and D tied low
   spare_check: farthest logic cell input16048 at (1.2, 825.9) um, 142.6 um from a cluster centre, reach 150.0 um; 0 cells beyond
   spare_check: 94 logic tiles of 200.0 um, decap least 1880 um2 at (600, 1200) um, mean 8066 um2, total 1071416 um2
   spare_check: 99 of 99 clusters found, 1287 spare cells, 495 tie cells, 1.75% of 73604 logic cells; 86999 decap cells, 1071416 um2
   spare_check: PASS

The check failed on its damaged copy of each revision, as it must: one
cluster removed and the decap of one logic tile removed.

.. code-block:: text

   spare_check: FAIL cluster 49 in corridor is missing, none of its 18 cells is there
   spare_check: FAIL tile at (1600, 800) um holds 26332 um2 of logic and 0 um2 of decap, under 1500.0 um2

The project's other checks
--------------------------

Each check ran in ``make signoff`` on the revision's final database or
netlist, and each planted fault failed its check, except where this
section says otherwise (excerpts in ``runs/reports/r12/checks_base.txt``
and ``checks_eco.txt``):

- floorplan: utilization 54.9% on both revisions (54 +/- 2%), no cell in
  the ECO area or in an SRAM keep-out, 8 chains holding all 6,541 scan
  flops, the 198 spare flops out of them, and the symbol pins in the middle
  third of the east edge on the base and in the north third on the ECO;
- clock: 6,752 sinks, insertion and spread as in the table above, no
  symbol output register after the mean, and each SRAM's read registers
  clocked after it;
- scan shift: a pattern flushed through all 8 chains of both final
  netlists;
- four-state reset: every control output known after each reset, on the
  RTL and both final netlists;
- latencies: 8, 7 and 8 cycles and loop 4 on the synthesized and both final
  netlists;
- sample hold: +0.284 ns at the fast corner on both revisions;
- spares and decap: as above, on both revisions;
- share: 23 counted as moved, 0.030% of 77,443 cells.

The share check's planted fault did not run in ``make signoff``: the
script that moves every twentieth cell of a copy stopped on the first spare
cell, since odb refuses to move a FIRM instance:

.. code-block:: text

   [ERROR ODB-0359] Attempt to change the origin of FIRM instance spare_17_tielo_3
   Error: move_cells.tcl, 21 ODB-0359
   signoff-eco: check-eco-share-fails failed

``make signoff`` therefore ended with exit status 2 after every other check
had run and passed. Commit 395351e leaves fixed cells out of the copy's
moves, and ``make check-eco-share-fails`` then ran on run R12's databases in
the same clone: the share check failed on the copy, as it must.

.. code-block:: text

   move_cells: 3782 of 75648 movable cells moved one site east, 1782 fixed cells left in place
   eco_share: FAIL 3804 cells added or moved, 4.912% of the base's 77443 cells (1.343% of its 288402 instances with 70 fillers placed anew), limit 4.0%

``make signoff-eco`` of 395351e then ran again on the same clone and
databases: SIGNOFF PASS (29 passed) and every project check of the ECO
revision, the share check's planted fault included, with exit status 0 in
1,950 s (``runs/reports/r12/signoff_eco_rerun.txt``). ``make signoff-base``
had ended without a failure in run R12. The whole ``make signoff`` target
has not ended with exit status 0 in a single run on release 1.1.

.. figure:: images/route_12.png

   Run R12, base revision.

.. figure:: images/route_12_eco.png

   Run R12, ECO revision, with the symbol pins in the north third of the east
   edge (the pins are too small to show at this scale).

.. figure:: images/route_12_marked.png

   Run R12, base revision: spare clusters in green, decap in cyan, with the
   wires hidden. The ECO area in the north-east stays empty.
