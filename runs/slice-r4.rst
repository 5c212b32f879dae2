slice-r4: the 8-lane slice at its 51% outline
=============================================

The 8-lane slice of slice-r3 held 49.2% of its core after clock tree synthesis
and repair, at the outline that was sized for 16 lanes (106.0 by 116.64 um).
Its cells, taps and register files came to 5,841 um2. We sized the core for
51% of that (11,453 um2) at the same aspect ratio, and put both sides on the
grid: the width on 0.432 um (sites and M5 tracks) and the height on 2.16 um
(rows and M4 tracks).

The width matters at the top. There the east slices are mirrored, and a pin
at x in the slice lands at the slice's origin plus its width minus x. At a
width of 106.0 um no step of whole sites brings the mirrored pins onto the
top's M5 tracks, and the top's floorplan stopped with "u_slice1 finds no
place with its pins on the M5 tracks". At 104.112 um it places all four
slices.

The run was ``make final gds-slice views`` (2 min 56 s at 4 threads) and then
``make signoff-slice`` (24 min 28 s).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r3
     - slice-r4
   * - die (um)
     - 106.0 x 116.64
     - 104.112 x 114.48
   * - core area (um2)
     - 11,882
     - 11,451
   * - cells, taps and macros after clock tree (um2)
     - 5,841
     - 5,841
   * - utilization (floorplan check)
     - 49.2%
     - 51.0%
   * - setup WNS at SS, final (ps)
     - +22.3
     - +11.0
   * - hold WNS, final (ps)
     - +3.4
     - +5.5
   * - global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - sign-off setup and hold (ps)
     - +28.5, +3.3
     - +18.2, +6.0

The floorplan check now binds utilization to 50 to 52%::

  FLOORPLAN PASS outline: 104.112 x 114.480 um, ratio 1.100
  FLOORPLAN PASS utilization: 51.0% within 50 to 52%

The ECO stage found nothing to mend (setup +11.0 ps, hold +5.5 ps on
extracted wires). In the slice's timing view the clock tree path of
``core_clk`` takes 153 to 201 ps at SS and 95 to 122 ps at FF for a rising
edge of 20 ps slew. The top's clock tree is balanced to the middle of these.

Sign-off
--------

The verdict was SIGNOFF OPEN: 21 checks passed, and bench, coverage,
mutants, gatesim, power, ir and record failed as the pending list has them,
because the top's testbench still does not build in the simulator. Sign-off
read 51.0% utilization, 161,299 um of wire, no router or deck violation,
setup +18.2 ps at SS, hold +6.0 ps at FF, clock skew 18.7 ps and port skew
7.5 ps. The excerpt is ``signoff/rde_slice-slice-r4.txt``.
