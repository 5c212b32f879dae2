Nolina-RDE specification
========================

The design
----------

Nolina-RDE reduces gradients for a training-fabric switch. The switch carries
two engines, one for each group of 32 ports, and this block is one engine.
Gradients travel in blocks of 32 values that share an 8-bit exponent, and a
reduction works through a chunk of 2,048 blocks in two passes.

- In pass 1 each of the C contributors (1 to 64) sends the exponents of its
  blocks, a row of 32 to a beat. The engine keeps the largest exponent of each
  block and returns the row of maxima once all C contributors have reported it.
- In pass 2 each contributor sends 16-bit signed mantissas already shifted to
  the block's maximum, half a block to a beat. The engine adds them exactly in
  24-bit accumulators. Once every contributor has sent both halves, the block
  is rounded once to 16 bits and leaves with its adjusted exponent.

A sum of 64 values of 16 bits needs 22 bits, so the accumulators never
overflow and the order of arrival cannot change a result. Numbering, beat
formats, protocols, registers and arithmetic are given in the interface
specification. This document gives the structure that implements them, its
pipeline, and the floorplan and clocking of the layout.

With evenly spread traffic and no stalls the engine takes 64 elements a
cycle, one mantissa beat on each of the four ingress links. An exponent beat
holds its table for two cycles, because the update is a read-modify-write of a
single-port memory.

Levels
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
     - placed cells (estimate)
   * - top
     - ``nolina_rde``
     - 1
     - 2 x ``fakeram7_64x256``
     - 47,200 in synthesis (the original estimate 17,000)
   * - slice
     - ``rde_slice``
     - 4, ``u_slice0`` to ``u_slice3``
     - 6 x ``fakeregfile_128x64`` each
     - 22,000 each

With four placed slices and the top as synthesized, the engine comes to about
135,000 cells and 26 SRAMs (the original estimate 105,000). The slice is
hardened once and placed four times. Slice ``s`` serves the blocks with
``b[1:0] = s``, so consecutive blocks land on different slices.

The slice parameter ``NORM_LANES`` sets the normalizer's lanes per cycle and
moves the slice's size more than anything else. Values from 8 to 32 are
acceptable. Placed counts include port buffers, hold buffers and timing
repair, which synthesis does not show, so we size each level from its first
placement and not from synthesis (the design review, row DR-8). This revision
uses 8 lanes, whose placed slice lies nearest the planned 22,000 cells (the
run record on the lane count). The full rate then holds from C = 2.

Size of the top
~~~~~~~~~~~~~~~

The original estimate put the top at 17,000 cells with 11,500 registers. In
synthesis the top has 47,157 standard cells, 13,319 of them registers, in
7,536.9 um², beside the two exponent tables and the four slices (47,163 cells
with those counted). We plan the top at 47,200 cells in synthesis, the tables
included.

Each unit was synthesized alone with the top's settings, at 1.0 ns and with
250 ps of the period left to the logic outside its ports. The ingress and the
slot manager each have a free and a gated clock input, so they were built
behind a root gate as in the top. Logic cells are all cells but registers,
clock gates included. The area is that of synthesis, before the swap to scan
flops.

.. list-table:: Planned size of the top by unit
   :header-rows: 1

   * - unit
     - registers
     - logic cells
     - cells
     - area
   * - ingress, ``u_ingress0`` to ``u_ingress3``
     - 7,732
     - 5,324
     - 13,056
     - 2,902.5 um²
   * - crossbar, ``u_crossbar``
     - 1,312
     - 6,054
     - 7,366
     - 1,084.1 um²
   * - slot manager, ``u_slots``
     - 1,420
     - 10,144
     - 11,564
     - 1,537.0 um²
   * - exponent unit, ``u_exp``
     - 2,514
     - 9,363
     - 11,877
     - 1,669.9 um²
   * - exponent tables, 2 x ``fakeram7_64x256``
     - 0
     - 0
     - 2
     - 3,034.8 um²
   * - ring node, ``u_ring_node``
     - 238
     - 465
     - 703
     - 110.0 um²
   * - top registers, ``u_regs``
     - 91
     - 484
     - 575
     - 72.2 um²
   * - 7 root clock gates and 4 reset synchronizers
     - 12
     - 23
     - 35
     - 6.3 um²
   * - sum of the units, without the tables
     - 13,319
     - 31,857
     - 45,176
     - 7,382.1 um²
   * - top synthesized whole, without the tables
     - 13,319
     - 33,838
     - 47,157
     - 7,536.9 um²

The registers follow from the architecture.

- Ingress, 1,933 a link. Six entries of 256 data and 14 header bits (1,620),
  the capture register (272), and 41 bits of head, pointers, data select and
  credits.
- Slot manager, 1,420. A busy flag and a 4-bit tag for each of the 256 slots
  (1,280), the claims of two cycles from the four links with their slots and
  tags (104), the releases of one cycle (28) and the head state (8).
- Exponent unit, 1,257 a table. The update operand, the one-row buffer and the
  returned row of 256 bits each (768), a 7-bit report count for each of the 64
  rows (448), and 41 bits of rows, flags and arbitration.
- Crossbar, 1,312. Four output registers of 290 bits (1,160), the staged
  grants, headers and exponents (120), the valid delays that hold the slice
  gates open (8), and the arbiters with the row credits (24).

The units alone come to 45,176 cells, 4% fewer than the top built whole. Most
of the gap lies in the slot manager, whose four lookups start from the ingress
head logic. In the top that logic arrives later than the 250 ps allowed alone,
and the lookups are built faster and larger. With the units kept in place in
the whole top, the slot manager takes 12,787 cells, the other units 119 more
than the table together, and the top's connecting logic 63. Built flat, as the
flow builds it, the top takes another 576 cells.

Layout adds buffers and the clock tree to these cells. We carry them as an
allowance beside the plan and not in it. In run release-r1 the routed top held
78,690 standard cells without taps and fill, 31,533 more than synthesis. Among
them were 391 clock tree buffers and 31,179 repair buffers, 21,173 of which the
repair after global routing inserted. The standard-cell area rose from
7,537 um² to 11,194 um², 976 um² of it from the swap to scan flops.

The original estimate came within 14% on registers, but 17,000 cells for
11,500 registers leave 5,500 cells for all the logic, under half a cell a
register. The top needs 2.5 (33,838 logic cells), because most of its logic is
wide selection that the estimate did not count. Each crossbar bus chooses among
six sources for 290 bits, the slot manager reads and updates 256 flags and tags
for four links at once, each exponent table forms 32 lane maxima and updates 64
report counts, and each link selects one of six entries for its data.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - domain
   * - core
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring node
   * - ring
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring node

The two clocks are asynchronous. The only crossings are the request and
acknowledge handshake between the ring node and the core's registers, and the
reset synchronizers. Every synchronizer has three stages and sits behind its
own wrapper. No clock is divided or generated inside the block.

There are two modes. In ``func`` the clocks run at their full rates and
``scan_en`` is low. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is
high.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain and in the other one. Registers use synchronous
reset, because the kit's scan flops have no asynchronous reset. While a
domain's internal reset is asserted, every clock gate of that domain is forced
open so that gated registers see the reset. The internal resets are held
inactive while ``scan_en`` is high.

What each reset does alone and together, and when the first transfer after it
is accepted, is given in the interface specification, section Resets. Two of
its rules shape the logic. No port accepts a transfer while the logic behind it
is in reset, and no credit is returned during a core reset.

Each reset must be held low for at least 80 ns with both clocks running. The
ring clock sets this length, because each reset also reaches the ring domain
through the synchronizer there. The table counts cycles of the receiving
clock.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - the first synchronizer stage samples the low level, at any phase
     - 1
   * - two more stages, then the domain's internal reset is asserted
     - 2
   * - the forced-open clock gates pass their first edge
     - 1
   * - one edge of synchronous reset reaches every register behind the gates
     - 1
   * - a transfer already inside a crossing's synchronizer reaches the
       receiving side while that side is still in reset
     - 3
   * - total
     - 8

Eight ``ring_clk`` periods are 80 ns. The same steps take 8 ns in the core
domain. They also cover the credits. ``crd`` pulses can still leave in the
three cycles before the internal core reset asserts, and the sender, which
holds its count at zero from the fall of ``core_rst_n``, drops them (the
interface specification, section Credits). The six credits of each link
return only after the release, so they add nothing to the length.

Units
-----

Top
~~~

- Ingress, one for each link. A capture register at the pins, a buffer of six
  entries, and the credit return on ``crd[i]``. Header decode separates
  exponent beats from mantissa beats. The oldest entry is copied into a head
  register, which is loaded from the entries or the capture register and
  never from the pins. Only the capture register and the kind check of
  invalid beats see the pins, so the slot lookup, the claim read and the
  report count all start at a register. A beat of an invalid kind gives its
  credit back only when it finds an entry free; one that arrives with all six
  entries full was sent without a credit. Six entries cover the four-cycle
  credit loop and two cycles of contention.
- Slot manager. A busy flag and a tag ``{p, b[10:8]}`` for each of the 256
  slots, 64 in each slice. The first mantissa beat of a block claims its slot,
  and claims for one block from several links in one cycle merge. At the claim
  it reads the block's exponent from the table of the beat's chunk, through a
  one-row buffer so that the rest of the row needs no read, and sends it with
  the beat. A beat whose slot is held by another tag waits at the head of its
  buffer and is counted in ``SLOT_WAIT``. A slice frees a slot with
  ``rel_valid``. The slot of the beat that becomes head next is looked up in
  the cycle before, and the result is brought up to date with the claims and
  releases that the table has not yet taken.
- Crossbar, 4x4. One output register for each slice drives a 290-bit bus
  (``xb_valid``, ``xb_data[255:0]``, ``xb_tag[32:0]``). Links that head for
  one slice in the same cycle take turns in round-robin order. The bus also
  carries rows of maxima, row ``r`` to slice ``r[1:0]``.
- Row credits. The top holds one row credit for each slice. It spends the
  credit on each row of maxima sent to that slice and gets it back with the
  slice's ``row_done`` pulse.
- Exponent unit. Two ``fakeram7_64x256`` tables, selected by the chunk parity.
  A table takes one exponent beat every two cycles, a read and then a write of
  the lane-wise maximum. Every update reads first, and the first report of a
  row then writes its own exponents in place of the maximum. A count of
  reports for each row is read in the write cycle and returns the row when it
  reaches C.
- Claim reads. A claim read is chosen a cycle ahead and issued from
  registers, for a head on a free slot or for the mantissa beat behind a
  mantissa head that is about to leave. No row is read ahead behind an
  exponent beat: the update that takes it holds back the claim read of that
  cycle, so such a read could not serve the beat behind it. Every claim read
  is then for a mantissa beat at or next to the head of its link, whose head
  the crossbar grants within one round of its slice's sources, so claim reads
  hold off a waiting update only while beats leave. A head
  whose row is read in the current cycle is granted at once, and the crossbar
  takes its exponent from the read data in the next cycle.
- Ring node, on ``ring_clk``. It stores and forwards frames, consumes those
  addressed to it, and reaches the core's registers through the handshake. It
  writes slice registers over each slice's ``cfg`` port.
- Clock and reset. A root clock gate for each slice and for each unit of the
  top, and the reset synchronizers.

Rows complete one at a time, so pass-2 claims of early rows and pass-1
updates of later rows of the same chunk share a table's single port. A claim
read wins over the start of an update, an update once started finishes its
write, and the beat that loses waits in its ingress buffer.

Slice
~~~~~

- Input register on the bus, next to the south pins.
- Slot state. A report count of 7 bits for each slot and half, and the block
  exponent, tag and low two index bits for each slot.
- Accumulate pipeline. The row address ``{slot, half}`` reads the six macros
  at once, one 384-bit row of 16 lanes of 24 bits. The read data is
  registered. The forwarding select picks the youngest of the three sums still
  in flight to the same row, zero for the first beat of a half, or the read
  data. The 24-bit add writes the operand register, which writes the macros a
  cycle later.
- Completion queue. A completed block stays in its slot, and its slot number
  joins the queue.
- Normalizer, described below.
- Egress. ``NORM_LANES`` results a cycle, so a block leaves as four beats. A
  row of maxima waits in a one-entry buffer and alternates with results when
  both wait. When the row has left, the slice pulses ``row_done``.
- Registers ``CONTRIB``, ``BLOCKS_DONE``, ``OVERFLOWS`` and ``EXTRA_BEATS``,
  with ``ROUND_MODE`` and ``ROUND_SEED`` reserved for the final revision.

The loop from the forwarding select through the add back to the operand
register is one cycle by architecture. A read during a write to the same row
returns old data, so forwarding covers distances 1, 2 and 3.

Nothing between the crossbar and a slice stalls. A slow normalizer or a busy
egress keeps blocks in their slots, the window rule of the collective then
holds new blocks at their claim, and the ingress is throttled without losing a
result. The one-entry row buffer is protected by the row credit instead.
``row_done`` was added to the slice's ports for this after the design review
(row R2-2).

Pipeline and latency
--------------------

The table follows the last mantissa beat of a block from the ingress pins to
the first result beat at the egress pins, without contention. Each line names
what is registered at that edge. It assumes that the last beat is half 1.
The normalizer always reads half 0 first and half 1 second, whatever order the
halves arrived in. With half 0 last the two reads swap their sources, so half 0
comes from forwarding and half 1 from the macros, and every edge is the same.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - registered at the edge
   * - 0
     - top
     - ingress capture register
   * - 1
     - top
     - head register loaded from the capture register, with the slot state
       of the beat and the claim read chosen for it
   * - 2
     - top
     - grant, staged header and exponent, table read done
   * - 3
     - top
     - crossbar mux with the exponent joined, crossbar output register
   * - 4
     - slice
     - slice input register
   * - 5
     - slice
     - report count updated, block queued for the normalizer, macro read
       address
   * - 6
     - slice
     - read data, normalizer read of half 0 issued
   * - 7
     - slice
     - sum register, normalizer read of half 1 issued (taken from forwarding)
   * - 8
     - slice
     - half 0 and its fit tests in the normalizer register
   * - 9
     - slice
     - half 1 and its fit tests in the normalizer register
   * - 10
     - slice
     - fit tests of the two halves combined, shift chosen
   * - 11
     - slice
     - shift and round done, egress register loaded
   * - 12
     - pins
     - first result beat sampled at the egress pins

The latency is 12 cycles against the 13 allowed by the interface
specification, section Latency, which leaves one cycle. This table is final.
The testbench's latency run reports the worst uncontended latency, and its
workload run reports the throughput with C = 8 spread evenly over the links.

At the full rate each slice takes one beat a cycle. The first beat of a half
needs no read, so a block's 2C beats need at most 2C reads of the macros, the
normalizer's two reads included, and the read port keeps up.

Normalizer
----------

The arithmetic is given in the interface specification, section Result
arithmetic. The normalizer implements it as follows.

- Blocks are taken in completion order. Each half is read in a free read cycle
  through the same forwarding compare as the accumulate operand, so a half
  whose last sum is still in flight comes from the forwarding registers
  (row DR-1).
- Each half gives its largest and its most negative lane sum, and the two
  pairs are combined. All nine shifts from 0 to 8 are tested at once, and the
  smallest that fits is taken.
- The largest and the most negative sum are tested separately. A test on the
  largest magnitude alone would pick s = 1 for sums of 65,535 and -65,536, and
  65,535 would then round to 32,768 (row DR-6).
- When the exponent plus the shift passes 255, the lanes are clamped at
  exponent 255 and the result header carries the overflow bit (row DR-7).

Results leave at ``NORM_LANES`` lanes a cycle. At C = 1 a slice completes a
block of 32 elements every two cycles, so the full rate across four slices
needs 16 lanes. With 8 lanes the rate holds from C = 2.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - words x bits
     - ports
     - size
     - contents
   * - ``u_slice*/u_acc_ram0`` to ``u_acc_ram5``
     - ``fakeregfile_128x64``
     - 128 x 64
     - 1R1W
     - 8.36 x 33.6 um
     - row ``{slot, half}``, bits ``[64k+63:64k]`` of the 384-bit row in
       macro ``k``, lane ``i`` in bits ``[24i+23:24i]``
   * - ``u_exp_table0``, ``u_exp_table1``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1RW
     - 33.25 x 46.8 um
     - row ``r`` of chunk parity 0 or 1, the exponent of block ``32r + j`` in
       bits ``[8j+7:8j]``

Each macro sits behind a wrapper with its own behavioural model. Write masks
are tied high. Both macros come with typical views only, so timing and power
that rest on them are estimates, and the constraints derate them by 10%.

Floorplan
---------

Slice
~~~~~

The core height of the slice is set by a column of three macros, and its width
by the standard-cell area at 51% utilization. Utilization counts standard
cells with taps plus macros over the core area, after clock tree synthesis and
timing repair, without fill or decap.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - macros
     - 6 x 8.36 x 33.6
     - 1,685 um²
   * - standard cells (estimate)
     - 22,000 x 0.15 um²
     - 3,300 um²
   * - core area at 51%
     - (1,685 + 3,300) / 0.51
     - 9,775 um²
   * - core height
     - 3 x 33.6 + 2 x 1.52
     - 103.84 um
   * - core width
     - 9,775 / 103.84
     - 94.1 um
   * - outline
     - 5,841 um² placed after clock tree and repair at 51%, aspect 1.10, on
       the site, row and track grid, plus 1.08 um on every side
     - 104.112 x 114.48 um
   * - die area
     - 104.112 x 114.48
     - 11,918.7 um²
   * - utilization at that outline
     - 5,841 / (101.952 x 112.32)
     - 51.0%
   * - aspect ratio
     - 114.48 / 104.112
     - 1.10:1

The average of 0.15 um² a cell is an estimate. About 5,700 of the 22,000 cells
are registers, mapped to ``SDFHx1`` (1.35 x 0.27 um, 0.36 um²), and the other
16,300 average about 0.075 um². The register count comes from the
architecture: input register 290, slot state 1,800, completion queue 400, read
data and forwarding 1,550, normalizer 900, egress and row buffer 560, control
and registers 200.

- Three macros stand in a column against the west core edge and three against
  the east edge, flush with the core's north and south edges and about
  1.5 um apart. Their pins are on one long side, so the east column is placed
  R0 and the west column MY, and both face inward.
- ``u_acc_ram0`` to ``u_acc_ram2`` (lanes 0 to 7) form the west column and
  ``u_acc_ram3`` to ``u_acc_ram5`` (lanes 8 to 15) the east column. Each lane's
  adder and forwarding logic lie beside its own macros.
- A halo of 2.0 um around each macro leaves
  93.84 - 2 x (8.36 + 2.0) = 73.1 um of full-height rows between the columns.
  The standard cells fill them to about 43% (3,300 / (73.1 x 103.84)), and the
  spare room goes to the wiring of the 210 pins on each macro's face, one
  every 0.16 um.
- The input register and slot state lie in the south part of the middle, next
  to the input pins. The normalizer and egress lie in the north part, next to
  the egress pins.
- About 380 pins lie on the south edge between the columns, with the clock pin
  at its middle. On every fourth M5 track (0.192 um) they take 73 um, just
  the width between the halos. The 161 egress pins lie on the north edge
  between the columns. Pins are on M5, or M4 where a
  horizontal layer is needed.
- A margin of 1.08 um (four rows) between core and outline holds the pin
  access and the edge of the power grid.
- The slice routes signals on M2 to M6.

Top
~~~

The four slices stand in a 2x2 array in the north part of the top:
``u_slice0`` south-west, ``u_slice1`` south-east, ``u_slice2`` north-west and
``u_slice3`` north-east. West slices are placed R0 and east slices MY, so
every slice keeps its input and clock pins on its south edge.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - width
     - 6 + 104.112 + 12 + 104.112 + 6 (west margin, slice, channel, slice,
       east margin)
     - 232.224 um
   * - height
     - 100 + 114.48 + 12 + 114.48 + 6 (strip, slice, channel, slice, north
       margin)
     - 346.96 um
   * - aspect ratio
     - 346.96 / 232.224
     - 1.494:1, limit 1.5:1
   * - area
     - 232.224 x 346.96
     - 80,572 um²
   * - slices
     - 4 x 104.112 x 114.48
     - 47,675 um² (59%)
   * - south strip
     - 232.224 x 100
     - 23,222 um² (29%)
   * - channels and margins
     - the rest
     - 9,675 um² (12%)

The channels are 12 um wide, the specification's limit. The east margin
matches the west one, so the central channel (x = 110.16 to 122.04 um, the
slices stepped onto the M5 tracks) is centred on the outline and the branches of the clock tree are equal. The west margin
carries the clock from its pin to the tree, and the north margin carries the
egress wires to their pins. A margin of 1.08 um between core and outline runs
all round, as in the slice.

The strip's height comes from the top's logic, which turned out far larger
than the first estimate.

- Each table needs 46.8 um, plus a 2.0 um halo below the south slices and the
  1.08 um margin at the south edge, 49.9 um in all. The table stands at the
  top of the strip.
- The top synthesizes to 47,023 cells, 13,295 of them registers, against an
  estimate of 17,000 cells and 11,500 registers. After the clock tree the
  standard cells take 10,600 um² (run top-r3), against the 4,550 um² first
  planned.
- At 100 um the strip's rows outside the tables, their halos and the south
  margin hold 23,222 - 2 x 35.25 x 48.8 - 232.224 x 1.08 = 19,532 um², which
  the logic fills to about 54%. A soft placement blockage keeps the logic out
  of the channels and margins, which take only buffers.
- At 54 um, as first planned, two fifths of the cells spread into the
  channels and margins, and global routing overflowed on a third of the die
  (run top-r2).

The strip holds the top's logic in the order of the data flow.

- Ingress capture registers lie along the south edge, link 0 westmost, with
  the buffers above them.
- The crossbar and slot manager sit in the middle. The crossbar output
  registers for ``u_slice0`` and ``u_slice1`` lie under those slices' input
  pins, and those for ``u_slice2`` and ``u_slice3`` under the mouth of the
  central channel.
- ``u_exp_table0`` (MY) stands at the west end and ``u_exp_table1`` (R0) at the
  east end, pins facing inward, each with its read-modify-write logic beside
  its pin face.
- The ring node and the reset synchronizers sit near their pins on the west
  edge.

The top routes signals on M2 to M7. Each bus to a north slice has 290 wires.
The central channel's M3 and M5 offer 12 / 0.036 + 12 / 0.048 = 583 vertical
tracks, and after the power stripes and the clock trunk about half are free,
enough for one bus. The other bus runs on M7 over a south slice, which offers
96 / 0.064 = 1,500 tracks. The egress of the south slices, 289 wires each,
runs on M7 over the north slices to the north edge. With the platform's RC
values an M7 wire across a slice (about 124 um) has 1.55 kOhm and 18 fF, about
14 ps of delay of its own, so no repeater is needed over a slice.

Each ingress link and its ``crd`` bit take a quarter of the south edge,
290 pins in 51 um, one every 0.18 um. Each egress link leaves on the north
edge above the column of its slice, so two links share each column, 322
pins in all. These pins are on M5. The ring, reset and scan
pins lie on the west edge beside the strip, on M4, and ``core_clk`` enters on
the west edge at the height of the horizontal channel.

Clocking
--------

Constraints
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - checks
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - power
   * - FF
     - 0.77 V, 0 C
     - hold

The constraints carry 5% on-chip variation on cells and nets and 10% on the
SRAM instances, whose views are typical only. Uncertainty is 30 ps for setup
and 10 ps for hold on both clocks.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
     - left inside (setup)
   * - ``ing*``
     - core
     - input 500 ps
     - 470 ps
   * - ``crd*``
     - core
     - output 550 ps
     - 420 ps
   * - ``egr*``
     - core
     - output 450 ps
     - 520 ps
   * - ``ring_in*``, ``ring_out*``
     - ring
     - 4 ns
     - 5.97 ns

The budgets are counted from the mean clock arrival at the port registers,
not from the clock pin. The insertion delay of the tree therefore takes
nothing from them. What remains is the spread of the port registers' arrivals
about their mean. The sign-off clocks check holds it to 50 ps at each level
(5% of the period, its bar for ASAP7), well inside the 100 ps skew limit
across the hierarchy (row R2-4). Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
drives 10 fF. Minimum delays are zero. Scan data on chains 0 to 7 has 500 ps
in and out on ``core_clk``, and chain 8 has 4 ns on ``ring_clk``. The same
budgets apply in ``shift``, where both periods are 10 ns.

Every slice port except the egress link is registered on both sides of the
boundary. The slice's egress register drives the engine's egress pins
directly, with no register in the top. The slice's own constraints share each
boundary path with the top as follows, counted from the mean clock arrival in
the same way. Flat timing across the hierarchy checks the joined paths.

.. list-table::
   :header-rows: 1

   * - slice ports
     - outside the slice
     - inside the slice
   * - ``xb_*``, ``cfg_*``, ``rst_n``, ``scan_in``
     - 300 ps, from registers in the strip up to 170 um away
     - 670 ps
   * - ``rel_*``, ``row_done``, ``busy``, ``cfg_rdata``, ``scan_out``
     - 450 ps, back to the strip and the root gate
     - 520 ps
   * - ``egr_*``
     - 600 ps, M7 over the north slices and the top's 450 ps budget
     - 370 ps

Clock tree
~~~~~~~~~~

``core_clk`` enters on the west edge at the mouth of the horizontal channel,
runs east to the central channel and then south to the centre of an H-tree at
(116.1, 163.2) um. That point lies midway between the clock pins of the south
slices (y = 99.9 um) and of the north slices (y = 226.5 um), so each of the
four branches is about 121 um long. A south branch runs 63 um down the central
channel and 58 um along the strip's north edge. A north branch runs 57 um up
the central channel, 58 um along the horizontal channel and 6 um to the pin.

- A root gate sits at each tap, next to the slice's clock pin. A fifth branch
  runs down the central channel into the strip, where each unit of the top has
  its own root gate.
- The top's own port registers (ingress capture and ``crd``) hang on branches
  without a gate. The egress registers lie inside the slices, behind their
  root gates, and the gate's delay is balanced with the rest of the branch.
- The delay to each slice pin is set from that slice's insertion delay, so
  that every core register across the hierarchy lies within the 100 ps skew
  limit. The slice's timing view gives 177 ps at SS and 108 ps at FF, the
  middle of its clock tree paths at 20 ps of slew (run slice-r4). Delay
  buffers ahead of the slices' leaf buffers make up the difference to the
  strip's mean arrival.
- The SRAMs are clocked ahead of the registers that drive them, to meet the
  50 ps hold time of their pins. We plan a lead of about 40 ps (estimate), and
  the slice's first clock tree run will give the figure. Hold buffers instead,
  five on each of the 480 macro inputs of a slice, would add 2,400 cells. The
  lead costs setup on the paths into the macros, which come straight from
  registers, and gives it to the read data paths.
- ``ring_clk`` has its own small tree in the west part of the strip, without a
  gate.

In idle (clocks running, no traffic) the gates are closed. The top opens a
slice's gate two cycles before a beat, a row or a ``cfg`` access reaches it,
and closes it when ``busy`` falls. The top's units are gated on their own
work, and synthesis adds enable-based gates below the roots. In ``shift``
every gate is held open through its test enable.

Scan
----

Registers are mapped to ``SDFH`` scan flops, which have a ``QN`` output only,
so each flop inverts and every chain inverts the data once for each flop. The
flops are swapped in after the floorplan and stitched by location after the
first global placement. The spare flops are made after the swap and stay
plain flops outside every chain (section Spare cells).

- Each slice has two chains, ``scan_in[1:0]`` to ``scan_out[1:0]``.
- The top has nine. Chain ``2s + k`` (0 to 7) runs through chain ``k`` of
  ``u_slice<s>`` and one eighth of the top's core registers. Chain 8 holds the
  ring domain.
- No chain crosses between clocks, so no lockup latches are needed, and no
  chain ends on the first stage of a synchronizer.
- ``scan_en`` reaches every flop through its own buffer tree.

A slice chain holds about 2,850 flops and a top chain about 4,300 (estimates),
so a full load takes about 43 us at 100 MHz. The stitched lengths will come
from the scan stitch of each level, and the scan shift simulation runs every
chain.

Power grid
----------

- M1 and M2 rails run along the rows at both levels.
- In the slice, M5 and M6 stripes cross the core, and the slice's power pins
  are its M6 stripes. M5 straps cross the macros' M4 supply pins.
- In the top's strip, M5 and M6 stripes cross the rows as in the slice.
- The top's M8 and M9 mesh covers the whole outline and drops through M7
  stripes, which cross the slices' M6 pins, to the slices and to the strip's
  stripes. The top's power pins are its M9 stripes.

The static IR drop limit of 2.5% per rail is shared between the levels,
because a cell in a slice sees the top's drop to the slice's pins plus the
slice's own. The top takes the larger share, since its mesh carries the current
of all four slices and of the strip.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop, per rail
   * - slice, from its M6 pins
     - 1.0%
   * - top, from its M9 pins to the slice pins
     - 1.5%
   * - together
     - 2.5%

The analysis assumes 2 mW for each 128x64 macro (48 mW for the 24) and 3 mW
for each 64x256 macro (6 mW). The standard-cell currents come from the
workload run's activity.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - figure from
   * - WNS after placement, SS, with scan, gates, OCV and uncertainty
     - -50 ps or better before routing
     - each level's placement run
   * - accumulate loop, SS
     - about 600 ps of the 970 ps left after uncertainty
     - slice placement and routing runs
   * - SRAM clock to output, SS
     - 218 ps plus 10% derate, 240 ps (estimate, typical view)
     - macro views
   * - hold into SRAM pins
     - 50 ps at every corner
     - slice and top timing, SS and FF
   * - SRAM clock lead over its drivers
     - about 40 ps (estimate)
     - slice's first clock tree run
   * - skew of core registers across levels
     - 100 ps
     - flat timing across the hierarchy
   * - static IR drop
     - 1.0% slice, 1.5% top, 2.5% together
     - power grid analysis at sign-off
   * - SLVT share
     - at most 28% of cells, each level
     - routed netlist of each level
   * - idle standard-cell power
     - at most 15% of full load
     - workload run, idle stretch against full load
   * - slice utilization
     - 51% at base freeze, about 55% in the final revision
     - utilization check at freeze
   * - latency, uncontended
     - 12 cycles, limit 13
     - latency run
   * - throughput, C = 8
     - at least 64 elements a cycle
     - workload run

No run has been made yet, so every figure here is a budget or an estimate.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 28% of the cells of each level may be SLVT. We expect the accumulate
loop, the shift choice and the long bus paths of the top to need SLVT cells,
and the rest to map to RVT and LVT. The share is counted on the routed netlist
of each level.

Idle power
~~~~~~~~~~

With clocks running and no traffic, the standard cells may draw at most 15% of
their full-load power, because the switch budgets the engine as idle between
collectives. The root gates carry this limit. In idle only the trunk of the
tree, the ring domain, the top's ungated port registers (about 1,160 of
some 34,000 registers) and the spare flops whose neighbours are ungated keep
switching, so we expect the idle figure to stay
well under the limit (estimate). The figure will come from the workload run,
which ends with an idle stretch with the clocks running.

RTL freeze
----------

The base revision's RTL is frozen at commit ef8eb5d (the files under
``rtl/``). The runs after it, slice-r4 and top-r5 to GDS and their sign-off
runs, called for no RTL change. A later change to the RTL needs a reason from
a report, a review or a failing test, and is recorded with it.

The freeze fixes the outlines, which the final revision keeps.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - die area
     - how it was set
   * - ``rde_slice``
     - 104.112 x 114.48 um
     - 11,918.7 um²
     - 51.0% utilization after clock tree and repair, without fill or decap,
       by the floorplan check on run slice-r4
   * - ``nolina_rde``
     - 232.224 x 346.96 um
     - 80,572.4 um²
     - four slices 2x2 with 12 um channels, a 100 um south strip, 6 um
       margins west and north (run top-r5); 1.494:1 against the limit of
       1.5:1

After the freeze, hold repair was allowed the kit's delay cells, which need
fewer cells for the same delay. The slice's utilization in the same outline
then fell to 50.5% by the same check (run x2, recorded with top-r6).

Spare cells
-----------

Every level of every revision (base, metal and final) carries groups of
spare cells, so that a logic fix found after the masks are made needs new
metal and via masks only. A
group holds the kit's common gates, all in RVT, and one tie cell.

.. list-table:: One group
   :header-rows: 1

   * - instances
     - cell
     - count
     - area
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 0.087 um²
   * - ``nand0``, ``nand1``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0.175 um²
   * - ``nor0``, ``nor1``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 0.175 um²
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 0.146 um²
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 0.146 um²
   * - ``xor``
     - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0.175 um²
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 0.044 um²
   * - ``flop``
     - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - 0.292 um²
   * - group
     -
     - 11
     - 1.239 um²

Instances are named ``spare_gNNN_KIND`` (``spare_g007_nand1``). The tie cell
drives the net ``spare_gNNN_tie_low``, which ties every input of the group's
gates and the flop's D. Gate outputs and the flop's QN are open.

The flop is a clock-tree sink from the start. When the group is made, its
clock pin joins the clock net of the nearest register of the trial placement,
behind the same clock gate, so the tree builder gives it a leaf among its
neighbours, it idles with them, and a later change that uses it adds no sink
to a frozen tree. On the ``core_clk`` port's net, the 96 flops of the top had
taken 716 clock buffers against 311 in release 1.2, since each stood alone on
the root's net; on their neighbours' nets the tree took 439 (trial builds of
the top, run spares-r1). Groups are made after the scan swap and the flop is
not a scan flop, so the scan stitch, which takes only scan flops, leaves it
out of every chain. A change that needs a register therefore can be made in
metal, with a spare flop on the clock of its neighbourhood; such a register
is in no scan chain. The sign-off command's structure and equivalence checks
take spare cells and spare flops without an entry, as its notes on closing
say (section ECOs), so the configurations list none.

Count and area
~~~~~~~~~~~~~~

The groups take about 1.3% of each level's standard-cell area, which is
enough for a change of a few dozen gates near each control unit. The areas
are those of release 1.2 (run release-r6), without fill and taps.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - groups
     - spare area
     - share
   * - ``rde_slice``, both revisions
     - 4,059.7 um²
     - 42
     - 52.05 um²
     - 1.28%
   * - ``nolina_rde``, all revisions
     - 9,460.6 um²
     - 96
     - 118.97 um²
     - 1.26%

The spare check holds each level to its number of whole groups, to a share
between 1% and 2% of the level's standard-cell area and to a largest
distance of 25 um from a logic cell to the centre of the nearest group. A
logic cell here is any cell but a buffer, inverter, delay cell, tie, fill or
tap, outside the top's channels, where only repeaters may stand. The slice
utilization rises by the spares' share, about 0.45 points of its core.

Placement
~~~~~~~~~

Spares are a layout stage of their own in every flow, the final slice's
included, after the power grid and, at the top, after the clock root gates.
The stage places them as fixed instances before global placement.

- A trial global placement with the placement stage's settings shows where
  the logic and its control registers lie. Global placement proper then
  starts again from the stage before, around the spares.
- One group goes to every 30 um tile that holds logic, at the centre of that
  logic. A cell in a tile's corner can be over 25 um from that group, and the
  control groups fill in between, so the 25 um is a checked result rather
  than a property of the placement.
- The other groups go to the control units in proportion to their
  registers, and within a unit to its 10 um tiles in the same way. These
  are the register path (``u_regs``) and the normalizer's control registers
  in the slice, and the register path with the ring node (``u_regs``,
  ``u_ring_node``) and the slot manager (``u_slots``) at the top.
- No group stands in a macro halo, in the top's channels or in the rows that
  hold the nearer half of the ingress capture registers in the trial
  placement, which their hold cells need.
- A group stands in three rows from one site, five cells, four and two, so
  that it also fits the narrow rows beside the exponent tables.

The gates and tie cells are kept from repair (dont_touch), and the flop is
left free for the tree builder.

Metal-only change
-----------------

The metal revision ``nolina_rde_metal`` is the base top with one change,
made in metal and vias from the top's spares. A ``CONTRIB`` write whose bits
[6:0] are 0 or above 64 is refused, at the top (target 4) and at a slice
(targets 0 to 3). The interface specification gives the behaviour at the
ring (section Registers). The final revision inherits the change.

Logic
~~~~~

The change sits in the core half of the ring node (``rde_ring_core``), in
the core domain, where a request crosses from the ring half into the request
registers that the register block reads. The ring half holds the request's
fields (``cross_write``, ``cross_target``, ``cross_addr``, ``cross_data``)
from before the request until the acknowledge, so a test on them is valid
both when the request is taken and when its response is loaded.

- refused = write, target 0 to 4, address ``0x00`` and value bad
- value bad = bit 6 XOR (bits [5:0] all zero)
- a refused request is taken with target bits 2 and 0 set, as target 5 or 7,
  where no register is. The register block then writes nothing, starts no
  slice access and answers in the request's own cycle with status ``10``
  and zero data.
- status bit 0 of the response is loaded with refused, which turns that
  ``10`` into ``11``. The base loads it with the register block's bit 0,
  which is always zero, so that register's D pin is tied low in the base.

The response frame still carries the request's own target, since the ring
half builds it from its held fields. The test lies on the crossing from
``ring_clk`` into ``core_clk``, timed with the crossing's maximum delay of
1 ns, so the register block's own paths keep their slack. An earlier mapping
inside the register block, decoding the refused write at address ``0x01``,
cost the top 82 ps of setup slack on the ``CONTRIB`` write enable and was
dropped (run spares-r1). The RTL patch (``eco/metal``) writes the same
logic, so that the equivalence check compares like with like in every state.

Mapping
~~~~~~~

The change is scripted as an ECO stage on the routed base top. Each gate
takes the free spare of its kind nearest the drivers of its inputs, so that
the new logic follows its own path, moves the spare's inputs from the
group's tie to the nets below, and gives its output a new net. The ring
half's registers drive their complement (QN), written ``~`` below. The spare
instances are those that the stage picked in the layout of run release-r8
(commit 41f84da); in the earlier layouts of runs spares-r2 and release-r7 it
picked others in the same way.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
     - output net
   * - ``spare_g081_nand1``
     - NAND2
     - ``~data[0]``, ``~data[1]``
     - ``contrib_w01_n``
   * - ``spare_g086_nand0``
     - NAND2
     - ``~data[2]``, ``~data[3]``
     - ``contrib_w23_n``
   * - ``spare_g081_nand0``
     - NAND2
     - ``~data[4]``, ``~data[5]``
     - ``contrib_w45_n``
   * - ``spare_g086_nor0``
     - NOR2
     - ``contrib_w01_n``, ``contrib_w23_n``
     - ``contrib_w0123_zero``
   * - ``spare_g081_inv1``
     - INV
     - ``contrib_w45_n``
     - ``contrib_w45_zero``
   * - ``spare_g084_nand1``
     - NAND2
     - ``contrib_w0123_zero``, ``contrib_w45_zero``
     - ``contrib_low_zero_n``
   * - ``spare_g084_xor``
     - XOR2
     - ``~data[6]``, ``contrib_low_zero_n``
     - ``contrib_value_bad``
   * - ``spare_g084_nand0``
     - NAND2
     - ``~addr[0]``, ``~addr[1]``
     - ``contrib_a01_n``
   * - ``spare_g087_nand1``
     - NAND2
     - ``~addr[2]``, ``~addr[3]``
     - ``contrib_a23_n``
   * - ``spare_g087_nand0``
     - NAND2
     - ``~addr[4]``, ``~addr[5]``
     - ``contrib_a45_n``
   * - ``spare_g091_nand1``
     - NAND2
     - ``~addr[6]``, ``~addr[7]``
     - ``contrib_a67_n``
   * - ``spare_g084_nor1``
     - NOR2
     - ``contrib_a01_n``, ``contrib_a23_n``
     - ``contrib_a0123_zero``
   * - ``spare_g087_nor1``
     - NOR2
     - ``contrib_a45_n``, ``contrib_a67_n``
     - ``contrib_a4567_zero``
   * - ``spare_g091_nand0``
     - NAND2
     - ``contrib_a0123_zero``, ``contrib_a4567_zero``
     - ``contrib_address_n``
   * - ``spare_g081_aoi22``
     - AOI22
     - ``~target[1]`` and ``~target[0]``, ``~target[2]`` twice
     - ``contrib_target_n``
   * - ``spare_g081_nor0``
     - NOR2
     - ``~write``, ``contrib_target_n``
     - ``contrib_write_target``
   * - ``spare_g081_inv0``
     - INV
     - ``contrib_write_target``
     - ``contrib_write_target_n``
   * - ``spare_g087_nor0``
     - NOR2
     - ``contrib_write_target_n``, ``contrib_address_n``
     - ``contrib_request``
   * - ``spare_g095_nand0``
     - NAND2
     - ``contrib_value_bad``, ``contrib_request``
     - ``contrib_refused_n``
   * - ``spare_g095_inv1``
     - INV
     - ``contrib_refused_n``
     - ``contrib_refused``
   * - ``spare_g090_nand1``
     - NAND2
     - ``~target[2]``, ``contrib_refused_n``
     - ``contrib_take_target2``
   * - ``spare_g095_nand1``
     - NAND2
     - ``~target[0]``, ``contrib_refused_n``
     - ``contrib_take_target0``

Two more edits complete it.

- The multiplexer that loads ``u_ring_node.u_core.req_target[2]`` takes
  ``contrib_take_target2`` on the pin that read the ring half's target bit
  2, and the one of ``req_target[0]`` takes ``contrib_take_target0``. The
  stage traces each pin back through buffers and inverters to the ring
  half's register, and picks the gate of the matching polarity (NAND2 on the
  complement for a pin that reads the bit itself, as in runs spares-r2,
  release-r7 and release-r8, or an
  inverter and a NOR2 for one that reads the complement). The ring half's
  own uses of the target (the response frame) keep the register's value.
- The D pin of ``u_ring_node.u_core.cross_status[0]`` leaves its tie for
  ``contrib_refused``. That register is loaded only with a response. The old
  tie cell stays in place with its output open, as a spare tie would.

The stage stops with an error if a spare that it needs is missing or
already used, or if a register, multiplexer pin or tie is not as described.
It redoes the wires of the nets whose pins changed, by incremental global
and detailed routing, and adds, moves or resizes no cell, fill included.

Revision and sign-off
~~~~~~~~~~~~~~~~~~~~~

- Sources. The patches of ``eco/metal`` (RTL, model and testbench) are
  applied to a copy of the base sources. The final revision's copy takes the
  locked final patches first and then these, which apply unchanged to both.
- Netlist. The patched RTL is synthesized as the base top is. That netlist
  is the reference of the metal revision's equivalence check, and the
  layout is not made from it.
- Sign-off. ``signoff/nolina_rde_metal.toml`` includes the top's locked
  limits. Its frozen start is the base top's routed DEF, and it keeps base
  layers, outline, pins, pin order, ports and clock tree. The change's wires
  and vias lie on M1 to M7 and V1 to V6, and the supply layers above them
  (M8, M9, V7, V8) are held too. Its testbench runs the refused-write test on
  the patched RTL and on the metal netlist.
- Final revision. The final top is an ECO on the metal top, whose routed
  DEF is its frozen start and whose synthesized netlist is its reference.
- A later change in metal needs a stage of its own that starts from the
  metal top, and the final top then starts from that stage's result.

Final revision
--------------

The final revision adds stochastic rounding to the normalizer. It is built
from the patches in ``eco/`` and then those of ``eco/metal``, applied to a
copy of the base sources, and it has its own sign-off configurations with
the base limits. Its slice is laid out afresh from the base slice's
floorplan, and its top is an ECO on the metal revision's top. It keeps the
base outline, pins and macro placement, and a check compares the three with
the base.

In stochastic mode the normalizer adds an offset from 0 to ``2^s - 1`` to the
sum of each element and then rounds down, in place of rounding to nearest
even. The offsets come from a hash of the block index, the element and a
seed, so the reference model reproduces every result exactly. The slice's
pins do not change.

Registers
~~~~~~~~~

Two slice registers that the base revision reserves become active.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x04``
     - ``ROUND_MODE``
     - read, write
     - 0
     - ``[0]`` one selects stochastic rounding, zero keeps nearest even.
       ``[31:1]`` read as zero.
   * - ``0x08``
     - ``ROUND_SEED``
     - read, write
     - 0
     - ``[31:0]`` seed of the offsets

Both are reached like a slice's ``CONTRIB``, by a ring request to target 0
to 3 at the addresses of the interface specification, section Registers. The
ring node hands the access to the core, which drives the slice's ``cfg``
port, and the register takes the new value at the ``core_clk`` edge that
samples ``cfg_write``. A read returns the value written, with the unused bits
of ``ROUND_MODE`` as zero. The top keeps no copy, and a write of the top's
``CONTRIB`` does not reach them, so the host writes each slice on its own.

Both registers are in the core domain and follow the reset rules of
``CONTRIB`` (the interface specification, section Resets).

- A core reset, alone or together with a ring reset, clears both. Blocks
  after it round to nearest even until ``ROUND_MODE`` is written again, and
  the first read after it that is answered with status ``00`` returns zero.
  A write that the node answers with status ``01`` has no effect, so the
  status tells the host whether the first blocks round stochastically.
- A ring reset alone leaves both as they are. Blocks in the engine keep the
  mode and seed that were set, and the first frame that the node receives
  after the release reads back the values written before the reset.
- A write that a ring reset cuts lands whole or not at all, so
  ``ROUND_SEED`` never holds part of a new seed.

Offsets
~~~~~~~

The hash takes the block index ``B`` and the element ``l``. ``B`` is the
11-bit index that the result header carries in ``[10:0]``. The normalizer
forms it as ``{tag[2:0], slot, low}`` from the block data that the slice's
slot state keeps for each slot. At the claim, the slot state stores the
beat's exponent, its tag ``{p, b[10:8]}`` and its low index bits ``low``,
taken from ``xb_tag[1:0]`` through the input register. The normalizer reads
them as ``meta_tag`` and ``meta_low`` and takes them into ``land_tag`` and
``land_low`` at the landing of half 1, with the slot. The slice has no pin for
its own number, so it keeps these bits, and they equal the slice number
because slice ``s`` only receives blocks with ``b[1:0] = s``.

``l`` is the element's position in the block, 0 to 31, as in the interface
specification, section Data and numbering, so result beat ``k`` carries
elements ``k * NORM_LANES`` to ``k * NORM_LANES + NORM_LANES - 1``. All
values in the hash are 16-bit unsigned, additions drop the carry out of bit
15, shifts are logical and drop the bits above bit 15, and ``^`` is XOR. The
two additions carry the mixing. A hash of XORs and shifts alone would be
linear, and its offsets would then depend on only eight bits of the seed.

.. code-block:: text

   k  = {l[4:0], B[10:0]}
   a  = k ^ seed[15:0]
   t1 = a + seed[31:16]
   t2 = t1 ^ (t1 >> 7)
   t3 = t2 + (t2 << 3)
   h  = t3[15:8] ^ t3[7:0]

The offset ``u`` of an element at shift ``s`` is the top ``s`` bits of the
8-bit ``h``.

.. list-table::
   :header-rows: 1

   * - shift
     - offset
   * - 0
     - ``u = 0``
   * - 1 to 8
     - ``u = h >> (8 - s)``, that is ``h[7:8-s]``, from 0 to ``2^s - 1``

For example, block 5, element 3 and seed zero give ``t3 = 0xD9DD`` and
``h = 0x04``, and block 2,047, element 31 and seed ``0xDEADBEEF`` give
``t3 = 0x1B92`` and ``h = 0x89``, an offset of 4 at shift 3.

For any seed the hash is a bijection of ``k``, so each value of ``h`` comes
from exactly 256 values of ``k``. ``k`` holds no chunk bits, so with one
seed the offsets repeat in every chunk. The reset seed of zero gives a regular
pattern. At element 0 it gives ``h = 9 * B`` for blocks 0 to 14 (0, 9, 18 and on
to 126), so at shift 1 that element rounds down in 15 blocks in a row. The
host should therefore write a seed drawn at random, nonzero, to
``ROUND_SEED`` before it sets ``ROUND_MODE``, and a new one for each
collective.

Shift and rounding
~~~~~~~~~~~~~~~~~~

With ``ROUND_MODE`` zero the shift, exponent and elements are those of the
interface specification, section Result arithmetic, and every result equals
the base revision's bit for bit. The stochastic rule is given in the same
section, under Stochastic rounding. This section describes how the normalizer
meets it.

The stochastic shift must hold every element in 16 bits whatever its own
offset. The fit test therefore assumes the largest possible offset,
``2^s - 1``, on the largest sum and none on the smallest. For each element,
shift ``s`` then holds a sum ``S`` with ``-2^(s+15) <= S <= 2^(s+15) - 2^s``,
and these are the limits of the stochastic fit flags.

.. list-table::
   :header-rows: 1

   * - shift
     - largest sum
     - smallest sum
   * - 0
     - 32,767
     - -32,768
   * - 1
     - 65,534
     - -65,536
   * - 2
     - 131,068
     - -131,072
   * - 3
     - 262,136
     - -262,144
   * - 4
     - 524,272
     - -524,288
   * - 5
     - 1,048,544
     - -1,048,576
   * - 6
     - 2,097,088
     - -2,097,152
   * - 7
     - 4,194,176
     - -4,194,304
   * - 8
     - 8,388,352
     - -8,388,608

The nearest-even choice is not enough (the design review, row R2-3). Sums of
131,069 at C = 8 give s = 2 under nearest even, since 32,767.25 rounds to
32,767, but an offset of 3 lifts such an element to
``floor(131,072 / 4) = 32,768``. The stochastic limits pick s = 3, because
131,069 lies above 131,068. The stochastic shift is never below the
nearest-even shift and at most one above it. Since C is at most 64, sums stay
within shift 6.

Each half registers two sets of fit flags when it lands, one against the
nearest-even limits and one against the stochastic limits above. At the next
edge after half 1 lands, the mode sampled with that half selects one set from
each half, and the two are combined into the shift. Half 0 may land many
cycles before half 1 under contention, and the mode may change in between, so
its flags cannot be made under one mode alone. The fit flags do not depend on
the seed.

The exponent rule is unchanged. Because the stochastic shift can be one above
the nearest-even shift, a block near exponent 255 can overflow in stochastic
mode and not in nearest even. In overflow the shift used is ``255 - E``, and
the offsets are taken at that shift (``u`` is zero at E = 255). The clamp to
16 bits acts only in overflow. Without overflow every result lies between
``floor(S / 2^s)`` and ``ceil(S / 2^s)``.

Writes while blocks are in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normalizer samples ``ROUND_MODE`` and ``ROUND_SEED`` once for each block,
at the edge at which the block's half 1 lands in the normalizer register.
Half 1 is always the normalizer's second read of the block, whatever order
the halves arrived in, so this is edge 9 in section Pipeline and latency for
both orders. The enable is the one that takes the block's exponent, tag, low
index bits and slot. The block uses the sampled mode to select its fit flags
and the sampled pair for all 32 elements, never a mix of old and new values.
Both registers are sampled at the same edge, so a block that falls between a
write of ``ROUND_MODE`` and a later write of ``ROUND_SEED`` uses the new mode
with the old seed.

At the slice pins this becomes an exact rule in whole cycles. Let ``W`` be
the ``core_clk`` edge at which the slice samples ``cfg_write`` high for the
register, and ``F`` the edge at which the block's first result beat (beat
index 0) is sampled at the egress pins. The slice's egress register drives
the engine's egress pins directly, so ``F`` is the same at both levels.

.. list-table::
   :header-rows: 1

   * - first result beat
     - value of the written register that the block uses
   * - ``F <= W + 3``
     - old
   * - ``F >= W + 4``
     - new

The bounds come from two fixed distances.

- The register holds the new value from edge ``W`` on, as ``CONTRIB`` does.
  A block whose half 1 lands at ``W`` still samples the old value, and one
  that lands at ``W + 1`` or later samples the new one.
- From the landing of half 1 to the first beat at the pins takes exactly
  three edges: the shift is chosen at the next edge, the egress register is
  loaded at the one after, and the beat is sampled at the third (edges 9 to
  12 in the latency table).

The second distance also holds under contention, because a waiting row of
maxima holds back the read of half 1. The normalizer issues that read only
while the row buffer is empty and the round stage is free for the whole
result. A row that reaches the buffer after the read starts only in a cycle
in which no result beat is due in that cycle or the next. Its two beats then
leave before the result's first beat is loaded, or the row waits until the
result has left. From the landing of half 1 the egress register is free for
the whole result. A waiting row leaves before the next block's half 1 is
read, so rows and results alternate as the interface specification requires
(section Egress links).

A block that lands at ``F - 3`` therefore uses the new value when
``W <= F - 4``. The two bounds are adjacent, so no block may use either
value, and the testbench checks each block against exactly one. ``W`` is
internal to the engine, so a testbench of the engine takes it from the
slice's ``cfg_write`` pin.

Seen from the ring ports, the write is known only to lie between its request
and its response, because the request crosses clocks on its way to the core
and the acknowledge crosses back. Let ``R`` be the ``ring_clk`` edge at which
the request's first word is sampled at ``ring_in``, and ``T`` the
``ring_clk`` edge at which the first word of its response is sampled at
``ring_out``. The rule at the ports, which the interface specification gives
in section Result arithmetic, follows from two orderings.

- The core starts the access only after the whole request has arrived, so
  ``W`` lies after ``R``. A block with ``F`` at or before ``R`` has
  ``F < W`` and uses the old value.
- The node sends the response only after the core has performed the write.
  The slice samples ``cfg_write`` at ``W``, the core raises its acknowledge
  at ``W + 1``, and the node builds the response only after that
  acknowledge has passed the three-stage synchronizer into the ring domain.
  ``W`` therefore lies before ``T``, and a block with ``F`` four or more
  ``core_clk`` periods after ``T`` has ``F >= W + 4`` and uses the new
  value.

A block between the two bounds uses either value, but one value for the
whole block. If a ring reset loses the response, only the first bound
applies. A core reset loses every block in flight, so it needs no rule of its
own.

Latency and size
~~~~~~~~~~~~~~~~

The latency stays at 12 cycles, and the latency table holds for both modes.
The hash needs only the block index, the element and the seed, which are all
held from edge 9, and the offsets of later beats can be formed during the
beats. The hash is computed while the shift is chosen, so the latency table
is unchanged.

The base revision already carries the block index to the normalizer, so the
change stays inside the normalizer. We estimate the new logic, with the
second set of fit flags, at about 8% of the slice's placed standard-cell
area. The base slice placed at 50.5% of its 11,451.2 um² core
(101.952 x 112.32 um inside the 104.112 x 114.48 um outline), with the delay
cells used for hold.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - value
   * - placed area, base
     - 0.505 x 11,451.2
     - 5,783 um²
   * - standard cells with taps, base
     - 5,783 - 1,685 (macros)
     - 4,098 um²
   * - new logic (estimate)
     - 0.08 x 4,098
     - 328 um²
   * - utilization, final revision (estimate)
     - (5,783 + 328) / 11,451.2
     - 53.4%

The budget of 55% leaves about 190 um² for the repair of the longer
normalizer paths, and about 138 um² once the spare cells (52 um², section
Spare cells) take their share. These figures are estimates. The measured figure will come
from the utilization check on the final revision's slice run.
