release-r5: release 1.1, the slice's model of each corner at the top
====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran once on a fresh clone of commit
a33d38d with an empty build folder, at four threads a tool and three make
jobs, from 00:45 to 03:35 on 2026-12-24. It rebuilt both revisions and ran
the sign-off command on all four configurations, the own checks of both
revisions, the match check and the hand-off views. All four runs gave
SIGNOFF PASS, and every own check passed but flat timing of the final
revision, which read -1.5 ps on one path. Commit f686b48 mends that in the
top's ECO stage, and run release-r5b then ran ``make signoff-top-final
SIGNOFF_ARGS=--record`` and the final revision's own checks, the match check
and the hand-off views in the same build folder. Since each stage is rebuilt
when the content of its inputs changes, release-r5b rebuilt the base top from
synthesis, which came out byte for byte equal to release-r5's (its DEF
compared), and then the final top's ECO stages and its sign-off.

What changed since release-r4
-----------------------------

- **The slice's model of each corner at the top.** The top's flow read the
  slice's SS timing model at every corner, so the hold repair at FF saw the
  slices' slow clock-to-output and their slow input hold windows. Sign-off
  times one corner at a time with that corner's model, so the flow padded
  paths into the slices that sign-off did not need padded, and could have
  missed hold on paths out of them. The flow now reads each corner's model (commit c6d1845
  again). The hold cells of the base top fell from 3,580 to 2,836, as in
  trial x5 of release-r4, and its sign-off setup slack rose from +39.6 to
  +49.6 ps, while hold fell from +7.7 to +5.2 ps.
- **The engine's views.** The hand-off views now hold the engine's abstract
  and its timing models at SS, TT and FF, written from the routed top in one
  session a corner, each with the slice's model of the same corner (commit
  a33d38d).
- **Setup margin at the top's ECO (release-r5b).** In release-r5 the final
  top met setup at +7.1 ps in sign-off, which times the slices by their
  models, but flat timing of both netlists read -1.5 ps on one path, from
  ``scan_in[7]`` through three repair buffers to the scan input of
  ``u_slice3/u_acc.read_data[205]``. The model puts that path's setup 8.6 ps
  short of the slice's netlist. The top's ECO now repairs setup to 15 ps in
  hand (``eco_setup_margin``). The base top, at +37 ps in the flow, is not
  edited. In the final top the repair resized 22 cells (19 to a faster
  threshold voltage) and left +17.3 ps in the flow, against +1.8 ps before.

.. code-block:: text

   release-r5, flat timing of the final revision, func mode, SS
   Startpoint: scan_in[7] (input port clocked by core_clk)
   Endpoint: u_slice3/u_acc.read_data[205]$_DFFE_PP_
     1    1.06   13.95    4.03  965.26 ^ scan_in[7] (in)
     1   14.43  119.29   66.69 1031.95 ^ rebuffer102/Y (BUFx2_ASAP7_75t_R)
     1   24.28  111.75   81.82 1113.78 ^ rebuffer104/Y (BUFx3_ASAP7_75t_L)
     1   20.14   89.58  100.14 1213.91 ^ load_slew14491/Y (BUFx4f_ASAP7_75t_R)
     1    2.82   72.36  116.42 1330.34 ^ u_slice3/scan_in_buffer_1/Y (HB2xp67_ASAP7_75t_R)
                                 -1.54   slack (VIOLATED)

Results
-------

.. code-block:: text

   release-r5:
   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nolina_rde_final: 30 passed; not applicable: antenna, rebuilt, faults, record

   own checks, base revision:
   CHECK slvt_share_slice PASS 6.2% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 3.6ps 0ps
   CHECK clock_skew PASS 40.7ps 100ps
   CHECK slvt_share_top PASS 2.5% 28%
   CHECK idle_power PASS 11.4% 15%
   CHECK ir_drop_total PASS 1.14% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   own checks, final revision (release-r5, superseded):
   CHECK flat_timing FAIL -1.5ps 0ps
   (the other nine passed)

   release-r5b:
   SIGNOFF PASS nolina_rde_final: 30 passed; not applicable: antenna, rebuilt, faults, record

   own checks, final revision:
   CHECK slvt_share_slice PASS 4.9% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 2.6ps 0ps
   CHECK clock_skew PASS 47.3ps 100ps
   CHECK slvt_share_top PASS 2.5% 28%
   CHECK idle_power PASS 11.4% 15%
   CHECK ir_drop_total PASS 1.16% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   match check, rde_slice and nolina_rde:
   MATCH PASS
   MATCH PASS

The excerpts are ``signoff/rde_slice-release-r5.txt``,
``signoff/rde_slice_final-release-r5.txt``,
``signoff/nolina_rde-release-r5.txt`` and
``signoff/nolina_rde_final-release-r5b.txt``. The slices repeat release-r4's
figures, since none of their inputs changed.

.. list-table::
   :header-rows: 1

   * - figure
     - top, release-r4
     - top, release-r5
     - final top, release-r4
     - final top, release-r5
     - final top, release-r5b
   * - setup slack at SS, both modes, sign-off (ps)
     - +39.6
     - +49.6
     - +13.8
     - +7.1
     - +11.3
   * - hold slack at FF, both modes, sign-off (ps)
     - +7.7
     - +5.2
     - +7.7
     - +6.4
     - +6.4
   * - flat timing, worst slack (ps)
     - +3.6
     - +3.6
     - +5.2
     - -1.5
     - +2.6
   * - skew across the hierarchy (ps)
     - 40.0
     - 40.7
     - 46.7
     - 47.4
     - 47.3
   * - clock latency at SS, top's clock skew, port skew (ps)
     - 412, 18.3, 6.5
     - 414, 19.2, 6.8
     - 412, 18.3, 6.5
     - 414, 19.2, 6.8
     - 414, 19.2, 6.8
   * - placed cells without taps and fill, hold cells
     - 61,423, 3,580
     - 60,549, 2,836
     - 61,461, 3,617
     - 60,899, 3,184
     - 60,899, 3,184
   * - standard-cell area (um²), utilization
     - 9,724.2, 76.6%
     - 9,679.1, 76.2%
     - 9,727.0, 76.6%
     - 9,704.6, 76.4%
     - 9,704.6, 76.4%
   * - power at TT, workload, the slices included (mW)
     - 179.3
     - 179.2
     - 169.8
     - 169.7
     - 169.7
   * - static IR drop of the top, of both levels
     - 0.88%, 1.14%
     - 0.88%, 1.14%
     - 0.83%, 1.16%
     - 0.83%, 1.16%
     - 0.83%, 1.16%
   * - SLVT share of the top
     - 5.2%
     - 2.5%
     - 5.2%
     - 2.5%
     - 2.5%

Coverage, mutants, DRC in the sampled windows and the slices' figures are
release-r4's (``runs/release-r4.rst``), since the RTL, the testbench and the
slices did not change. The final top of release-r5 took 348 hold buffers at
its ECO, where release-r4's took 37: with each corner's model the ECO sees
the final slice's FF windows, and it pads ends that meet hold narrowly.

.. list-table:: Added buffers of the routed base top by class (``scripts/added_cells.py``)
   :header-rows: 1

   * - class
     - release-r4
     - release-r5
     - of which hold cells, release-r4 and release-r5
   * - inside the strip
     - 5,639
     - 5,221
     - 1,587, 1,236
   * - ingress ports
     - 2,521
     - 2,690
     - 1,431, 1,600
   * - crossbar buses to the north slices
     - 1,467
     - 1,430
     - 0, 0
   * - crossbar buses to the south slices
     - 706
     - 152
     - 543, 0
   * - block control and configuration
     - 265
     - 246
     - 11, 0
   * - scan into the slices
     - 59
     - 49
     - 8, 0
   * - every other class
     - 3,663
     - 3,608
     - 0, 0
   * - all added buffers
     - 14,320
     - 13,396
     - 3,580, 2,836

With the fast model, the crossbar buses into the south slices need no hold
cells at all, and the strip needs 351 fewer. The ingress inputs take 169
more, which we have not traced. Their padding is the open part of design
review row R2-4.

Pictures
--------

.. image:: images/release-r5-top-placement.png
   :width: 320
   :alt: placement of the base top, release-r5, cells coloured by unit

The base top's pictures are ``images/release-r5-top.png`` (routed, M4 to
M7) and ``images/release-r5-top-placement.png`` (cells coloured by unit,
macros outlined, grid and routing left out), drawn from this run's GDS and
DEF with the commands of the ``image-*`` targets. The final top's are ``images/release-r5b-final-top.png`` and
``images/release-r5b-final-top-placement.png``, drawn from release-r5b. The slices'
layouts are release-r4's, whose pictures stand.

Notes
-----

- DRC runs on the windows that the sign-off command draws: 36 of 132 for a
  slice and 168 of 840 for a top.
- The command's mutant check did not try the top's survivors for
  equivalence: its proofs found the design too large in the base run and
  ran out of memory in the final one.
- The slack of paths through the SRAMs rests on their typical-only views,
  and the top's slack on the slices' timing models. Both are estimates
  (integration note, section Estimates). Flat timing, which reads the
  slices' netlists, is the own check that covers the second.
- Release-r5b is not a run from a clean clone. It ran the final top's
  targets in release-r5's build folder on commit f686b48, and the base
  top's rebuild there gave the same DEF as release-r5.
