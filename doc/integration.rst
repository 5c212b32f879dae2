Nolina-RDE integration notes
============================

Nolina-RDE is one gradient reduction engine, a hard block of
232.224 x 346.96 um in the ASAP7 kit (the outline frozen at run top-r5). A
switch carries two of them, one for each group of 32 ports, and each is placed
and connected on its own. These notes give what the block needs from the chip
around it and what it assumes of its surroundings. Ports, protocols and
registers are given in the interface specification, and the layout in the
specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
     - notes
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - drives everything but the ring node
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``core_clk``

Both clocks must run whenever a reset is applied. The block's constraints
carry 30 ps of setup and 10 ps of hold uncertainty on both clocks, and the
chip's jitter must fit within them.

The port budgets below are counted from the mean arrival of the clock at the
block's port registers, not from its clock pin. The chip's clock tree must
therefore drive ``core_clk`` early by the block's insertion delay, so that the
block's port registers are clocked with the logic on the other side of each
link. The engine's timing models (section Hand-off views) count that
insertion delay into their arcs.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each
may be asserted and released in any cycle. Each must be held low for at least
80 ns with both clocks running. The block synchronizes both edges inside, and
a reset of one domain alone leaves the other one working (the interface
specification, section Resets).

- The internal core reset is released on the third ``core_clk`` edge after
  ``core_rst_n`` rises. From the next cycle the engine returns six credits on
  each link, one a cycle. ``CONTRIB`` must be written again before the next
  reduction.
- After ``ring_rst_n`` rises, the ring node ignores its input until it has seen
  a cycle with ``valid`` low.
- While ``scan_en`` is high the internal resets are held inactive, so a reset
  has no effect during a scan shift.

Link senders
------------

Each ingress link has six buffer entries and a credit return on ``crd[N]``
(the interface specification, section Credits). The sender must keep these
rules.

- It sends a beat only while its credit count is above zero, and spends one
  credit for each beat.
- While ``core_rst_n`` is low it holds its count at zero and sends nothing.
  Credits held before the reset are discarded, and only credits returned after
  the release are counted. A sender that kept its old credits would overflow
  the freshly cleared buffers.
- It may spend a credit on the beat after the one in which it sees the credit.

The egress links have no back-pressure. The receiver must accept a beat in
every cycle in which ``egrN_valid`` is high.

Collective rules
----------------

The engine relies on rules that every contributor keeps (the interface
specification, section Collective rules). The host software of the collective
must enforce them.

- C is written to ``CONTRIB`` before a reduction and is not changed while any
  beat of it is in the engine. In the metal and final revisions a write of C
  outside 1 to 64 is refused with status ``11`` and changes nothing, so the
  host must check the status of each ``CONTRIB`` write.
- A contributor sends a beat of block ``n + 256`` of the running block
  sequence only after it has received the result of block ``n``.
- Pass 1 of chunk N + 2 starts only after every result of chunk N has been
  received.
- Each contributor sends each half of each block once, and each row once.

Beats that break the window rule are not lost. They wait at the head of their
link, and the wait is counted in ``SLOT_WAIT``.

Register ring
-------------

The block is one node of the daisy-chained register ring (the interface
specification, section Register ring). A frame is three consecutive valid
words followed by at least one idle cycle. Runs of another length are
discarded.

The ring host may have at most one request outstanding to each node. A node
takes one request at a time and discards a request that arrives while it still
works on the previous one, without a response, so the host must wait for each
response before it sends the next request to the same node. A response leaves
within 40 ``ring_clk`` cycles of its request's idle cycle while the ring
carries no other frames. Requests that meet a core reset are answered with
status ``01`` and have no effect.

Scan
----

.. list-table::
   :header-rows: 1

   * - ports
     - clock in ``shift``
     - chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - chain ``2s + k`` runs through chain ``k`` of slice ``s`` and an eighth
       of the top's core registers
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - the ring domain

``scan_en`` selects shift and must be low in functional operation. Both clocks
run at 100 MHz while it is high. The scan flops have an inverting output only,
so the data leaving a chain is inverted once for each flop in it. The chain
lengths will come from each level's scan stitch, and the scan shift
simulation runs every chain.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
   * - south
     - ``ingN_valid``, ``ingN_header[31:0]``, ``ingN_data[255:0]``, N = 0 to 3,
       link 0 westmost
     - core
   * - south
     - ``crd[3:0]``
     - core
   * - north
     - ``egrN_valid``, ``egrN_header[31:0]``, ``egrN_data[255:0]``, N = 0 to 3
     - core
   * - west
     - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``,
       ``ring_out_data[15:0]``
     - ring
   * - west
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     -
   * - west
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - shift mode

Each ingress link and its ``crd`` bit take a quarter of the south edge, and
each egress link leaves on the north edge above the column of its slice (links
0 and 2 west, 1 and 3 east). The ring, reset and scan pins lie on the west edge
beside the south strip, and ``core_clk`` enters on the west edge at the height
of the channel between the north and south slices. Pins on the south and
north edges are on M5, and those on the west edge on M4. The block routes
signals on M2 to M7 and carries its power mesh on M8 and M9, so the chip must
not route over it.

The supply pins ``VDD`` and ``VSS`` are the block's M9 stripes, and the chip's
grid connects to them from above. The block's static IR drop budget is 2.5%
per rail, counted from its M9 pins. The drop of the chip's own grid down to
those pins is outside that budget. The block's grid analysis assumes 2 mW for
each of its 24 ``fakeregfile_128x64`` macros and 3 mW for each of its two
``fakeram7_64x256`` macros.

Port timing
-----------

The block assumes the following of its surroundings. Budgets are counted from
the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``ing*``
     - input delay at most 500 ps after the clock
   * - ``crd*``
     - output delay 550 ps, the receiver's setup and wire
   * - ``egr*``
     - output delay 450 ps, the receiver's setup and wire
   * - ``ring_in*``
     - input delay at most 4 ns after ``ring_clk``
   * - ``ring_out*``
     - output delay 4 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 500 ps in and out on ``core_clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - 4 ns in and out on ``ring_clk``

- Every input is assumed driven by a ``BUFx2_ASAP7_75t_R`` cell.
- Every output is assumed to drive 10 fF.
- Minimum delays are zero. An input may change right at the clock, and the
  block meets hold for it inside.
- The same budgets hold in ``shift``, where both clocks run at 100 MHz.

Hand-off views
--------------

Three revisions are delivered, under the same file names.

- Base: ``make handoff-base`` gathers its views into ``build/handoff/base``.
- Metal: ``make handoff-metal`` gathers the top's views into
  ``build/handoff/metal``. The metal revision changes only the top's metal
  and vias (refused ``CONTRIB`` writes, the specification, section
  Metal-only change), so its slice views are the base revision's in
  ``build/handoff/base``, and its engine's timing models are written with
  them.
- Final: ``make handoff-final`` gathers its views into
  ``build/handoff/final``. It holds stochastic rounding and the metal
  revision's change, and its slice is its own.

Every revision keeps the base revision's outline, pins and macro placement
(the specification, sections Final revision and Metal-only change), so the
chip can take any of them.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - use
   * - ``nolina_rde.gds``
     - the routed engine, with the four slices' layout and the kit's cells
       merged in
     - the chip's layout, DRC and LVS
   * - ``nolina_rde.lef``
     - abstract of the engine: outline, pins, the supply straps on M9 and
       blockages on every layer
     - placing the engine in the chip
   * - ``nolina_rde_SS.lib``, ``nolina_rde_TT.lib``, ``nolina_rde_FF.lib``
     - timing models of the engine, one for each corner, from its ports to
       its first registers and from its last registers to its ports, with
       the clock insertion in the arcs
     - timing of the chip with the engine as a block
   * - ``rde_slice.gds``
     - the routed slice alone
     - checks of the slice, which the engine's GDS already holds
   * - ``rde_slice.lef``
     - abstract of the slice
     - the outline, pins and blockages by which the top places the slices
   * - ``rde_slice_SS.lib``, ``rde_slice_TT.lib``, ``rde_slice_FF.lib``
     - timing models of the slice, one for each corner
     - timing of the top with the slices as blocks
   * - ``nolina_rde.v``
     - gate-level netlist of the routed engine with its nine scan chains, the
       slices as instances of ``rde_slice``
     - flat timing, gate-level simulation, LVS and test patterns
   * - ``rde_slice.v``
     - gate-level netlist of the routed slice with its two scan chains
     - linked under each of ``u_slice0`` to ``u_slice3``
   * - ``nolina_rde_SS.spef``, ``nolina_rde_TT.spef``, ``nolina_rde_FF.spef``
     - parasitics of the engine's own nets, one file for each corner
     - timing of the engine
   * - ``rde_slice_SS.spef``, ``rde_slice_TT.spef``, ``rde_slice_FF.spef``
     - parasitics of the slice's nets, one file for each corner
     - read under each slice instance for flat timing
   * - ``nolina_rde_func.sdc``, ``nolina_rde_shift.sdc``
     - the engine's constraints in each mode
     - timing of the engine in functional operation and in scan shift
   * - ``rde_slice_func.sdc``, ``rde_slice_shift.sdc``
     - the slice's constraints in each mode, with its port budgets
     - timing of the slice alone

A few properties of these files matter to the chip.

- The SRAMs have no layout in the kit and stay empty black boxes in both GDS
  files.
- The netlists leave out taps and fill cells and carry no supply connections.
- The kit has one set of extraction rules, which serves every corner. Each
  corner is extracted in a session of its own with that corner's Liberty, and
  the three SPEF files of a level differ only in a few coupling values.
- The engine's SPEF is extracted from the routed top when the views are
  gathered, and it stops at the slices' pins. The slices' own nets come from
  their SPEF, read once under each slice instance.
- The constraint files are plain SDC and need nothing of the sign-off
  command (section Hand-off constraints).

- The engine's views are written like the slice's: from the routed
  database, one corner a session, each with the slice's timing model of the
  same corner, and from constraints without the port drivers, which a
  timing model would otherwise count into every arc. The models describe
  functional operation; they leave out the constraints' exceptions between
  the two clocks, which concern paths inside the engine only.

Hand-off constraints
--------------------

The project's constraints count each port budget from the mean clock arrival
at the port registers, and they take that arrival from a procedure of the
sign-off command. The hand-off SDC files are therefore not copies of them.
For each level and mode we open the routed database with its parasitics and
the Liberty of the slow and fast corners. At the top, the slices are read by
their timing models of the same revision. We read the project's constraints
there with the clock tree built and write them out again as plain SDC.

- Each budget names, with ``-reference_pin``, the register clock pin that the
  procedure chose, the one nearest the mean arrival at every corner. We keep
  this form rather than add the arrival to the delays, because the arrival
  differs between corners and between early and late timing, and the chip's
  timer then takes it at its own corner.
- The files state their units, ps and fF, with ``set_units``. A timer that
  works in other units warns instead of scaling the numbers.
- The clocks are propagated, and the instance derates and exceptions are
  written out on the objects they matched.
- The driving cells and derated library cells name no library, as in the
  project's constraints, so a timer that loads one corner's libraries alone
  reads the files too.
- The reference pins are pins of the routed netlists. A netlist change that
  renames those registers needs the files written again.

``make handoff-sdc-check-base`` and ``make handoff-sdc-check-final`` check
them, and ``make signoff`` runs both. For each level and mode, a fresh session
reads the routed netlist, the Liberty of each corner, the parasitics and the
hand-off SDC, and loads nothing of the sign-off command. The check fails if
the timer reports anything while it reads the SDC, if a line is not a plain
SDC command, or if the worst setup or hold slack at the slow or fast corner
differs by more than 1 ps from the flow's timing of the same database under
the project's constraints. A missing file or figure fails it too.
``make handoff-sdc-check-bad`` gives the check four hand-edited copies of the
slice's functional SDC and passes only when each of them fails for its own
reason.

Estimates
---------

The kit's register file ``fakeregfile_128x64`` and table ``fakeram7_64x256``
come with a typical Liberty view only. The flow of each level reads that view
at SS and FF as well, and the constraints derate the SRAM instances by 10%
rather than 5%. The sign-off configuration gives the register file the same
typical view, and sign-off requires the wider derate on every instance that
has no other. The top is in addition placed with the slices as their abstract and
timed with them as their timing models.

The figures below rest on these views and are therefore estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - rests on
   * - slice setup at SS and hold at FF, routed
     - base +30.5 ps, +3.6 ps; final +42.4 ps, +5.2 ps
     - release-r5
     - the typical register-file view at SS and FF
   * - top setup at SS and hold at FF, routed
     - base +49.6 ps, +5.2 ps; final +11.3 ps, +6.4 ps
     - release-r5, final top release-r5b
     - the slices' timing models and the typical table view
   * - flat timing across the hierarchy
     - worst slack base +3.6 ps, final +2.6 ps
     - release-r5, final release-r5b
     - the typical SRAM views at SS and FF
   * - insertion delay of the slice's clock tree
     - base 193 ps at SS, final 196 ps at SS
     - release-r5
     - the slice's timing models

The top's slack leaves out the paths inside the slices, which only the flat
timing sees. In release-r5, flat timing also read one path into a slice's
scan input 8.6 ps worse than the slice's model, so the top's ECO keeps 15 ps
of setup in hand. A chip that times the engine by its models should keep a
like margin on paths into the engine. The engine's parasitics are extracted with the slices as their
abstract, which holds no wiring, so the parasitics of the nets that cross the
slices on M7 are estimates as well.

Slice views at the top
----------------------

The top consumes the slice through the views that the slice flow writes from
its routed database.

- The abstract is written with the occupied layers bloated, so every layer
  that the slice uses is blocked over its whole outline. The top places the
  slices by it and routes its signals over them on M7 only. The slice's M6
  stripes are its supply pins, which the top's M7 stripes reach.
- The timing models are written one corner in a session. With several corners
  loaded, every model would get the slow corner's clock to output.
- They are written from the slice's functional constraints with the port
  drivers taken out. A timing model counts an input's driving cell into every
  arc from that input, the clock port's included, and the top brings its own
  drivers.
- The models describe functional operation, with ``scan_en`` held low. They
  have no arcs from ``scan_en``, so the top's timing in ``shift`` does not
  reach into the slices through it.
- The slice's own parasitics are extracted in the same session as each model.
- The top's layout stages read the SS model at every corner they load, so their
  hold repair at FF sees the slices' slow outputs. Sign-off reads the model of
  each corner at that corner.
- The engine's GDS fills each slice abstract with the slice's routed layout.

Slice clock and reset
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - driven by
     - timing
   * - ``core_clk``
     - the slice's root clock gate in the top, next to the pin
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - the top's synchronized core reset
     - a data input, 300 ps outside the slice and 670 ps inside

``core_clk`` enters at the middle of the slice's south edge on M5. The gate
stays open while the slice is busy, while a beat, row or register access is on
its way to it, for its release and row-done pulses, and during reset. It is
open throughout a scan shift. The top sets the clock's delay to each slice pin
from the slice's insertion delay, so that the slice's registers are clocked
with the strip's (the specification, section Clock tree).

``rst_n`` is synchronous and active low. The slice has no asynchronous reset,
and its reset is timed like any other input on the south edge. The top's
synchronizer holds it inactive while ``scan_en`` is high.
