release-r3: make signoff from a clean checkout, both levels pass
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran twice side by side, each on a
fresh clone with an empty build folder, at four threads a tool:

- release-r3a on commit 9130ef7, the flow of release-r1 with the mended scan
  stitch and grid. It was stopped during the top's DRC, once release-r3b had
  passed every check that it had run.
- release-r3b on commit 57029f4, which adds the top's layout hook (the
  router's crosstalk cures end at global route) and the shorter clock trunk
  (run record ``top-x3.rst``).

Release-r3b started at 14:15 and ended at 17:00. It rebuilt both levels from
synthesis to GDS, ran the sign-off command on the slice and on the top, and
then every own check. ``signoff/pending`` was empty. ``runs/signoff.csv``
holds its figures.

An earlier run, release-r2 on commit aa27c1b, passed every check of both
levels but ``structure`` at the top, which failed only because the pending
list still named it. Its build was lost with the machine, and the pending
list was emptied in commit a4ddfb0.

.. image:: images/release-r3-top-placement.png
   :width: 320
   :alt: placement of the top, release-r3b, cells coloured by unit

The pictures of release-r3b are ``images/release-r3-top.png`` and
``images/release-r3-slice.png`` (routed, M4 to M7) and
``images/release-r3-top-placement.png`` and
``images/release-r3-slice-placement.png`` (cells coloured by unit, macros
outlined, grid and routing left out).

Results
-------

.. code-block:: text

   SIGNOFF PASS rde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS nolina_rde: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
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

The excerpts are ``signoff/rde_slice-release-r3.txt`` and
``signoff/nolina_rde-release-r3.txt``. The slice's figures equal those of
release-r1, since nothing in its inputs changed.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top, release-r1
     - top, release-r3b
   * - setup slack at SS, both modes (ps)
     - +30.5
     - +57.3
     - +39.6
   * - hold slack at FF, both modes (ps)
     - +3.6
     - +3.6
     - +7.7
   * - clock latency at SS (ps)
     - 193
     - 508
     - 412
   * - clock skew, port skew (ps)
     - 16.7, 5.0
     - 30.2, 12.2
     - 18.3, 6.5
   * - placed cells without taps and fill
     - 23,818
     - 78,690
     - 61,423
   * - standard-cell area (um²)
     - 4,059.7
     - 11,193.9
     - 9,724.2
   * - utilization
     - 50.5%
     - 78.4%
     - 76.6%
   * - power at TT, workload (mW)
     - 36.7
     - 181.1
     - 179.3, the slices included
   * - static IR drop, VDD
     - 0.26%
     - 1.81%
     - 0.88%
   * - router violations, DRC in the sampled windows
     - 0, 0 (36 of 132 windows)
     - 0, 0 (168 of 840)
     - 0, 0 (168 of 840)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.1%
     - 100%, 99.1%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Notes
-----

- DRC runs on the windows that the sign-off command draws, a fifth of the
  top's die. The deck's markers of 14 rules that stock blocks break too are
  not judged (191,099 at the top).
- The command's mutant check could not try the top's survivors for
  equivalence: Yosys ran out of memory (exit -9) on the whole top. The
  survivors are listed in the test plan.
- The slack of paths through the SRAMs rests on their typical-only views,
  and the top's slack on the slices' timing models. Both are estimates
  (integration note, section Estimates).
- Commit c6d1845 corrects the flow to read the slice's model of each corner
  at the top. It was reverted before this record, since it changes the top's
  layout (run x4 in ``top-x3.rst``) and has not been signed off.
