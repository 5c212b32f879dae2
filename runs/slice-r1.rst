slice-r1: register file clocks and the first route
===================================================

We took the slice from its clock tree to a detailed route for the first time.
The run decided two things: how the register files get their clock, and how
much hold the global route stage pads.

Register file clocks
--------------------

The clock tree stage of slice-r0 inserted 1,650 hold buffers (30 within the
setup repair, 1,620 in the hold repair). Traced to their ends, about 400 of
the 748 buffer chains ended at ``wdata_in`` of the register files, most of
them seven buffers long. The register files were meant to be clocked ahead of
their drivers, but one BUFx12 on the root net drove all three macros of a
column:

::

  ram_clock_buffer_west/Y   fanout 6   cap 164.66   slew 200.26   108.73   1170.40 (SS)
  u_acc_ram2.u_macro/wclk                            slew 308.59   117.59   1287.99
  ram_clock_buffer_west/Y                                           70.16     91.59 (FF)
  u_acc_ram2.u_macro/wclk                                          120.33    211.92

The two column buffers also hung on the clock port's own net, 40 um from the
pin, so the port's small driver (the constraints' BUFx2) saw 25 fF and gave
the tree's root 206 ps of slew. That put 70 ps into every clock path at SS.

The fix is in the level's clock script. The port net now carries only the
tree's root buffer and a second root beside it for the register files. That
root feeds one buffer at the middle of each column, and each register file
gets its own BUFx8 level with its clock pins. We tried the register files
directly on the second root and as a chain up each column, and both were
later at the pins (FF 127 and 156 ps at the north macros, against 120 for the
column buffer). The hold margin of the tree's repair went from 10 to 5 ps.

.. list-table::
   :header-rows: 1

   * - after the clock tree
     - slice-r0
     - slice-r1
   * - tree latency (ps, the builder's figure)
     - 209 to 226
     - 198 to 223
   * - register file clock at FF (ps)
     - 212
     - about 120
   * - register file clock pin slew at SS (ps)
     - 309
     - 68
   * - hold buffers
     - 1,650
     - 938
   * - setup WNS at SS (ps)
     - +11
     - +9.6
   * - hold WNS at FF (ps)
     - +10
     - +5.2

Of the 938, the largest groups still end at the register files' write data
(about 370 chains, where the root branch arrives only a few ps ahead of the
launching registers) and at scan inputs (about 190). We kept the scan chains
as stitched after global placement. Each scan hold miss costs one small buffer
on a short QN to SI net, while an order by clock arrival would join leaf
groups that lie far apart and lengthen the chains by some thousands of um.

Global route
------------

The global route had no overflow after two extra rounds (20 tracks on 20
edges before them) and 21.7% usage, and setup was +12.4 ps before repair.
The hold repair there found no miss under the 5 ps margin, but padded every
end that met hold narrowly:

::

  [INFO RSZ-0033] No hold violations found.
  [INFO RSZ-9495] 920 endpoints meet hold too narrowly for coupling and variation. They are padded ...
  [INFO RSZ-0032] Inserted 388 hold buffers.

The global route stage now repairs setup only where it fails and repairs hold
with a margin just under zero, so that only real misses get buffers. The ECO
stage mends what the extracted wires show later. Detailed routing took 16 s
and ended with 0 violations (57 after the first pass). Fill then stopped with
DPL-0050, since only the RVT fill cells were named, and the fill list now
holds all three flavours.
