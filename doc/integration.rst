Nolina-RDE integration notes
============================

Nolina-RDE is one gradient reduction engine, a hard block of about
216 x 284 um in the ASAP7 kit. A switch carries two of them, one for each
group of 32 ports, and each is placed and connected on its own. These notes
give what the block needs from the chip around it and what it assumes of its
surroundings. Ports, protocols and registers are given in the interface
specification, and the layout in the specification.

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
link. The Liberty views carry the insertion delay in their arcs, and the top's
clock tree run will give its figure.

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
  beat of it is in the engine.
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

The block's Makefile builds every view from a clean checkout. Both revisions
are delivered. The final revision, with stochastic rounding, keeps the base
revision's outline, pins and macro placement, so the chip can take either, and
a check that compares the three is delivered with it.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the whole block, slices and macros merged
   * - LEF
     - the top's abstract, and the slice's abstract
   * - Liberty
     - the top, one view for each corner (SS, TT, FF)
   * - netlist
     - gate-level Verilog of the top and the slice
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - one set for each mode (``func`` and ``shift``)

The SRAM views are typical only. Timing and power figures that rest on them
are estimates, and the constraints derate the SRAMs by 10% rather than 5%.
