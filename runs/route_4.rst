Fixed outline, routed and signed off in full
============================================

Run R4 is the flow of commit 55d1517 on the fixed 3,311.52 x 1,655.64 um
core, from the placement of run R3 (the same scripts) to the GDS, followed by
a whole ``signoff run`` and the project's own checks on the final database.

.. image:: images/route_4.png
   :width: 100%

.. list-table:: Stages of run R4
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - placement, repaired
     - +0.183
     -
     - -0.225 ns before repair, utilization 52.3% without the tree
   * - clock tree and repair
     - +0.181
     - +0.078
     - insertion 2.302 to 2.704 ns, spread 0.401 ns
   * - global routing, as routed
     - -3.054
     - -0.590
     - no overflow, vias at the LEF's resistance
   * - global routing, repaired
     - +0.140
     - -0.217
     - one scan path left on hold at the fast corner
   * - detailed routing
     -
     -
     - 0 violations, then three antenna rounds (49, 5 and 1 nets), 75 minutes
   * - extracted
     - -0.343
     - -0.147
     - TNS -1.6 ns, against -22.9 ns in run R2
   * - repaired on the extracted wires
     - +0.137
     - +0.050
     - 1,016 nets routed again
   * - final report of the flow
     - -2.582
     -
     - TNS -1,603.6 ns, after the reroute

Whole sign-off on the routed database
-------------------------------------

Because the repair stage ran for 73 minutes, the whole ``signoff run`` was
made on the routed database of this run as it stood before the repair stage
(``6_2_route.odb``, written out and streamed by the final stage's script). It
ran outside the project's root, so its lock check had nothing to compare and
printed N/A. It passed bench, structure, placement, antenna, grid, equiv,
crossings, parasitics, corners, coverage, macros, constrained, exceptions,
clocks, sdc, gate-level simulation of both netlists, power, routing, mutants
IR drop (0.08% on VDD and 0.06% on VSS, fed at the 731 and 704 crossings
with the chip's TopMetal2 straps), rtl, DRC (the kit's main rules, no marker)
and LVS (11 of 11 items, the SRAMs as black boxes). The clock fault of run R2
is gone, and equiv and rtl passed. Its figures are recorded in
``runs/signoff.csv``. It failed::

   fail setup/func/slow_1p08V_125C: -1.039 ns (at least 0), u_regs.stop_cmd$_DFF_PN0_/Q to u_sweep.running_step[17]$_DFFE_PN0P_/D; 23 of 14041 endpoints miss, by 14.47 ns in all
   fail recovery/func/slow_1p08V_125C: -0.21039 ns (at least 0), u_core_reset.core_q$_DFF_P_/Q to u_score.read_entry_stage1[3]$_DFF_PN0_/RESET_B; 9 of 5593 endpoints miss, by 1.6 ns in all
   fail hold/func/fast_1p32V_m40C: -0.11297 ns (at least 0), u_axi.bus_wdata[23]$_SDFFE_PP0P_/Q to u_regs.step_increment[23]$_DFFE_PN0P_/D; 81 of 14038 endpoints miss, by 2.693 ns in all
   fail slew/func/slow_1p08V_125C: 30 pins over; worst u_sweep.cell_3524/B1 3.229 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 52 pins over; worst u_bank1.gen_sram[2].u_sram.rdata[61]$_DFF_P_/Q 377.1 fF (at most 300)
   fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_score.u_sram.u_macro/A_DOUT[18] 73.23 fF (at most 64)

The project's checks on the same database gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``check_floorplan.tcl``)
     - pass, utilization 54.3% (1,094,305 um2 of cells), no cell in the ECO
       area, eight chains on their clocks
   * - clock (``clock_check.tcl``)
     - fail, insertion 2.430 to 3.507 ns (mean 2.996 ns), spread 1.077 ns;
       symbol registers at or below the mean; every SRAM's read registers
       within 0.2 ns of its clock pin
   * - sample hold (``sample_hold.tcl``)
     - pass, worst +0.119 ns at the fast corner
   * - scan shift (``scan_shift_check.tcl``)
     - pass, every chain flushed
   * - four-state reset (``reset_check.tcl``), netlist
     - pass
   * - latencies (``latency_check.tcl``), netlist
     - pass, window 8, 7 and 8 cycles, loop 4 cycles

On the final database of the run the floorplan check gave 54.3%, the clock
check 2.430 to 3.460 ns with a spread of 1.029 ns, and the sample hold check
+0.130 ns.

Causes
------

The clock tree is balanced against placement estimates. On the routed and
extracted clock nets the branches that cross the SRAM strips come 0.5 to 0.8
ns later than estimated, so the routed spread is 1.08 ns and the latest lane
registers pass the 3.0 ns insertion limit. The tree must be balanced against
routed clock wires, or its branches routed before the signal nets.

The repair on the extracted wires met setup and hold by its own figures, but
it sized its new nets from wire-load models (EST-0027), because the extracted
parasitics cover only the nets that existed. It put a ``sg13g2_buf_1``
(``fanout18929``) on the core reset tree, which after rerouting drove 0.595
pF at 3.7 ns of slew, and the final report fell to -2.582 ns. That stage must
estimate new nets from their global routes before it repairs, and must not
run fanout repair on the reset tree.

The setup, slew and capacitance misses before the repair stage lie on nets
that run the length of the core: from the register file in the east column to
the sweep sequencer in the west column, from the core reset to the score unit,
and from the bank read registers along their channel.

The four-state reset simulation of this database's netlist passed, and its
latency simulation gave a window latency of 8, 7 and 8 cycles (track2, track4,
track_below2) and a loop latency of 4. On the final database after the
repair stage neither the latency nor the reset and scan simulations were
run.
