slice-r2: first routed slice and its sign-off
=============================================

This run took the slice from its clock tree through global route, antenna
check, detailed route, fill, the ECO stage and the final stage to GDS and the
views for the top, and ran the whole sign-off on it (25 minutes at 4 threads).
The RTL was that of commit 26f3afe.

Route
-----

The global route repaired only real hold misses (a margin just under zero, see
`slice-r1 <slice-r1.rst>`_) and added no buffer. It ended without overflow, and setup
stayed at +12.4 ps on global routes. Detailed routing took 16 s and left no
violation. On extracted wires the ECO stage found nothing to mend:

::

  eco: before, setup 18.728103637695312 hold 4.14276123046875
  eco: no violation, the routed database passes on

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - final (flow extraction)
     - sign-off
   * - setup WNS at SS (ps)
     - +9.6
     - +12.4
     - +18.7
     - +23.6
   * - hold WNS (ps)
     - +5.2
     - +5.8
     - +4.1
     - +3.8 (SS), +5.7 (FF)
   * - hold buffers added
     - 938
     - 0
     - 0
     -

Sign-off's worst setup path runs from ``u_acc.sum[120]`` through three hold
buffers into the adder of ``u_acc.sum[143]``. The hold buffers stand ahead of
an inverter that feeds both a register file's write data and the adder, so
they delay the adder for the register file's hold. The wire length is
161,976 um, of which M3 holds 57,642 and M5 42,687.

The layout picture (``make image-slice``, M3 grey, M4 blue, M5 red, M6 green)
is ``images/slice-r2.png``. The M5 bundles along the register file columns are
the write data and read data wiring.

Sign-off
--------

The verdict was SIGNOFF FAIL. Layout, timing and decks passed: placement,
grid, macros, routing, drc (36 of 132 windows, stock markers not judged),
lvs, parasitics, corners, slack (36 items), clocks, electrical, sdc,
constrained, exceptions, size, equiv, rtl and crossings. What failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure or message
     - cause
   * - structure
     - 34 unread inputs (``cfg_wdata[31:7]`` among them)
     - the slice's registers use the low bits of the configuration data
   * - bench, coverage, mutants, gatesim
     - the bench does not compile (``mix_TOP`` declared outside of class)
     - the top's testbench is still being finished
   * - power, ir
     - no activity (``PINNOTFOUND head_data`` in the top's RTL)
     - as above
   * - record
     - no row for rde_slice in the sign-off record
     - left until the bench runs and power has a figure

Each has a row in the pending list. The full excerpt is
``signoff/rde_slice-slice-r2.txt``. Not run: the top's flat timing with this
slice, and the views' Liberty against the layout, which sign-off does not
judge at this level.
