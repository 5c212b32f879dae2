top-r1 and top-r2: the top's clock tree
=======================================

Both runs took the top from the real slice views (slice-r4) through
placement to the clock tree stage, with the strip 54 um high as the
specification first planned it. The top then came to 47,023 cells after
synthesis, 13,295 of them registers, behind 578 clock gates.

The trunk is placed by hand. ``core_clk`` enters on the west edge at the
height of the horizontal channel, runs east to the central channel and south
to a hub midway between the clock pins of the south and north slices. From
the hub one buffer feeds each pair of slices, a leaf buffer beside each root
gate drives it, and a fifth branch runs down into the strip to the root of the
strip's tree.

top-r1: one tree a net
----------------------

The tree builder was given the strip's root and every gated net as its own
net (``clock_tree_synthesis -clk_nets``). Each net's tree was balanced in
itself, but not against the others: the strip's root net alone took 225 to
242 ps, and the gated trees below it up to 297 ps more.

::

  [WARNING CTS-0928] By the timer the registers of core_clk lie 624.2 ps apart
  latency: slices 445.4 ps, strip 778.4 ps at SS
  [INFO RSZ-0046] Found 10656 endpoints with hold violations.   (WNS -523.9 ps)

We stopped the run in its hold repair.

top-r2: one tree below the strip's root
---------------------------------------

The trunk cells and nets, and the slices' gated nets, were set dont_touch, and
the tree builder was run on the whole clock. It kept the trunk and built one
tree below the strip's root, with the gated branches balanced against the
strip's own registers.

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - top-r1
     - top-r2
   * - registers apart, by the tree builder's timer
     - 624 ps
     - 168 ps
   * - strip registers, mean arrival
     - 778 ps
     - 524 ps
   * - slice registers (pin plus the view's 177 ps)
     - 445 ps
     - 526 to 530 ps, after 2 delay buffers a slice
   * - ingress capture registers
     -
     - 523 to 554 ps (FF 311 to 346, mean 320)
   * - setup WNS, hold WNS after repair
     -
     - -0.05 ps, +5.0 ps

The hold repair added 8,577 buffers, nearly all on the ingress inputs: their
minimum delay is zero from the mean arrival, and 5% of derate on a 470 ps
latency takes about 50 ps from each.

Global routing then failed. Two fifths of the top's cell area (4,165 of
10,595 um2) stood in the channels and margins, because the strip could not
hold it, and its wires ran round the slices:

::

  [WARNING GRT-9012] 36% of the die asks for more than detailed routing can fill,
    up to 618% near (223.4, 248.5) um
  Total  3635027  2359928  64.92%  15 / 11 / 194765
  [INFO GRT-0018] Total wirelength: 1631080 um

The strip was sized for about 4,550 um2 of logic and 17,000 cells (estimate).
The top is more than twice that, so top-r3 raises the strip.
