final-r1: the final revision's layout by ECO
============================================

The final revision adds stochastic rounding to the slice's normalizer
(the specification, section Final revision). Its RTL, model and testbench
changes stand as patches in ``eco/``, and ``flow/final.mk`` applies them to a
copy under ``build/final/src``. This run built both levels of the final
revision from the base databases of release-r3b (commit 57029f4), in the
build folder of commit 94899c4 with the RTL patch of commit ba7695d. Its
sign-off ran at commit 964c16d, with the testbench patch of that commit.

Where the slice's ECO starts
----------------------------

The drop adds 1,303 cells to the slice in synthesis (21,468 to 22,771,
+6.1%), 147 of them registers, and 175.5 um² (+3.5%). Nearly all of it lies
in the normalizer, spread over its eight lanes: a second set of fit flags for
each lane, a hash for each lane and the offset's carry in each rounder. Its
cones reach most of the normalizer's cells, which sit among the accumulate
pipeline's cells at 51% utilization.

We chose a new placement from the base's floorplan over a patch of the
changed cones into the routed base. A patch would have had to place 1,300
cells into the free space that the base's legalization left, away from the
normalizer that they feed, on paths with 25 ps of slack, and the hash path
had only +0.3 ps at synthesis. A new placement keeps what the frozen outline
requires (die, rows, tracks, pins and the six register files), which the
final floorplan reads back from a DEF of the base's floorplan stage, and
places the whole netlist again with the base's stage scripts.

Judged at placement and global route, the new placement met timing with
margin, so the patch was not tried.

.. list-table:: The slice, base and final
   :header-rows: 1

   * - figure
     - base (release-r3b)
     - final
   * - cells in synthesis
     - 21,468
     - 22,771
   * - cell area in synthesis (um²)
     - 5,014.8
     - 5,190.3
   * - utilization after the tree, own floorplan check
     - 50.5%
     - 52.2%
   * - setup, hold WNS after the tree (ps)
     - +21.9, +5.7
     - +30.8, +5.6
   * - setup, hold WNS at global route (ps)
     - +19.1, +4.4
     - +16.6, +4.8
   * - detailed route violations
     - 0
     - 0
   * - setup, hold WNS, final, the flow's extraction (ps)
     - +25.6, +3.9
     - +28.1, +5.6
   * - ECO stage
     - no violation
     - no violation

The specification's process expects the final revision near 55%. It lands at
52.2% because synthesis grew the area by half of the 328 um² that the
specification estimated.

The top's ECO
-------------

The top's RTL does not change, and the final slice's abstract is the base's
byte for byte (the flow compares them), so the top's ECO starts from the
base's routed top and times it with the final slice's timing models. Before
repair one path failed at SS:

.. code-block:: text

   eco: before, setup -14.119873046875 hold 7.811401367187499
   eco: 130 nets routed again
   eco: after, setup 9.1331787109375 hold 7.811401367187499

The failing path ran from the port ``scan_in[1]`` to ``u_slice0/scan_in[1]``,
whose setup requirement in the final slice's model is larger. The ECO resized
28 cells and added 37 hold buffers on data paths, moved no base cell, and the
router rerouted 130 nets with no violation left.

Match check
-----------

``make match-check`` compared both levels with the base:

.. code-block:: text

   rde_slice
   outline: 3 compared (die (0 0) (104.112 114.48), core (1.08 1.08) (103.032 113.13) ...), 0 mismatches
   pins: 543 compared (edges in the base inside 2, north 161, south 380), 0 mismatches
   macros: 6 compared (status FIXED 6 in the base, FIXED 6 in the final), 0 mismatches
   MATCH PASS
   nolina_rde
   outline: 3 compared (die (0 0) (232.224 346.96), core (1.08 1.08) (231.12 345.6) ...), 0 mismatches
   pins: 1863 compared (edges in the base inside 2, north 644, south 1160, west 57), 0 mismatches
   macros: 6 compared (status FIXED 6 in the base, FIXED 6 in the final), 0 mismatches
   MATCH PASS

Sign-off of the final slice
---------------------------

The testbench's final patch first failed the command's design check: it
watched each slice's configuration pins from inside the design to time the
mode and seed writes, and it had 19 runs against the command's twelve.
Commit 964c16d judges the writes from the ports alone. A block whose first
result beat leaves before the write's request must use the old value, one
after its response the new value, and the blocks between must switch once,
in the order of their first beats. Several tests now share a run, so the
final bench has twelve runs, among them the base's runs with the mode off
and the workload and latency runs in the stochastic mode.

``make signoff-slice-final SIGNOFF_ARGS=--record`` then ran the whole
sign-off of the final slice, with the base frozen against its DEF:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rde_slice_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   CHECK slvt_share_slice PASS 4.9% 28%
   CHECK scan_shift_slice PASS 2/2 2/2
   CHECK xprop_reset_slice PASS 0 0

The excerpt is ``signoff/rde_slice_final-final-r1.txt``.

.. list-table:: The slice's sign-off figures
   :header-rows: 1

   * - figure
     - base (release-r3b)
     - final
   * - setup at SS, hold at FF (ps)
     - +30.5, +3.6
     - +42.4, +5.2
   * - clock skew, port skew (ps)
     - 16.7, 5.0
     - 19.6, 7.8
   * - placed cells, cell area
     - 23,818, 4,059.7 um²
     - 25,164, 4,247.8 um²
   * - utilization
     - 50.5%
     - 52.2%
   * - power at TT, workload (mW)
     - 36.7
     - 34.7
   * - static IR drop
     - 0.26%
     - 0.33%
   * - throughput, latency
     - 64.00, 12 cycles
     - 64.00, 12 cycles, in both rounding modes
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.3%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 20 of 20

Sign-off of the final top
-------------------------

``make signoff-top-final SIGNOFF_ARGS=--record`` then ran the whole
sign-off of the final top, with the base top frozen against its DEF
(outline, pins, pin order, ports, logic, placement and clock tree):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 8 pins over; worst _062328_/B 0.3946 ns (at most 0.32), _069427_/D 0.3946 ns (at most 0.32)
           fail slew/shift/SS: 8 pins over; worst _062328_/B 0.3946 ns (at most 0.32), _069427_/D 0.3946 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL nolina_rde_final (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

All eight pins hang on one net, ``_013399_``, which ``u_slice1/rel_slot[3]``
drives. In the base slice that output is driven by ``BUFx3_ASAP7_75t_SL``,
in the final slice by the delay cell ``HB2xp67_ASAP7_75t_L``, which the final
slice's hold repair put there. The slice's own electrical check passes,
since its constraints load each output with 10 fF, but the top's net is
longer. The top's ECO stage repairs setup and hold only, so the slew stayed.
The miss is listed in ``signoff/pending``. The next run adds slew repair to
the final top's ECO. We have not tried it.

The own checks ran on the final revision's sign-off outputs (make
own-checks-final). The IR check of both levels first failed because it ran
before the top's report was written, and passed when run again:

.. code-block:: text

   CHECK flat_timing PASS 5.2ps 0ps
   CHECK clock_skew PASS 46.7ps 100ps
   CHECK slvt_share_top PASS 5.2% 28%
   CHECK idle_power PASS 11.4% 15%
   CHECK ir_drop_total PASS 1.16% 2.5%
   CHECK scan_shift_top PASS 9/9 9/9
   CHECK xprop_reset_top PASS 0 0

.. list-table:: The top's sign-off figures
   :header-rows: 1

   * - figure
     - base (release-r3b)
     - final
   * - setup at SS, hold at FF (ps)
     - +39.6, +7.7
     - +13.8, +7.7
   * - clock skew, port skew (ps)
     - 18.3, 6.5
     - 18.3, 6.5
   * - placed cells
     - 61,423
     - 61,460
   * - power at TT, workload (mW)
     - 179.3
     - 169.8
   * - static IR drop
     - 0.88%
     - 0.83%
   * - coverage, lines and branches
     - 100%, 99.1%
     - 99.9%, 98.9%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20

The hand-off views of both revisions were built into ``build/handoff`` by
``make handoff-base handoff-final``.

Not done in this run
--------------------

- The final revision was built in a working build on the base databases of
  release-r3b, not by one ``make signoff`` from a clean checkout, so no
  release is named.
- The final top's slew miss is not repaired.

Both were done in run release-r4 (``release-r4.rst``): the final top's flow
gained an electrical ECO stage, and one ``make signoff`` from a clean
checkout of commit 8092975 signed off both revisions as release 1.0.
