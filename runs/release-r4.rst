release-r4: release 1.0, both revisions from one make signoff
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran once, on a fresh clone of commit
8092975 with an empty build folder, at four threads a tool and three make
jobs. It started at 21:05 on 2026-12-23 and ended at 23:53. It rebuilt every
level of both revisions from the checkout: the base slice and top from
synthesis to GDS, the final slice from its patched RTL on the base slice's
floorplan, and the final top as an ECO on the base top's routed database with
the final slice's views. It ran the sign-off command on all four
configurations, one at a time under the make file's lock, then the own checks
of each revision on their outputs, the match check and the hand-off views of
both revisions. ``signoff/pending`` was empty. ``runs/signoff.csv`` holds its
figures.

What changed since release-r3b and final-r1
-------------------------------------------

- The final top's flow has an electrical ECO stage ahead of the timing ECO
  (``flow/lib/eco_design.tcl``, stage ``5_4_design``). In final-r1 the top,
  timed with the final slice's views, broke the slew limit on eight pins of
  the net from ``u_slice1/rel_slot[3]`` (0.395 ns against 0.32 ns): the final
  slice's hold repair left that port driven by the delay cell
  ``HB2xp67_ASAP7_75t_L``, where the base slice drives it with
  ``BUFx3_ASAP7_75t_SL``, and the top's ECO repaired timing only. The new
  stage counts slew and capacitance misses on the extracted routed database,
  buffers the nets that miss and routes them again. In this run it found the
  8 misses, rerouted 2 nets and left none; the timing ECO after it found
  setup at -14.1 ps and left +9.1 ps, hold +7.8 ps, in the flow's
  extraction.
- ``make signoff`` runs the four sign-off runs one at a time under a lock,
  while the layouts and the own checks build beside them, and goes on past a
  failed run. In this run the four sign-off runs took from 21:06 to 23:44
(the tops about an hour each), and the layouts, the own checks of the base
revision, the match check and the hand-off views ran beside them.
- The top's GDS rules name the slice's GDS as a prerequisite, since their
  keys hash it. In a first attempt of this run, on commit c34ed7d, the
  parallel make hashed it before it was built and failed there; that attempt
  was stopped within two minutes and this run started afresh.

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
   CHECK clock_skew PASS 40.0ps 100ps
   CHECK slvt_share_top PASS 5.2% 28%
   CHECK idle_power PASS 11.4% 15%
   CHECK ir_drop_total PASS 1.14% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   own checks, final revision:
   CHECK slvt_share_slice PASS 4.9% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 5.2ps 0ps
   CHECK clock_skew PASS 46.7ps 100ps
   CHECK slvt_share_top PASS 5.2% 28%
   CHECK idle_power PASS 11.4% 15%
   CHECK ir_drop_total PASS 1.16% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   match check, rde_slice and nolina_rde:
   MATCH PASS
   MATCH PASS

The excerpts are ``signoff/rde_slice-release-r4.txt``,
``signoff/nolina_rde-release-r4.txt``,
``signoff/rde_slice_final-release-r4.txt`` and
``signoff/nolina_rde_final-release-r4.txt``. The base revision's layouts
repeat release-r3b's (same figures at both levels), since none of their
inputs changed. The final slice repeats final-r1's.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
     - final slice
     - final top
   * - setup slack at SS, both modes (ps)
     - +30.5
     - +39.6
     - +42.4
     - +13.8
   * - hold slack at FF, both modes (ps)
     - +3.6
     - +7.7
     - +5.2
     - +7.7
   * - clock latency at SS (ps)
     - 193
     - 412
     - 196
     - 412
   * - clock skew, port skew (ps)
     - 16.7, 5.0
     - 18.3, 6.5
     - 19.6, 7.8
     - 18.3, 6.5
   * - cells in synthesis, placed without taps and fill
     - 21,462, 23,818
     - 47,157, 61,423
     - 22,765, 25,164
     - 47,157, 61,461
   * - standard-cell area (um²), utilization
     - 4,059.7, 50.5%
     - 9,724.2, 76.6%
     - 4,247.8, 52.2%
     - 9,727.0, 76.6%
   * - power at TT, workload (mW)
     - 36.7
     - 179.3, the slices included
     - 34.7
     - 169.8, the slices included
   * - static IR drop, VDD
     - 0.26%
     - 0.88%
     - 0.33%
     - 0.83%
   * - router violations, DRC in the sampled windows
     - 0, 0 (36 of 132)
     - 0, 0 (168 of 840)
     - 0, 0 (36 of 132)
     - 0, 0 (168 of 840)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.1%
     - 99.7%, 99.3%
     - 99.9%, 98.9%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 17 of 20

Pictures
--------

.. image:: images/release-r4-final-top-placement.png
   :width: 320
   :alt: placement of the final top, release-r4, cells coloured by unit

The final revision's pictures are ``images/release-r4-final-top.png`` and
``images/release-r4-final-slice.png`` (routed, M4 to M7) and
``images/release-r4-final-top-placement.png`` and
``images/release-r4-final-slice-placement.png`` (cells coloured by unit,
macros outlined, grid and routing left out), drawn from this run's DEF and
GDS with the commands of the ``image-*`` targets. Drawn from this run's
base layouts, the four pictures of the base revision came out byte for byte
equal to release-r3b's, ``images/release-r3-*.png``, so they were not
committed again.

Notes
-----

- DRC runs on the windows that the sign-off command draws: 36 of 132 for a
  slice and 168 of 840 for a top. The deck's markers of rules that stock
  blocks break too are not judged.
- The command's mutant check could not try the top's survivors for
  equivalence: Yosys ran out of memory on the whole top.
- The slack of paths through the SRAMs rests on their typical-only views,
  and the top's slack on the slices' timing models. Both are estimates
  (integration note, section Estimates).

Trial x5: the slice's model of each corner at the top
-----------------------------------------------------

Beside this run, commit c6d1845 (the flow reads the slice's timing model of
each corner at the top, where it reads the SS model at every corner today)
was applied to a worktree of commit 3484f15, whose flow inputs equal
8092975's, and the base top was built again. It repeated run x4 of
``top-x3.rst``: the hold cells (instances named ``hold*``) fell from 3,580 in
this run's base top to 2,836, and the placed cells from 61,429 to 60,555
(taps, fill and decap left out). The sign-off command's slack and electrical
checks passed on it (``--only slack,electrical``): setup +49.6 ps, hold
+5.2 ps, against +39.6 ps and +7.7 ps in this run. It is not in release 1.0,
since it changes the top's layout and no whole sign-off run has carried it.
