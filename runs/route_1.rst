First routed database and sign-off run
======================================

Run R1 took the netlist of commit 6e02260 through the whole flow on the
provisional 3,144.96 x 1,572.48 um core: timing-driven placement as in run P3,
the clock tree balanced branch by branch, repair, global routing with a
repair round on the global routes, detailed routing and the GDS. It is the
first full-size database to reach a whole ``signoff run``, which was stopped
before its DRC decks had finished.

.. image:: images/route_1.png
   :width: 100%

Global routing at first reported -1.815 ns of setup slack against the +0.219
ns of the repaired placement, because nets that cross an SRAM strip detour
through the 50 um gaps between the macros and meet several times the load that
placement had estimated. One repair round on the global routes brought it back
to +0.051 ns. The detailed router started from 22,396 violations and ended
with none after 42 minutes.

.. list-table:: Sign-off of run R1
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, bench, coverage, mutants
     - pass
     - bench 16 of 16 items, coverage and mutants as at commit 6e02260
   * - placement, grid, macros, routing, corners, sdc, constrained, exceptions
     - pass
     - router's checker clean
   * - lvs
     - pass
     - 11 of 11 items, SRAMs as black boxes
   * - rtl, structure, crossings, equiv, power, ir, gate-level simulation of the
       final netlist
     - could not run
     - the netlist could not be read (below)
   * - antenna
     - fail
     - 34 nets, worst ratio 586.8 against 200 on Metal3
   * - parasitics
     - fail
     - 4 nets of the symbol clock tap without parasitics
   * - electrical
     - fail
     - slew 4.02 ns against 2.51 ns (75 pins), capacitance 463 fF against 300
       fF (62 pins), fanout 16 against 8 (4 clock buffers)
   * - slack
     - fail
     - setup -2.048 ns (162 endpoints, TNS -119.3 ns), hold -0.081 ns at the
       typical and -0.106 ns at the fast corner (58 endpoints)
   * - clocks
     - fail
     - clock slew 201.7 ps against 150 ps at the typical corner, one pin
   * - drc
     - not finished
     - the main decks had no marker when the run was stopped

The sign-off's own lines for the worst misses were::

   fail setup/func/slow_1p08V_125C: -2.0479 ns (at least 0), u_axi.bus_addr[4]$_SDFFE_PP0P_/Q to u_regs.step_increment[6]$_DFFE_PN0P_/D; 162 of 14041 endpoints miss, by 119.3 ns in all
   fail hold/func/fast_1p32V_m40C: -0.10639 ns (at least 0), u_bank0.request_data[34]$_DFFE_PN0P_/Q to u_bank0.gen_sram[0].u_sram.u_macro/A_DIN[34]; 58 of 14046 endpoints miss, by 2.524 ns in all
   fail capacitance/func/slow_1p08V_125C: 62 pins over; worst u_capture.write_data[11]$_DFFE_PN0P_/Q 463.3 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_gen_lane[3].u_lane.gated_clk/X 16 (at most 8)
   error run: yosys exited with 1: ... ERROR: Cannot add cell `\symbol_clock_0' because a signal with the same name was already created

Causes and fixes
----------------

The clock stage had named the new symbol clock leaves and their nets alike
(``symbol_clock_0``), which a Verilog netlist cannot hold, so every check that
reads the final netlist stopped. The same four nets were the ones without
parasitics. The nets now carry a ``_net`` suffix.

The tree builder left the root buffer of four lane gates driving 16 loads.
The clock stage now splits every clock net of more than eight loads into
groups of eight, by position, and moves registers that hang more than 150 um
from their branch buffer onto the nearest leaf of their own branch.

The setup and electrical misses are on long nets that cross the SRAM strips,
from the AXI slave to the register file and from the capture packer and the
score unit to the SRAMs. They were repaired at global routing, but the
detailed routes came out longer still. The flow's own final report gave
+0.878 ns because it timed the routed design without reading back the
extracted parasitics, which it now does. A repair stage on the extracted
routed database (``route_repair``) now repairs slew, capacitance, setup and
hold at both corners, removes the wires of every changed net, and routes them
again. The hold misses at the fast and typical corners are on the bank request
registers that feed the SRAM data pins, where the routed wires and the
extracted clock arrivals differ from the estimates that the hold repair after
the tree had used.

Detailed routing lengthened some nets beyond their global routes, so that 34
of them broke the antenna ratio although the global routes had been repaired
with a margin of 20%. The repair on the global routes now keeps a margin of
40%, and the routing stage checks the antennas after routing and repairs them
with diodes, for up to three rounds, before it fills the rows.

At 59.8% on the routed database, utilization was above the 54 +/- 2% target,
with 1,077,171 um2 of standard cells (tree, repair and hold buffers and
diodes, without fill) and 1,880,949 um2 of SRAM. The outline was then fixed
from these figures at 3,311.52 x 1,655.64 um of core, which is 53.95%, in a
die of 3,321.12 x 1,670.76 um (5,548,794 um2).

Not run on this database: the clock check, the scan shift simulation, and the
latency and reset simulations of the final netlist, because the netlist could
not be read.
