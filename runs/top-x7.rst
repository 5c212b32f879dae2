top-x7: the top's added cells, fixed at their causes
===================================================

Five layouts of the top, each built from release 1.1's slice and netlist in
a copy of top-x6's build folder on 2026-12-24, each judged at global route
and then taken to the routed, extracted database of the flow. The causes are
those read in top-x6. Layouts only: no sign-off run has seen them yet.

Changes
-------

- **x7a, scan order by clock gate.** The top's stitch now strings the flops
  of one clock gate in a row, gate by gate from north to south within each
  chain's share, so that a shift path starts and ends on one branch of the
  tree. **Ingress port buffers.** Each ingress input takes the largest delay
  cell (HB4xp67, about 41 ps at FF) as its port buffer in place of a buffer
  of about 20 ps.
- **x7b**, x7a with placement's setup repair limited to failing paths
  (``-few_cells``). That repair then changed nothing, the tree stage's repair
  did the work, and the layout ended with 311 more added buffers. Rejected.
- **x7c**, x7a with hold after the tree mending only real misses, as at
  global route. On placement estimates the ingress paths read up to 20 ps
  worse than extracted, and the 5 ps margin there padded inputs that
  extraction met.
- **x7d**, x7c with misses under 10 ps left to the ECO stage on extracted
  wires. The repair there padded 762 ends past its margin, more than before
  routing. Rejected.
- **x7e**, x7c with buffer recovery after the tree: buffers from placement
  repair whose paths meet setup by over 250 ps and hold by over 20 ps come
  out, design repair restores slew and load, and setup repair runs again.
  It took out 3,906 and design repair put 1,838 back. Commit 89a0913 holds
  x7e.

Results
-------

.. list-table:: Base top, routed, the flow's extraction
   :header-rows: 1

   * - figure
     - top-x6 (release 1.1)
     - x7a
     - x7b
     - x7c
     - x7d
     - x7e
   * - added buffers
     - 13,396
     - 11,448
     - 11,759
     - 11,269
     - 11,487
     - 9,595
   * - hold cells, all
     - 2,836
     - 748
     - 873
     - 571
     - 787
     - 602
   * - hold cells on the ingress inputs
     - 1,600
     - 694
     -
     - 548
     - 681
     - 587
   * - hold cells inside the strip
     - 1,236
     - 48
     -
     - 23
     - 98
     - 15
   * - setup repair buffers
     - 6,685
     - 6,865
     - 6,715
     - 6,865
     - 6,865
     - 3,320
   * - design repair buffers
     - 1,601
     - 1,797
     - 1,827
     - 1,795
     - 1,797
     - 3,635
   * - setup WNS, hold WNS (ps)
     - +37.3, +5.2
     - +39.1, +5.6
     - +35.7, +7.5
     - +41.5, +5.6
     - +41.6, +5.6
     - +43.6, +5.0
   * - design area with macros (um2)
     - 60,707
     -
     - 60,687
     -
     -
     - 60,489

The final revision's top built from x7e has 9,596 added buffers, setup
+37.4 ps and hold +5.0 ps in the flow. At x7e the strip's registers sit at
403.8 ps at SS and 243.7 ps at FF without derates (405.4 and 247.0 in
top-x6), and the tree below the strip's root has four to six levels.

What limits the aims
--------------------

- **Ingress hold, 587 against 300.** With the delay cell as port buffer, the
  ingress paths' slack without padding centres on 0 to 2 ps at FF, so any
  margin pads about half of the bits with one cell. Three attempts (x7a, x7c,
  x7d) gave 694, 548 and 681. What would move the centre is less clock
  insertion at the strip (the derate takes a tenth of it), or capture
  registers placed a few microns from their delay cell so that the wire
  loads it. Neither is tried.
- **Added buffers, 9,595 against 9,000.** Buffer recovery takes out the
  setup buffers that timing no longer needs, and design repair puts back
  about half as many for slew and load. Of the rest, 1,697 are port buffers,
  853 the ``scan_en`` tree and about 1,400 the crossbar buses to the north
  slices.
- **Power at TT** was not measured on these layouts, and no whole sign-off
  run or own check has run on them.

Sign-off timing of x7e
----------------------

The sign-off command's slack and electrical checks ran on x7e's base top
(``signoff run signoff/nolina_rde.toml --only slack,electrical,clocks,sdc,constrained``,
2026-12-24). A 25-minute time limit stopped the run before its clocks, sdc
and constrained checks ended, so they are not judged here.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 532 s
   PASS  slack        36 of 36 items passed, 534 s
   func SS  worst max 0.057778   (setup +57.8 ps; release-r5 +49.6 ps)
   func FF  worst min 0.005266   (hold +5.3 ps; release-r5 +5.2 ps)

Run release-r6 (``runs/release-r6.rst``) is the whole sign-off of x7e's flow
from a clean checkout of commit 40c980d: SIGNOFF PASS at all four
configurations, with the added buffers and hold cells given above, and power
at TT measured there.
