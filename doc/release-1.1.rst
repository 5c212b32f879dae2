Nolina-RDE release 1.1
======================

Release 1.1 is commit f686b48. It holds the same RTL, testbench, outlines,
pins and macro placement as release 1.0 (commit 8092975) in both revisions.
Only the top's flow and the hand-off views changed.

- The top's flow reads the slice's timing model of each corner, where
  release 1.0 read the SS model at every corner. The base top's hold cells
  fell from 3,580 to 2,836, and its placed cells from 61,423 to 60,549.
- The top's timing ECO repairs setup with 15 ps in hand, since flat timing
  of the slices' netlists read one path into a slice 8.6 ps worse than the
  slice's model did.
- ``make handoff-base`` and ``make handoff-final`` also gather the engine's
  abstract ``nolina_rde.lef`` and its timing models ``nolina_rde_SS.lib``,
  ``nolina_rde_TT.lib`` and ``nolina_rde_FF.lib`` (integration note,
  section Hand-off views).

How it was judged
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
a33d38d into an empty build folder (run release-r5, 2026-12-24), which holds
the first and third change. Commit f686b48 added the second, and run
release-r5b rebuilt in the same folder what it changed: the base top, whose
DEF came out equal to release-r5's, the final top's ECO stages, the final
top's sign-off, the final revision's own checks, the match check and the
hand-off views.

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nolina_rde_final: 30 passed; not applicable: antenna, rebuilt, faults, record
   own checks of both revisions: 20 of 20 passed
   match check, rde_slice and nolina_rde: MATCH PASS, MATCH PASS

The run record is ``runs/release-r5.rst``, its figures are in
``runs/signoff.csv``, and the README's table of targets and results is taken
from it. Release-r5b is not a run from a clean clone, and the release's
figures rest on the flow's stages being rebuilt by the content of their
inputs.

Known limitations
-----------------

The README's section Open items lists what remains open, with its reason.
In short: figures that rest on the SRAMs' typical-only views and on the
slices' timing models are estimates; DRC is run on the sampled windows that
the sign-off command draws; the top's mutation survivors were not tried for
equivalence, and some proofs behind the slice's survivors do not finish; the
final testbench judges writes in flight from the ports; and the ingress
inputs still take 1,600 hold cells.
