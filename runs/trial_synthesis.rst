Trial synthesis and the lane count
==================================

The first synthesis of the complete RTL (run T1, commit dd10ce3) with eight
lanes gave 64,921 logic cells, buffers and ties aside, against the plan's
estimate of about 32,000. The flow's report per unit (``synth_units.txt``)
showed where they go:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - search lane (each)
     - about 4,300
   * - score unit
     - 8,497
   * - Farrow interpolator
     - 7,281
   * - sweep sequencer
     - 3,597
   * - capture
     - about 2,200
   * - replay
     - about 1,900
   * - bank (each)
     - about 1,700

The kit's cells are small two- and three-input gates, so every multiplier and
wide adder costs more cells than the plan assumed. Nothing in the count is
padding.

The requirements accept 6 to 10 lanes after trial synthesis and ask for the
count nearest the plan. Six lanes gave 56,867 logic cells and 2.682 mm2 of
cell and SRAM area (run T2, commit e57bf03), so ``LANES`` is 6. The design is
still about 1.8 times the plan, below the sign-off size bar of 1.5 times the
locked 64,000. A sweep of 512 hypotheses takes 86 passes instead of 64, and a
single pass at the slowest step still takes 27,342 cycles of the 28,000
allowed (bench run ``workload``).
