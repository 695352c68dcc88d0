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
   * - R1
     - 4fd619b [#r1]_
     - GDS, whole sign-off stopped in DRC
     - -2.048
     - -119.3
     - -0.106
     - 0
     - not finished
     - 59,320
     - 2.727
     - :doc:`route_1`
   * - R2
     - 5096b79
     - GDS, whole sign-off
     - -0.667
     - -21.8
     - +0.012
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_2`
   * - R3
     - b520967
     - repair on the routed wires, stopped [#r3]_
     - -0.109
     - -0.1
     - +0.050
     - 0
     - 0 (router)
     - 59,320
     - 2.727
     -
   * - R4
     - 55d1517
     - GDS; whole sign-off on the routed database [#r4]_
     - -1.039
     - -14.5
     - -0.113
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_4`
   * - R5
     - ecbc06d [#r5]_
     - GDS; whole sign-off on the final database
     - +0.160
     - 0.0
     - -0.031
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_5`
   * - R6
     - 25a24c9
     - GDS; whole sign-off failed on one capacitance pin
     - +0.088
     - 0.0
     - +0.039
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_6`
   * - R7
     - f0eaf6c, 3d3ccd7 [#r7]_
     - GDS of both revisions; whole sign-off and release of each
     - +0.088
     - 0.0
     - +0.039
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_6`
   * - R7C
     - bdea2e4, f4ad687 [#r7c]_
     - ``make signoff`` from a clean clone, both revisions
     - +0.220
     - 0.0
     - +0.031
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_6`
   * - R8
     - ee6b282
     - ``make signoff`` from a clean clone, both revisions
     - +0.086
     - 0.0
     - +0.036
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_8`
   * - R9
     - 423a923
     - ``make signoff`` from a clean clone, both revisions; release of each
     - +0.131
     - 0.0
     - +0.040
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_8`
   * - T10
     - uncommitted, before 5bb1fff
     - clock tree, from release 1.0's scan database; stopped
     -
     -
     -
     -
     -
     - 59,320
     - 2.727
     - :doc:`route_10`
   * - R10
     - 571e834
     - ``make signoff`` from a clean clone, resumed at the first repair
       round [#r10]_; sign-off failed on clock-pin slew
     - +0.049
     - 0.0
     - +0.052
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_10`
   * - R11
     - 472ec8d
     - from run R10's detailed routing, both revisions; sign-off outside make
       without ``--record`` [#r11]_
     - +0.049
     - 0.0
     - +0.052
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_10`
   * - R12
     - ca8018f
     - ``make signoff`` from a clean clone, both revisions; release 1.1
       [#r12]_
     - +0.049
     - 0.0
     - +0.052
     - 0
     - 0
     - 59,320
     - 2.727
     - :doc:`route_12`
   * - R13
     - 34ebcdd
     - both revisions from synthesis with the mended RTL, sign-off of both
       [#r13]_
     - +0.053
     - 0.0
     - +0.039
     - 0
     - 0
     - 59,834
     - 2.734
     - :doc:`route_13`
   * - R14
     - ea6e76a
     - run R13's detailed routing, then the repair rounds onward and the
       sign-off of both revisions [#r14]_
     - +0.125
     - 0.0
     - +0.008
     - 0
     - 0
     - 59,834
     - 2.734
     - :doc:`route_14`
   * - R15
     - 160259a
     - run R14's second repair round, then the route fix with the sample
       inputs' delay cells onward and the sign-off of both revisions
       [#r15]_
     - +0.103
     - 0.0
     - +0.037
     - 0
     - 0
     - 59,834
     - 2.734
     - :doc:`route_15`

Area is the synthesized cell area with the SRAMs (1.881 mm2 of it). From run
R1 on, slack and DRC are the sign-off's where a sign-off run was made, and the
flow's own figures otherwise.

.. [#r1] The flow of 4fd619b with the repair round on the global routes that
   5096b79 committed.
.. [#r3] The first run on the fixed outline. Global routing gave -2.548 ns as
   routed and -0.658 ns after repair, and the routed wires -1.186 ns as
   extracted and -0.109 ns after repair. The stage then stopped, because its
   script was edited while it ran, and the run was not repeated, since the
   clock fault found in run R2 called for a new tree.

.. [#r4] The sign-off ran on the routed database before the repair stage on the
   routed wires. The final database after that stage reads -2.582 ns in the
   flow's own report (TNS -1,603.6 ns), because the repair sized new nets from
   wire-load models.

.. [#r5] From the placement of run R4, with the flow of ecbc06d in every later
   stage. make was started again twice: at detailed routing after DRT-0222,
   which e2f7636 fixed, and at the second repair round after ecbc06d renamed
   the extraction targets. Hold is the shift mode's at the fast corner, on one
   scan input path; functional hold passed.

.. [#r7] The base flow of f0eaf6c from an empty build folder to the GDS, then
   ``make signoff`` of 3d3ccd7, which changes only where the Makefile sets
   the ECO folder, reusing the base stages by their input hashes. Hold is the
   worst of both modes at the fast corner. The ECO's sign-off passed after
   bdea2e4 listed one more frozen exception, and again with the repair of
   dd349b9, which made that exception unneeded.

.. [#r7c] ``make signoff`` from a clean clone of bdea2e4 for the base, and
   ``make signoff-eco`` of f4ad687 on the same clone for the ECO, whose repair
   the ECO's faults on this base called for. The base diverged from run R7 at
   the clock tree stage, as the run record says.

.. [#r10] ``make signoff`` of 5bb1fff stopped in the first repair round
   (DPL-0036). ``make signoff`` of 571e834 went on from that round in the
   same clone, keeping the stages before it, whose inputs are the same.
   Hold is the worst of both modes at the fast corner.

.. [#r11] Started from run R10's databases up to detailed routing on a second
   clone of 2c81856, with 472ec8d pulled in before its route fix.

.. [#r12] Every check passed on both revisions, and the target ended with
   exit status 2 on the share check's planted fault, which 395351e fixes.
   Hold is the worst of both modes at the fast corner.

.. [#r13] The flow of 697e57f to the second repair round, then the route fix,
   final stage, GDS and ECO of 34ebcdd on the same clone, kept stages by their
   input hashes; ``make signoff-base`` and ``make signoff-eco`` of 4f7ab12.
   Both sign-offs passed; the clock check failed on insertion (3.132 ns).

.. [#r14] ``make signoff`` of ea6e76a on run R13's clone, which kept run R13's
   databases to detailed routing by their input hashes, after a first start
   of b07cde1 that stopped in the first repair round (GRT-0703). Hold is the
   worst of both modes at the fast corner. Both sign-offs, both release runs and every project check passed, and the target ended with exit status 0.

.. [#r15] ``make signoff`` of 160259a on a new clone that held a copy of run
   R14's build folder, which kept run R14's databases to the second repair
   round by their input hashes, after a first start that extracted again on
   file dates and was stopped. Hold is the worst of both modes at the fast
   corner. Both sign-offs, both release runs and every project check passed,
   and the target ended with exit status 0.
