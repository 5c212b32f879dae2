Own sign-off checks
===================

The sign-off command judges each level on its own. A few limits of the
specification span both levels or need a simulation that it does not run, so we
check them with our own scripts. ``make own-checks`` runs them all after the
sign-off runs of both levels, and ``own-checks-slice`` and ``own-checks-top``
run each level's share. Each check prints one line,
``CHECK name PASS|FAIL figure limit``, and its target fails on a miss and on
any input that it cannot read.

Checks
------

.. list-table::
   :header-rows: 1

   * - check (target)
     - limit
     - script
     - seen to fail on
   * - flat timing across the hierarchy (``own-flat-timing``)
     - no negative setup or hold slack, modes ``func`` and ``shift``, slow and
       fast corners
     - ``scripts/flat_timing/flat_timing.tcl``, ``summary.py``
     - ``tests/cases/flat_timing_bad.sdc``, 2 ns of clock uncertainty
   * - clock skew across the hierarchy (``own-clock-skew``)
     - 100 ps spread of clock arrival over the flops of both levels, for
       ``core_clk`` and ``ring_clk`` apart
     - the same sessions
     - the same file, which slows the cells of ``u_slice0`` threefold
   * - SLVT share (``own-slvt-slice``, ``own-slvt-top``)
     - 28% of the standard cells of each level
     - ``scripts/slvt_share.py``
     - ``tests/cases/slvt_heavy.v``, three SLVT cells in four
   * - idle power (``own-idle-power``)
     - idle standard-cell power at most 15% of the busy window's
     - ``scripts/idle_power/``
     - ``tests/cases/idle_power_busy_as_idle.windows``, the busy window taken
       as idle (100%)
   * - IR drop of both levels (``own-ir-total``)
     - 2.5% of the supply, the slice's and the top's static drop added
     - ``scripts/ir_total.py``
     - ``tests/cases/ir_slice_report.json`` and ``ir_top_report.json``, 2.6%
   * - scan shift (``own-scan-slice``, ``own-scan-top``)
     - every chain delivers its pattern after exactly its length, inverted
       when the length is odd
     - ``scripts/scan_shift/chains.py``
     - ``tests/cases/scan_shift_bad.v``, a flop with its scan enable tied low
   * - reset from unknown state (``own-xprop-slice``, ``own-xprop-top``)
     - no control output unknown once reset has acted
     - ``scripts/xprop/``
     - ``tests/cases/xprop_bad_slice.v``, a ``busy`` flop without reset

``make own-checks-bad`` runs each check on its bad input and passes only when
every one fails, and fails in the way listed.

Inputs
------

The checks read each level's final netlist and the parasitics that the
sign-off run extracted at each corner (``SS`` for slow, ``FF`` for fast and
``TT`` for power). The top is linked flat with a copy of the slice netlist for
each instance, and the slice parasitics are read under each instance's path.
With ``OWN_INPUTS=estimated`` the checks take a stage before routing instead,
by default the slice's clock tree stage and the top's placement, and estimate
wire parasitics from the placement. Figures from that mode are estimates.

Notes
-----

- Flat timing reads the top's constraints of each mode, with the clocks
  propagated and the port budgets counted from the flat design's mean clock
  arrival. The slice's register files keep the slice's 10% derate, as they
  have a typical view only.
- Skew is the spread of each flop's clock arrival, taken midway between early
  and late. Macros are clocked early on purpose and clock gates are no sinks,
  so both are left out.
- The SLVT share counts standard cells without taps, fillers and decaps.
- Idle power comes from the workload run on the netlists of both levels. The
  run prints its busy and idle windows, the nets of the top and of the slices
  are dumped from the start of the busy window, and power is computed at the
  typical corner for each window. Macros and pads are left out.
- The IR total can only fail where a level is at or over its own limit,
  because the two limits add up to 2.5%. It stays as a guard on the sum.
- The scan check traces every chain in the netlist, through the slice chains
  at the top, and compares the lengths with the flow's scan report. It then
  shifts 256 bits of a pseudo-random pattern through every chain at 100 MHz
  with ``scan_en`` high and the resets inactive, and checks each bit at
  ``scan_out`` after exactly the chain's length. Both clocks run in phase.
- The reset check starts the netlists from unknown state with both resets low
  and no traffic, and samples the control outputs at every core cycle: ``crd``,
  the egress valids, ``ring_out_valid`` and ``ring_out_data`` at the top, and
  ``busy``, ``rel_valid``, ``row_done`` and ``egr_valid`` of every slice. At
  the top, sampling starts 80 ns after the resets fall, the reset length that
  the specification sets, and goes on for 2,800 core cycles after the release.
  At the slice it starts two edges after ``rst_n`` falls and goes on for 2,000
  cycles after the release.

Final and metal revisions against the base
------------------------------------------

The final and metal revisions are built as ECOs of the base and must keep the
base's outline, pins and macro placement at every level, so that the chip can
take any revision. ``make match-check`` compares each level's final DEF with
the base's, ``build/rde_slice_final/6_final.def`` with
``build/rde_slice/6_final.def``, and ``build/nolina_rde_final/6_final.def`` and
``build/nolina_rde_metal/6_final.def`` with ``build/nolina_rde/6_final.def``.
The script ``scripts/match_check.py`` reads only the units, the die area, the
rows, the components and the pins of each DEF. It prints one line for each
category below with the count compared and the first five mismatches, then
``MATCH PASS`` or ``MATCH FAIL``.

.. list-table::
   :header-rows: 1

   * - category
     - compared
   * - outline
     - the die area, the core area as the rows' extent, and the rows' sites
   * - pins
     - every pin by name, with its direction, its layers, its location and
       orientation, its shapes placed on the die and the die edge they touch.
       A pin added or missing is a mismatch.
   * - macros
     - every component whose master is a register file or an SRAM
       (``fakeregfile_*``, ``fakeram7_*``), and at the top also ``rde_slice``,
       with its master, location and orientation

The check fails on any mismatch. It also fails when it cannot judge, that is
on a missing file, a file cut short, a statement or pin field it cannot read, a
section whose entries do not match its count, or a base without pins or
macros.

``make match-check-bad`` writes two copies of the base slice's DEF under
``build/match/bad``, runs the check on each and passes only when the base
against itself passes and each copy fails on its own category alone. On the
base slice's routed DEF the check printed the following.

.. list-table::
   :header-rows: 1

   * - final DEF
     - change
     - line of the check
   * - the base itself
     - none
     - ``MATCH PASS``, with 3 outline items, 543 pins and 6 macros compared
   * - ``pin_moved.def``
     - pin ``busy`` moved one M5 track (0.048 um) east
     - ``pins: 543 compared (...), 1 mismatch: busy location (58.092 0.042) N
       -> (58.14 0.042) N, shape``
   * - ``macro_turned.def``
     - ``u_acc_ram0.u_macro`` turned from FN to N
     - ``macros: 6 compared (...), 1 mismatch: u_acc_ram0.u_macro orientation
       FN -> N``

Notes on the match check:

- The DEF does not state the core area, so we take it from the rows. It runs
  from the lowest to the highest row origin and from the leftmost row origin
  to the farthest row end. The row height is in the LEF, which the check does
  not read, so a change of height shows only through the site's name.
- Coordinates are compared in microns, so DEFs written with different units
  still match.
- The macro status (FIXED, FIRM or PLACED) is printed for both revisions but
  not compared.
- Nets, routing, blockages, the power grid beyond the supply pins, the
  standard cells and the pins' net and use are not compared, nor is the
  slice's LEF abstract.

The final top against the metal top
-----------------------------------

The final top is an ECO on the metal top. When the final slice's views need
no repair at the top, its ECO stages change nothing, and its DEF is the metal
top's byte for byte. The sign-off command's frozen check then stops with
"frozen.start is the final layout itself" instead of comparing, and the item
stands in ``signoff/pending``. ``make frozen-final-top`` stands in for it:
``scripts/same_layout.sh`` passes only when ``build/nolina_rde_final/6_final.def``
equals ``build/nolina_rde_metal/6_final.def`` byte for byte, in which case
every item that the frozen table keeps (outline, pins, pin order, ports,
logic, placement, clock tree) holds, and otherwise prints the first differing
line of each. ``make frozen-final-top-bad`` runs it on a copy of the metal
top's DEF with one cell moved and requires it to fail. In runs release-r7b and release-r8 it
failed there as it must:

.. code-block:: text

   FROZEN FAIL: build/frozen_bad/moved.def differs from build/nolina_rde_metal/6_final.def from line 3482
     start:     - FILLER_0_10 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1620 1080 ) N ;
     final:     - FILLER_0_10 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 11620 1080 ) N ;

A final top that differs from the metal top fails this check; the frozen
check of the sign-off command then judges it, and the pending row must go.

Spare cells
-----------

``scripts/spare_report.py`` reads a level's routed DEF with the kit's LEFs
and holds it to the specification's figures (section Spare cells): the
number of whole groups (42 in a slice, 96 at the top) and no partial group,
a spare area between 1% and 2% of the level's standard-cell area (fill and
taps left out), a largest distance of 25 um from a logic cell to the centre
of the nearest group, and at most as many used spares as the metal change
needs (22 at the metal and final tops, none elsewhere). A logic cell is any
standard cell but a spare, buffer, inverter, delay cell, tie, fill or tap,
outside the top's soft blockages, where only repeaters stand. A spare is
used once an input has left its group's tie net or its output is connected.
Every line starts with ``SPARES <level>`` and the last is ``PASS`` or
``FAIL`` with the reasons. A missing or unreadable DEF or LEF, a DEF without
its components or nets, or a level without spares fails.

``make spares-check`` runs it on all five levels, and ``make
spares-check-bad`` (in CI on the slice's placement) removes group
``spare_g001`` from a copy of the DEF and passes only when the check passes
the DEF and fails the copy for the missing group.

.. code-block:: text

   SPARES rde_slice groups 42 complete, 0 incomplete, 42 required
   SPARES rde_slice PASS
   no_group.def: 11 cells of spare_g001 removed
   SPARES rde_slice groups 41 complete, 0 incomplete, 42 required
   SPARES rde_slice FAIL: groups 41 complete, 42 required
   the spare check fails on no_group.def, as it must
