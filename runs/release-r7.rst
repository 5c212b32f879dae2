release-r7: release 1.3, spare cells at every level and the metal revision
==========================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=4`` ran once on a fresh clone
of commit 9195bb9 with an empty build folder, at four threads a tool and four
make jobs, from 04:15 on 2026-12-25. It rebuilt the three revisions
from synthesis, the spare cells and the metal change included, and ran the
sign-off command on all five configurations (the slices' runs under one lock,
the tops' one at a time under another), the own checks of the three
revisions, the hand-off SDC checks, the match checks, the spare check of every
level and the hand-off views. The slices and the base top gave SIGNOFF
PASS and the metal top SIGNOFF OPEN on its one pending item; every own check
of the base and metal revisions, the hand-off SDC checks of the three
revisions, the match checks and the spare checks passed, and the hand-off
views of the three revisions were built.

The final top's run was stopped by hand at 06:43, after its frozen check had
ended in an error: the final top's ECO stages found nothing to repair, so its
DEF is the metal top's byte for byte (the frozen start), and the command
refuses to compare a layout with itself ("frozen.start is the final layout
itself"). Commit ab4774f lists that item in ``signoff/pending`` with a
stand-in check (``make frozen-final-top``) and changes nothing that the
layouts read. Run release-r7b then ran, in the same build folder from that
commit, ``make signoff-top-final SIGNOFF_ARGS=--record``, the final
revision's own checks and the stand-in with its bad input, from 06:47:
the final top gave SIGNOFF OPEN, with 29 checks passed and its one
open item the pending frozen check; the final revision's own checks all
passed, the stand-in passed on the final top and failed, as it must, on the
copy with one cell moved.

.. image:: images/release-r7-top-placement.png
   :width: 420
   :alt: placement of the base top with its 96 spare groups in black, run release-r7

.. image:: images/release-r7-slice-placement.png
   :width: 420
   :alt: placement of the base slice with its 42 spare groups in black, run release-r7

Changes since release 1.2 (commit 40c980d), all in this run for the first
time together:

- spare cells at every level of both revisions: 42 groups a slice and 96 at
  the top, 11 cells a group, placed as fixed instances before global
  placement (the specification, section Spare cells);
- the top's signal pins placed from release 1.2's DEF, since the slices'
  new views would have moved them;
- port buffers kept through repair and the top's buffer recovery (the fault
  of run spares-r2);
- the metal revision ``nolina_rde_metal``: ``CONTRIB`` writes outside 1 to
  64 refused, made in metal and vias from 22 of the top's spares; the final
  revision inherits it, and its top is an ECO on the metal top;
- the mutation survivor of the metal revision that no input reaches stands
  in ``signoff/pending`` (below), with ``make proofs-metal`` in its place.

Results
-------

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN nolina_rde_metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN nolina_rde_final (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record   (run release-r7b)

   own checks, base revision:
   CHECK slvt_share_slice PASS 6.9% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 4.0ps 0ps
   CHECK clock_skew PASS 30.2ps 100ps
   CHECK slvt_share_top PASS 5.5% 28%
   CHECK idle_power PASS 10.8% 15%
   CHECK ir_drop_total PASS 1.19% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   own checks, metal revision (the base slice with the metal top): the same ten lines and figures

   own checks, final revision:
   CHECK slvt_share_slice PASS 6.7% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 5.1ps 0ps
   CHECK clock_skew PASS 27.1ps 100ps
   CHECK slvt_share_top PASS 5.5% 28%
   CHECK idle_power PASS 10.7% 15%
   CHECK ir_drop_total PASS 1.13% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0
   (run release-r7b)

   frozen stand-in of the final top (run release-r7b):
   FROZEN PASS: build/nolina_rde_final/6_final.def equals build/nolina_rde_metal/6_final.def byte for byte (2372934 lines)
   FROZEN FAIL: build/frozen_bad/moved.def differs from build/nolina_rde_metal/6_final.def from line 3482
   frozen-final-top-bad: fails on a moved cell, as it must

   hand-off SDC, each level and mode, fresh session against the flow (base, metal, final):
   CHECK handoff_sdc_rde_slice_func PASS 0.000ps 1ps
   CHECK handoff_sdc_nolina_rde_func PASS 0.000ps 1ps
   CHECK handoff_sdc_rde_slice_shift PASS 0.000ps 1ps
   CHECK handoff_sdc_nolina_rde_shift PASS 0.000ps 1ps
   (the two top lines for the metal revision, the four lines for the final revision)

   match check against the base: final slice, metal top, final top
   MATCH PASS
   MATCH PASS
   MATCH PASS

The excerpts are ``signoff/rde_slice-release-r7.txt``,
``signoff/rde_slice_final-release-r7.txt``, ``signoff/nolina_rde-release-r7.txt``,
``signoff/nolina_rde_metal-release-r7.txt`` and
``signoff/nolina_rde_final-release-r7b.txt`` (run release-r7b).

The metal revision's open item
------------------------------

The metal revision's mutation check caught 25 of 30 mutants, against 26
(control logic 17 of 20, against 14):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4186 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for equivalence: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).
           note: survivor 12 (all): .../metal/src/rtl/rde_slice_fit.sv:22: u_slice2.u_norm.g_fit[15].u_fit.g_shift[6].ones_window stuck at 0

Four of its five survivors are the base top's (which caught 26 of 30 with
the same four). Survivor 12 is new to the metal revision's draw. It changes
the shift-6 fit flag only for lane sums of 2,097,120 to 2,097,151 and of
-2,097,184 to -2,097,153. In this revision C is at most 64 and the slice
drops beats past C, so a lane sums at most 64 mantissas, between -2,097,152
and 2,097,088: no input reaches the mutant. The command's survivor proofs
ended with Yosys killed for memory, and they cut out the accumulator macros
whose contents bound the sum. The item stands in ``signoff/pending`` with a
reason that starts with 'tool:', and ``make proofs-metal`` (in CI) stands in
for it:

.. code-block:: text

   fit_window6: fit_window6_low: proven, k-induction depth 8, 2 s
   fit_window6_control: fit_window6_low: fails as it must (fit_check._witness_.check_1141 at fit_check.sv:87.7-87.35 step 68), 51 s

The proof holds the mutant equal to the design at the fit flags wherever the
normalizer samples them, under the accumulate pipeline's input rules with at
most 64 beats a half; its control, the same mutant with 65 beats a half,
fails. The bound of 64 beats rests on the slice's drop of beats past C and
on the refused writes, both tested by the testbench and neither proven (test
plan, sections Mutants and Metal revision).

Against release-r6
------------------

Release 1.2 is run release-r6 (commit 40c980d). Slack, skew, area and power
are the sign-off command's figures (``report.json`` of each run); cell area
counts the spare cells. Added buffers and hold cells are from
``scripts/added_cells.py`` on the routed DEFs.

.. list-table:: Tops
   :header-rows: 1

   * - figure
     - base top, release-r6
     - base top, release-r7
     - metal top, release-r7
     - final top, release-r6
     - final top, release-r7b
   * - setup slack at SS, hold slack at FF, both modes (ps)
     - +57.8, +5.3
     - +60.6, +5.1
     - +60.6, +5.1
     - +48.0, +5.3
     - +56.0, +5.1
   * - flat timing, worst slack (own check, ps)
     - +3.6
     - +4.0
     - +4.0
     - +5.2
     - +5.1
   * - cells in synthesis
     - 47,157
     - 47,217
     - 47,026 (patched RTL, the equivalence reference)
     - 47,157
     - 47,026 (the metal top's netlist)
   * - placed cells without taps and fill, spares included
     - 56,733
     - 58,006
     - 58,006
     - 56,734
     - 58,006
   * - added buffers, of which hold cells
     - 9,595, 602
     - 9,741, 801
     - 9,741, 801
     - 9,596, 602
     - 9,741, 801 (the metal top's)
   * - standard-cell area (um²), utilization
     - 9,460.6, 76.3%
     - 9,623.6, 76.5%
     - 9,623.6, 76.5%
     - 9,460.7, 76.3%
     - 9,623.6, 76.5%
   * - power at TT, workload, slices included (mW); leakage of the top's cells
     - 178.37; 0.319
     - 178.93; 0.326
     - 178.93; 0.326
     - 168.93; 0.320
     - 169.85; 0.327
   * - idle against busy power (own check)
     - 11.0%
     - 10.8%
     - 10.8%
     - 11.1%
     - 10.7%
   * - clock latency at SS, clock skew, port skew (ps)
     - 412, 39.7, 11.7
     - 432, 26.4, 7.0
     - 432, 26.4, 7.0
     - 412, 39.7, 11.7
     - 432, 26.4, 7.0
   * - skew across the hierarchy (own check, ps)
     - 46.1
     - 30.2
     - 30.2
     - 52.7
     - 27.1
   * - static IR drop of the top, of both levels (own check)
     - 0.88%, 1.14%
     - 0.88%, 1.19%
     - 0.88%, 1.19%
     - 0.83%, 1.16%
     - 0.83%, 1.13%
   * - SLVT share of the top (own check)
     - 5.0%
     - 5.5%
     - 5.5%
     - 5.0%
     - 5.5%
   * - wire length (um)
     - 909,858
     - 922,276
     - 922,650
     - 909,858
     - 922,650

.. list-table:: Slices
   :header-rows: 1

   * - figure
     - base, release-r6
     - base, release-r7
     - final, release-r6
     - final, release-r7
   * - setup slack at SS, hold slack at FF (ps)
     - +30.5, +3.6
     - +34.2, +4.0
     - +42.4, +5.2
     - +33.0, +5.5
   * - placed cells, spares included
     - 23,818
     - 24,346
     - 25,164
     - 25,793
   * - standard-cell area (um²), utilization
     - 4,059.7, 50.5%
     - 4,138.4, 51.2%
     - 4,247.8, 52.2%
     - 4,319.4, 52.8%
   * - power at TT (mW), leakage
     - 36.74, 0.804
     - 36.78, 0.807
     - 34.71, 0.801
     - 34.84, 0.808
   * - clock skew, port skew (ps)
     - 16.7, 5.0
     - 13.9, 6.1
     - 19.6, 7.8
     - 15.9, 7.7
   * - IR drop
     - 0.26%
     - 0.31%
     - 0.33%
     - 0.30%
   * - SLVT share (own check)
     - 6.2%
     - 6.9%
     - 4.9%
     - 6.7%

The spare cells add 119.0 um² at the top and 51.9 um² to each slice (1.25%
and 1.27% of the standard-cell area, 1.22% in the final slice). The rest of
the rise in area is repair: the top's added buffers rose by 146 and its hold
cells by 199, most on the ingress inputs.

The top's synthesized netlist has 60 cells more than release 1.2's from the
same RTL: synthesis reads the slices' timing models, which changed with the
slices' new layout.

.. list-table:: Added buffers of the routed base top by class
   :header-rows: 1

   * - class
     - release-r6
     - release-r7
     - hold cells, release-r6 and release-r7
   * - inside the strip
     - 2,856
     - 2,558
     - 15, 52
   * - ingress ports
     - 1,921
     - 2,084
     - 587, 748
   * - crossbar buses to the north slices
     - 1,390
     - 1,467
     - 0, 0
   * - exponent tables
     - 529
     - 652
     - 0, 0
   * - egress of the four slices
     - 1,268
     - 1,414
     - 0, 0
   * - scan ports
     - 359
     - 386
     - 0, 1
   * - clock (tree, trunk, clock port)
     - 324
     - 547
     - 0, 0
   * - every other class
     - 948
     - 633
     - 0, 0
   * - all added buffers
     - 9,595
     - 9,741
     - 602, 801

The clock tree grew from 323 to 545 buffers, since every spare flop is a
clock sink from the start (the specification, section Spare cells), and its
latency at SS from 412 to 432 ps; clock skew fell from 39.7 to 26.4 ps and
skew across the hierarchy from 46.1 to 30.2 ps. The ingress inputs keep 748
hold cells, against 587 in release 1.2: the spare groups take rows that the
placer gave to the ingress logic and its delay cells, and the ingress hold
count moves with the placement. The aim of at most 1,000 hold cells at the
top, set for release 1.2, holds (801).

Spares by level
---------------

Spare check (``make spares-check``, ``scripts/spare_report.py``) on this
run's DEFs; every level passes.

.. code-block:: text

   SPARES rde_slice share 1.27% of 4086.351 um2 standard-cell area, 1 to 2% required
   SPARES rde_slice distance 18.80 um from u_acc.read_data\[57\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) at (12.393 24.165) to spare_g021 at (29.484 16.335), at most 25 um
   SPARES nolina_rde share 1.25% of 9504.644 um2 standard-cell area, 1 to 2% required
   SPARES nolina_rde distance 18.92 um from u_ingress1.capture_data\[15\]$_DFF_P_ (SDFHx1_ASAP7_75t_R) at (89.775 1.485) to spare_g012 at (106.164 10.935), at most 25 um
   SPARES rde_slice_final share 1.22% of 4267.362 um2 standard-cell area, 1 to 2% required
   SPARES rde_slice_final distance 22.28 um from u_acc.read_data\[227\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) at (91.881 7.155) to spare_g020 at (85.428 28.485), at most 25 um
   SPARES nolina_rde_metal free 1034 of 1056 spares, 22 used, at most 22
   SPARES nolina_rde_final free 1034 of 1056 spares, 22 used, at most 22

The metal change
----------------

The metal ECO stage used 22 spares in groups g064, g082, g083, g087, g089,
g091 and g093 (the specification, section Metal-only change, gives the
table) and routed 51 nets again, with 0 router violations after repair. The
flow's worst slack was +48.67 ps setup and +5.15 ps hold before the change
(the base top's final report) and the same after it. The sign-off command
gives the metal top +60.6 ps setup and +5.1 ps hold, as the base top.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 288 s
           (outline, pins, pin_order, ports, clock_tree, base_layers, layer/M8, layer/M9, layer/V7, layer/V8: 0 changes each)
           figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 51
   PASS  equiv        6 of 6 items passed, 1942 s
   PASS  rtl          6 of 6 items passed, 1943 s
   PASS  bench        16 of 16 items passed, 2188 s
   PASS  gatesim      24 of 24 items passed, 3716 s
   PASS  crossings    7 of 7 items passed, 132 s
   PASS  drc          3 of 3 items passed, 4701 s

The equivalence check compares the metal top's netlist with the patched RTL,
synthesized (47,026 cells); the bench runs the patched testbench, refused
writes included, on the patched RTL and on both netlists.

Outline, pins and macros against release 1.2
--------------------------------------------

``make match-release MATCH_REFERENCE=DIR`` with DIR the build folder of run
release-r6 (release 1.2), on this run's DEFs:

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
   nolina_rde_metal
   outline: 3 compared (die (0 0) (232.224 346.96), core (1.08 1.08) (231.12 345.6) from 3409 rows of asap7sc7p5t, 3409 rows in the final), 0 mismatches
   pins: 1863 compared (edges in the base inside 2, north 644, south 1160, west 57), 0 mismatches
   macros: 6 compared (status FIXED 6 in the base, FIXED 6 in the final), 0 mismatches
   MATCH PASS

Pictures
--------

``images/release-r7-top-placement.png`` and
``images/release-r7-slice-placement.png`` show the base top's and the base
slice's placement with cells coloured by unit and the spare groups in black,
drawn from this run's DEFs with the commands of the ``image-placement-top``
and ``image-placement-slice`` targets. The metal top's cells are the base
top's.

Notes
-----

- DRC runs on the windows that the sign-off command draws: 36 of 132 for a
  slice and 168 of 840 for a top.
- The command's mutant check did not try the tops' survivors for
  equivalence (Yosys killed for memory).
- The slack of paths through the SRAMs rests on their typical-only views,
  and the top's slack on the slices' timing models; flat timing, which reads
  the slices' netlists, is the own check that covers the second.
