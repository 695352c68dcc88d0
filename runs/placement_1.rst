First placement
===============

Run P1 (commit b8245c2) placed the six-lane design on the plan's floorplan,
with scan flip-flops in and the SRAMs, pins and region guides placed by query.
Utilization before the clock tree was 56.8%. Every cell was legalized with an
average displacement of 2.7 um.

.. image:: images/place_1.png
   :width: 100%

The placement stage ended with::

   place: worst slack -5.520 ns, TNS -512.843 ns

The worst paths by unit were:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ns)
     - Failing endpoints
   * - score unit
     - -5.52
     - 105
   * - Farrow interpolator
     - -3.08
     - 68
   * - capture
     - -1.66
     - 23
   * - loop
     - -1.24
     - 32
   * - lanes
     - -1.08
     - 31
   * - sweep sequencer
     - -0.87
     - 17

The worst path runs from ``u_score.dpower_held[3]`` to
``u_score.corrected_re[30]``: the 17 by 17 bit product of the bias
correction and its 34-bit add in one cycle, 60 gate levels and 13.2 ns of
arrival against 7.7 ns required. Wire delay is a small part of it. At the
slow corner a gate costs 0.15 to 0.35 ns, so a stage must stay within about
25 levels.

The fix is in the RTL, not the constraints: pipeline registers where latency
is free (score unit, sweep sequencer, capture, lanes) and, in the Farrow and
loop stages whose latency is fixed, each add folded into its multiplier's
partial-product tree so that one carry-propagate adder remains per stage.

Not checked in this run: timing at the fast corner, repair of setup timing
after placement, and congestion.
