spares-r2: one make signoff with spare cells and the metal revision
===================================================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit faba227
into an empty build folder, on 2026-12-25 from 00:17. It built every level of
the three revisions and ran the sign-off command on the slices and on the
base and metal tops, one top at a time. The run was stopped after the metal
top's, as the final top's would not have ended within the session.
This is not a release: the base top failed the electrical check (below),
and commit 7420fcf mends the cause after this run.

.. image:: images/spares-r2-top-placement.png
   :width: 420
   :alt: placement of the top with its spare groups in black, run spares-r2

.. image:: images/spares-r2-slice-placement.png
   :width: 420
   :alt: placement of the slice with its spare groups in black, run spares-r2

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - failed
   * - ``rde_slice``
     - SIGNOFF PASS, 28 checks
     -
   * - ``rde_slice_final``
     - SIGNOFF PASS, 29 checks
     -
   * - ``nolina_rde``
     - SIGNOFF FAIL, 28 checks passed
     - electrical, port_buffers: ``ring_in_valid``
   * - ``nolina_rde_metal``
     - SIGNOFF FAIL, 28 checks passed
     - electrical (the same port); mutants, 25 of 30 caught against a bar of 85%
   * - ``nolina_rde_final``
     - not run
     -

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   12 of 13 items passed, 975 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid
   PASS  equiv        6 of 6 items passed, 351 s            (nolina_rde_metal)
   PASS  frozen       10 of 10 items passed, 373 s          (nolina_rde_metal)
   PASS  crossings    7 of 7 items passed, 426 s            (nolina_rde_metal)
   PASS  bench        16 of 16 items passed, 1482 s         (nolina_rde_metal)

Electrical miss at the top
--------------------------

Global placement's timing-driven rebuffering put a rebuffer in place of
``ring_in_valid``'s port buffer, and the top's buffer recovery after the tree
took it out, since the ring port has 10 ns to spare. The port then met 13
gates directly. The same happened in the metal top, which is the base top's
layout. Commit 7420fcf keeps every port's lone buffer from repair and keeps
rebuffers on a port's net out of the recovery. The top rebuilt from it has a
buffer on every port, and the flow gives setup +48.7 ps and hold +5.2 ps.
The sign-off command's electrical check alone on that rebuilt top
(``--only electrical``) passed, 13 of 13 items.

Against release-r6
------------------

Sign-off figures. Cell area counts the spare cells. Added buffers and hold
cells are from ``scripts/added_cells.py`` on the routed DEFs; the third column
is the top as rebuilt from commit 7420fcf, whose sign-off run is still to
come.

.. list-table:: Base top
   :header-rows: 1

   * - figure
     - release-r6
     - spares-r2
     - 7420fcf, flow only
   * - setup, hold (sign-off)
     - +57.8, +5.3 ps
     - +62.2, +7.5 ps
     - flow +48.7, +5.2 ps
   * - placed cells
     - 56,733
     - 58,599
     -
   * - cell area
     - 9,460.6 um²
     - 9,650.0 um² (spares 119.0)
     -
   * - added buffers
     - 9,595
     - 10,332
     - 9,741
   * - hold cells (ingress, strip)
     - 602 (587, 15)
     - 1,245 (1,025, 220)
     - 801 (748, 52)
   * - clock tree buffers
     - 323
     - 446
     - 545
   * - utilization
     - 76.3%
     - 76.5%
     -
   * - power at TT, leakage
     - 178.37 mW, 0.319 mW
     - 178.34 mW, 0.321 mW
     -
   * - clock skew, port skew
     - 39.7, 11.7 ps
     - 33.2, 9.4 ps
     -
   * - IR drop
     - 0.88%
     - 0.87%
     -

.. list-table:: Slices
   :header-rows: 1

   * - figure
     - base, release-r6
     - base, spares-r2
     - final, release-r6
     - final, spares-r2
   * - setup, hold (sign-off)
     - +30.5, +3.6 ps
     - +31.3, +4.6 ps
     - +42.4, +5.2 ps
     - +32.0, +6.0 ps
   * - placed cells
     - 23,818
     - 24,237
     - 25,164
     - 25,742
   * - cell area
     - 4,059.7 um²
     - 4,119.4 um²
     - 4,247.8 um²
     - 4,311.6 um²
   * - utilization
     - 50.5%
     - 51.1%
     - 52.2%
     - 52.7%
   * - power at TT
     - 36.74 mW
     - 36.63 mW
     - 34.71 mW
     - 34.78 mW
   * - clock skew, port skew
     - 16.7, 5.0 ps
     - 15.4, 6.5 ps
     - 19.6, 7.8 ps
     - 14.5, 7.3 ps
   * - IR drop
     - 0.26%
     - 0.29%
     - 0.33%
     - 0.30%

The top's hold cells in this run rose past the release-1.2 aim of 1,000,
most on the ingress inputs. The rebuilt top keeps 801. Spare groups stand
in rows that the placer would otherwise give to the ingress logic and its
delay cells, and the trial placement differs from run to run, so the
ingress hold count moves with the layout; it was not traced further.

Spares and the metal change
---------------------------

Spare check (``make spares-check`` on this run's DEFs): every level passes.

.. code-block:: text

   SPARES rde_slice share 1.28% of 4067.339 um2 standard-cell area, 1 to 2% required
   SPARES rde_slice distance 18.80 um ... at most 25 um
   SPARES nolina_rde share 1.25% of 9531.048 um2 standard-cell area, 1 to 2% required
   SPARES nolina_rde distance 18.63 um ... at most 25 um
   SPARES rde_slice_final distance 22.28 um ... at most 25 um
   SPARES nolina_rde_metal free 1034 of 1056 spares, 22 used, at most 22
   SPARES nolina_rde_final free 1034 of 1056 spares, 22 used, at most 22

The metal ECO stage used 22 spares in groups g080, g082, g085, g087, g094,
g095 and g096 and routed 51 nets again, with 0 router violations. The flow's
worst setup slack was +43.1 ps before and after the change, and hold +8.0
ps. The frozen check passed all ten items: 0 cells added, removed,
resized or moved, 52 nets rerouted, base layers, outline, pins, pin order,
ports and clock tree unchanged, M8, M9, V7 and V8 held. The equivalence
check against the patched RTL, synthesized, passed, and so did the RTL
check, the crossings (the new logic lies on the qualified crossing into the
core), the bench on the patched RTL (16 of 16 items) and on the netlists
(gatesim, 24 of 24), slack (+62.2 ps setup, +7.5 ps hold) and DRC.

The metal revision's mutation check caught 25 of 30 mutants, one short of
its bar, where the base top caught 26 (control logic 17 of 20 in both).
Survivor 12 holds ``ones_window`` of shift 6 in a slice's fit logic at 0.
In this run's testbench patch, ``dr_norm`` skipped the fit edges of shift 6,
since their C of 65 is refused in the metal revision, and no other run
reaches that window. The patch now runs shift 6 at C = 64, the largest C
accepted: the metal bench passed with it (16 of 16 items), and so did the
final revision's bench (the final slice's configuration), but the mutation
check has not been run again, so whether it catches survivor 12 is open.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3317 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 12 (all): .../rde_slice_fit.sv:22: u_slice2.u_norm.g_fit[15].u_fit.g_shift[6].ones_window stuck at 0
   PASS  frozen       10 of 10 items passed, 373 s
   PASS  gatesim      24 of 24 items passed, 2934 s
   PASS  drc          3 of 3 items passed, 3904 s

Of the metal revision's own checks, those that ended before the run was
stopped passed: SLVT share of the slice 5.5% and of the top 4.8%, the
slice's scan shift and four-state reset, flat timing +4.6 ps and skew
across the hierarchy 36.1 ps. Idle power, the drop of both levels and the
top's scan shift and reset simulation did not run.

``make match-release`` against release-r6's build: outline, pins and macros
of all five levels equal release 1.2's (MATCH PASS each, the metal top against
release 1.2's base top).

Own checks and hand-off
-----------------------

The base revision's own checks ran on this run's sign-off outputs and all
passed. The hand-off SDC of every level and mode that the run wrote gave the
flow's slack in a session without the sign-off command.

.. code-block:: text

   CHECK slvt_share_slice PASS 5.5% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0
   CHECK flat_timing PASS 4.6ps 0ps
   CHECK clock_skew PASS 36.1ps 100ps
   CHECK slvt_share_top PASS 4.8% 28%
   CHECK idle_power PASS 11.1% 15%
   CHECK ir_drop_total PASS 1.16% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0
   CHECK handoff_sdc_nolina_rde_func PASS 0.000ps 1ps

Not run: the final top's sign-off, part of the metal revision's own checks,
the final revision's own checks and its hand-off views.
