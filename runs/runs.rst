Runs
====

Each row is one run of the flow on the full-size design. Slack is at the slow
corner with 5% OCV and 0.25 ns of setup uncertainty. Hold is with ideal clocks
until the clock tree is built. Figures before routing rest on the kit's
Liberty views of the SRAMs and on placement estimates of the wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Logic cells
     - Area (mm2)
     - Record
   * - T1
     - dd10ce3
     - synthesis, ``LANES`` = 8
     -
     -
     -
     -
     -
     - 64,921
     - 2.793
     - :doc:`trial_synthesis`
   * - T2
     - e57bf03
     - synthesis, ``LANES`` = 6
     -
     -
     -
     -
     -
     - 56,867
     - 2.682
     - :doc:`trial_synthesis`
   * - P1
     - b8245c2
     - placement
     - -5.520
     - -512.8
     - -0.18
     -
     -
     - 56,867
     - 2.682
     - :doc:`placement_1`
   * - P2
     - 6e02260
     - placement
     - -2.538
     - -178.2
     -
     -
     -
     - 59,320
     - 2.727
     - :doc:`placement_2`
   * - P3
     - fb565ce
     - placement and clock tree
     - +0.342
     - 0.0
     - +0.075
     -
     -
     - 59,320
     - 2.727
     - :doc:`placement_3`

Area is the synthesized cell area with the SRAMs (1.881 mm2 of it).
