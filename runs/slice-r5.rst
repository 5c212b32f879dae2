slice-r5: the slice's whole sign-off with its bench mended
==========================================================

The layout is slice-r4's. Its sign-off had failed every check that runs the
testbench, because the slice's own design file gave the bench only the
workload run and no time scale, and the simulator's C++ build then stopped on
a task declared outside its class. The design file now takes the bench runs,
time scale and test data from the top's, and the slice is tested where it
stands in all twelve runs.

Every check that can pass did: 22 passed, and the five that failed (coverage,
mutants, gatesim, power, ir) failed only on the pending rows that the broken
bench had put there, which are now removed. The record stays open, since
``--record`` needs a whole run that CI cannot make.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r5
   * - setup at SS, hold at FF (ps)
     - +18.2, +6.0
   * - clock skew (ps)
     - 18.7
   * - power on the workload (mW)
     - 36.8
   * - static IR drop
     - 0.29%, against the slice's 1.0%
   * - utilization, placed instances
     - 51.0%, 24,306
   * - DRC windows, markers judged
     - 36 of 132, 0

The excerpt is ``signoff/rde_slice-slice-r5.txt``.
