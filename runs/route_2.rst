Repair on the routed wires
==========================

Run R2 took the flow of commit 5096b79 from a placement on the provisional
3,144.96 x 1,572.48 um core to the GDS, and then through a whole
``signoff run``. It was the first run with the clock-net splitting, the
repair on the global routes, the antenna rounds after detailed routing and
the repair stage on the extracted routed wires (``route_repair``).

.. list-table:: Stages of run R2
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - clock tree and repair
     - +0.219
     - +0.076
     - insertion 2.360 to 2.908 ns, spread 0.548 ns
   * - global routing, as routed
     - -1.815
     - -0.160
     - no overflow
   * - global routing, repaired
     - +0.053
     - +0.050
     -
   * - detailed routing
     -
     -
     - 0 violations after two antenna rounds (51 nets, then 1), 68 minutes
   * - extracted
     - -0.881
     - -0.081
     - TNS -22.9 ns
   * - repaired on the extracted wires
     - +0.078
     - +0.050
     - 639 nets routed again
   * - final report of the flow
     - -0.082
     -
     - TNS -0.248 ns
   * - sign-off, slow corner
     - -0.667
     - +0.012
     - 82 endpoints, TNS -21.8 ns

The sign-off passed 23 checks, among them antenna, routing, DRC (the kit's
main rules), LVS, the grid, IR drop (0.09% with every TopMetal1 strap as a
feed), power (71.9 mW in the workload), the gate-level simulation of both
netlists and every clock check. It failed these::

   fail setup/func/slow_1p08V_125C: -0.66742 ns (at least 0), u_score.sram_wdata[24]$_DFFE_PN0P_/Q to u_score.best_index[0]$_DFFE_PN0P_/D; 82 of 14041 endpoints miss, by 21.77 ns in all
   fail capacitance/func/slow_1p08V_125C: 43 pins over; worst u_capture.write_data[3]$_DFFE_PN0P_/Q 442.1 fF (at most 300)
   fail slew/func/slow_1p08V_125C: 21 pins over; worst u_score.best_index[0]$_DFFE_PN0P_/D 3.475 ns (at most 2.507)
   fail clocks: 1 of 6541 registers' clocks and edges differ from the synthesised netlist: u_regs.irq_level
   fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input"
   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   error run: runs/signoff.csv has no row for str: run once with --record, and commit it

Causes and fixes
----------------

The clock stage moves a register that hangs far from its branch buffer onto
the nearest leaf of the same branch. An ungated register matched any leaf
above no clock gate, and ``u_regs.irq_level``, which sits beside the AXI
slave, went onto a leaf of the ``axi_clk`` tree. The equivalence checks found
it, and so did the project's own checks on the final database: the scan
shift simulation stopped at chain 6 (``FAIL chain 6 passes nothing in 998
cycles``), and the floorplan check reported ``chain 6 holds
u_regs.irq_level$_SDFF_PN0_, which is not on clk``. A branch is now named by
its clock gate and its root buffer.

The flow's final report read 0.6 ns better than the sign-off. The platform's
RC script sets the resistance of Via1 to Via4 to 2 ohm, a tenth of the
technology LEF's 20 ohm, and the database keeps that value, so the flow
extracted every via at a tenth of its resistance. The stages from global
routing on now set the LEF's cut resistances before they estimate or extract.

The rerouting that follows the repair on the extracted wires lengthened some
of the repaired nets again, so that 43 pins ended over the capacitance limit
and the setup repair's 0.05 ns of margin was lost. Both repair stages now
keep 20% of slew and capacitance margin and 0.15 ns of setup margin.

The unread inputs are the byte address bits and the top write byte, which no
register uses, and the constant outputs are bit 0 of the two response codes,
since the slave answers OKAY or SLVERR only. They are now listed in the
sign-off configuration with these reasons.
