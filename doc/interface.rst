Nolina-RDE interface
====================

This document gives what is seen at every port and register of ``nolina_rde``
and of its slice ``rde_slice``. A testbench and a reference model can be
written from it alone. Every time is in cycles of the clock named for the port,
counted between rising edges. "Edge k" is the rising edge at which the engine
samples a value, and a value "at edge k" was driven in the cycle before it.

Data and numbering
------------------

A block has 32 elements and one 8-bit unsigned exponent. Block index ``b`` has
11 bits and a chunk holds 2,048 blocks. The chunk parity ``p`` is the chunk
number modulo 2. Blocks are also numbered in one running sequence across
chunks, ``n = 2048 * chunk + b``.

.. list-table::
   :header-rows: 1

   * - item
     - bits of ``b``
   * - row of the exponent table
     - ``b[10:5]``
   * - slice and egress link
     - ``b[1:0]``
   * - slot within the slice
     - ``b[7:2]``
   * - tag of the slot
     - ``{p, b[10:8]}``

Half ``h`` of a block holds elements ``16h`` to ``16h + 15``. Lane ``i`` of a
half is element ``16h + i``. Mantissas are 16-bit two's complement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``core_clk``
     - 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - asynchronous, active low, resets the core domain
   * - ``ring_rst_n``
     - asynchronous, active low, resets the ring node
   * - ``scan_en``
     - high in mode ``shift`` only; low in functional operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - nine scan chains, shifted on ``core_clk`` (chains 0 to 7) and
       ``ring_clk`` (chain 8) while ``scan_en`` is high

Each reset must be held low for at least 80 ns with both clocks running. The
engine releases its internal core reset on the third ``core_clk`` edge after
``core_rst_n`` rises, and its internal ring reset on the third ``ring_clk``
edge after ``ring_rst_n`` rises.

Ingress links
-------------

Four links, ``ing0`` to ``ing3``, enter on the south edge. Each has
``ingN_valid``, ``ingN_header[31:0]`` and ``ingN_data[255:0]``, sampled at each
``core_clk`` edge. A beat is one cycle with ``ingN_valid`` high.

.. list-table:: Ingress header
   :header-rows: 1

   * - bits
     - field
   * - ``[10:0]``
     - block index ``b``; for an exponent beat, the row in ``[10:5]`` and zero in ``[4:0]``
   * - ``[11]``
     - half ``h`` (mantissa beats); ignored in exponent beats
   * - ``[12]``
     - chunk parity ``p``
   * - ``[14:13]``
     - kind: ``01`` exponent beat, ``10`` mantissa beat, ``00`` and ``11`` invalid
   * - ``[31:15]``
     - reserved, sent as zero and ignored

An exponent beat carries one row, the exponent of block ``32r + j`` in bits
``[8j+7:8j]``. A mantissa beat carries one half, lane ``i`` in bits
``[16i+15:16i]``.

Credits
~~~~~~~

Each link has six buffer entries. The sender keeps a credit count and sends a
beat only while the count is above zero, spending one credit for each beat.
``crd[N]`` is high for one cycle for each credit returned, and may be high in
consecutive cycles.

- While ``core_rst_n`` is low the sender holds its count at zero and sends
  nothing. Credits held before the reset are discarded.
- After a core reset the engine returns six credits on each link, one a
  cycle. The sender samples the first of them at the fifth ``core_clk`` edge
  after ``core_rst_n`` rises.
- A credit sampled at edge k can be spent on a beat sampled at edge k + 1
  (a turnaround of one cycle).
- Without contention, a beat sampled at edge k has its credit sampled by the
  sender at edge k + 3, so a credit loop takes four cycles. Six entries cover
  the loop and two cycles of contention.

A beat that arrives with all six entries full is dropped and counted in
``PROTO_ERRORS``, and no credit comes back for it. A beat of an invalid kind
that finds an entry free is dropped, counted in ``PROTO_ERRORS``, and its
credit is returned.

Order within a link is kept. A beat that cannot proceed holds every later beat
of its link.

Pass 1: exponent beats
~~~~~~~~~~~~~~~~~~~~~~

Each contributor sends exactly one exponent beat for each row of a chunk. The
engine keeps, lane by lane, the largest exponent reported for each block of the
row. Once C beats of a row have arrived, the row of maxima is returned on
egress link ``r[1:0]`` and the row's count is cleared for the next chunk of the
same parity. Rows of one parity on one egress link leave in the order in which
they complete. Rows on different links, and rows of the other parity, may leave
in any order, and rows on different links may overlap.

The two parities use separate tables. Each table accepts at most one exponent
beat every two cycles. Exponent beats to one row in consecutive cycles, from
one link or several, are applied one after the other and all count.

Pass 2: mantissa beats
~~~~~~~~~~~~~~~~~~~~~~

Each contributor sends both halves of each block, in either order, once its
row of maxima has been returned. The mantissas are already shifted to the
block's maximum exponent. The engine sums each lane exactly. Once C beats of
each half have arrived, the block is complete and its result leaves on egress
link ``b[1:0]``.

The first mantissa beat of a block to be accepted claims the block's slot and
its tag. Later beats of the same block, on any link, join the claim. A beat
whose slot is held by another tag waits at the head of its link until the slot
is released; each link whose head waits adds one to ``SLOT_WAIT`` for every
cycle of its wait. The beat is never merged or dropped. A beat that keeps the
window rule (Collective rules) never waits for its slot.

Two links whose head beats go to one slice in one cycle are served one after
the other, in an order that is free. Beats on different slices proceed in the
same cycle.

Collective rules
~~~~~~~~~~~~~~~~

The engine relies on these rules, which every contributor keeps:

- C, the number of contributors, is written before a reduction and not
  changed while any beat of it is in the engine.
- A contributor sends a beat of block ``n + 256`` of the running sequence only
  after it has received the result of block ``n``.
- Pass 1 of chunk N + 2 starts only after every result of chunk N has been
  received.
- A contributor sends each half of each block once, and each row once.

A beat that arrives for a half that already has C beats is dropped and counted
in the slice's ``EXTRA_BEATS``.

Egress links
------------

Four links, ``egr0`` to ``egr3``, leave on the north edge, each with
``egrN_valid``, ``egrN_header[31:0]`` and ``egrN_data[16*NORM_LANES-1:0]``,
driven from registers. There is no back-pressure. ``NORM_LANES`` is 8 in this
revision. While ``egrN_valid`` is low, the header and data hold the values of
the link's last beat (after a reset, until the first beat, they are undefined).

.. list-table:: Egress header
   :header-rows: 1

   * - bits
     - field
   * - ``[10:0]``
     - block index ``b``; for a row of maxima, the row in ``[10:5]`` and zero in ``[4:0]``
   * - ``[11]``
     - zero
   * - ``[12]``
     - chunk parity ``p``
   * - ``[14:13]``
     - kind: ``01`` row of maxima, ``10`` result
   * - ``[16:15]``
     - beat index within the result or row, from zero
   * - ``[17]``
     - overflow (results); zero for rows
   * - ``[23:18]``
     - zero
   * - ``[31:24]``
     - result exponent (results); zero for rows

A result leaves as ``32 / NORM_LANES`` beats. Beat ``k`` carries elements
``k * NORM_LANES`` to ``k * NORM_LANES + NORM_LANES - 1``, element
``k * NORM_LANES + i`` in bits ``[16i+15:16i]``. A row of maxima leaves as
``max(1, 16 / NORM_LANES)`` beats, beat ``k`` holding row bits
``[256k/B + 256/B - 1 : 256k/B]`` for B beats, in the low bits of the data; the
rest of the data is zero.

The beats of one result or row leave in consecutive cycles. When a result and
a row both wait, they alternate. At the pins: a row whose last exponent beat was
sampled at edge k, with no other beat for its table and no earlier row waiting
for its link, leaves before the second result that starts on its link after
edge k + 15. Results of one slice leave in the order in
which their blocks completed, that is the order in which each block's last
beat reached the slice.

Result arithmetic
~~~~~~~~~~~~~~~~~

For block ``b`` with exponent ``E`` and exact lane sums ``S[0..31]``
(each within 24 bits):

1. ``rne(x, s)`` is ``x / 2^s`` rounded to the nearest integer, ties to even.
2. The shift ``s`` is the smallest value in 0 to 8 for which ``rne(S[i], s)``
   lies within -32,768 and 32,767 for every lane. It is found from the largest
   and the most negative sum.
3. If ``E + s <= 255``, the result exponent is ``E + s``, lane ``i`` is
   ``rne(S[i], s)`` and the overflow bit is zero.
4. Otherwise the result exponent is 255, lane ``i`` is ``rne(S[i], 255 - E)``
   clamped to -32,768 and 32,767, and the overflow bit is one.

Stochastic rounding (final revision only)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the final revision a slice whose ``ROUND_MODE[0]`` is one rounds its
blocks as follows, and with ``ROUND_MODE[0]`` zero the steps above apply
unchanged. ``u`` is the offset of element ``i`` at the shift used, from 0 to
``2^s - 1``, given by the hash of the block index, ``i`` and the slice's
``ROUND_SEED`` in the specification, section Final revision. ``Smax`` and
``Smin`` are the block's largest and most negative sums.

1. The shift ``s`` is the smallest value in 0 to 8 for which
   ``floor((Smax + 2^s - 1) / 2^s) <= 32,767`` and
   ``floor(Smin / 2^s) >= -32,768``, and 8 if there is none.
2. If ``E + s <= 255``, the result exponent is ``E + s``, element ``i`` is
   ``floor((S[i] + u) / 2^s)`` and the overflow bit is zero.
3. Otherwise the result exponent is 255, element ``i`` is
   ``floor((S[i] + u) / 2^(255 - E))`` with ``u`` taken at shift
   ``255 - E``, clamped to -32,768 and 32,767, and the overflow bit is one.

A result uses one value of ``ROUND_MODE`` and one of ``ROUND_SEED`` for its
shift and all 32 elements. For a write of either register, let ``R`` be the
``ring_clk`` edge at which the request's first word is sampled at
``ring_in``, and ``T`` the ``ring_clk`` edge at which the first word of its
response is sampled at ``ring_out``. A write answered with status ``00`` is
done in the core after ``R`` and before ``T``. Results of the written slice
use the register's values as follows, by the time at which their beat 0 is
sampled at the egress pins.

.. list-table::
   :header-rows: 1

   * - beat 0 sampled
     - value used
   * - at or before ``R``
     - old
   * - after ``R`` and less than four ``core_clk`` periods after ``T``
     - old or new
   * - four ``core_clk`` periods or more after ``T``
     - new

If a ring reset loses the response, only the first row applies.

Latency
~~~~~~~

Without contention (no other beat, row or result on the block's ingress links,
exponent table, slice or egress link in those cycles), the first beat of a
result is sampled at the egress pins
at most 13 cycles after the block's last mantissa beat was sampled at an
ingress pin.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. ``ring_in_valid`` and
``ring_in_data[15:0]`` are sampled at each ``ring_clk`` edge, and
``ring_out_valid`` and ``ring_out_data[15:0]`` are driven from registers, and
``ring_out_data`` is zero while ``ring_out_valid`` is low.

A frame is exactly three consecutive words with ``valid`` high, followed by at
least one cycle with ``valid`` low. A run of valid words of any other length is
discarded by every node, neither consumed nor forwarded.

.. list-table:: Frame words
   :header-rows: 1

   * - word
     - request
     - response
   * - 0, ``[15:14]``
     - kind: ``00`` read, ``01`` write
     - ``10``
   * - 0, ``[13:11]``
     - hop count
     - ``[13:12]`` status, ``[11]`` one for a write
   * - 0, ``[10:8]``
     - target: 0 to 3 slice, 4 the top
     - target of the request
   * - 0, ``[7:0]``
     - register address
     - address of the request
   * - 1
     - write data ``[15:0]``, zero for a read
     - read data ``[15:0]``, zero for a write
   * - 2
     - write data ``[31:16]``
     - read data ``[31:16]``

Kind ``11`` is discarded. A node forwards a request with a hop count above zero,
with the count lowered by one, and consumes a request whose count is zero.
Responses are forwarded unchanged.

For each request that it consumes, the node sends one response frame. The
status is ``00`` when the access was done, ``01`` when the core was in reset
(nothing was written), ``10`` when the target and address name no register
(nothing was written, data zero), and ``11`` when a ``CONTRIB`` write was
refused (nothing was written, data zero; metal and final revisions, section
Registers).

- Frames are stored and forwarded whole. A forwarded frame leaves after its
  last word and an idle cycle have arrived, and forwarding goes ahead of the
  node's own responses.
- The node takes one request at a time. A request addressed to it while it
  still works on the previous one is discarded without a response, so a host
  waits for each response before its next request to the same node.
- A response leaves within 40 ``ring_clk`` cycles of its request's idle cycle
  while the ring carries no other frames.
- After its internal ring reset is released, the node ignores ``ring_in`` until
  it has seen a cycle with ``valid`` low. A frame whose first word is sampled on
  the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, with ``valid`` low at
  the third, is received.

Registers
---------

Registers are 32 bits. Unused bits read as zero, and a write to a read-only
register is ignored and answered with status ``00``. A response with status
``01``, ``10`` or ``11`` carries zero data. Counters saturate at their
largest value, and a write of any value clears them. Every register is in the
core domain. A core reset returns them to their reset values, and a ring reset
leaves them alone.

.. list-table:: Top registers (target 4)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x00``
     - ``CONTRIB``
     - read, write
     - 1
     - ``[6:0]`` contributors C, 1 to 64. A write also writes ``CONTRIB`` of every slice.
   * - ``0x04``
     - ``STATUS``
     - read
     - 0
     - ``[3:0]`` slice holds a beat, a row or a block, ``[7:4]`` ingress link holds beats, ``[8]`` a table access or a returned row is in progress (reports of an incomplete row do not set it)
   * - ``0x08``
     - ``SLOT_WAIT``
     - read, write clears
     - 0
     - cycles that a head beat waited for a slot held by another tag; each link whose head waits adds one for every cycle of its wait
   * - ``0x0C``
     - ``PROTO_ERRORS``
     - read, write clears
     - 0
     - beats dropped for a full buffer or an invalid kind

.. list-table:: Slice registers (targets 0 to 3)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x00``
     - ``CONTRIB``
     - read, write
     - 1
     - ``[6:0]`` contributors C
   * - ``0x04``
     - ``ROUND_MODE``
     - read, write
     - 0
     - reserved for the final revision; reads zero in the base revision. In
       the final revision ``[0]`` one selects stochastic rounding and zero
       keeps nearest even (the specification, section Final revision).
   * - ``0x08``
     - ``ROUND_SEED``
     - read, write
     - 0
     - reserved for the final revision; reads zero in the base revision. In
       the final revision ``[31:0]`` is the seed of the rounding offsets (the
       specification, section Final revision).
   * - ``0x0C``
     - ``BLOCKS_DONE``
     - read, write clears
     - 0
     - results sent
   * - ``0x10``
     - ``OVERFLOWS``
     - read, write clears
     - 0
     - results sent with the overflow bit
   * - ``0x14``
     - ``EXTRA_BEATS``
     - read, write clears
     - 0
     - beats dropped for a half that already had C beats

Any other address answers with status ``10``.

``CONTRIB`` holds bits [6:0] of a write, and bits [31:7] are ignored. In the
metal and final revisions a ``CONTRIB`` write whose bits [6:0] are 0 or above
64 is refused, whether to the top (target 4) or to one slice (targets 0 to 3):
no ``CONTRIB`` changes, at the top or in any slice, no slice access starts,
and the response carries status ``11`` with zero data. The base revision
stores such a value as written, and C outside 1 to 64 is not supported there.

.. list-table:: CONTRIB writes, metal and final revisions
   :header-rows: 1

   * - written word
     - bits [6:0]
     - status
     - ``CONTRIB`` afterwards
   * - ``0x00000000``, ``0x00000080``
     - 0
     - ``11``
     - unchanged
   * - ``0x00000001``, ``0x00000081``
     - 1
     - ``00``
     - 1
   * - ``0x00000040``, ``0x80000040``
     - 64
     - ``00``
     - 64
   * - ``0x00000041``
     - 65
     - ``11``
     - unchanged
   * - ``0x0000007F``
     - 127
     - ``11``
     - unchanged

A write of 1 to 64 to the top also writes ``CONTRIB`` of every slice. Reads,
writes of other registers and targets 5 to 7 are unchanged. A refused write
answers at once, so its response leaves the node as early as that of an
address with no register.

Resets
------

Core reset alone (``core_rst_n`` low, ``ring_rst_n`` high):

- Ingress beats are ignored, ``crd`` stays low and every ``egrN_valid`` is low
  from the sixth ``core_clk`` edge after ``core_rst_n`` falls until the credits
  return (three synchronizer stages, the clock gates opening and the reset
  edge). Beats and results in the engine are lost, every slot is freed and
  every row count is cleared.
- Registers return to their reset values. The host must write ``CONTRIB``
  again.
- The ring node keeps forwarding frames. A request that it consumes while the
  core is in reset, or whose core access the reset cut short, is answered with
  status ``01`` and has no effect.

Ring reset alone (``ring_rst_n`` low, ``core_rst_n`` high):

- ``ring_out_valid`` is low from the sixth ``ring_clk`` edge after
  ``ring_rst_n`` falls, and frames that arrive are lost, including a frame cut
  by the reset at either end.
- Traffic on the ingress and egress links goes on, and every register keeps
  its value. A register access already handed to the core completes, and its
  response is lost.

Both together: both of the above. A reset may begin in any cycle, including
any cycle of a ring-to-core transfer, and is then followed by normal operation
as described above.

Slice ports
-----------

``rde_slice`` is placed four times, as ``u_slice0`` to ``u_slice3``. Slice
``s`` serves blocks with ``b[1:0] = s`` and drives egress link ``s``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``core_clk``
     - in
     - gated clock from the top
   * - ``rst_n``
     - in
     - synchronous reset, active low
   * - ``xb_valid``, ``xb_data[255:0]``, ``xb_tag[32:0]``
     - in
     - crossbar bus: mantissa beats and rows of maxima
   * - ``rel_valid``, ``rel_slot[5:0]``
     - out
     - slot release, one cycle
   * - ``row_done``
     - out
     - the row buffer emptied, one cycle
   * - ``busy``
     - out
     - the slice holds work; keeps its clock gate open
   * - ``cfg_write``, ``cfg_read``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - register access, one cycle
   * - ``cfg_rdata[31:0]``
     - out
     - read data, from the cycle after ``cfg_read`` until the next read
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - two scan chains
   * - ``egr_valid``, ``egr_header[31:0]``, ``egr_data[16*NORM_LANES-1:0]``
     - out
     - egress link

.. list-table:: Crossbar tag
   :header-rows: 1

   * - bits
     - field
   * - ``[10:0]``
     - block index (row of maxima: row in ``[10:5]``)
   * - ``[11]``
     - half
   * - ``[12]``
     - chunk parity
   * - ``[14:13]``
     - kind: ``10`` mantissa beat, ``01`` row of maxima
   * - ``[15]``
     - claim: first beat of the block, carries the exponent
   * - ``[23:16]``
     - block exponent, valid with the claim
   * - ``[32:24]``
     - zero

- The slice accepts one beat or row on every cycle with ``xb_valid`` high. It
  never stalls the bus.
- A row of maxima waits in a one-entry buffer. The top sends a row to a slice
  only while it holds that slice's row credit. It holds one after reset, spends
  it with each row, and gets it back with each ``row_done`` pulse.
- A block's slot is released by ``rel_valid`` in the cycle after its last result
  beat leaves the egress register, and the top then frees the slot.
- The top holds the slice's clock running while ``busy`` is high, from two
  cycles before a beat, row or ``cfg`` access reaches the slice, and during
  reset.
