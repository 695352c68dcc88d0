Cassiabark-STR I/O ECO revision
===============================

The ECO revision of ``str_top``, named ``str_eco``, follows the chip's
floorplan revision that moves the equalizer north. It moves the symbol bus
from the middle third of the east edge to its north third and meets the
tighter sample and symbol budgets that come with the new floorplan. The
function, both fixed latencies, the clock tree, the SRAMs and every other pin
are those of the base revision, and the cells that the ECO adds or moves stay
under 4% of the base's cells.

The ECO is built by script on the base revision's final database. The RTL and
the base flow are unchanged, so ``make`` rebuilds the base database first. No
RTL or testbench change is needed, so the ECO carries no patch.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - ``sym_*`` pins
     - east edge, Metal3, 2.52 um pitch, centred at y = 835.38 um
     - east edge, Metal3, 2.52 um pitch, centred at y = 1,387.26 um
   * - ``sym_*`` port buffers
     - at the pins
     - beside the cells that drive them, sized for the route to the pins
   * - ``smp_*`` input delay, maximum
     - 3.3 ns
     - 4.2 ns
   * - ``sym_*`` output delay, maximum
     - 3.3 ns
     - 4.0 ns

Both budgets count from the block's clock pin, and the minimum delays stay
at 0. The new pin row is centred on the north third of the core height
(y = 7.56 + 5/6 x 1,655.64 um in die coordinates), in the same order and on
the same Metal3 tracks as the base row. ``constraints/str_eco.sdc`` sets the
two budgets and then reads the functional constraints. The shift mode keeps
``constraints/str_shift.sdc``.

Building the ECO
----------------

``make eco`` builds ``build/flow/eco/6_final.gds`` from
``build/flow/6_final.odb`` and the base's slow and fast SPEF files, in the
stages below. Each stage saves its database in ``build/flow/eco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output
   * - pin move
     - ``flow/eco.tcl``
     - ``6_1_pins.odb``
   * - extraction
     - ``flow/extract.tcl``
     - ``6_1_pins_slow.spef``, ``_typical``, ``_fast``
   * - repair
     - ``flow/eco_repair.tcl``
     - ``6_2_repair.odb``
   * - final
     - ``flow/eco_final.tcl``
     - ``6_final.odb``, ``.def``, ``.v`` and the SPEF of each corner
   * - layout
     - ``flow/stream.py``
     - ``6_final.gds``

The pin move shifts the ``sym_*`` pin row whole to the north third and moves
each symbol port buffer beside the register or buffer that drives it. The
buffer then drives the long route to the moved pin, and the driver, often a
small register, drives only the buffer. Every other cell is locked while the
moved buffers are legalized, the wires of the nets that changed are removed,
and the router routes those nets again in an incremental global and detailed
route with antenna repair. The ECO area north of the tracking path keeps the
base's placement blockage and is used only for wires.

The repair stage reads the extracted wires at the slow and fast corners with
the ECO budgets. It times only the paths from the ``smp_*`` pins and to the
``sym_*`` pins while it repairs, and repairs setup at the slow corner with a
margin of 0.30 ns and hold at the fast corner with a margin of 0.05 ns. The
setup margin covers the coupling of the nets that are routed again, which took
0.15 ns from a symbol output that repair had left at +0.115 ns. The
clock buffers are held with ``dont_touch`` and every sequential cell is barred
from sizing, so that the clock tree, the registers and the clock gates stay as
built. Repair sizes cells and may split loads, but does not rebuffer, because
OpenROAD's rebuffering on global routes stopped with RSZ-0074 on this design.
Only new and resized cells are legalized, and their nets are routed again.

The base keeps decap in its rows from release 1.1 on, and both stages keep it.
They remove the fill cells only, and a moved or resized cell that overlaps
another goes to the nearest place among decap, whose decap is removed
(``flow/decap_room.tcl``). The rows are filled again with fill cells alone.
On the base of runs R10 and R12, the pin move placed its 23 buffers up to 4.8 um from the
driver and removed 14 decap cells for them, and the repair stage resized one
cell in place and removed none. The spare cells stay held through both
stages, and no spare is used.

The final stage writes the database, DEF, netlist and the SPEF of each corner,
and reports the pin span and the timing on the extracted wires.

``ECO_BASE`` (the stem of the base database and its SPEF files) and
``ECO_DIR`` (the output folder) point the stages at another database, for
example an earlier run. The defaults are ``build/flow/6_final`` and
``build/flow/eco``.

Checking the ECO
----------------

``make signoff-eco`` runs ``signoff run signoff/str_eco.toml`` and the
project's checks on the ECO's database and netlist: the clock tree, the
scan shift, the four-state reset simulation, the sample hold at the fast
corner, both latencies, the floorplan check with the symbol pins in the north
third (``FLOORPLAN_REVISION=eco``) and the ECO's cell share. Each check runs
whatever the others give, and the target fails if any of them failed.
``make signoff`` runs it after the base revision's sign-off.

``signoff/str_eco.toml`` is the base configuration with the ECO's files and
constraints. It includes ``signoff/str_eco.limits.toml`` ahead of the locked
``signoff/str.limits.toml``. Both files give the ``smp_*`` and ``sym_*`` ports
an input or output budget, and the sign-off takes each setting from the first
entry that matches the port, so the ECO's budgets bind and the clock pin as
the reference edge comes from the locked entries. Note that
``signoff validate`` accepts both files in either order, and accepts an ECO
budget looser than the base's. Only a timing run shows which entry binds: with
the ECO file first, the base constraints fail the ``sdc`` check ("max at least
4.2" and "max at least 4"), and with the locked file first they pass. The ECO
file sets no reference edge, because ``signoff lock`` fails an unlocked file
that sets ``against`` for ports that have locked budgets.

The ``[frozen]`` table compares the ECO's final layout with the base's final
database. It keeps the clock tree with its clock gates, the logic (sizes and
buffers aside), the place of every cell, the SRAMs included, the pins, the pin
order and the outline. The ``sym_*`` pins and the 23 symbol port buffers
(``output16249`` to ``output16271`` on the base of runs R13 to R15, named by the base's
port buffering) are the listed exceptions. The port buffering numbers them,
so the list must be written again whenever the base's netlist changes. The repair keeps every other cell in its place: a cell
other than a port buffer that it sized up to a wider master gets its base
master back, since legalization would move it. On run R7 the repair had
sized ``place8335``, the buffer ahead of the ``sym_q[5]`` port buffer, from
``sg13g2_buf_1`` to ``sg13g2_buf_2``, legalization moved it one site, and the
sign-off's frozen check failed on that move. Listing that cell by name did
not serve, because the repair sizes other cells on another base, and a
listed name that matches no change fails the check too. While it legalizes,
the repair then locks every base cell but the port buffers, a resized one
too, since a cell no wider than its base master is legal in its place. On
run R7C, six cells near the old pins (five of them hold buffers) had been sized to cells of no
greater width, left free, and moved to make room for the larger port
buffers. ``files.synth`` stays the base's synthesized netlist,
since the function does not change.

``scripts/eco_share.tcl`` compares the ECO database with the base database.
Cells are matched by instance name and compared by master, orientation and
location, and antenna diodes count as cells. Fillers are renamed whenever the
rows are filled again, so they are matched by master and place alone. The
check fails when the cells added or moved reach 4% of the base's cells, or
4% of all its instances with the fillers placed anew counted. A resized or
removed cell counts as moved, and the check prints the count of each kind. ``make check-eco-share-fails`` shows
that it fails on a copy of the ECO database with every twentieth cell moved
one site.

``make views-eco`` writes the hand-off views of the ECO revision into
``build/flow/eco/views``, from ``constraints/str_eco.sdc`` alone, which reads
the functional constraints itself.

Results
-------

The figures below are run R9's: ``make signoff`` of 423a923 from a clean
clone, whose ``make eco`` ran the ECO scripts on that run's base database
with 8 threads, then the whole ``signoff run signoff/str_eco.toml --record``
and the project's checks, and ``signoff run signoff/str_eco.toml --release``
on the same database. Slack is at the slow corner for setup and at the fast
corner for hold, on extracted wires at the ECO budgets.

.. list-table:: Port slack in the flow's reports (ns)
   :header-rows: 1

   * - Paths
     - Base pins, ECO budgets
     - Pins moved, before repair
     - ECO final
   * - ``sym_*`` setup
     - -0.044
     - -0.175
     - +0.302
   * - ``smp_*`` setup
     - +1.698
     - +1.698
     - +1.698
   * - ``smp_*`` hold
     - +0.115
     - +0.115
     - +0.115
   * - ``sym_*`` hold
     - +1.235
     - +1.256
     - +1.239

On this base the symbol outputs miss the ECO's 4.0 ns budget by 0.044 ns
even on the base pins, so the repair is what closes them. The pin move
shifted the 23 pins 551.88 um north and moved their 23 port buffers beside
their drivers, with 0 cells added and 0 resized, and routed the 46 changed
nets with 0 violations. Repair reached +0.301 ns on ``sym_*``, gave one wider
cell its base master back (+0.278 ns before routing), and left 23 cells
resized and 10 moved; 39 nets were routed again with 0 violations. The worst
setup slack of the whole design (+0.131 ns) and its worst hold slack
(+0.051 ns in the flow's report) are the base's before and after the ECO.

.. list-table:: Sign-off timing of the ECO's ports (ns)
   :header-rows: 1

   * - Paths
     - Slow corner
     - Fast corner
   * - ``sym_*`` setup
     - +0.302 (``sym_strobe``)
     - +2.452
   * - ``sym_*`` hold
     - +2.986
     - +1.281
   * - ``smp_*`` setup
     - +1.698
     - +3.120
   * - ``smp_*`` hold
     - +0.740
     - +0.065

The sign-off run and the release run gave::

   SIGNOFF PASS str_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS str_eco: 31 passed; not applicable: rebuilt, levels, faults

with equivalence to the frozen RTL, slack in both modes at every corner,
electrical, DRC, LVS (11 of 11), IR drop (0.077% on VDD, 0.064% on VSS),
power (71.5 mW), the record (16 figures within their bounds of
``runs/signoff.csv``) and ``frozen`` (7 of 7 items: 0 changes to the clock
tree, the logic, the placement, the pins and their order and the outline
besides the listed exceptions, and no listed name without a change). The
sign-off counted 0 cells added, 0 removed, 23 resized, 23 moved and 65 nets
routed again.

The project's checks on the ECO database and netlist passed: the clock check
read the base's tree (6,554 sinks, insertion 2.429 to 2.894 ns, mean
2.668 ns, spread 0.465 ns), the scan shift flushed all 8 chains, the
four-state reset simulation passed, both latencies held (window 8, 7 and 8
cycles, loop 4 cycles), the sample hold check gave +0.115 ns at the fast
corner, and the floorplan check found the symbol pins in the north third of
the east edge. ``make check-final-eco-fails`` shows the same check failing
on the base database, whose symbol pins are in the middle third.

.. list-table:: Changes against the base, from ``scripts/eco_share.tcl``
   :header-rows: 1

   * - Figure
     - Value
   * - pins moved
     - 23, by 551.88 um north, from y = 1,359.54 to 1,414.98 um
   * - cells added
     - 0, antenna diodes included
   * - cells moved
     - 23, the symbol port buffers
   * - cells resized
     - 23: 15 of the moved port buffers and 8 cells in their base places
   * - cells removed
     - 0
   * - share counted as moved
     - 31 cells, 0.041% of the base's 75,426 cells
   * - with fillers
     - 0.163% of 251,301 instances, with 379 fillers placed anew
   * - routing violations
     - 0 after each stage, and no antenna violation

``make check-eco-share-fails`` moved 3,770 of 75,413 cells one site east on a
copy of the ECO database, and the check then failed with 3,800 cells counted
as moved, 5.038% against the 4.0% limit.

.. list-table:: Run times of ``make eco`` in run R9
   :header-rows: 1

   * - Stage
     - Time
   * - pin move, with detailed routing
     - 380 s
   * - extraction
     - 23 s
   * - repair, with detailed routing
     - 389 s
   * - final
     - 61 s
   * - layout
     - 8 s
   * - whole target
     - 861 s, the stages' sum
