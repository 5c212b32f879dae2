Nolina-RDE release 1.0
======================

Release 1.0 is commit 8092975. One ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of that commit, into an empty build folder (run
release-r4, 2026-12-23), built both revisions and judged them:

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nolina_rde_final: 30 passed; not applicable: antenna, rebuilt, faults, record
   own checks of both revisions: 20 of 20 passed
   match check, rde_slice and nolina_rde: MATCH PASS, MATCH PASS

The run record is ``runs/release-r4.rst``, its figures are in
``runs/signoff.csv``, and the README's table of targets and results is taken
from it.

What the release holds
----------------------

- The base revision: ``nolina_rde`` with four copies of ``rde_slice``,
  rounding to nearest even.
- The final revision: the same outline, pins and macro placement at both
  levels, with stochastic rounding in the slice's normalizer, set over the
  register ring (the specification, section Final revision). Its RTL, model
  and testbench changes stand as patches in ``eco/``, and ``flow/final.mk``
  builds it as an ECO on the base revision's databases.
- For each revision, ``make handoff-base`` and ``make handoff-final`` gather
  under ``build/handoff`` the GDS of each level, the slice's LEF abstract and
  its Liberty views at SS, TT and FF, the final netlists, the parasitics of
  each corner and the SDC of each mode. None of these is committed; the
  integration note, section Hand-off views, lists each view and what it is
  for.

Changes since the base revision was signed off
----------------------------------------------

Run release-r3b (commit 57029f4) signed off the base revision alone. Since
then the final revision was added (runs final-r1 and release-r4), the final
top gained an electrical ECO stage that buffers nets which a slice drives
past the slew limit, and ``make signoff`` builds and judges both revisions in
one run. The base revision's layouts and figures are unchanged.

Known limitations
-----------------

The README's section Open items lists what remains open, with its reason.
In short: figures that rest on the SRAMs' typical-only views and on the
slices' timing models are estimates; DRC is run on the sampled windows that
the sign-off command draws; the top's mutation survivors were not tried for
equivalence; some proofs of the slice's survivors do not finish; the final
testbench judges writes in flight from the ports; the engine has no LEF
abstract or timing model of its own; and the flow reads the slice's SS
timing model at every corner of the top, which costs about 740 hold cells
(trial x5 in the run record of release-r4).
