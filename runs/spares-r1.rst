spares-r1: spare cells and the metal change, built and tried level by level
=========================================================================

Layouts of every level with spare cells, and of the metal revision, built on
2026-12-24 in one working build folder from the sources of commits 777955a
and 389feed and the edits between them, with checks and sign-off runs of
single levels. They chose the design that run spares-r2 then built from a
clean checkout. Figures are the flow's own unless a check is named. Release-r6 (release 1.2) is the reference.

Spare placement
---------------

- **Tiles.** One cover group in each 30 um tile that held logic, at the
  centre of that logic, and the rest at the control registers. The slice
  passed the spare check (largest distance 18.97 um). The top failed it by
  0.6 um (25.57 um, a register in the narrow rows west of the west
  exponent table, whose tile group stood below the table).
- **Greedy cover.** While a logic cell of the trial placement lies more than
  20 um from every group, the lowest such cell gets a group at the centre of
  the uncovered logic within 20 um of it. Every level then passed: slice
  18.28 um, final slice 21.16 um, tops 18.64 um.
- **Rows.** A group in one row (4.6 um) did not fit the rows beside the
  exponent tables, nor did two rows after the taps. Three rows of 1.4, 1.7
  and 1.7 um fit.
- **Trial placement.** A plain global placement put the slot manager at the
  west end of the strip where the timing-driven one puts it at the east end,
  and groups went to the wrong place. Run inside the spare stage, the
  timing-driven placement rebuffered a port net, which the repair stage's
  port buffer check then refused. The trial is now a stage of its own whose
  database is dropped, with the placement stage's settings.

.. code-block:: text

   SPARES rde_slice distance 18.28 um from u_acc.read_data\[59\]$_DFFE_PP_ ... at most 25 um
   SPARES nolina_rde share 1.24% of 9566.915 um2 standard-cell area, 1 to 2% required
   SPARES nolina_rde distance 18.64 um from u_exp.g_table\[0\].count\[9\]\[6\]$_DFFE_PP_ ... at most 25 um
   SPARES nolina_rde_metal free 1034 of 1056 spares, 22 used, at most 22
   SPARES rde_slice FAIL: groups 41 complete, 42 required          (copy without spare_g001)

Spare flops and the clock tree
------------------------------

With the spare flops on the ``core_clk`` port's net the top's tree took 716
clock buffers and 565 leaf buffers, against 311 and 267 in release-r6: each
flop stood alone on the root's net, far from its other sinks. A trial build
without spare flops took 395. With each flop on the clock net of its nearest
register the top took 439 and the slice 155 (release-r6: 196).

Released pins
-------------

The slice's new timing views changed the top's synthesis slightly, and the
pin placer then moved 912 of the top's 1,861 signal pins (``make
match-release`` against release-r6). The top's floorplan now places every
signal pin from a list generated from release 1.2's routed DEF
(``flow/nolina_rde/pins.tcl``, ``scripts/pins_from_def.py``). All five levels
then matched release 1.2 in outline, pins and macros.

Metal change
------------

Three mappings were tried on three routed base tops (A: spare flops on the
port's net, B: pins from release 1.2, C: greedy cover, the design of
release 1.3).

.. list-table::
   :header-rows: 1

   * - mapping
     - spares
     - base top's worst setup
     - after the ECO
   * - refused write decoded at address ``0x01`` (register block), spares
       nearest the request registers
     - 22
     - A +56.9 ps
     - +11.4 ps
   * - the same, spares nearest the drivers of their inputs
     - 22
     - A +56.9 ps, B +59.8 ps, C +29.6 ps
     - +56.9, +59.8, -82.1 ps
   * - refused write decoded at target 5 or 7 (register block)
     - 24
     - C +29.6 ps
     - -38.3 ps
   * - request taken with target 5 or 7 on the crossing into the core
     - 22
     - C +29.6 ps
     - +29.6 ps

The first two put five gate levels in front of the ``CONTRIB`` write enable,
whose path from the request registers had 130 ps (address) and 200 ps
(target) of slack. The third tests the fields that the ring half holds, on
the crossing into the core, whose 1 ns budget had 743 ps to spare. Detailed
routing of the ECO ended with 0 violations and 0 antenna violations each
time.

Checks and sign-off runs
------------------------

- ``rde_slice`` with spare flops on the port's net and tile cover: SIGNOFF
  PASS, 29 checks, setup +36.4 ps, hold +4.6 ps. Structure, equivalence and
  RTL checks took the spare gates and flops without an entry.
- ``nolina_rde_metal``, frozen check with M1 to M7 and V1 to V6 listed under
  ``layers``: failed on every one of those layers, since the list names the
  layers that are held. Outline, pins, pin order, ports, clock tree and base
  layers passed, with 0 cells added, removed, resized or moved and 48 nets
  rerouted. The configuration now holds M8, M9, V7 and V8.
- ``nolina_rde_metal`` bench on the patched RTL: 16 of 16 items, for each of
  the three mappings.
- Sign-off runs of ``nolina_rde`` and ``nolina_rde_metal`` on the layout
  before the last changes passed lock, size, structure, grid, placement,
  design and crossings (the metal run with the third mapping), and were
  stopped when the layout changed.
- Hand-off of the metal revision's top (``make handoff-metal``) and the
  check of its SDC in both modes: passed, 0.000 ps against the flow.

Not done here: a whole sign-off run of any top or of the final revision,
the own checks on them, and power and IR drop with spares. Run spares-r2
takes them up.
