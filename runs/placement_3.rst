Timing-driven placement and the first clock tree
================================================

Run P3 (flow of commit fb565ce on the RTL of 6e02260) changed the placement
method, not the netlist. Global placement first places the units inside the
region guides, so that each lands where the floorplan puts it, then releases
the guides and places again from there with timing-driven net weights. A
timing-driven pass inside the guides had stopped on rebuffering (RSZ-2008).
The placement stage then repairs setup.

.. image:: images/place_3.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - worst setup slack after placement (ns)
     - -2.538
     - +0.342
   * - total negative slack after placement (ns)
     - -178.2
     - 0.0
   * - worst setup slack after the tree and repair (ns)
     -
     - +0.085
   * - worst hold slack after the tree and repair (ns)
     -
     - +0.075
   * - utilization before the tree
     - 57.8%
     - 57.8%

The stages ended with::

   place: before repair, worst slack 0.342 ns
   place: worst slack 0.342 ns, TNS 0.000 ns
   cts: after repair, worst slack 0.085 ns, TNS 0.000 ns

So the paths of run P2 were met by placement alone: the timing-driven pass
shortened the long nets from D in the score unit and from the dropped-sample
counter, and repair_design buffered the core reset net.

Two faults of this run are open. First, with the guides released, cells of
the tracking path drift into the north part of the east column, which the
floorplan keeps free for the ECO's symbol pins and buffers, so that part needs
a blockage of its own. Second, the clock tree's latency spread is far beyond
the 0.6 ns target: the stage's skew report gives 2.799 ns at
``u_regs.table_request`` against 1.400 ns at the score unit's gate, a setup
skew of 1.570 ns on ``clk``. Eight scan chains were stitched (chain 0 with
109 flip-flops on ``axi_clk``, chains 1 to 7 with 918 or 919 on ``clk``).

Not yet run on this database: global routing to completion, the clock check,
the scan shift simulation, timing at the fast corner in a session of its own,
and any sign-off check beyond the early one.
