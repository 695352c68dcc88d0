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
needs no reset synchronizer in front of them.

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
