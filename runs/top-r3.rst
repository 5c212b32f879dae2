top-r3 and top-r4: the strip's height and the upper layers
==========================================================

top-r3 raised the strip from 54 to 100 um, which holds the top's cells
(10,600 um2 after the clock tree) at about 54% of its free rows. The outline
became 232.224 by 346.96 um, a ratio of 1.494 against the limit of 1.5. A soft
blockage over everything north of the strip keeps the global placer's logic
out of the channels and margins, while the tree and repair may still put
buffers there.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r2 (strip 54 um)
     - top-r3 (strip 100 um)
   * - setup WNS after detailed placement (ps)
     - -327.6
     - +41.3
   * - setup WNS, hold WNS after the tree (ps)
     - -0.05, +5.0
     - +3.2, +5.1
   * - hold buffers in the tree stage
     - 8,718
     - 5,892
   * - global route overflow
     - 194,765
     - 481
   * - share of the die over capacity
     - 36%
     - 0.2%
   * - wire length, global route (um)
     - 1,631,080
     - 1,078,385

What overflowed in top-r3 was the central channel beside the south slices:

::

  [INFO GRT-9011] Tightest area (111.7, 109.4) (114.0, 111.7) um: 103% of what
    detailed routing can fill; 0.2% of the die is above 100%.
  [WARNING GRT-1285] 1020 nets must cross the edge of the area from (109.4, 100.3)
    to (122.5, 213.8) um, but at these settings the router counts 1016 tracks across it

Those are the buses to the north slices. M7, the only layer over the slices,
was 11.6% used, and the global route kept back 20% of M5 to M7 for the
detailed router, although no cell pin lies on them. top-r4 keeps back 10% on
M5 and M6 and 5% on M7.
