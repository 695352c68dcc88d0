Placement after the RTL path fixes
==================================

Run P2 (commit 6e02260) placed the RTL whose long paths were shortened after
run P1, with the same flow. Synthesis gave 59,320 logic cells, 2,453 more than
before, from the added pipeline registers and the folded adder trees.

.. image:: images/place_2.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - worst setup slack (ns)
     - -5.520
     - -2.538
   * - total negative slack (ns)
     - -512.8
     - -178.2
   * - logic cells
     - 56,867
     - 59,320

The placement stage ended with::

   place: worst slack -2.538 ns, TNS -178.167 ns

Three groups of paths remain:

- ``u_capture.capture_bank`` to ``u_capture.dropped[30]`` (-2.54 ns): the
  drop decision, the 32-bit increment and its saturation in one cycle. The
  drop event needs its own register and the saturation a registered flag.
- ``u_score.dpower_held[3]`` to ``u_score.loss_low_re`` and ``loss_low_im``
  (-1.70 ns): each bit of D fans out to a whole row of the split product
  through a chain of small buffers. D needs local copies at the two products,
  or the product one more stage.
- ``u_core_reset.core_q`` to the recovery pins of the sweep sequencer
  (-0.49 ns): the core reset net is buffered by repair only. It needs its own
  buffer tree.

The stage runs no setup repair yet, so these are figures of the netlist as
synthesized. Not checked: the fast corner and congestion.
