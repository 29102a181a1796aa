First synthesis of the whole RTL
================================

The whole RTL at FFT_POINTS = 2,048 was synthesized for the slow corner (ss,
1.60 V, 100 C) with the approved cell subset, registers kept for the
equivalence checks, and the seven SRAM macros as black boxes with their
typical Liberty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 21,602 (21,488 without buffers and ties)
   * - registers
     - 8,003
   * - standard-cell area
     - 299,371 um2
   * - macro area
     - 1,629,026 um2
   * - slack estimate with wires and tree
     - +0.007 ns

The plan expected about 33,000 synthesized cells and 36,000 placed ones. We
came in lower mainly because the FFT maps to 13,557 cells against an estimate
of 24,000: the Booth twiddle multipliers with carry-save trees and an octant
twiddle table are smaller than the array multipliers the estimate assumed.

FFT_POINTS
----------

The sizing rule takes the allowed FFT length nearest 36,000 placed cells with
the cost per hypothesis unchanged. We kept 2,048. At 1,024 the FFT loses a
stage and a twiddle multiplier, which takes the block further below 36,000. At 4,096 the SRAM delays become 2,048, 1,024, 512
and 256 deep. The first two no longer fit the macros they use now, and the
FFT needs a fifth delay macro, eight macros in all, which the seven-macro
floorplan of the hand-off does not allow. The 36,000-cell figure is therefore not met,
and the block is smaller than planned, which leaves margin in routing and in
the hold-buffer budget.
