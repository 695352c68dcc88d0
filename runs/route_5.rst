Clock trunk, corner parasitics and two repair rounds
====================================================

Run R5 is the flow of commit ecbc06d from the placement of run R4 (the
placement scripts are unchanged) to the GDS, followed by a whole ``signoff
run`` and the project's own checks on the final database.

.. image:: images/route_5.png
   :width: 100%

Causes and fixes
----------------

Run R4 left three faults in the clock tree and the repair stages.

The tree builder hung the ten clock gates at the leaves of the ungated
registers' H-tree, and its branch points fell on the SRAM strips, so
legalization moved them up to 1.1 mm from their sinks (``clkbuf_6_62__f_clk``
stood at (1,764, 91) um and drove leaves at x = 2,800 to 2,900 um). Only
Metal5 crosses a strip, so such nets detour through the gaps. The tree stage
balanced on placement estimates, which read the routed arrivals of run R4
0.48 ns early on average and correlated with them by 0.18. Global routes of
the same tree read them 0.16 ns early and correlated by 0.92. The tree stage
now builds its own trunk (a root at the clock pin, six buffers and twelve
taps, each at the centre of a group of sinks within one band between strips)
and balances on global routes. The repair rounds on the routed wires raise
the leaves whose sinks come more than 0.45 ns before the latest one.

Sign-off's parasitics scale capacitance by 1.12 at the slow corner and 0.88 at
the fast one. The flow's single nominal SPEF left that out, so its final
report of run R4 read -2.582 ns where sign-off read -3.470 ns on the same
database. Extraction now writes a SPEF for each corner in the same way, and
on run R4's routed database the flow then read -1.039 ns, exactly sign-off's
figure.

The repair on the routed wires sized its new nets from wire-load models and
put a ``sg13g2_buf_1`` on the core reset tree. It now runs in two rounds, each
on the last round's extracted wires, keeps new buffers off the reset trees,
legalizes only new and resized cells, and routes again only the nets whose
pins changed.

The first detailed route stopped at once with DRT-0222 on four clock buffers
that the tree stage had left without loads, and the route stage now removes
such buffers first.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Clock (ns)
     - Note
   * - tree, global routes
     - +0.161
     - +0.100
     - 2.009 to 2.606
     - after setup repair and hold repair, placement estimates
   * - global routing, repaired
     - -0.029
     - -0.010
     -
     - no overflow, 117 and 3 antenna diodes, 234 jumpers
   * - detailed routing
     - -1.179
     - -0.031
     - 2.006 to 2.885
     - 0 violations, three antenna rounds, 84 minutes, extracted at the corners
   * - first repair round
     - -0.086
     - +0.053
     -
     - 267 clock trim buffers, 374 cells added, 333 nets routed again
   * - first round, extracted
     - -0.276
     - +0.038
     - 2.385 to 2.901
     - TNS -0.922 ns
   * - second repair round
     - +0.109
     - +0.056
     -
     - 50 clock trim buffers, 63 cells added, 79 nets routed again
   * - final report
     - +0.160
     -
     - 2.437 to 2.902
     - TNS 0, extracted at the slow corner; clock from the clock check

Whole sign-off on the final database
------------------------------------

``signoff run signoff/str.toml --record`` on the final database of this run
passed 27 checks, among them bench, equiv, rtl, gate-level simulation, power
(72.0 mW), IR drop, routing, antenna, DRC (the kit's main rules, no marker)
and LVS (11 of 11 items). Setup in both modes passed at every corner, with a
worst slack of +0.160 ns at the slow corner, and so did recovery and
functional hold, which run R4 missed. Its figures are in ``runs/signoff.csv``.
It failed::

   fail hold/shift/typ_1p20V_25C: -0.005044 ns (at least 0), scan_in[6] to u_bank1.gen_sram[5].u_sram.rdata[0]$_DFF_P_/SCD; 1 of 14046 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.031283 ns (at least 0), scan_in[6] to u_bank1.gen_sram[5].u_sram.rdata[0]$_DFF_P_/SCD; 1 of 14046 endpoints miss
   fail slew/func/slow_1p08V_125C: 9 pins over; worst fanout16664/A 2.6 ns (at most 2.507), ANTENNA_239/A 2.573 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place9611/X 376.4 fF (at most 300), u_capture.write_data[14]$_DFFE_PN0P_/Q 308.5 fF (at most 300)

and three rows of ``signoff/pending`` that nothing failed under any more.
The pending list now holds the four misses above, and ``signoff run --only
slack,electrical`` on the same database then gives OPEN for both groups.

The project's checks on the same database gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan (``check_floorplan.tcl``)
     - pass, utilization 54.2% (1,091,331 um2 of cells)
   * - clock (``clock_check.tcl``), slow corner SPEF
     - pass, insertion 2.437 to 2.902 ns (mean 2.605 ns), spread 0.465 ns,
       symbol registers at or below the mean, every SRAM's read registers
       within 0.2 ns of its clock pin
   * - sample hold (``sample_hold.tcl``)
     - pass, worst +0.205 ns at the fast corner
   * - scan shift (``scan_shift_check.tcl``)
     - pass, 6,541 flops in 8 chains flushed
   * - four-state reset (``reset_check.tcl``), final netlist
     - pass
   * - latencies (``latency_check.tcl``), final netlist
     - pass, window 8, 7 and 8 cycles (track2, track4, track_below2), loop 4
       cycles

Open causes
-----------

The shift-mode hold miss is a scan input that reaches a flop's scan input
directly. Shift hold is repaired before routing only, so the repair rounds
must also load the shift constraints. The slew misses lie on the scan enable
tree, whose ``sg13g2_buf_1`` fanout buffers the rounds do not see with
``scan_en`` held at 0, and the worst capacitance miss is a ``sg13g2_buf_1`` of
the core reset tree (6 reset pins and 2 buffers), which the rounds keep free
of new buffers. Both trees need their buffers sized on the routed wires. The
other capacitance misses lie within 9 fF of the limit, after antenna diodes
were added behind the repair.

Hand-off views
--------------

``make views`` wrote the views of this database in 4 minutes. The abstract
has a drawn pin for each of the 171 ports and leaves TopMetal2 free, the pin
order lists 169 signal pins (17 west, 23 east, 129 south), and the timing
models give 3.284, 2.087 and 1.413 ns from ``clk`` to ``sym_valid`` at the
slow, typical and fast corners with every port undriven.
