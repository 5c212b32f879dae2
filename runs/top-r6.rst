top-r6 and top-x1: scan order at the top, and the repair over the slices
=======================================================================

top-r6
------

In top-r5 the sign-off equivalence and RTL checks failed on eight slice
inputs, ``u_slice0/scan_in[1:0]`` to ``u_slice3/scan_in[1:0]``:

.. code-block:: text

   equiv macros fail 8 of 1878 macro inputs differ from the synthesised netlist:
     u_slice3/scan_in[0], u_slice3/scan_in[1], u_slice2/scan_in[0], ...
   rtl registers error 4 of 13324 registers' next states are undecided, with
     differences elsewhere: u_slots.state_match[0] ... [3]

The RTL joins ``scan_in[2s+1:2s]`` to slice ``s`` and its scan outputs to
``scan_out[2s+1:2s]``. The stitch put the top's share of each chain ahead of
the slice, so that in the layout a slice's scan input came from a core flop.
Both checks compare macro inputs in functional mode, and such a pin is not a
port that ``[[inserted]]`` can name. The stitch now enters each slice chain
straight from its scan input port, as the RTL does, and strings the core flops
after the slice's scan output, from north to south, to a buffer at
``scan_out[k]``. Each chain still holds 1,645 core flops and one slice chain.
The floorplan check follows a chain through a slice, and the scan shift check
reads the new report lines.

With the rebuilt top (main build, commit 4dca3c4), a sign-off run of the two
checks alone passed:

.. code-block:: text

   equiv  6 of 7 items passed (the seventh was the pending row, since removed)
   rtl    6 of 8 items passed (the two others were pending rows)
          note: compared only with scan_en = 0

.. list-table::
   :header-rows: 1

   * - figure
     - top-r5
     - top-r6
   * - setup WNS, detailed placement (ps)
     - +41.3
     - +28.0
   * - setup, hold WNS after the tree (ps)
     - +5.0, +5.1
     - +32.7, +5.5
   * - hold buffers at the tree
     - 5,870
     - 6,660
   * - global route overflow, adjusted capacity (tracks)
     - 55
     - 90, all edges with free tracks
   * - detailed route violations
     - 0
     - 0
   * - setup, hold WNS, final, the flow's extraction (ps)
     - +21.7, +2.4
     - +28.3, +6.6
   * - scan shift through the nine chains (own check)
     - not run on the routed top
     - 9 of 9, on the routed top netlist with the slice of slice-r5

The whole sign-off of this layout is the release run
(`release-r1 <release-r1.rst>`_), which rebuilt it from a clean checkout.

top-x1: repair without crosstalk cures (failed)
-----------------------------------------------

The repair at the top's global route adds about 19,000 buffers, and reports
16,321 nets "into or over blocks that need sharper edges". The layout tool
sharpens such nets against crosstalk by default, which the sign-off does not
time. We tried the tool's switch that turns these cures off, in a build folder
of its own, for both levels from synthesis.

The slice came out identical. At the top the placement repair added 856
buffers in place of 3,449, setup after detailed placement fell from +28.0 to
-19.7 ps, and global routing stopped with congestion in the central channel
between ``u_slice0`` and ``u_slice1``:

.. code-block:: text

   Total          5628265       1594597           28.33%             4 /  5 / 1132
   [WARNING GRT-1285] 1111 nets must cross the edge of the area from (109.4, 100.3)
     to (122.5, 213.8) um, but at these settings the router counts 1086 tracks ...
   [ERROR GRT-0116] Global routing finished with congestion.

We did not trace which nets moved. A likely cause is that the buffers which
the cures place over the south slices split the long crossbar nets and let
them change layers before the channel. The setting was not taken, and the
central channel stays the top's tightest place. A wider
channel is not allowed (12 um at most), so a later fix lies in the buses'
layer assignment over the slices.

x2: delay cells for hold repair (taken)
---------------------------------------

The tree stage's hold repair at the top added 6,660 buffers in top-r6, nearly
all on the ingress inputs (design review row R2-4). The dont-use list bars the
kit's fractional-drive cells, and with them the delay cells ``HB1xp67`` to
``HB4xp67``, so hold repair padded with plain buffers. A trial build of both
levels from synthesis, in a folder of its own, freed ``HB2xp67`` to
``HB4xp67`` for every repair (commit 96c93fe).

.. list-table::
   :header-rows: 1

   * - figure (the flow's reports)
     - slice before
     - slice x2
     - top before (top-r6)
     - top x2
   * - hold buffers at the tree
     - 851
     - 475
     - 6,660
     - 2,764
   * - global route overflow, adjusted capacity (tracks)
     - 0
     - 0
     - 90
     - 30
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
   * - setup WNS, final (ps)
     - +11.1
     - +25.6
     - +28.3
     - +31.5
   * - hold WNS, final (ps)
     - +5.5
     - +3.9
     - +6.6
     - +5.4
   * - utilization after the tree (floorplan check)
     - 51.0%
     - 50.5%
     - 76.4%
     - not run

At the top the repair used 2,417 ``HB2xp67`` to ``HB4xp67`` cells. The
setting was taken for both levels, and the release run rebuilt them with it.
