top-r4 and top-r5: the top routed, to GDS and sign-off
=====================================================

top-r4 ran in a build folder of its own with the upper layers' reserve
lowered (`top-r3 <top-r3.rst>`_). The central channel then routed: global
routing ended with 65 tracks over the adjusted capacity on 61 edges, all of
which still had free tracks (GRT-9010), and the detailed router finished in
33 s with no violation. The ECO stage found nothing to mend (setup +24.2 ps,
hold +4.4 ps on extracted wires).

Two faults showed only in top-r4's outputs:

- The trunk buffers were placed but not fixed. The repair at global route
  added about 21,000 buffers (RSZ-9972, nets into or over the slices), and
  its legalization pushed the hub 68 um south. The north slices' registers
  then came 30 ps after the strip's mean. The tree stage now fixes the trunk
  (FIRM) once it is legal.
- The GDS merge was handed the slice's LEF by a relative path, which the DEF
  reader looks for beside the DEF. It then had no size for the slice and
  mirrored the east slices onto the west ones. The picture showed the east
  column empty. The path is now absolute.

top-r5 is the run in the main build folder with both fixes, and with the M2
and M4 reserve lowered slightly, which moved but did not clear the overflow
against the adjusted capacity (55 tracks on 55 edges, all with free tracks).
``make final-top`` took 5 min 44 s from synthesis, and the GDS and picture
1 min 20 s.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r4
     - top-r5
   * - cells after synthesis (registers)
     - 47,023 (13,295)
     - 47,184 (13,319)
   * - setup WNS, detailed placement (ps)
     - +41.3
     - +41.3
   * - setup, hold WNS after the tree (ps)
     - +3.2, +5.1
     - +5.0, +5.1
   * - setup WNS, global route before repair (ps)
     -
     - -20.6
   * - global route overflow, adjusted capacity (tracks)
     - 65
     - 55
   * - detailed route violations
     - 0
     - 0
   * - setup WNS, TNS, hold WNS, final, extracted (ps)
     - +24.2, 0, +4.4
     - +21.7, 0, +2.4
   * - wire length, detailed route (um)
     -
     - 944,560
   * - standard cells without fill (um2)
     -
     - 11,772, of which 2,877 repair buffers
   * - utilization, cells, taps and macros over the core
     -
     - 79%

Clock
-----

The tree stage measures the arrival at each slice pin, adds the slice's
insertion delay from its timing view, and compares that with the mean
arrival at the strip's registers. In top-r5 the slices came 35 ps late at
first, and one delay buffer ahead of the strip's root closed the gap to
-1.3 ps. On the final extracted wires (ps, mean of early and late):

.. list-table::
   :header-rows: 1

   * - registers
     - SS
     - FF
   * - strip, mean
     - 488.9
     - 289.4
   * - strip, earliest to latest
     - 479.4 to 515.1
     - 281.6 to 305.3
   * - ingress capture
     - 479.8 to 497.4
     - 281.7 to 291.1
   * - slices, pin plus 177 ps (SS) or 108 ps (FF)
     - 485.7 to 490.9
     - 287.3 to 292.8

With the slices' own spread of 153 to 201 ps at SS, every core register of
both levels lies between about 462 and 515 ps, well inside the 100 ps limit.
The hold repair at the tree added 5,870 buffers, nearly all on the ingress
inputs, whose minimum delay is zero from the mean arrival.

The picture (``make image-top``, M4 blue, M5 red, M6 green, M7 yellow) is
``images/top-r5.png``. M7 carries the buses over the south slices and down
the central channel.

Sign-off
--------

The whole run (112 min 30 s at 4 threads) ended SIGNOFF FAIL. Two other
sign-off runs of the top shared the machine, and the kernel ended the mutant
analysis's proof runs for lack of memory. The mutants check still passed on
its simulations. 24 checks passed, among them slack (setup +59.6 ps at SS,
hold +2.9 ps at FF), clocks (skew 36.3 ps, port skew 8.8 ps, latency 505 ps,
clock slew 29.3 ps), electrical, sdc, constrained, routing (no violation),
drc (168 of 840 windows, no marker judged), lvs, grid, ir (0.64%), power
(35.9 mW), bench, coverage, gatesim, mutants and goals (64 elements a cycle,
latency 12 cycles).

.. list-table::
   :header-rows: 1

   * - check
     - figure or message
     - cause and state
   * - structure
     - 68 unread inputs, ``ing0_header[15]`` and up
     - header bits 31 to 15 are reserved by the interface; listed under
       ``[[allow]]`` after the run
   * - crossings
     - the shift-mode entry for the resets matches no crossing
     - sign-off does not search mode shift; the entry was removed after the run
   * - equiv, rtl
     - 8 of 1,878 slice inputs differ (``u_slice*/scan_in[1:0]``); rtl also
       leaves ``u_slots.state_match[3:0]`` undecided
     - the scan stitch drives the slices' scan inputs; the pins are now listed
       under ``[[inserted]]`` after the run, not yet rerun
   * - levels
     - the slice's own run says OPEN
     - its bench, power and record rows (slice-r4)
   * - record
     - no row for nolina_rde in the sign-off record
     - written with ``--record`` once the run passes

Global routing twice ended with tracks over the adjusted capacity (65 and 55,
each edge with free tracks) and the stage went on to detailed routing, which
routed clean. The rule of a clean global route was therefore not held
strictly in top-r4 and top-r5.

A run of the two checks alone after those edits
(``--only structure,crossings``, 3 min) passed both. The excerpt of the whole
run is ``signoff/nolina_rde-top-r5.txt``.
