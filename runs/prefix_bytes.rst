====================================
Cell counts for each PREFIX_BYTES
====================================

The specification plans about 22,000 cells for the slice and lets ``PREFIX_BYTES`` take 2 to 4 to come
nearest that size. The slice was synthesized with each value by ``make synth-l1i_slice PREFIX_BYTES=N``
(flow of commit 69985bb, ASAP7 at SS, LVT, RVT and SLVT), before scan insertion.

.. list-table::
   :header-rows: 1

   * - PREFIX_BYTES
     - slice cells after synthesis
   * - 2
     - 8,231
   * - 3
     - 8,842
   * - 4
     - 9,254

Every value stays far below the plan, so 4 (the default) comes nearest and is kept. The plan's estimate
counted about 2,700 um2 of logic; the synthesized slice has 1,554 um2 of cells after placement. Nothing
is added to reach the planned size.
