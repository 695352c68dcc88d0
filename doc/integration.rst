Cassiabark-STR integration notes
================================

Cassiabark-STR is delivered as a hard block, ``str_top``, placed twice on the
chip, once for each channel. This page gives what you need to place it, feed
it, clock it and time it at the chip level. The ports and registers are in the
interface description, and the function in the specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3,321.12 x 1,670.76 um, origin at the south-west corner
   * - core
     - 3,311.52 x 1,655.64 um at (4.80, 7.56) um
   * - signal layers
     - Metal1 to Metal5, pins on Metal3 (west and east edges) and Metal2
       (south edge)
   * - supply layers
     - Metal5 and TopMetal1 inside the block, TopMetal2 left to the chip

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``smp_valid``, ``smp_i``, ``smp_q``
     - west
     - centred on the middle of the edge
   * - ``sym_*``
     - east
     - centred on the middle of the edge (base revision), in the north third
       (ECO revision)
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - south
     - near the middle of the width
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - west of the clocks
   * - ``s_axi_*``, ``irq``
     - south
     - east part, beside the score SRAM

Place the front end west of the block and the equalizer east of it. The
sample and symbol budgets below assume that both are adjacent.

Every pin is a single shape on the die edge. The rows below give the pin
centres along the edge (y for the west and east edges, x for the south edge,
die coordinates), and the pin order view (``str_top_pins.csv``) gives every
pin in order with its layer and centre.

.. list-table:: Pin rows
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Pins
     - Centres (um)
     - Pitch (um)
   * - ``smp_*``
     - west, Metal3
     - 17
     - 815.22 to 855.54
     - 2.52
   * - ``sym_*``, base revision
     - east, Metal3
     - 23
     - 807.66 to 863.10
     - 2.52
   * - ``sym_*``, ECO revision
     - east, Metal3
     - 23
     - 1,359.54 to 1,414.98
     - 2.52
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - south, Metal2
     - 18
     - 1,580.16 to 1,629.12
     - 2.88
   * - ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``
     - south, Metal2
     - 4
     - 1,646.40 to 1,675.20
     - 9.60
   * - ``irq``, ``s_axi_*``
     - south, Metal2
     - 107
     - 2,645.28 to 2,950.56
     - 2.88

The ``sym_*`` pins keep their order (``sym_i[0]`` to ``sym_i[9]``,
``sym_lock``, ``sym_q[0]`` to ``sym_q[9]``, ``sym_strobe``, ``sym_valid``,
from south to north) in both revisions. Every other pin is the same in both.

Supply
------

The block's supply pins are its TopMetal1 straps, which run south to north
over the whole core, 3.6 um wide. VSS straps stand at x = 42.6 + 75.6 k um
and VDD straps at x = 80.4 + 75.6 k um (centres, die coordinates). Feed them
from TopMetal2 straps that run west to east across the block, VDD and VSS in
turn every 50 um, so that each net is joined every 100 um along each of its
straps. The sign-off's IR-drop analysis feeds the block at exactly those
crossings, and the block's own static drop must stay within 3% on each rail.
The chip's drop to the crossings comes on top of it.

.. list-table:: Static IR drop of the block, share of its 3% budget
   :header-rows: 1

   * - Revision
     - VDD
     - VSS
     - Run
   * - base
     - 0.077% (0.93 mV), 2.6% of the budget
     - 0.064% (0.76 mV), 2.1% of the budget
     - sign-off, run R9
   * - ECO
     - 0.077% (0.93 mV), 2.6% of the budget
     - 0.064% (0.76 mV), 2.1% of the budget
     - sign-off, run R9 ECO

The drop is the sign-off's static analysis at the workload's power, fed at
the crossings above (731 VDD and 704 VSS points, which ``make power-sources``
writes from the power grid). The straps, their pitch and the feed points are the same
in both revisions.

Decoupling capacitance
----------------------

The block carries its own on-die decoupling. Every row outside the ECO area
holds ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells in the sites that the
logic leaves free, placed ahead of detailed routing so that the router works
around their Metal1. Each free gap keeps 3 sites beside the cells at either
end, and 8 free sites follow every 14 sites of decap, so that antenna diodes,
repair buffers and the ECO's moved buffers find room beside the cells that
need them. The later stages remove fill cells only, and the decap under a new
or resized cell.

.. list-table:: Decap of the final databases of run R15
   :header-rows: 1

   * - Figure
     - Base revision
     - ECO revision
   * - decap cells
     - 86,700 (87,035 placed ahead of detailed routing, less those removed
       for new and resized cells)
     - 86,688
   * - decap area
     - 1,067,112 um2
     - 1,066,965 um2
   * - capacitance, typical corner
     - 2.965 nF
     - 2.965 nF
   * - least decap in a logic tile of 200 um
     - 2,214 um2
     - 2,214 um2
   * - run
     - R15
     - R15 ECO

The capacitance of each cell is taken from the kit's device models by an AC
analysis in ngspice (``scripts/decap_cap.py``, which writes
``doc/decap_cap.txt``): 35.47 fF for ``sg13g2_decap_8`` and 17.92 fF for
``sg13g2_decap_4`` at the typical corner, 1.20 V and 25 C.
Run R15's base sign-off power figure of 74.1 mW at 1.20 V and 120 MHz means that
the block switches 0.429 nF in each cycle (P / (V^2 f)), so the decap holds
6.9 times the charge that one cycle draws.

A logic tile is a 200 um tile with at least a quarter of its area in rows and
1,000 um2 of logic cells, and the spare check holds each such tile to at
least 1,500 um2 of decap and the block to at least 1,000,000 um2. In run R15
the least, 2,214 um2, is in the tile at (400, 1200) um from the core origin.
The decap stands in the same rows as the clock tree's buffers: the nearest
decap cell is 7.7 um from a clock driver at the median and 47.9 um at most
(``make report-decap`` on run R15's final databases). The SRAMs' supply pins
stand 27 to 31 um from the nearest decap, since no row enters an SRAM's
keep-out (26.4 um at the sides, 5 um above and below), and 15,700 to 44,700
um2 of decap lies within 50 um of each SRAM's outline. The ECO area, kept free for the I/O ECO, has no decap.

Clocks and resets
-----------------

``clk`` runs at 120 MHz (8.333 ns). ``axi_clk`` is the chip's divide-by-two of
``clk``, and its rising edges must arrive at the block's pins aligned with
every other ``clk`` edge within 0.10 ns, because the register bus between the
two domains is timed as synchronous paths. The block's clock tree adds up to
3.0 ns of insertion delay behind either pin, which the chip's tree must allow
for when it balances the block against other registers.

``rst_n`` and ``axi_rst_n`` are active low and can be asserted at any time.
Each is released inside the block through its own synchronizer, so the chip
needs no reset synchronizer in front of them. The AXI ready, valid and
response outputs and ``irq`` fall as soon as ``axi_rst_n`` falls.

Port budgets
------------

The budgets count from the block's clock pin for the samples and symbols, and
from the mean clock arrival at the block's registers for the register
interface.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, maximum
     - Output delay, maximum
   * - ``smp_*``
     - ``clk``
     - 3.3 ns (4.2 ns in the ECO revision)
     -
   * - ``sym_*``
     - ``clk``
     -
     - 3.3 ns (4.0 ns in the ECO revision)
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 7.5 ns
     - 7.5 ns
   * - every port in scan shift
     - 40 ns shift clocks
     - 10.0 ns
     - 10.0 ns

The minimum delay of every port is 0. Inputs are timed with a driver like
``sg13g2_buf_2`` and outputs with a load of 20 fF.

Scan
----

The block has eight scan chains, stitched after placement. Chain 0 holds the
109 flip-flops of the ``axi_clk`` domain, and chains 1 to 7 hold 918 or 919
flip-flops each of the ``clk`` domain. Shift at 25 MHz on both clock pins
with ``scan_en`` at 1. Hold ``test_mode`` at 1 during test, so that the reset
pins reach the flip-flops directly, and at 0 in functional mode.

``scan_in[k]`` and ``scan_out[k]`` are the ends of chain k. The scan order
view (``str_top_scan.csv``) lists every flip-flop of each chain in shift
order, from the flop behind ``scan_in[k]`` to the one ahead of
``scan_out[k]``, and the shift-mode SDC of each corner (``str_top_CORNER_shift.sdc``)
gives the tester's budgets. The chains and their order are the same in both
revisions, since the ECO moves and sizes only port buffers and buffers ahead
of them.

Spare cells
-----------

The block holds 99 clusters of spare cells for a metal-only functional
change. The clusters stand on a regular grid over every region that holds
logic: the west column, the two bank channels, the corridor between the bank
strips, the column beside the score SRAM, the control region above it and the
south channel. Each region is cut into equal cells of at most 210 um a side,
with a cluster at each centre, so every logic cell lies within about 150 um of
a cluster. No cluster stands in an SRAM keep-out, a placement blockage or the
ECO area.

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Typical use
   * - ``dff``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - a register bit with reset, a pipeline stage or a sticky flag
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - a decode or enable term
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - a polarity fix
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - hold or load a register, a gain or field select
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - a sign inversion or a bit compare
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a two-level decode or threshold term
   * - ``buf``
     - ``sg13g2_buf_8``
     - 1
     - a new long or heavily loaded net
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 4
     - the ties of the cluster's inputs

Each spare cell is named ``spare_<cluster>_<kind>_<n>``, with a two-digit
cluster number, and the ties ``spare_<cluster>_tiehi_0`` and
``spare_<cluster>_tielo_<n>``. Every logic input is tied low, and each
flip-flop's ``RESET_B`` high, by a tie cell of the same cluster with at most
8 loads. The outputs are left open. Each spare flip-flop's ``CLK`` hangs on
the core clock tree as a sink, with its data, scan data and scan enable tied
low, so that using it leaves the clock network as it is. The spare
flip-flops are in no scan chain. Every spare and tie cell and every tie net
is held with ``dont_touch``, and the spare check holds the whole plan on each
final database.

A metal-only change uses them as follows:

1. Read the final database of the revision, and route globally from its wires
   (``global_route -start_incremental``).
2. Pick the cells of the nearest cluster (``str_top_spares.csv`` lists each
   cell, its place and what each pin is tied to), release their hold
   (``dont_touch``) and that of the tie nets that they leave.
3. Disconnect the inputs that the change needs from their tie net, connect
   them and the output to the functional nets, and remove the wires of every
   net whose pins changed (``odb::dbWire_destroy``).
4. Route the changed nets (``global_route -end_incremental``,
   ``detailed_route``), repair antennas on them, and leave every cell, the
   decap and the fill where they are.

No cell moves, so the device layers stay as they are. A spare flip-flop used
this way is clocked from the core tree but is not scan-testable.

What differs in the ECO revision
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - ``sym_*`` pins
     - middle third of the east edge, centres 807.66 to 863.10 um
     - north third of the east edge, centres 1,359.54 to 1,414.98 um, same
       order, layer and pitch
   * - ``smp_*`` input budget
     - 3.3 ns
     - 4.2 ns, functional mode
   * - ``sym_*`` output budget
     - 3.3 ns
     - 4.0 ns, functional mode
   * - symbol port buffers
     - at the pins
     - beside the registers that drive them, sized for the route north

The outline, every other pin, the supply straps and feed points, the clock
pins and tree, the SRAMs, the scan chains, the function and both fixed
latencies are the same in both revisions. Shift mode keeps the tester's
10.0 ns budgets in both.
