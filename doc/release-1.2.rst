Nolina-RDE release 1.2
======================

Release 1.2 is commit 40c980d. It holds the same RTL, testbench, slices,
outlines, pins and macro placement as release 1.1 (commit f686b48) in both
revisions. Only the top's flow and the hand-off constraints changed.

- **Fewer added cells at the top.** The top's scan chains string the flops
  of one clock gate in a row; each ingress input takes the kit's largest
  delay cell as its port buffer; hold repair before routing mends only real
  misses; and buffers that placement's setup repair added on paths with over
  250 ps to spare come out after the tree. The base top's added buffers fell
  from 13,396 to 9,595 and its hold cells from 2,836 to 602 (587 of them on
  the ingress inputs, 15 inside the strip). Its standard-cell area fell by
  2.3% and its power at TT under the workload from 179.19 to 178.37 mW
  (the top's own cells by 3.6%), with setup slack +57.8 ps against +49.6.
  The final top gains as much: 9,596 added buffers, setup slack +48.0 ps
  against +11.3, power 168.93 mW against 169.73.
- **Hand-off constraints that stand alone.** The SDC in the hand-off views
  is written from each routed database as plain SDC, with every port budget
  resolved to a reference pin and its units stated. ``make
  handoff-sdc-check-base`` and ``-final`` show that a timer session without
  the sign-off command reads them without warnings and gives the flow's
  worst setup and hold slack within 1 ps (integration note, section Hand-off
  constraints).

How it was judged
-----------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
40c980d into an empty build folder (run release-r6, 2026-12-24).

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS nolina_rde_final: 30 passed; not applicable: antenna, rebuilt, faults, record
   own checks of both revisions: 20 of 20 passed
   hand-off SDC checks of both revisions: 8 of 8 passed, 0.000 ps from the flow
   match check, rde_slice and nolina_rde: MATCH PASS, MATCH PASS

The outline, pins and macros of every level of both revisions equal release
1.1's (``make match-release`` against a build of release 1.1, recorded in
``runs/release-r6.rst``). The run record is ``runs/release-r6.rst``, its
figures are in ``runs/signoff.csv``, and the README's table of targets and
results is taken from it.

Aims not met
------------

Two aims for this release are missed, each after three attempts recorded in
``runs/top-x7.rst``: the ingress inputs keep 587 hold cells against an aim of
300, since their unpadded slack at FF centres on 0 to 2 ps; and the top
keeps 9,595 added buffers against 9,000, since design repair puts back about
half of what buffer recovery takes out. At most 1,000 hold cells in all,
lower area and lower power are met.

Known limitations
-----------------

The README's section Open items lists what remains open, with its reason.
In short: figures that rest on the SRAMs' typical-only views and on the
slices' timing models are estimates; DRC is run on the sampled windows that
the sign-off command draws; the top's mutation survivors were not tried for
equivalence, and some proofs behind the slice's survivors do not finish; the
final testbench judges writes in flight from the ports; and the two aims
above are missed.
