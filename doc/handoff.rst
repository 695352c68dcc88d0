Cassiabark-STR hand-off views
=============================

``str_top`` goes to chip integration as a hard block in two revisions, the
base revision and the I/O ECO revision. Each revision is handed over as one
folder of views, written from that revision's final routed database by
``make views``. The base revision's views are written to
``build/flow/views`` from ``build/flow/6_final.odb``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - layout
     - ``str_top.gds``
     - copy of the flow's GDS of the revision
   * - abstract
     - ``str_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``str_top.v``
     - ``write_verilog``
   * - netlist with supply pins
     - ``str_top_power.v``
     - ``write_verilog -include_pwr_gnd``
   * - timing model
     - ``str_top_CORNER.lib``
     - ``write_timing_model``
   * - parasitics
     - ``str_top_CORNER.spef``
     - ``extract_parasitics`` on the routed database
   * - constraints, functional mode
     - ``str_top_CORNER.sdc``
     - ``write_sdc`` after the functional constraints are read
   * - constraints, scan shift
     - ``str_top_CORNER_shift.sdc``
     - ``write_sdc`` after the shift constraints are read
   * - pin order
     - ``str_top_pins.csv``
     - query of the block terminals in the database
   * - scan order
     - ``str_top_scan.csv``
     - each chain traced from its ``scan_in`` through the ``SCD`` pins
   * - spare cells
     - ``str_top_spares.csv``
     - every ``spare_*`` cell with its place and what drives each pin

``flow/views.tcl`` writes the layout, abstract, netlists, pin order, scan order
and spare cell list.
``flow/views_corner.tcl`` writes the timing model, parasitics and constraints
of one corner, and ``make views`` runs it once for each corner, each in an
OpenROAD session of its own. With several corners loaded in one session the
fast model takes the slow corner's clock-to-output delays, which hides hold
misses at the chip level.

Corners
-------

CORNER in the file names is the name of the standard cell corner.

.. list-table::
   :header-rows: 1

   * - CORNER
     - Standard cells
     - SRAM views
     - Wire capacitance
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - ``slow_1p08V_125C``
     - 1.12 x extracted
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - ``typ_1p20V_25C``
     - as extracted
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - ``fast_1p32V_m55C``
     - 0.88 x extracted

The kit has no fast SRAM view at -40 C, so the fast corner uses the one at
-55 C. The kit's extraction rules hold a single nominal corner, so the slow
and fast corners scale the extracted ground and coupling capacitance with
``adjust_rc``, as the sign-off's timing does. Resistance is not scaled.

Abstract
--------

The abstract contains a pin with its shape for every port, the supply pins
``VDD`` and ``VSS`` as the TopMetal1 straps, and one obstruction on each layer
from Metal1 to TopMetal1 that covers the block. Chip wiring can therefore
cross the block only on TopMetal2, which the block leaves free. Note that the
obstructions also cover the pin shapes, as ``write_abstract_lef`` draws them,
and that they end at the top of the block's own shapes, 6.93 um below the
north edge of the die on the databases of run R9 in both revisions.

The script stops with an error when the abstract lacks a drawn pin for a port
of the database or uses TopMetal2.

Timing model
------------

Each Liberty file contains one cell, ``str_top``, in a library named
``str_top_CORNER``. It is a timing model of the routed block, written by
OpenSTA from the extracted wires and the functional constraints at that
corner, and not a characterised cell. It contains:

- setup and hold arcs of the timed inputs against ``clk`` or ``axi_clk``,
- clock-to-output arcs of the timed outputs, as tables over the output load,
- the minimum and maximum clock insertion delay behind ``clk`` and
  ``axi_clk``,
- the input capacitance of each pin, which for the clock pins includes the
  block's clock input net.

``write_timing_model`` leaves the constraints' port delays, port loads and
derates out of the model, so you must apply the chip's own derates to the
block's arcs. The model is of functional mode. ``scan_en``, ``test_mode`` and
``scan_in`` carry no arcs because the constraints hold them at 0, and a few
register interface bits that drive nothing or are constant carry none either.

Every port is undriven in the model. ``write_timing_model`` counts a driving
cell into the arcs of its pin, and the chip's own cells already drive every
pin, so the delay would be counted twice and the chip's hold checks would read
better than they are. OpenSTA has no command that removes a driving cell
(``set_input_transition`` leaves it in force), so the script collects the
constraints' ``set_driving_cell`` calls while it reads them and applies them
only after the model is written. Each session prints the ``clk`` to
``sym_valid`` delay in both states.

Constraints and parasitics
--------------------------

The SDC is the functional mode as read, including the driving cells of the
ports. It is written for each corner because the register that stands
for the mean clock arrival is chosen at each corner, and the chosen register
can differ. The SPEF of a corner is extracted in the same session from the
revision's database, with the technology LEF's via resistance.

Pin order
---------

``str_top_pins.csv`` has one row for each signal port. The supply pins are
left out because they are the straps in the abstract.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``pin``
     - port name, one bit per row (``sym_i[0]``)
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``west``, ``east``, ``south`` or ``north``, the die edge nearest the pin
   * - ``layer``
     - routing layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape in die coordinates, origin at the south-west
       corner

The rows run edge by edge (west, east, south, north), and along each edge
from its south or west end.

Spare cells
-----------

``str_top_spares.csv`` has one row for each spare and tie cell, sorted by
name, so the cells of a cluster stand together. A metal-only change takes its
cells from this list (the integration notes give the clusters and the steps).

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``cell``
     - instance name, ``spare_<cluster>_<kind>_<n>``
   * - ``master``
     - library cell
   * - ``x_um``, ``y_um``
     - origin of the cell in die coordinates
   * - ``orient``
     - orientation of the cell, that of its row
   * - ``cluster``
     - two-digit cluster number
   * - ``pins``
     - each signal pin with what drives it: ``0`` for the cluster's tie low,
       ``1`` for its tie high, ``clock:`` and the clock tree net for a
       flip-flop's ``CLK`` (``CLK=clock:clknet_leaf_48_clock_registers_3_net``),
       ``open`` for an unconnected output, and the net name for a tie
       cell's output, all in one field separated by spaces

The spare flip-flops are in no scan chain, so they are absent from
``str_top_scan.csv``. The decap (``DECAP_*``) and fill cells stand in both
netlists as cells without signal pins, and the spare and tie cells with their
tie nets.

On run R15's databases, ``make views`` and ``make views-eco`` (their four
sessions each) wrote 1,782 rows (1,287 spare and 495 tie cells), the scan
order (108 flip-flops in chain 0, and 918 or 919 in each of chains 1 to 7),
and the timing views of all three corners, each in a session of its own.
On the ECO revision the model gives 1.501, 2.201 and 3.420 ns from ``clk``
to ``sym_valid`` at the fast, typical and slow corners with the ports
undriven.

Running a revision
------------------

``make views`` writes the base revision's views into ``build/flow/views``,
and ``make views-eco`` the ECO revision's into ``build/flow/eco/views``, from
``build/flow/eco/6_final.odb`` and ``constraints/str_eco.sdc`` (which sets the
ECO's sample and symbol budgets and then reads the functional constraints).
The shift constraints are ``constraints/str_shift.sdc`` in both revisions.
The variables below select another database. Each has the base revision's
value as its default, in the Makefile and in the scripts.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Content
   * - ``VIEWS_DB``
     - ``build/flow/6_final.odb``
     - final routed database
   * - ``VIEWS_GDS``
     - ``build/flow/6_final.gds``
     - layout of that database
   * - ``VIEWS_SDC``
     - ``constraints/str_func.sdc``
     - constraint files, read in order
   * - ``VIEWS_DIR``
     - ``build/flow/views``
     - folder of the views

What differs between the revisions
----------------------------------

The two folders hold the same files. In the ECO revision the 23 ``sym_*``
pins stand in the north third of the east edge (see the integration notes for
their centres), the timing models and SDC carry the ECO's budgets (``smp_*``
input 4.2 ns, ``sym_*`` output 4.0 ns, functional mode), and the netlist and
SPEF carry the ECO's moved and resized port buffers. The outline, every other
pin, the supply straps, the clock tree and the scan chains and their order
are the base revision's.

On run R9's databases, ``make views`` and ``make views-eco`` took about 3
minutes each (``flow/views.tcl`` 7 to 9 s, the slow, typical and fast
sessions 50 to 59 s each, with 4 threads). Each abstract has a drawn pin for
each of the 171 ports and leaves TopMetal2 free. The three SPEF files take
about 72 MB each and the layout 85 MB. The scan order views of the two
revisions are identical, and their pin order views differ only in the 23
``sym_*`` rows. Each corner's session reports the ``clk`` to ``sym_valid``
arrival with every port undriven, as the timing model is written:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base revision
     - ECO revision
   * - slow
     - 4.073 ns
     - 3.503 ns
   * - typical
     - 2.578 ns
     - 2.225 ns
   * - fast
     - 1.744 ns
     - 1.513 ns

``sym_valid`` is the base revision's latest symbol output in run R9 (sign-off
slack +0.656 ns at the 3.3 ns budget): its port buffer ``output16127``
(``sg13g2_buf_2``, at the pin) is driven through the delay cell
``hold17489`` (``sg13g2_dlygate4sd3_1``). The ECO's repair made that cell a
``sg13g2_buf_1`` in its place and the port buffer a ``sg13g2_buf_4`` beside
it, so ``sym_valid`` arrives 0.57 ns earlier there at the slow corner.
