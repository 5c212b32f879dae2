release-r8: release 1.4, the exponent unit and credit mends laid out in every revision
======================================================================================

``make signoff SIGNOFF_ARGS=--record THREADS=4`` ran once on a fresh clone
of commit 41f84da with an empty build folder, at four threads a tool and
four make jobs, from 17:51 to 21:33 on 2026-12-25. It rebuilt the three
revisions from synthesis and ran the sign-off command on all five
configurations (the slices' runs under one lock, the tops' one at a time
under another), the own checks of the three revisions, the hand-off SDC
checks, the match checks, the spare check of every level, the frozen
stand-in of the final top with its bad input, and the hand-off views. The
slices and the base top gave SIGNOFF PASS; the metal top and the final top
gave SIGNOFF OPEN, each on its one pending item, as in release 1.3. Every
own check of the three revisions, the hand-off SDC checks of the three
revisions, the match checks, the spare checks and the frozen stand-in
passed, its bad input failed as it must, and the hand-off views of the three
revisions were built.

Commit 41f84da changes two things in the top's RTL, against release 1.3
(commit ab4774f):

- the exponent unit's claim reads: no row is read ahead behind an exponent
  beat. Such a read was held back by the update that takes that head, so it
  could never serve the beat behind it; with two links each holding an
  exponent head and a mantissa beat of another returned row of the same
  table behind it, each read made the other link's request new again, the
  table's port saw a claim read in every cycle and the updates never started
  (the engine hung until a core reset);
- the ingress credit return: a beat of an invalid kind that arrives with all
  six entries full gets no credit back. It had got one, so the sender held
  seven credits for six entries.

The testbench is the locked one of this commit: ``dr_rows`` adds the two
links with exponent heads for every pair of links, and ``errors`` two beats
of invalid kinds sent without credit into the full buffer. On release 1.3's
RTL both runs fail (``dr_rows``: "no drain: queues 0 0 0 0, rows 4, results
4, credits 1 1 6 6"; ``errors``: "buffer fill: 2 credits, 0 beats left"); on
this commit's RTL all 16 bench items of the base, metal and final benches
pass (a bench check of each revision alone before this run, and the
sign-off bench checks in it).

Every revision carries the mend: the base top was laid out again from its
new netlist (a new run of the tops, not an ECO in metal), the metal
revision's ECO stage ran unchanged on the new base top, since it finds its
registers and spares by name, and the final top is again an ECO on the metal
top. The slices' RTL did not change, and their DEFs are byte for byte those
of release 1.3 (compared with the rebuild below). No script or patch of an
earlier ECO or metal change fell out of use.

.. image:: images/release-r8-top-placement.png
   :width: 420
   :alt: placement of the base top with its 96 spare groups in black, run release-r8

The slice's placement is release-r7's (``images/release-r7-slice-placement.png``).

Results
-------

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN nolina_rde_metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN nolina_rde_final (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

   own checks, base revision:
   CHECK slvt_share_slice PASS 6.9% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 4.0ps 0ps
   CHECK clock_skew PASS 38.3ps 100ps
   CHECK slvt_share_top PASS 3.7% 28%
   CHECK idle_power PASS 11.0% 15%
   CHECK ir_drop_total PASS 1.19% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   own checks, metal revision (the base slice with the metal top): the same ten lines and figures

   own checks, final revision:
   CHECK slvt_share_slice PASS 6.7% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 5.5ps 0ps
   CHECK clock_skew PASS 41.5ps 100ps
   CHECK slvt_share_top PASS 3.7% 28%
   CHECK idle_power PASS 10.9% 15%
   CHECK ir_drop_total PASS 1.13% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

   frozen stand-in of the final top:
   FROZEN PASS: build/nolina_rde_final/6_final.def equals build/nolina_rde_metal/6_final.def byte for byte (2348553 lines)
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

The excerpts are ``signoff/rde_slice-release-r8.txt``,
``signoff/rde_slice_final-release-r8.txt``, ``signoff/nolina_rde-release-r8.txt``,
``signoff/nolina_rde_metal-release-r8.txt`` and
``signoff/nolina_rde_final-release-r8.txt``.

The bench figures are unchanged: 64.00 elements a cycle at C = 8 and a
latency of 12 cycles in every revision (sign-off bench check), and the
credit of an uncontended beat is sampled at edge k + 3 (the ``latency``
run's check).

Open items, as in release 1.3
-----------------------------

Both stand in ``signoff/pending`` with reasons that start with 'tool:', and
both were tried again in this run.

- ``nolina_rde_metal``, mutants: 25 of 30 caught against 26, with the same
  five survivors as in release 1.3, among them survivor 12, which no input
  reaches (``runs/release-r7.rst``, section The metal revision's open item).
  This time the command's equivalence proofs ran, at most 20 s of ABC each on
  the whole top with the accumulator macros cut out, and proved no survivor
  equivalent; its search for differences that no output uses ended with
  Yosys killed for memory. ``make proofs-metal`` (in CI) still proves the
  mutant equal at the fit flags under at most 64 beats a half, and its
  control fails at step 68.

  .. code-block:: text

     OPEN  mutants      1 of 2 items passed, 3998 s
             fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
             note: survivors were not tried for differences that no output uses: yosys exited with -9: 7. Executing OPT_EXPR pass (perform const folding).
             note: survivor 12 (all): build/metal/src/rtl/rde_slice_fit.sv:22: u_slice2.u_norm.g_fit[15].u_fit.g_shift[6].ones_window stuck at 0

- ``nolina_rde_final``, frozen: the final top's ECO stages again found
  nothing to repair with the final slice's views, so its DEF is the metal
  top's byte for byte and the command gives the item as open. The stand-in
  passed on it and failed on the copy with one cell moved (above).

  .. code-block:: text

     OPEN  frozen       0 of 1 items passed, 20 s
             error run: frozen.start is the final layout itself

Against release-r7
------------------

Release 1.3 is run release-r7 (commit 9195bb9, the final top's sign-off
from ab4774f in run release-r7b). Slack, skew, area and power are the
sign-off command's figures (``report.json`` of each run). Added buffers and
hold cells are from ``scripts/added_cells.py`` on the routed DEFs.

.. list-table:: Tops
   :header-rows: 1

   * - figure
     - base top, release-r7
     - base top, release-r8
     - metal top, release-r8
     - final top, release-r7b
     - final top, release-r8
   * - setup slack at SS, hold slack at FF, both modes (ps)
     - +60.6, +5.1
     - +70.5, +5.5
     - +70.5, +5.5
     - +56.0, +5.1
     - +64.6, +5.5
   * - flat timing, worst slack (own check, ps)
     - +4.0
     - +4.0
     - +4.0
     - +5.1
     - +5.5
   * - cells in synthesis
     - 47,217
     - 46,557
     - 46,751 (patched RTL, the equivalence reference)
     - 47,026 (the metal top's netlist)
     - 46,751 (the metal top's netlist)
   * - placed cells without taps and fill, spares included
     - 58,006
     - 58,312
     - 58,312
     - 58,006
     - 58,312
   * - added buffers, of which hold cells
     - 9,741, 801
     - 10,686, 875
     - 10,686, 875
     - 9,741, 801 (the metal top's)
     - 10,686, 875 (the metal top's)
   * - standard-cell area (um²), utilization
     - 9,623.6, 76.5%
     - 9,674.7, 76.5%
     - 9,674.7, 76.5%
     - 9,623.6, 76.5%
     - 9,674.7, 76.5%
   * - power at TT, workload, slices included (mW); leakage of the top's cells
     - 178.93; 0.326
     - 178.96; 0.314
     - 178.96; 0.314
     - 169.85; 0.327
     - 169.88; 0.315
   * - idle against busy power (own check)
     - 10.8%
     - 11.0%
     - 11.0%
     - 10.7%
     - 10.9%
   * - clock latency at SS, clock skew, port skew (ps)
     - 432, 26.4, 7.0
     - 457, 38.4, 11.8
     - 457, 38.4, 11.8
     - 432, 26.4, 7.0
     - 457, 38.4, 11.8
   * - skew across the hierarchy (own check, ps)
     - 30.2
     - 38.3
     - 38.3
     - 27.1
     - 41.5
   * - static IR drop of the top, of both levels (own check)
     - 0.88%, 1.19%
     - 0.88%, 1.19%
     - 0.88%, 1.19%
     - 0.83%, 1.13%
     - 0.83%, 1.13%
   * - SLVT share of the top (own check)
     - 5.5%
     - 3.7%
     - 3.7%
     - 5.5%
     - 3.7%
   * - wire length (um)
     - 922,276
     - 912,370
     - 912,565
     - 922,650
     - 912,565

The slices are release-r7's: the same DEFs, and the same sign-off figures
(``runs/release-r7.rst``, table Slices).

The top's new netlist has 660 fewer cells in synthesis (46,557 against
47,217) for nearly the same area (33,703 against 33,730 um² in synthesis's
estimate), and layout added 945 more buffers: setup repair inside the strip
took 2,699 against 1,632, design repair there 656 against 874, and the
ingress inputs took 794 hold cells against 748. The standard-cell area rose
by 51.1 um² (0.5%). Setup slack came out +70.5 ps against +60.6, hold +5.5
against +5.1. The clock tree has 497 buffers against 545, with 457 ps of
latency at SS against 432, and clock skew 38.4 ps against 26.4. The change
of the netlist follows from a change of two gates in the RTL through
synthesis's mapping; it was not traced further.

.. list-table:: Added buffers of the routed base top by class
   :header-rows: 1

   * - class
     - release-r7
     - release-r8
     - hold cells, release-r7 and release-r8
   * - inside the strip
     - 2,558
     - 3,436
     - 52, 81
   * - ingress ports
     - 2,084
     - 2,145
     - 748, 794
   * - crossbar buses to the north slices
     - 1,467
     - 1,446
     - 0, 0
   * - exponent tables
     - 652
     - 777
     - 0, 0
   * - egress of the four slices
     - 1,414
     - 1,314
     - 0, 0
   * - scan ports
     - 386
     - 366
     - 1, 0
   * - clock (tree, trunk, clock port)
     - 547
     - 502
     - 0, 0
   * - every other class
     - 633
     - 700
     - 0, 0
   * - all added buffers
     - 9,741
     - 10,686
     - 801, 875

The metal change
----------------

The metal ECO stage ran unchanged on the new base top. It used 22 spares,
now in groups g081, g084, g086, g087, g090, g091 and g095 (the
specification, section Metal-only change, gives this run's table), and
routed 51 nets again, with 0 router violations after repair. The flow's
worst slack was +50.52 ps setup and +5.40 ps hold before the change (the base
top's final report) and the same after it; the sign-off command gives the
metal top +70.5 ps setup and +5.5 ps hold, as the base top.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 422 s
           (outline, pins, pin_order, ports, clock_tree, base_layers, layer/M8, layer/M9, layer/V7, layer/V8: 0 changes each)
           figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 51
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  rtl          6 of 6 items passed, 810 s
   PASS  bench        16 of 16 items passed, 1211 s
   PASS  gatesim      24 of 24 items passed, 2981 s
   PASS  crossings    7 of 7 items passed, 154 s
   PASS  drc          3 of 3 items passed, 3985 s

Outline, pins and macros against release 1.3
--------------------------------------------

The build folders of release 1.3's runs were not on this machine, so the five
levels of release 1.3 were built again to their final DEFs from a fresh clone
of commit ab4774f into an empty folder (``make`` of each level's
``6_final.def``, four threads a tool, run release-r7-rebuild). The rebuild
repeats run release-r7: its base top has the 9,741 added buffers and 801 hold
cells of the record, and the flow's final slack of +48.67 ps setup and +5.15
ps hold, and its slices' DEFs equal this run's byte for byte. Then
``make match-release MATCH_REFERENCE=DIR``, with DIR the rebuild's build
folder, compared each level of this run with the same level there (the metal
top with the reference's base top, as the target does):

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

Notes
-----

- DRC runs on the windows that the sign-off command draws: 36 of 132 for a
  slice and 168 of 840 for a top.
- The slack of paths through the SRAMs rests on their typical-only views,
  and the top's slack on the slices' timing models; flat timing, which reads
  the slices' netlists, is the own check that covers the second.
