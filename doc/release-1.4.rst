Nolina-RDE release 1.4
======================

Release 1.4 is built from commit 41f84da. It keeps release 1.3's (commit
ab4774f) outline, pins and macro placement at every level, its spare cells
and its metal change, and mends two faults of the top's RTL in every
revision.

- **Exponent unit.** No row of an exponent table is read ahead for the
  mantissa beat behind an exponent beat, since the update that takes such a
  head holds that read back. Every claim read serves a mantissa beat at or
  next to its link's head, so claim reads no longer keep a table's updates
  off its port: with release 1.3, two links that each held an exponent beat
  and a mantissa beat of another returned row of the same table behind it
  hung the engine until a core reset (the specification, section Top).
- **Credits.** A beat of an invalid kind that arrives with all six entries of
  its link full is dropped and counted in ``PROTO_ERRORS`` and gets no credit
  back, as a valid beat in the same place (the interface specification,
  section Credits); with release 1.3 it got one, which left the sender with
  seven credits for six entries.

Throughput (64 elements a cycle at C = 8), latency (12 cycles) and the
credit of an uncontended beat (sampled at edge k + 3) are unchanged. The
base top was laid out again from its new netlist, the metal revision's ECO
ran on it, and the final top is an ECO on the metal top; the slices are
release 1.3's. The base top's setup slack is +70.5 ps (+60.6 in release
1.3) and hold +5.5 ps (+5.1); layout added 10,686 buffers (9,741), 875 of
them hold cells (801), and the standard-cell area rose by 0.5%.

How it was judged
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
41f84da into an empty build folder (run release-r8, 2026-12-25).

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN nolina_rde_metal (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN nolina_rde_final (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   own checks of the three revisions: 30 of 30 passed
   hand-off SDC checks of the three revisions: 10 of 10 passed, 0.000 ps from the flow
   match check, final slice, metal top and final top against the base: MATCH PASS each
   spare check, every level: PASS
   frozen stand-in of the final top: PASS, and FAIL on the copy with one cell moved
   match against release 1.3, rebuilt from commit ab4774f: MATCH PASS at all five levels

The run record is ``runs/release-r8.rst``, its figures are in
``runs/signoff.csv``, and the README's table of targets and results is
taken from it.

Not signed off
--------------

As in release 1.3, two configurations are SIGNOFF OPEN, each on one item
that the sign-off command cannot judge for this design, listed in
``signoff/pending`` with a reason that starts with 'tool:' and an own check
in its place: the metal top's mutation survivor that no input reaches
(``make proofs-metal``), and the final top's frozen check, whose layout
equals its frozen start byte for byte (``make frozen-final-top``).

Known limitations
-----------------

The README's section Open items lists what remains open, with its reason.
In short: the two items above; the bounded wait of an update rests on
reasoning, not on a proof; the top's added buffers and hold cells rose with
the new netlist (10,686 and 875, the hold cells within the aim of 1,000);
the metal ECO stage is written for this one change; the frozen check holds
only the supply layers above M7; figures that rest on the SRAMs'
typical-only views and on the slices' timing models are estimates; DRC runs
on the sampled windows that the sign-off command draws; and the items of
releases 1.2 and 1.3 stand.
