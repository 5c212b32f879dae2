Lane count of the normalizer
============================

The slice's ``NORM_LANES`` moves its size more than any other choice, and the
specification sets it from the placed slice, which should come nearest
22,000 cells. We placed the slice three times from the same commit (d09e6a1)
and flow, changing only the lane count in the package, with the first
outline (106.0 by 116.64 um) held for all three.

.. list-table::
   :header-rows: 1

   * - ``NORM_LANES``
     - synthesized cells
     - placed instances
     - cell area (um2)
     - utilization
     - WNS (ps)
     - SLVT
   * - 8
     - 21,468
     - 24,632
     - 5,713
     - 48%
     - +80.4
     - 7.0%
   * - 16
     - 22,950
     - 26,431
     - 5,946
     - 50%
     - +74.4
     - 8.7%
   * - 32
     - 27,073
     - 30,793
     - 6,530
     - 55%
     - +58.1
     - 8.8%

Placed instances count the six register files and the 1,505 taps of this
outline. Eight lanes come nearest the planned 22,000 (2,632 over, against
4,431 for 16 lanes), so this revision uses 8. The worst path of every run is
the accumulate loop, from the operand select into the sum register, and the
lane count does not touch it.

What 8 lanes cost:

- A result leaves as four beats and a row of maxima as two. At C = 1 a slice
  completes a block every two cycles but drains one every four, so the full
  rate of 64 elements a cycle holds from C = 2, as the specification allows.
  Completed blocks wait in their slots, so nothing is lost at C = 1.
- Each egress link has 128 data bits, so the top has 161 pins a link on its
  north edge instead of 289.

Not run: clock tree, routing and sign-off on these copies. The outline will
be set again at RTL freeze from the 8-lane slice after clock tree and repair.
