Runs
====

One row for each run that decided something. Times are in ps at the SS
corner unless stated, hold at FF. Cell counts are placed instances, with taps
and macros. Each run has its record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - commit
   * - `lanes-8 <norm-lanes.rst>`_
     - slice, ``NORM_LANES`` = 8
     - detailed placement
     - +80.4
     - 0
     - not run
     - not run
     - not run
     - 5,713 cells, 24,632 instances
     - d09e6a1, lane count edited
   * - `lanes-16 <norm-lanes.rst>`_
     - slice, ``NORM_LANES`` = 16
     - detailed placement
     - +74.4
     - 0
     - not run
     - not run
     - not run
     - 5,946 cells, 26,431 instances
     - d09e6a1
   * - `lanes-32 <norm-lanes.rst>`_
     - slice, ``NORM_LANES`` = 32
     - detailed placement
     - +58.1
     - 0
     - not run
     - not run
     - not run
     - 6,530 cells, 30,793 instances
     - d09e6a1, lane count edited
