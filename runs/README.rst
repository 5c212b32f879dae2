Runs
====

One row for each run that decided something, and for the rebuilds between
them. Times are in ps at the SS corner unless stated, hold at FF. Cell counts
are placed instances, with taps and macros. From detailed route on, slacks are
on extracted wires. Each run that decided something has its record beside
this table.

``signoff.csv`` holds the figures of the last recorded sign-off run of each
level. The sign-off command writes it (``make signoff SIGNOFF_ARGS=--record``),
and its record check compares later runs with it. It now holds release-r8
for every level.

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
     - date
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
     - 2026-12-22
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
     - 2026-12-22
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
     - 2026-12-22
     - d09e6a1, lane count edited
   * - slice-r0
     - slice
     - clock tree
     - +11
     - 0
     - +10
     - not run
     - not run
     - 6,126 (28,282 instances)
     - 2026-12-22
     - 7ecfe2d
   * - `slice-r1 <slice-r1.rst>`_
     - slice
     - detailed route
     - +11.4
     - 0
     - +6.8
     - 0
     - 0
     - about 6,100
     - 2026-12-22
     - 7ecfe2d with the route stages
   * - `slice-r2 <slice-r2.rst>`_
     - slice
     - final, GDS, views, whole sign-off
     - +18.7 (sign-off +23.6)
     - 0
     - +4.1 (sign-off +3.8)
     - 0
     - 0
     - 6,067
     - 2026-12-22
     - 26f3afe with the route stages
   * - slice-r3
     - slice, ``NORM_LANES`` = 8
     - final, GDS, views; sign-off slack, electrical, clocks
     - +22.3 (sign-off +28.5)
     - 0
     - +3.4 (sign-off +3.3)
     - 0
     - 0
     - 5,841
     - 2026-12-23
     - 5dde719 with the route stages
   * - `top-p0 <top-placement.rst>`_
     - top, provisional slice view
     - detailed placement
     - -224.6
     - -35,900
     - not run
     - not run
     - not run
     - 10,509 cells, 71,343 instances
     - 2026-12-22
     - 26f3afe
   * - `top-p1 <top-placement.rst>`_
     - top, provisional slice view
     - detailed placement
     - -235.3
     - -4,905
     - not run
     - not run
     - not run
     - 62,807 instances
     - 2026-12-23
     - 26f3afe with the first restructure
   * - `top-p2 <top-placement.rst>`_
     - top, provisional slice view
     - detailed placement
     - -21.7
     - -21.7
     - not run
     - not run
     - not run
     - 63,783 instances
     - 2026-12-23
     - ef8eb5d
   * - `slice-r4 <slice-r4.rst>`_
     - slice, outline 104.112 x 114.48 um
     - final, GDS, views, whole sign-off
     - +11.0 (sign-off +18.2)
     - 0
     - +5.5 (sign-off +6.0)
     - 0
     - 0
     - 5,841 (51.0%)
     - 2026-12-23
     - 9ca958e with the outline edited
   * - `top-r1 <top-r1.rst>`_
     - top, strip 54 um, tree a net
     - clock tree, stopped in hold repair
     - not reached
     - not reached
     - -523.9 before repair
     - not run
     - not run
     - 60,727 after placement
     - 2026-12-23
     - 9ca958e with the top's RTL in progress
   * - `top-r2 <top-r1.rst>`_
     - top, strip 54 um
     - global route, stopped on overflow
     - -0.05
     - -0.05
     - +5.0
     - 194,765
     - not run
     - 61,382
     - 2026-12-23
     - 9ca958e with the top's RTL in progress
   * - `top-r3 <top-r3.rst>`_
     - top, strip 100 um
     - global route, stopped on overflow
     - +3.2
     - 0
     - +5.1
     - 481
     - not run
     - 60,992
     - 2026-12-23
     - 9ca958e with the top's RTL in progress
   * - `top-r4 <top-r5.rst>`_
     - top, strip 100 um, upper layers' reserve lowered
     - final, GDS, picture
     - +24.2
     - 0
     - +4.4
     - 65 over the adjusted capacity, none over the tracks
     - 0
     - 62,529
     - 2026-12-23
     - 9ca958e with the top's RTL in progress
   * - `top-r5 <top-r5.rst>`_
     - top, trunk fixed, GDS with the slice's LEF by full path
     - final, GDS, picture, whole sign-off (FAIL)
     - +21.7 (sign-off +59.6)
     - 0
     - +2.4 (sign-off +2.9)
     - 55 over the adjusted capacity, none over the tracks
     - 0
     - 62,560 (79%)
     - 2026-12-23
     - d3c9250 with the top's stages
   * - `slice-r5 <slice-r5.rst>`_
     - slice
     - whole sign-off, bench mended
     - +11.0 (sign-off +18.2)
     - 0
     - +5.5 (sign-off +6.0)
     - 0
     - 0
     - 5,841 (51.0%), 24,306 instances
     - 2026-12-23
     - the layout of slice-r4, design file at 3500a6b
   * - `top-r6 <top-r6.rst>`_
     - top, scan chains entered at the slices
     - final, GDS, equivalence and RTL checks
     - +28.3
     - 0
     - +6.6
     - 90 over the adjusted capacity, none over the tracks
     - 0
     - 62,524 (79%)
     - 2026-12-23
     - 4dca3c4
   * - `top-x1 <top-r6.rst>`_
     - top, without the router's crosstalk cures
     - global route, congested (failed)
     - -19.7 at detailed placement
     - not run
     - not run
     - 1,132 tracks
     - not run
     - 60,280 at detailed placement
     - 2026-12-23
     - 4dca3c4 with the trial setting
   * - `x2 <top-r6.rst>`_
     - both levels, delay cells for hold
     - final
     - +25.6 slice, +31.5 top
     - 0
     - +3.9 slice, +5.4 top
     - 0 slice, 30 top over the adjusted capacity
     - 0
     - 5,788 slice, 62,222 top
     - 2026-12-23
     - 96c93fe
   * - `release-r1 <release-r1.rst>`_
     - slice, from a clean checkout
     - whole sign-off (PASS)
     - +25.6 (sign-off +30.5)
     - 0
     - +3.9 (sign-off +3.6)
     - 0
     - 0
     - 5,788 (50.5%), 23,818 cells
     - 2026-12-23
     - 96c93fe
   * - `release-r1 <release-r1.rst>`_
     - top, from a clean checkout
     - whole sign-off (FAIL: structure, ir), own checks
     - +31.5 (sign-off +57.3)
     - 0
     - +5.4 (sign-off +3.6)
     - 30 over the adjusted capacity, none over the tracks
     - 0
     - 62,222 (78.4%), 78,690 cells
     - 2026-12-23
     - 96c93fe
   * - `release-r1 <release-r1.rst>`_, mended top
     - top, denser grid and renamed scan nets
     - final, checks of the mended items
     - +28.2
     - 0
     - +6.7
     - 23 over the adjusted capacity, none over the tracks
     - 0
     - 62,246 (78%)
     - 2026-12-23
     - 84acafe
   * - `release-r3a <release-r3.rst>`_
     - both levels, from a clean checkout
     - whole sign-off of the slice (PASS), top's stopped at DRC
     - +28.2 top
     - 0
     - +6.7 top
     - 19 over the adjusted capacity, none over the tracks
     - 0 (not judged)
     - 62,246 (78%), 78,690 cells
     - 2026-12-23
     - 9130ef7
   * - `release-r3b <release-r3.rst>`_
     - slice, from a clean checkout
     - whole sign-off (PASS), own checks
     - +25.6 (sign-off +30.5)
     - 0
     - +3.9 (sign-off +3.6)
     - 0
     - 0
     - 5,788 (50.5%), 23,818 cells
     - 2026-12-23
     - 57029f4
   * - `release-r3b <release-r3.rst>`_
     - top, from a clean checkout
     - whole sign-off (PASS), own checks (PASS)
     - +34.5 (sign-off +39.6)
     - 0
     - +7.8 (sign-off +7.7)
     - 20 over the adjusted capacity, none over the tracks
     - 0
     - 60,752 (77%), 61,423 cells
     - 2026-12-23
     - 57029f4
   * - `x4 <top-x3.rst>`_
     - top, each corner's slice model
     - final
     - +37.3
     - 0
     - +5.2
     - 21 over the adjusted capacity, none over the tracks
     - not run
     - 60,707 (77%)
     - 2026-12-23
     - c6d1845
   * - `final-r1 <final-r1.rst>`_
     - final slice, from the base floorplan
     - whole sign-off (PASS), own checks
     - +28.1 (sign-off +42.4)
     - 0
     - +5.6
     - 0
     - not run
     - 5,976 (52.2%)
     - 2026-12-23
     - 964c16d
   * - `final-r1 <final-r1.rst>`_
     - final top, ECO of release-r3b's top
     - whole sign-off (FAIL: electrical, 8 pins of one net), own checks
     - +9.1 (sign-off +13.8)
     - 0
     - +7.8 (sign-off +7.7)
     - not run (incremental)
     - 0
     - unchanged outline, 61,460 cells
     - 2026-12-23
     - 964c16d
   * - `release-r4 <release-r4.rst>`_
     - slice, from a clean checkout
     - whole sign-off (PASS), own checks (PASS)
     - +25.6 (sign-off +30.5)
     - 0
     - +3.9 (sign-off +3.6)
     - 0
     - 0
     - 5,788 (50.5%), 23,818 cells
     - 2026-12-23
     - 8092975, release 1.0
   * - `release-r4 <release-r4.rst>`_
     - top, from a clean checkout
     - whole sign-off (PASS), own checks (PASS)
     - +34.5 (sign-off +39.6)
     - 0
     - +7.8 (sign-off +7.7)
     - 20 over the adjusted capacity, none over the tracks
     - 0
     - 60,752 (77%), 61,423 cells
     - 2026-12-23
     - 8092975, release 1.0
   * - `release-r4 <release-r4.rst>`_
     - final slice, from the base floorplan
     - whole sign-off (PASS), own checks (PASS)
     - +28.1 (sign-off +42.4)
     - 0
     - +5.6 (sign-off +5.2)
     - 0
     - 0
     - 5,976 (52.2%), 25,164 cells
     - 2026-12-23
     - 8092975, release 1.0
   * - `release-r4 <release-r4.rst>`_
     - final top, electrical and timing ECO of the base top
     - whole sign-off (PASS), own checks (PASS)
     - +9.1 (sign-off +13.8)
     - 0
     - +7.8 (sign-off +7.7)
     - not run (incremental)
     - 0
     - unchanged outline, 61,461 cells
     - 2026-12-23
     - 8092975, release 1.0
   * - `x5 <release-r4.rst>`_
     - top, the slice's model of each corner (c6d1845)
     - routed, sign-off slack and electrical (PASS)
     - +37.3 (sign-off +49.6)
     - 0
     - +5.2 (sign-off +5.2)
     - not read
     - 0
     - 60,555 cells without taps and fill
     - 2026-12-23
     - 3484f15 with c6d1845
   * - `release-r5 <release-r5.rst>`_
     - slice, from a clean checkout
     - whole sign-off (PASS), own checks (PASS)
     - +25.6 (sign-off +30.5)
     - 0
     - +3.9 (sign-off +3.6)
     - 0
     - 0
     - 5,788 (50.5%), 23,818 cells
     - 2026-12-24
     - a33d38d
   * - `release-r5 <release-r5.rst>`_
     - top, the slice's model of each corner
     - whole sign-off (PASS), own checks (PASS)
     - +37.3 (sign-off +49.6)
     - 0
     - +5.2 (sign-off +5.2)
     - 20 over the adjusted capacity, none over the tracks
     - 0
     - 60,707 (77%), 60,549 cells
     - 2026-12-24
     - a33d38d
   * - `release-r5 <release-r5.rst>`_
     - final slice, from the base floorplan
     - whole sign-off (PASS), own checks (PASS)
     - +28.1 (sign-off +42.4)
     - 0
     - +5.6 (sign-off +5.2)
     - 0
     - 0
     - 5,976 (52.2%), 25,164 cells
     - 2026-12-24
     - a33d38d
   * - `release-r5 <release-r5.rst>`_
     - final top, ECO of the base top
     - whole sign-off (PASS), own checks (flat timing -1.5 ps)
     - +1.8 (sign-off +7.1)
     - 0
     - +6.4 (sign-off +6.4)
     - not run (incremental)
     - 0
     - 60,733 (77%), 60,899 cells
     - 2026-12-24
     - a33d38d
   * - `release-r5b <release-r5.rst>`_
     - final top, ECO with 15 ps of setup in hand
     - whole sign-off (PASS), own checks (PASS)
     - +17.3 (sign-off +11.3)
     - 0
     - +6.4 (sign-off +6.4)
     - not run (incremental)
     - 0
     - 60,733 (77%), 60,899 cells
     - 2026-12-24
     - f686b48, release 1.1
   * - `top-x6 <top-x6.rst>`_
     - top and final top, release 1.1 rebuilt, layouts only
     - final
     - +37.3
     - 0
     - +5.2
     - 21 over the adjusted capacity, none over the tracks
     - not run
     - 60,707 (77%), 13,396 added buffers
     - 2026-12-24
     - e63b3fc
   * - `x7a to x7d <top-x7.rst>`_
     - top, scan order by gate, ingress delay cells, hold margins
     - final
     - +35.7 to +41.6
     - 0
     - +5.6 to +7.5
     - not read
     - not run
     - 11,269 to 11,759 added buffers
     - 2026-12-24
     - uncommitted trials of 89a0913
   * - `x7e <top-x7.rst>`_
     - top, x7c with buffer recovery after the tree
     - final
     - +43.6
     - 0
     - +5.0
     - not read
     - not run
     - 60,489 (76%), 9,595 added buffers
     - 2026-12-24
     - 89a0913
   * - `release-r6 <release-r6.rst>`_
     - slice, from a clean checkout (release 1.2)
     - whole sign-off (PASS), own checks (PASS)
     - +25.6 (sign-off +30.5)
     - 0
     - +3.9 (sign-off +3.6)
     - 0
     - 0
     - 5,788 (50.5%), 23,818 cells
     - 2026-12-24
     - 40c980d
   * - `release-r6 <release-r6.rst>`_
     - top, x7e's flow (release 1.2)
     - whole sign-off (PASS), own checks (PASS)
     - +43.6 (sign-off +57.8)
     - 0
     - +5.0 (sign-off +5.3)
     - 30 over the adjusted capacity, none over the tracks
     - 0
     - 60,489 (76%), 56,733 cells, 9,595 added buffers
     - 2026-12-24
     - 40c980d
   * - `release-r6 <release-r6.rst>`_
     - final slice, from the base floorplan
     - whole sign-off (PASS), own checks (PASS)
     - +28.1 (sign-off +42.4)
     - 0
     - +5.6 (sign-off +5.2)
     - 0
     - 0
     - 5,976 (52.2%), 25,164 cells
     - 2026-12-24
     - 40c980d
   * - `release-r6 <release-r6.rst>`_
     - final top, ECO of the base top
     - whole sign-off (PASS), own checks (PASS)
     - +37.4 (sign-off +48.0)
     - 0
     - +5.0 (sign-off +5.3)
     - not run (incremental)
     - 0
     - 60,489 (76%), 56,734 cells
     - 2026-12-24
     - 40c980d
   * - `spares-r1 <spares-r1.rst>`_
     - every level with spare cells, and the metal ECO, tried level by level
     - final, spare check, slice sign-off (PASS)
     - top +29.6 to +59.8 by layout, metal -82.1 to +59.8 by mapping
     - 0
     - +3.9 to +9.1
     - not read
     - 0 (router)
     - spares 52.05 um² a slice, 118.97 um² at the top
     - 2026-12-24
     - 777955a, 389feed
   * - `spares-r2 <spares-r2.rst>`_
     - slice, from a clean checkout, with spares
     - whole sign-off (PASS)
     - +26.5 (sign-off +31.3)
     - 0
     - +4.7 (sign-off +4.6)
     - 0
     - 0
     - 51.1%, 24,237 cells
     - 2026-12-25
     - faba227
   * - `spares-r2 <spares-r2.rst>`_
     - final slice, with spares
     - whole sign-off (PASS)
     - +25.7 (sign-off +32.0)
     - 0
     - +5.6 (sign-off +6.0)
     - 0
     - 0
     - 52.7%, 25,742 cells
     - 2026-12-25
     - faba227
   * - `spares-r2 <spares-r2.rst>`_
     - top, with spares
     - whole sign-off (FAIL: electrical, one port without a buffer), own checks (PASS)
     - +43.1 (sign-off +62.2)
     - 0
     - +8.0 (sign-off +7.5)
     - not read
     - 0
     - 76.5%, 58,599 cells, 10,332 added buffers
     - 2026-12-25
     - faba227
   * - `spares-r2 <spares-r2.rst>`_
     - metal top, ECO of the base top
     - whole sign-off (FAIL: electrical, one port without a buffer; mutants 25 of 30)
     - +43.1
     - 0
     - +8.0
     - not run (incremental)
     - 0 (router)
     - 22 spares used, 51 nets routed again
     - 2026-12-25
     - faba227
   * - `release-r7 <release-r7.rst>`_
     - slice, with spares (release 1.3)
     - whole sign-off (PASS), own checks (PASS)
     - +29.5 (sign-off +34.2)
     - 0
     - +4.6 (sign-off +4.0)
     - 0
     - 0
     - 51.2%, 24,346 cells
     - 2026-12-25
     - 9195bb9
   * - `release-r7 <release-r7.rst>`_
     - final slice, with spares (release 1.3)
     - whole sign-off (PASS)
     - +28.3 (sign-off +33.0)
     - 0
     - +4.3 (sign-off +5.5)
     - 0
     - 0
     - 52.8%, 25,793 cells
     - 2026-12-25
     - 9195bb9
   * - `release-r7 <release-r7.rst>`_
     - top, with spares (release 1.3)
     - whole sign-off (PASS), own checks (PASS)
     - +48.7 (sign-off +60.6)
     - 0
     - +5.2 (sign-off +5.1)
     - not read
     - 0
     - 76.5%, 58,006 cells, 9,741 added buffers, 801 hold cells
     - 2026-12-25
     - 9195bb9
   * - `release-r7 <release-r7.rst>`_
     - metal top, ECO of the base top (release 1.3)
     - whole sign-off (OPEN: mutants, 25 of 30, pending 'tool:'), own checks (PASS)
     - +48.7 (sign-off +60.6)
     - 0
     - +5.2 (sign-off +5.1)
     - not run (incremental)
     - 0
     - 22 spares used, 51 nets routed again
     - 2026-12-25
     - 9195bb9
   * - `release-r7b <release-r7.rst>`_
     - final top, ECO of the metal top, no change (release 1.3)
     - whole sign-off (OPEN: frozen, pending 'tool:'), own checks (PASS)
     - +36.4 before the ECO, no repair (sign-off +56.0)
     - 0
     - +5.2 (sign-off +5.1)
     - not run
     - 0
     - the metal top's DEF, byte for byte
     - 2026-12-25
     - ab4774f
   * - `release-r7-rebuild <release-r8.rst>`_
     - the five levels of release 1.3, rebuilt to their final DEFs for the match against release 1.3
     - detailed route and ECO stages (no sign-off)
     - top +48.7, as release-r7
     - 0
     - top +5.2, as release-r7
     - not read
     - 0
     - top 9,741 added buffers, 801 hold cells, as release-r7; slices byte-equal to release-r8's
     - 2026-12-25
     - ab4774f
   * - `release-r8 <release-r8.rst>`_
     - slice, unchanged (release 1.4)
     - whole sign-off (PASS), own checks (PASS)
     - +29.5 (sign-off +34.2)
     - 0
     - +4.6 (sign-off +4.0)
     - 0
     - 0
     - 51.2%, 24,346 cells, the DEF of release-r7
     - 2026-12-25
     - 41f84da
   * - `release-r8 <release-r8.rst>`_
     - final slice, unchanged (release 1.4)
     - whole sign-off (PASS)
     - +28.3 (sign-off +33.0)
     - 0
     - +4.3 (sign-off +5.5)
     - 0
     - 0
     - 52.8%, 25,793 cells, the DEF of release-r7
     - 2026-12-25
     - 41f84da
   * - `release-r8 <release-r8.rst>`_
     - top, exponent unit and credit mends, laid out again (release 1.4)
     - whole sign-off (PASS), own checks (PASS)
     - +50.5 (sign-off +70.5)
     - 0
     - +5.4 (sign-off +5.5)
     - not read
     - 0
     - 76.5%, 58,312 cells, 10,686 added buffers, 875 hold cells
     - 2026-12-25
     - 41f84da
   * - `release-r8 <release-r8.rst>`_
     - metal top, ECO of the base top (release 1.4)
     - whole sign-off (OPEN: mutants, 25 of 30, pending 'tool:'), own checks (PASS)
     - +50.5 (sign-off +70.5)
     - 0
     - +5.4 (sign-off +5.5)
     - not run (incremental)
     - 0
     - 22 spares used, 51 nets routed again
     - 2026-12-25
     - 41f84da
   * - `release-r8 <release-r8.rst>`_
     - final top, ECO of the metal top, no change (release 1.4)
     - whole sign-off (OPEN: frozen, pending 'tool:'), own checks (PASS)
     - +50.5 before the ECO, no repair (sign-off +64.6)
     - 0
     - +5.4 (sign-off +5.5)
     - not run
     - 0
     - the metal top's DEF, byte for byte
     - 2026-12-25
     - 41f84da
