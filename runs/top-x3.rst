top-x3: the top's added cells and its clock trunk
=================================================

Release-r1 placed 78,690 cells at the top against 47,157 from synthesis. We
counted the added buffers of the routed top by the step that inserted them
(from the instance names) and by the class of net they serve, with
``scripts/added_cells.py`` on ``6_final.def``. Three builds of the same frozen
RTL and slice are compared, each built whole from a clean clone:

- release-r3a, commit 9130ef7: the flow of release-r1, rebuilt. It placed
  exactly the cells of release-r1.
- release-r3b, commit 57029f4: the router's crosstalk cures ended from global
  route on, and two buffers taken out of the clock trunk.
- x4, commit c6d1845: as release-r3b, and the flow reads the slice's timing
  model of the corner being timed.

Causes
------

- **Design repair after global route, 20,391 buffers in release-r3a.** The
  log of that step reads ``Inserted 20391 buffers in 18296 nets``, with the
  router's note that the nets into or over the hardened slices need sharper
  edges. The router cures such nets against crosstalk by default, on resets,
  block inputs and wires over a block. Sign-off times no crosstalk, and the
  slew and capacitance limits that it does check were met before that step.
  The cures went to every class of net: 9,209 buffers inside the strip, about
  2,100 on each crossbar bus to the north slices, 1,898 on the exponent
  tables. The top's layout hook now turns them off from global route on
  (``tools/``). Placement keeps them: in run top-x1, with the cures off from
  placement on, the buses came out of placement thinner and global routing
  overflowed in the central channel.
- **Clock trunk.** The trunk from ``core_clk`` on the west edge to the strip
  had a middle buffer between the west buffer and the channel corner, and the
  tree builder put a root buffer of its own between the port and the trunk.
  Each cost about 35 ps on every register. Both are gone. The trunk's wire
  from the west edge to the corner runs in the channel below the north slices,
  since the slices block M1 to M6 and M7 runs vertically only.
- **Hold at the tree with the wrong slice model.** The flow read the slice's
  SS timing model at the fast corner too, so the hold repair at FF saw the
  slow clock-to-output of the slices. Commit c6d1845 reads each corner's
  model, as sign-off does.

Results
-------

.. list-table:: Added buffers of the routed top by class
   :header-rows: 1

   * - class
     - release-r3a
     - release-r3b
     - x4
   * - inside the strip
     - 14,401
     - 5,639
     - 5,221
   * - ingress ports
     - 2,670
     - 2,521
     - 2,690
   * - crossbar buses to the north slices (u_slice2, u_slice3)
     - 4,793
     - 1,467
     - 1,430
   * - crossbar buses to the south slices (u_slice0, u_slice1)
     - 1,134
     - 706
     - 152
   * - exponent tables
     - 2,455
     - 701
     - 660
   * - egress of the four slices
     - 2,206
     - 1,258
     - 1,250
   * - scan ports
     - 1,776
     - 880
     - 879
   * - slice control, configuration, scan and outputs to the strip
     - 1,494
     - 528
     - 494
   * - clock tree, trunk and the clock port
     - 560
     - 558
     - 558
   * - ring, credit and reset ports
     - 79
     - 62
     - 62
   * - all added buffers
     - 31,568
     - 14,320
     - 13,396

.. list-table:: Added buffers by step
   :header-rows: 1

   * - step
     - release-r3a
     - release-r3b
     - x4
   * - design repair (placement and global route)
     - 19,778
     - 1,674
     - 1,601
   * - setup repair
     - 6,351
     - 6,792
     - 6,685
   * - hold repair (tree, global route and ECO)
     - 3,294
     - 3,580
     - 2,836
   * - port buffers
     - 1,566
     - 1,697
     - 1,697
   * - clock tree and trunk
     - 578
     - 576
     - 576

.. list-table:: Timing and routing
   :header-rows: 1

   * - figure
     - release-r3a
     - release-r3b
     - x4
   * - clock latency at SS to ``u_slice0/core_clk``, after the tree (ps)
     - 514.8
     - 479.0
     - 479.0
   * - clock latency at SS to the crossbar's registers, routed (ps)
     - 519.2
     - 443.4
     - 444.3
   * - hold buffers at the tree
     - 2,680
     - 2,684
     - 2,116
   * - global route, edges over adjusted capacity
     - 19 edges, 19 tracks, all with free tracks
     - 20 edges, 21 tracks, all with free tracks
     - 21 edges, 21 tracks, all with free tracks
   * - detailed route violations
     - 0
     - 0
     - 0
   * - setup, hold WNS before the ECO stage, extracted (ps)
     - +28.2, +6.7
     - +36.1, +1.1
     - +37.3, +5.2
   * - hold buffers of the ECO stage
     - none
     - 896
     - none
   * - setup, hold WNS, final, the flow's extraction (ps)
     - +28.2, +6.7
     - +34.5, +7.8
     - +37.3, +5.2
   * - utilization with the slices
     - 78%
     - 77%
     - 77%

What remains
------------

- Setup repair, about 6,700 buffers, 3,900 of them inside the strip. The
  paths are the slot manager's four lookups from the ingress heads and the
  exponent unit's lane maxima (the specification, section Size of the top),
  which need the buffering to meet 1 ns. We did not change them.
- Hold on the ingress inputs, 1,400 to 1,600 buffers. The input budget's
  minimum delay is zero, and the port registers' clock arrives about 440 ps
  after the port at SS, so the 5% derate and the 10 ps uncertainty ask for
  padding on every input bit (design review row R2-4). Shortening the trunk
  by 36 to 76 ps did not cut their number: each input still needs at least one
  delay cell.
- Port buffers, 1,697, one on each port by the flow's design.
- The trunk still takes about 290 ps from the port to a slice's clock pin. A
  trunk on M7 over the slices would be shorter, but M7 over the slices runs
  vertically only, so the wire from the west edge must use the channel.

We did not rerun sign-off on x4. Release-r3b is the sign-off run of commit
57029f4 (``release-r3.rst``).
