release-r6: release 1.2, the top's added cells recovered at their causes
========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran once on a fresh clone of commit
40c980d with an empty build folder, at four threads a tool and three make
jobs, from 16:06 to 19:17 on 2026-12-24. It rebuilt both revisions from
synthesis and ran the sign-off command on all four configurations, the own
checks of both revisions, the hand-off SDC checks of both revisions, the
match check and the hand-off views. All four runs gave SIGNOFF PASS, every
own check of both revisions passed, the hand-off SDC of each level and mode
matched the flow within 1 ps, the match check passed at both levels and the
hand-off views of both revisions were built; make ended with status 0.

The layout changes are those of run top-x7 (``runs/top-x7.rst``, commit
89a0913), which this run is the first whole sign-off of:

- the top's scan chains string the flops of one clock gate in a row, so that
  a shift path starts and ends on one branch of the tree;
- each ingress input takes the kit's largest delay cell (HB4xp67, about 41 ps
  at FF) as its port buffer;
- hold repair before routing mends only real misses, with no margin;
- after the tree's first setup repair, buffers of placement's repair whose
  paths meet setup by over 250 ps and hold by over 20 ps come out, design
  repair restores slew and load, and setup repair runs again.

The RTL, the testbench and the slices' flow are release 1.1's. Both slices'
DEFs came out byte for byte equal to those of a clean build of release 1.1
(commit e63b3fc), and their figures repeat release-r5's.

Results
-------

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nolina_rde_final: 30 passed; not applicable: antenna, rebuilt, faults, record

   own checks, base revision:
   CHECK slvt_share_slice PASS 6.2% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 3.6ps 0ps
   CHECK clock_skew PASS 46.1ps 100ps
   CHECK slvt_share_top PASS 5.0% 28%
   CHECK idle_power PASS 11.0% 15%
   CHECK ir_drop_total PASS 1.14% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   own checks, final revision:
   CHECK slvt_share_slice PASS 4.9% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 5.2ps 0ps
   CHECK clock_skew PASS 52.7ps 100ps
   CHECK slvt_share_top PASS 5.0% 28%
   CHECK idle_power PASS 11.1% 15%
   CHECK ir_drop_total PASS 1.16% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   hand-off SDC, each level and mode, fresh session against the flow (base, then final):
   CHECK handoff_sdc_rde_slice_func PASS 0.000ps 1ps
   CHECK handoff_sdc_nolina_rde_func PASS 0.000ps 1ps
   CHECK handoff_sdc_rde_slice_shift PASS 0.000ps 1ps
   CHECK handoff_sdc_nolina_rde_shift PASS 0.000ps 1ps
   (the same four lines for the final revision)

   match check of the final revision against the base, rde_slice and nolina_rde:
   MATCH PASS
   MATCH PASS

The excerpts are ``signoff/rde_slice-release-r6.txt``,
``signoff/rde_slice_final-release-r6.txt``, ``signoff/nolina_rde-release-r6.txt``
and ``signoff/nolina_rde_final-release-r6.txt``.

Outline, pins and macros against release 1.1
--------------------------------------------

``make match-release MATCH_REFERENCE=DIR`` runs the match check on each
level of both revisions against the same level in DIR. DIR was the build
folder of a clean ``make signoff`` of commit e63b3fc, whose layouts are
release 1.1's (that run reproduced every figure of release-r5 and
release-r5b). The four comparisons ran by the target's command on this run's
DEFs (the target itself was added after commit 40c980d, in b023c15):

.. code-block:: text

   rde_slice
   outline: 3 compared (die (0 0) (104.112 114.48), core (1.08 1.08) (103.032 113.13) from 416 rows of asap7sc7p5t, 416 rows in the final), 0 mismatches
   pins: 543 compared (edges in the base inside 2, north 161, south 380), 0 mismatches
   macros: 6 compared (status FIXED 6 in the base, FIXED 6 in the final), 0 mismatches
   MATCH PASS
   rde_slice_final
   outline: 3 compared (die (0 0) (104.112 114.48), core (1.08 1.08) (103.032 113.13) from 416 rows of asap7sc7p5t, 416 rows in the final), 0 mismatches
   pins: 543 compared (edges in the base inside 2, north 161, south 380), 0 mismatches
   macros: 6 compared (status FIXED 6 in the base, FIXED 6 in the final), 0 mismatches
   MATCH PASS
   nolina_rde
   outline: 3 compared (die (0 0) (232.224 346.96), core (1.08 1.08) (231.12 345.6) from 3409 rows of asap7sc7p5t, 3409 rows in the final), 0 mismatches
   pins: 1863 compared (edges in the base inside 2, north 644, south 1160, west 57), 0 mismatches
   macros: 6 compared (status FIXED 6 in the base, FIXED 6 in the final), 0 mismatches
   MATCH PASS
   nolina_rde_final
   outline: 3 compared (die (0 0) (232.224 346.96), core (1.08 1.08) (231.12 345.6) from 3409 rows of asap7sc7p5t, 3409 rows in the final), 0 mismatches
   pins: 1863 compared (edges in the base inside 2, north 644, south 1160, west 57), 0 mismatches
   macros: 6 compared (status FIXED 6 in the base, FIXED 6 in the final), 0 mismatches
   MATCH PASS

The pins are compared by name, layer, shape and edge; the macros by master,
position and orientation (the match check's own bad inputs are in ``make
match-check-bad``).

Before and after
----------------

Release 1.1 is release-r5 for the base top and release-r5b for the final
top (``runs/release-r5.rst``). Slack, skew, area and power are the sign-off
command's figures (``report.json`` of each run) unless an own check is
named. Added cells are from ``scripts/added_cells.py`` on each routed DEF,
and the clock's insertion by branch from ``make clock-branches-top``
(nominal arrivals, derates taken out), run on release 1.1's layouts and on
this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - base top, release 1.1
     - base top, release-r6
     - final top, release 1.1
     - final top, release-r6
   * - setup slack at SS, both modes, sign-off (ps)
     - +49.6
     - +57.8
     - +11.3
     - +48.0
   * - hold slack at FF, both modes, sign-off (ps)
     - +5.2
     - +5.3
     - +6.4
     - +5.3
   * - flat timing, worst slack (own check, ps)
     - +3.6
     - +3.6
     - +2.6
     - +5.2
   * - added buffers, of which hold cells
     - 13,396, 2,836
     - 9,595, 602
     - 13,746, 3,184
     - 9,596, 602
   * - hold cells on the ingress inputs, inside the strip
     - 1,600, 1,236
     - 587, 15
     - 1,600, 1,584
     - 587, 15
   * - setup repair, design repair, port buffers
     - 6,685, 1,601, 1,697
     - 3,320, 3,635, 1,697
     - 6,685, 1,603, 1,697
     - 3,320, 3,636, 1,697
   * - clock tree and trunk buffers
     - 563, 13
     - 323, 14
     - 563, 13
     - 323, 14
   * - placed cells without taps and fill
     - 60,549
     - 56,733
     - 60,899
     - 56,734
   * - standard-cell area (um²), utilization
     - 9,679.1, 76.5%
     - 9,460.6, 76.3%
     - 9,704.6, 76.6%
     - 9,460.7, 76.3%
   * - power at TT, workload, slices included (mW)
     - 179.19
     - 178.37
     - 169.73
     - 168.93
   * - of it the top's own cells: internal, switching, leakage, clock (mW)
     - 15.63, 10.28, 0.308, 4.46
     - 14.88, 10.20, 0.319, 3.89
     - 14.81, 9.76, 0.308, 4.19
     - 14.09, 9.68, 0.320, 3.65
   * - standard cells of both levels, busy and idle window at TT (own
       idle-power check, mW), ratio
     - 90.06, 10.29, 11.4%
     - 88.99, 9.82, 11.0%
     - 89.71, 10.27, 11.4%
     - 88.62, 9.80, 11.1%
   * - clock latency at SS, top's clock skew, port skew (ps)
     - 414, 19.2, 6.8
     - 412, 39.7, 11.7
     - 414, 19.2, 6.8
     - 412, 39.7, 11.7
   * - skew across the hierarchy (own check, ps)
     - 40.7
     - 46.1
     - 47.3
     - 52.7
   * - wire length (um)
     - 889,478
     - 909,858
     - 889,646
     - 909,858
   * - SLVT share of the top (own check)
     - 2.5%
     - 5.0%
     - 2.5%
     - 5.0%

.. list-table:: Added buffers of the routed base top by class and step
   :header-rows: 1

   * - class
     - release 1.1
     - release-r6
     - hold cells, release 1.1 and release-r6
   * - inside the strip
     - 5,221
     - 2,856
     - 1,236, 15
   * - ingress ports
     - 2,690
     - 1,921
     - 1,600, 587
   * - crossbar buses to the north slices (``u_slice2``, ``u_slice3``)
     - 1,430
     - 1,390
     - 0, 0
   * - exponent tables
     - 511
     - 529
     - 0, 0
   * - egress of the four slices
     - 1,250
     - 1,268
     - 0, 0
   * - scan ports
     - 879
     - 359
     - 0, 0
   * - clock (tree, trunk, clock port)
     - 558
     - 324
     - 0, 0
   * - every other class
     - 857
     - 948
     - 0, 0
   * - all added buffers
     - 13,396
     - 9,595
     - 2,836, 602

Inside the strip, setup repair fell from 3,936 to 2,064 buffers and hold
from 1,236 to 15; design repair there rose from 49 to 777, since buffer
recovery hands slew and load back to it. On the ingress inputs the 1,003
delay cells that serve as port buffers replace 1,013 hold cells. The
``scan_en`` tree (``ports scan*``) went from 853 setup buffers to 341
design-repair buffers.

.. list-table:: Clock insertion by branch, base top, SS and FF without derates (ps), wire of the branch's output net
   :header-rows: 1

   * - branch
     - release 1.1
     - release-r6
   * - trunk, west buffer
     - 33.8, 17.9, 113 um
     - 33.4, 17.8, 113 um
   * - trunk, channel corner
     - 81.8, 50.1, 58 um
     - 80.0, 49.0, 58 um
   * - hub
     - 124.0, 75.2, 172 um
     - 122.1, 73.8, 166 um
   * - tap south
     - 178.0, 110.4, 116 um
     - 176.2, 108.9, 117 um
   * - leaf of ``u_slice0``
     - 213.3, 132.7
     - 211.8, 131.3
   * - root gate of ``u_slice0``
     - 241.8, 147.0
     - 240.6, 145.8
   * - ``u_slice0`` clock pin
     - 242.1, 147.5
     - 241.0, 146.2
   * - strip root
     - 182.7, 114.0, 113 um
     - 215.9, 131.3, 76 um
   * - strip registers, mean over 13,159
     - 405.4, 247.0
     - 403.8, 243.7
   * - levels below the strip's root
     - 6 to 8
     - 4 to 6

The trunk is release 1.1's. The strip's tree now starts later (one more
buffer ahead of its root) and has two levels fewer below it, and its
registers see the clock 1.6 ps earlier at SS. The sign-off command's clock
skew of the top rose from 19.2 to 39.7 ps and the port skew from 6.8 to
11.7 ps, within the bar of 50 ps; the skew across the hierarchy (own check)
from 40.7 to 46.1 ps in the base revision and from 47.3 to 52.7 ps in the
final one, within 100 ps. These rises were not traced to single branches. The tree's buffers fell from 563 to 323,
and its power at TT from 4.46 to 3.89 mW.

Aims
----

.. list-table::
   :header-rows: 1

   * - aim (against release-r5's base top)
     - release-r6
     - status
   * - at most 300 hold cells on the ingress inputs
     - 587
     - missed; best of three attempts (``runs/top-x7.rst``)
   * - at most 1,000 hold cells at the top in all
     - 602 (base), 602 (final)
     - met
   * - a third fewer added buffers, at most 9,000
     - 9,595 (28% fewer)
     - missed; best of three attempts
   * - lower standard-cell area
     - 9,460.6 against 9,679.1 um² (-2.3%)
     - met
   * - lower power at TT under the workload
     - 178.37 against 179.19 mW; the top's own cells 22.03 against 22.86 mW
       (-3.6%)
     - met
   * - every target of the specification, both revisions, idle power
       included
     - all four configurations SIGNOFF PASS; own checks pass, idle power 11.0% (base) and 11.1% (final) against 15%
     - met

What limits the two missed aims:

- **Ingress hold.** With the delay cell as port buffer, the ingress paths'
  slack at FF without padding centres on 0 to 2 ps, so about half of the
  1,003 bits still take one hold cell. The 5% derate on about 245 ps of
  insertion at FF and the 10 ps hold uncertainty are what those paths pay;
  the interface keeps its minimum input delay of 0. Less insertion at the
  strip, or capture registers placed a few microns from their delay cell so
  that the wire loads it, would move the centre. Neither was tried.
- **Added buffers.** Buffer recovery takes out about 3,900 setup buffers
  and design repair puts back about 1,800 for slew and load. Of the rest,
  1,697 are port buffers that the interface asks for, about 1,400 sit on the
  crossbar buses to the north slices and 2,856 inside the strip.

The SLVT share of the top doubled (2.5% to 5.0%) and its leakage at TT rose
from 0.308 to 0.319 mW. Counted by instance name in the two base DEFs, fill
and taps left out: synthesized cells at SLVT rose from 437 to 1,068 (timing
repair swaps their threshold), repair buffers at SLVT from 522 to 1,330, and
clock gates at SLVT fell from 541 to 427. The share stays far under its
limit of 28%.

Pictures
--------

.. image:: images/release-r6-top-placement.png
   :width: 320
   :alt: placement of the base top, release-r6, cells coloured by unit

The base top's pictures are ``images/release-r6-top-placement.png`` (cells
coloured by unit, macros outlined, grid and routing left out) and
``images/release-r6-top.png`` (routed, M4 to M7); the final top's are
``images/release-r6-final-top-placement.png`` and
``images/release-r6-final-top.png``. They were drawn from this run's DEFs
and GDS with the commands of the ``image-placement-top`` and ``image-top``
targets. The slices' layouts are release 1.1's, whose pictures stand.

Notes
-----

- DRC runs on the windows that the sign-off command draws: 36 of 132 for a
  slice and 168 of 840 for a top.
- The command's mutant check did not try the top's survivors for
  equivalence: the design is too large for its proofs.
- The slack of paths through the SRAMs rests on their typical-only views,
  and the top's slack on the slices' timing models; flat timing, which reads
  the slices' netlists, is the own check that covers the second.
