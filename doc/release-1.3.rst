Nolina-RDE release 1.3
======================

Release 1.3 is commit ab4774f. It keeps release 1.2's (commit 40c980d)
outline, pins and macro placement at every level, and adds two things.

- **Spare cells at every level of both revisions.** 42 groups in each
  slice and 96 at the top, 11 cells a group: two inverters, two NAND2, two
  NOR2, an AOI22, an OAI22, an XOR2 with inputs tied to the group's tie-low
  cell, and clock-sink flops with their data tied, kept off the scan
  chains. They are placed as fixed instances before global placement, denser
  at the control logic, and take 1.25% of the top's standard-cell area and
  1.27% of the slice's (1.22% in the final slice); no logic cell lies more
  than 22.3 um from a group (the specification, section Spare cells).
- **The metal revision** ``nolina_rde_metal``. A ``CONTRIB`` write whose
  bits [6:0] are 0 or above 64, to the top or to a slice, is refused with
  status ``11``, and nothing is written (the interface specification,
  section Registers). The change is made on the routed base top from 22
  spares, in metal and vias only: no cell is added, removed, resized or
  moved, and 51 nets are routed again. The final revision inherits it; its
  top is an ECO on the metal top. The hand-off views include the metal
  revision (integration note, section Hand-off views).

The base top's setup slack is +60.6 ps (+57.8 in release 1.2) and hold
+5.1 ps (+5.3); the spare groups cost 146 more added buffers and 199 more
hold cells at the top (9,741 and 801), and 222 more clock tree buffers,
since spare flops are clock sinks. Power at TT under the workload is 178.93
mW against 178.37.

How it was judged
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
9195bb9 into an empty build folder (run release-r7, 2026-12-25). The final
top's run was stopped by hand once its frozen check had ended in an error:
the final top's ECO changed nothing, so its DEF is the metal top's byte for
byte, and the sign-off command refuses to compare a layout with itself.
Commit ab4774f lists that item as pending with a stand-in check, and run
release-r7b ran the final top's sign-off, the final revision's own checks
and the stand-in in the same build folder.

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN nolina_rde_metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN nolina_rde_final (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record   (run release-r7b)
   own checks of the three revisions: 30 of 30 passed (the final revision's in run release-r7b)
   hand-off SDC checks of the three revisions: 10 of 10 passed, 0.000 ps from the flow
   match check, final slice, metal top and final top against the base: MATCH PASS each
   spare check, every level: PASS
   make match-release against release 1.2's build: MATCH PASS at all five levels

The run records are ``runs/release-r7.rst``, its figures are in
``runs/signoff.csv``, and the README's table of targets and results is
taken from it.

Not signed off
--------------

Two configurations are SIGNOFF OPEN, each on one item that the sign-off
command cannot judge for this design, listed in ``signoff/pending`` with a
reason that starts with 'tool:' and an own check in its place.

- ``nolina_rde_metal``, mutants: 25 of 30 caught against 26. The fifth
  survivor changes a fit flag only for lane sums that more than 64
  mantissas would give, which no input reaches once C is at most 64; the
  command's proofs end out of memory on the whole top. ``make
  proofs-metal`` proves it equal and shows its control failing.
- ``nolina_rde_final``, frozen: the final top equals the metal top, its
  frozen start, byte for byte, and the command stops instead of comparing.
  ``make frozen-final-top`` passes on the byte-equal DEF and fails on a copy
  with one cell moved.

Known limitations
-----------------

The README's section Open items lists what remains open, with its reason.
In short: the two items above; the top's hold cells rose with the spare
placement (801 against 602, within the aim of 1,000); the metal ECO stage is
written for this one change; the frozen check holds only the supply layers
above M7; figures that rest on the SRAMs' typical-only views and on the
slices' timing models are estimates; DRC runs on the sampled windows that
the sign-off command draws; and the items of release 1.2 stand.
