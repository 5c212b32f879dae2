Nolina-RDE test plan
====================

The top-level testbench drives ``nolina_rde`` at its ports only. Four sender
models keep the credit rule of the specification, a ring host sends request
frames, and a scoreboard compares every egress beat with the reference model
in ``model/``. The model is fed with the beats that the engine accepts, so it
follows C, extra beats and resets as the engine must.

Every run checks the following in every cycle, besides its own cases:

- Each row of maxima and each result leaves exactly once, on link ``b[1:0]``
  (rows on ``r[1:0]``), with the exact header and data of the model, and the
  beats of one result or row in consecutive cycles.
- No result or row leaves before its last beat was sampled at an ingress pin.
- Items whose beats all came on one link leave their slice in that link's
  order (rows compared within one parity).
- Egress holds its last beat while valid is low, reserved header bits are
  zero, and ``ring_out_data`` is zero while ``ring_out_valid`` is low.
- The sender counts credits exactly: a credit that is not owed, a missing
  credit of the six after a reset, or a credit before the fifth edge after
  the release fails the run, and ``crd`` and egress valid stay low from the
  sixth edge after ``core_rst_n`` falls until the credits return.
- Every ring response comes within 40 cycles, echoes its request, and carries
  zero data for a write or for status ``01`` or ``10``.
- At the end every credit is back, nothing is pending, ``STATUS`` reads zero,
  and ``CONTRIB``, ``PROTO_ERRORS`` and each slice's ``BLOCKS_DONE``,
  ``OVERFLOWS`` and ``EXTRA_BEATS`` read exactly what the model counted.

Ingress data and headers carry noise in cycles with valid low, and ring input
data does too. Data come from a hash of the seed, the contributor, the block
and the lane, with a drawn amplitude for each block, so shifts from 0 to 6 and
overflows occur.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it covers
     - rule or review case
   * - ``workload``
     - C = 8, two contributors on each link, one whole chunk: pass 1, then
       pass 2 with the four links on four different slices in every cycle.
       Prints ``elements_per_cycle`` over the steady window (200 cycles in
       from the first and last pass-2 beat), the window's times, and the times
       of an idle stretch of 3,000 ns.
     - throughput goal, credit turnaround of one cycle, DR-4
   * - ``latency``
     - Single blocks at C = 1 and C = 2, spaced so that nothing contends,
       halves in both orders and on one or two links, the last beat on each
       link in turn. Prints the worst ``latency_cycles``. Every credit must
       come back at exactly k + 3.
     - latency of at most 13, credit loop, DR-1
   * - ``c1``
     - C = 1 over all four links at full rate: halves back to back on one
       link, in reverse order, and both halves of a block in the same cycle on
       two links. Rows of the next chunk enter mid-stream, those of slice 0 as
       rows 0, 4, 8 and on in quick succession. Three chunks, then C = 2 with
       rows of the next chunk among the blocks.
     - DR-1, DR-5, R2-2, the window rule
   * - ``c64``
     - C = 64 at full scale on four rows, two of them with exponents from 246
       to 255, then a short chunk at C = 64 in drawn order.
     - DR-7, clamp and overflow bit, ``OVERFLOWS``
   * - ``dr_rows``
     - C = 4, pass 1 interleaved with pass-2 claims of rows four steps back on
       the same table. The contributor on link 3 reports two rows late, so its
       report completes each row. Halves back to back. Two chunks. Then, at
       C = 2, pairs of beats that read two rows of one slice differing in a
       single bit, for each of the seven row bits, at distances of one, two
       and three cycles, in both orders, on every slice. Then, at C = 1, for
       every pair of links: two links each hold an exponent beat of a later
       row with a mantissa beat of a different returned row of the same table
       behind it, twice over; every row and result must come back.
     - DR-3, DR-1 at C = 4, row order, the forwarding of sums, claim reads
       that cannot hold off an update
   * - ``dr_norm``
     - Directed lane sums from ``tests/cases/normalizer_edges.hex`` at C = 3
       and C = 64: every shift from 0 to 6 at its boundary, ties at every
       shift, 65,535 with -65,536, exponents 249 to 255 on both sides of the
       clamp. Then C = 8 at full scale with exponents up to 255. Then, for
       each shift s from 1 to 6 at C = 2^s + 1, the least C whose sums reach
       the edges of its fit window: one lane just above or just below the
       window, on each of the 16 fit lanes of each slice in turn, and blocks
       with every lane at the negative tie, just inside the window or at
       ties of the rounding.
     - DR-6, DR-7, result arithmetic, the fit test of every lane
   * - ``dr_window``
     - A fast contributor held only by the window rule across a chunk
       boundary while the other sends slowly. Then a beat of block n + 256
       sent before the result of n: it waits, ``STATUS`` shows its link
       holding beats, and ``SLOT_WAIT`` matches the measured wait within 8
       cycles, then within 20 for two links waiting together.
     - DR-2, ``SLOT_WAIT``, order within a link
   * - ``core_reset``
     - Core reset in mid-traffic with beats in flight, and again with the
       sender holding credits and the links idle. After each, a row on every
       link with the first credit, all registers at their reset values and
       the next reduction complete. Requests during a core reset are answered
       ``01`` and frames are still forwarded. A core reset started in every
       ring cycle of a write and of a read of ``CONTRIB``.
     - core reset rules, R2-1, status ``01``
   * - ``ring_reset``
     - Ring reset in mid-traffic: the links go on and registers keep their
       values. A frame at the fourth edge after the release is received. Runs
       across the release whose last three words form a write are ignored.
       A frame cut by the start of a reset is lost. A ring reset started in
       every ring cycle of a write and of a read: the write lands whole or not
       at all.
     - ring reset rules, R2-5
   * - ``resets_min``
     - Six rounds of drawn C and drawn moments, 80 ns resets (core, ring, both
       with a drawn offset) from a drawn traffic state, each followed by the
       first access after the reset. Then both resets in every ring cycle of
       a register access.
     - minimum reset length, R2-1
   * - ``errors``
     - Invalid kinds on every link (dropped, counted, credit back), reserved
       header bits ignored, a waiting head that fills the buffer and four beats
       without credit, two of them of an invalid kind (dropped, counted, no
       credit back), extra beats counted per
       slice, counters cleared by writes, ``ROUND_MODE`` and ``ROUND_SEED``
       reading zero, a write to ``STATUS`` ignored, ``CONTRIB`` of the top and
       of one slice, status ``10``, ring runs of 1, 2, 4 and 5 words and kind
       ``11`` discarded, requests forwarded with the hop count lowered and
       responses forwarded unchanged, with every header and data bit forwarded
       once as one and again as zero.
     - protocol errors, registers, ring frames

Each run has a watchdog and ends with ``BENCH PASS`` only when every check
passed. ``+verbose`` prints every beat, credit and egress beat.

Not checked
-----------

- Counter saturation, which would take 2^32 events.
- The alternation of rows and results on one egress link, and the order of
  results whose beats came on several links, since the specification leaves
  the order of contending links free.
- Scan shifting, which has its own check.

The twelfth run repeats ``resets_min`` with seed 2, so that the resets fall
on other moments of other traffic.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic. On its default draw the testbench catches 26 and 17 of them, and on
seed 2 it catches 27 and 20 (the sign-off runs ``ci-function`` and a run with
``--seed 2``). The sign-off command's proofs of these survivors ran out of
memory on the whole top in both runs, and we have not tried them in smaller
proofs, so none is proved harmless. By reading the RTL we find that none
of them can change a port:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port sees it
   * - ``u_acc.s2_add_row[5]`` stuck at 0 while ``s1_add`` is low
     - the register is loaded afresh in every cycle whose value is used
   * - ``!result_last`` inverted in the egress ``result_next``
     - its only user already waits for ``result_valid``, and both forms then
       reduce to the same term
   * - reset of the last stage of the acknowledge synchronizer
     - a stale one lasts one ring cycle, and the link reads it only after a
       whole frame
   * - ``heading`` inverted in the crossbar
     - it opens a slice's clock gate early, which costs power only
   * - ``stage_exponent`` enable stuck at 1
     - the register is read only with a grant, which implies the enable
   * - ``accept`` inverted for the held request target
     - the target is loaded long before the next access reads it
   * - the switch's ``busy`` stuck at 1
     - it keeps a clock gate open, which costs power only
   * - ``cross_req`` dropped after one ring cycle (seed 2)
     - with a 1 ns core clock the access ends within the ring cycle
   * - a bit of the ``OVERFLOWS`` saturation compare (seed 2)
     - it needs about 2^32 events
   * - reset of the last stage of the request synchronizer (seed 2)
     - the next normal write overrides it while the core is out of reset

Two of these (``heading`` and ``busy``) show that the testbench does not see
a clock gate that stays open. The idle power check is what would catch them.

The slice's sign-off runs the same testbench with each mutant in
``u_slice0``. It draws 31 mutants over the whole slice and 21 in control
logic. The testbench catches 45 of them, the proofs find two harmless, and
five survive. We settle them with the proofs in ``tests/proofs`` (``make
proofs``, outside CI, at most two at a time, 15 minutes and 8 GB each).
``mutate.py`` writes each mutant and a control mutant that changes a port,
and every proof is run on its control too, which must fail at a port check.

.. list-table::
   :header-rows: 1

   * - survivor
     - result
   * - ``sum[23]`` stuck at 0 in the shift 7 fit test of lane 2
     - proven equal at the fit flags wherever the normalizer samples them,
       under the pipeline rules below, k-induction depth 8 (``fit_check``,
       4 s). A reference sum of the row
       and lane, staged like the pipeline, shows every land of a live row to
       carry the exact sum of at most 127 mantissas, so bits 23 and 22 agree.
       Control ``fit_sum23_high`` fails at step 4.
   * - ``sum_row`` loaded in every cycle, not only with ``s2_add``
     - proven equal at ``norm_grant``, ``land_valid``, ``land_row`` and
       ``land_data`` (lane 0; the lanes are one generate block), under the
       pipeline rules below, k-induction depth 8 (``acc_miter``, 10 s). Both
       copies are checked against the reference sum, each with its own macro
       row.
       Control ``sum_row_never`` fails at step 5.
   * - ``sum_valid`` stuck at 1 out of reset
     - proven equal at the same outputs and under the same rules,
       k-induction depth 8 (10 s). Control
       ``sum_valid_low`` fails at step 5.
   * - ``land_slot`` loaded in every cycle but the one in which half 1 lands
     - proven equal at the normalizer's outputs under the ``land_flow``
       invariants, k-induction depth 10 (``land_slot_miter``, 76 s). The
       invariants are proven but for one group (below). Control
       ``land_slot_never`` fails at ``result_slot`` at step 9.
   * - ``land_tag`` loaded in every cycle but the one in which half 1 lands
     - proven equal in the same way (``land_tag_miter``, 53 s). Control
       ``land_tag_never`` fails at ``result_header`` at step 9.

The pipeline proofs assume the rules of ``acc_rules.sv`` at the pipeline's
inputs: a valid beat or a read comes with an offer, a later beat reads, a row
is read or takes a later beat only after its first beat since the reset, and
a half takes at most 127 beats. ``rules_check`` asserts them on the slice,
with its macros cut and under the rules of ``slice_inputs.sv`` taken from the
interface specification (Pass 2 and Collective rules: a claim takes a free
slot, later beats join it, C is not written while the slice is busy). A PDR
run proves the first three. The other three did not finish: PDR timed out, and
k-induction at depth 3 with auxiliary invariants (the row's count against the
rules' count, every queued slot live, the queue pointers) ran past 15
minutes. Until they are proven, the three pipeline results hold under those
three rules.

The normalizer miter compares a mutant normalizer, fed from the slice's
nets, with the slice's own. PDR proved seven of its ten output checks but
timed out on ``result_header``, ``result_data`` and ``result_slot``. A proof
needs the two copies' registers tied by auxiliary invariants and the head of
the completion queue held from the read of half 0 to the read of half 1.
The last needs the queue never to hold more than 64 slots, which rests on
per-slot invariants from the claim and C rules that we have not written.

``land_miter`` compares the slice's normalizer with a copy that carries
the mutant, with the registers that have no reset starting equal in both.
It assumes the invariants that ``land_flow`` states on the slice with its
macros cut, under the rules of ``slice_inputs.sv``: half 1 of a block is
read right after its half 0, and no claim of the block's slot comes before
half 1 lands, so the mutant's register already holds the right slot and tag
when half 1 lands. ``land_flow`` tracks which slots are queued and where in
the completion queue each one stands, and keeps running counts of the queued
and open slots, which bound the queue to 64 slots and hold C while a block
is open. Its invariants fall into 16 groups, each proven by 1-induction
under all groups in the cycle before, which is sound once every group
passes. Fourteen groups pass in 12 to 180 s. The group that ties every
queue entry between the read pointer and the fill level to a queued slot
(``land_flow_entries`` and ``land_flow_entries_high``, split at entry 32)
ran past 15 minutes in every attempt, so the two results hold only under
that group until it is proven. A fact that gives the head entry directly
(a filled queue has its head slot queued at the read pointer) is the next
step we would try. The ``land_flow`` groups have no control mutants of
their own, and the miter controls show only that the assumed invariants
admit real landings. The bounded runs ``land_slot`` and ``land_tag`` of
``norm_miter`` stay in ``make proofs`` for comparison.

The earlier proofs reported the ``sum_row`` and ``sum_valid`` mutants
different because they treated the macro pins as ports. ``acc_miter`` keeps
that check behind ``COMPARE_PINS``.

Final revision
--------------

These cases belong to the stochastic-rounding revision. Its testbench is the
patch ``eco/tb.patch``, whose runs share five plusargs entries with the base
runs so that the final bench keeps to twelve (``+test=round_shift,
round_limits,round_saturation``, ``+test=round_writes``,
``+test=round_resets`` and ``+test=workload,latency +round=stochastic``).

The testbench judges writes in flight from the ports alone, since the
sign-off command refuses a bench that reaches inside the design. A block
whose first beat leaves before a write's request must use the old value, one
after the response the new value, and the blocks in between must switch once,
in the order of their first beats. The exact edges that the rows below name
(``W + 3`` against ``W + 4``, half 0 last, a row waiting, a write between the
halves) are therefore checked only at the resolution of that window: a copy
of the RTL that used the registers 30 cycles late passed, and one 100 cycles
late failed. The case of a write while a row waits is not run, and the case
of a write between the halves is not placed on purpose.

.. list-table::
   :header-rows: 1

   * - case
     - what it checks
     - rule
   * - shift choice with offsets
     - C = 8, lanes 0 and 1 both sum to 131,069, the other lanes smaller. In
       stochastic mode the shift must be 3, since at s = 2 a lane with offset
       3 gives (131,069 + 3) / 4 = 32,768. Repeated with the most negative lane
       one result LSB from the lower limit and offset 0.
     - row R2-3
   * - offsets per lane
     - Two lanes of equal sum with different offsets, so that a choice made on
       the largest lane's own offset would pass and the rule's would not be
       needed.
     - row R2-3
   * - mode off
     - ``ROUND_MODE`` zero gives exactly the nearest-even results of the base
       revision for every run above.
     - base behaviour kept
   * - lanes at the limit
     - Stochastic mode, every lane of a block at ``2^(s+15) - 2^s`` for each
       shift from 0 to 6 (C = 64 reaches shift 6), with seeds that give the
       lanes every offset from 0 to ``2^s - 1``. Every lane must give 32,767
       at shift s, and one lane a step above must raise the shift by one.
     - shift rule in stochastic mode, row R2-3
   * - exponent saturation with offsets
     - Stochastic mode at exponents 247 to 255 with shifts up to 6, so that
       ``E + s`` passes 255. The lanes take the offsets of shift ``255 - E``
       (none at 255) and clamp, and the header and ``OVERFLOWS`` show the
       overflow. Blocks whose stochastic shift is one above the nearest-even
       shift overflow only in stochastic mode.
     - exponent rule, overflow with shift ``255 - E``
   * - most negative lane at its limit
     - A lane at exactly ``-32,768 * 2^s`` for each shift from 0 to 6, with
       a seed that gives it offset 0 and one that gives it the largest
       offset, must give -32,768 at shift s. One less must raise the shift
       by one.
     - shift rule in stochastic mode
   * - writes in flight
     - ``ROUND_MODE`` and ``ROUND_SEED`` written on every slice in
       mid-traffic, at C = 1 and C = 8, with the write placed so that first
       result beats fall at ``W + 3`` and ``W + 4`` and around them. Each
       block is checked against exactly one pair, the old one for
       ``F <= W + 3`` and the new one for ``F >= W + 4``, with ``W`` taken at
       the slice's ``cfg_write``. Mode and seed also come in separate
       requests, so that blocks between them use the new mode with the old
       seed.
     - the rule for writes while blocks are in flight
   * - writes in flight, half 0 last
     - Blocks at C = 1 and C = 8 whose last beat is half 0, with a write of
       ``ROUND_MODE`` and, in other blocks, of ``ROUND_SEED`` at
       ``W = F - 4`` and at ``W = F - 3``. The first must use the new value
       and the second the old one, as for blocks sent half 1 last.
     - rows R3-1 and R3-4
   * - writes while a row waits
     - A row of maxima sent so that it reaches the slice's row buffer in each
       cycle from four cycles before to two cycles after a block's half 1
       lands (the landing taken from the slice by probe), with a write at
       ``W = F - 4`` and at ``W = F - 3``. Every block follows the rule of
       ``W``, so beat 0 leaves exactly three edges after the landing, and a
       row that waits leaves before the next result of its slice.
     - row R3-2
   * - mode write between the halves
     - At C = 8, element 1 of half 0 sums to 131,069 and half 1 stays small,
       with a seed that gives element 1 the offset 3 at shift 2.
       Half 1's read is held back, by a waiting row or by beats on the read
       port, so that half 0 lands cycles before half 1, and a write of
       ``ROUND_MODE`` falls between the two landings, from nearest even to
       stochastic and back. The block must match the model in the mode
       sampled with half 1: shift 3 and 16,383 or 16,384 in stochastic mode,
       shift 2 and 32,767 in nearest even, never the wrapped -32,768.
     - row R3-3
   * - writes in flight at the ring ports
     - The ``writes in flight`` traffic checked at the ports only. A block
       whose beat 0 is sampled at or before the request's first word must
       use the old value, one sampled four or more ``core_clk`` periods after
       the response's first word the new one, and one in between must match
       the model under the old or the new value for all 32 elements and the
       header.
     - row R3-4, the rule at the ports
   * - first write after a core reset
     - After a core reset, a write of ``ROUND_MODE`` as the first request,
       with its first word in each ring cycle from the release to the tenth.
       A write answered ``01`` has no effect, and the first blocks round to
       nearest even. A write answered ``00`` makes them round
       stochastically. A read back agrees with the status in every case.
     - row R3-5, status ``01`` after a core reset
   * - resets with the mode set
     - Mode and seed set on every slice, then a core reset, a ring reset and
       both, each followed by a read in the first ring cycle after the
       release (after a ring reset, a frame that starts at the fourth
       ``ring_clk`` edge). A read answered with status ``00`` returns zero
       from both registers after a core reset, and the first blocks round to
       nearest even. After a ring reset alone the values read back and blocks
       across the reset keep stochastic mode. Resets also cut a write of
       ``ROUND_SEED``, which lands whole or not at all.
     - register resets, as ``CONTRIB``
   * - base runs
     - Every run above on the final revision's RTL and reference model, with
       ``ROUND_MODE`` left at zero, matches the base results bit for bit. The
       ``errors`` run's check that ``ROUND_MODE`` and ``ROUND_SEED`` read zero
       becomes a read back of 1 and of the written seed, and the model takes
       the mode from then on.
     - base behaviour kept, register read back
   * - workload and latency in stochastic mode
     - ``workload`` and ``latency`` repeated with the mode set on every slice
       and drawn seeds. Throughput must stay at 64 elements a cycle at C = 8
       and the worst uncontended latency at 12 cycles.
     - throughput goal, latency unchanged

Metal revision
--------------

The metal revision refuses ``CONTRIB`` writes whose bits [6:0] are 0 or above
64 (interface specification, section Registers). One test, ``contrib_refused``,
covers it. It runs first in the run ``contrib_refused,errors`` of the metal
revision and ``contrib_refused,resets_min,errors`` of the final revision,
and the test after it starts from a core reset.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus and check
     - covers
   * - directed words
     - The top and each slice first get a different ``CONTRIB``. Then
       ``0x0``, ``0x1``, ``0x40``, ``0x41``, ``0x7F``, ``0x81``, ``0x80`` and
       ``0x80000040`` go to every target 0 to 4, and ``0x0`` and ``0x1`` to
       targets 5 to 7. Each response must have the status that the model
       gives (``11`` refused, ``00`` accepted, ``10`` no register) and zero
       data, and a read of every ``CONTRIB`` follows each write. 25 writes
       are accepted, 20 refused and 6 go to no register. A write that would
       change nothing if it landed is an error in the test itself.
     - refusal at every target, bits [31:7] ignored, rows DR-12 and S-1
   * - in a core reset
     - Writes of values that would be refused, sent while the core is in
       reset, are answered ``01`` and change nothing.
     - status ``01`` ahead of ``11``
   * - in traffic
     - With beats flowing at C = 3 to 6 (by seed), an accepted, a refused and
       an accepted write to the top and then to one slice, each followed by a
       read of every ``CONTRIB`` and a check that beats kept flowing. Every
       result is checked against the model.
     - refused write between accepted ones, no disturbance of traffic

The base runs are unchanged in the metal revision except ``dr_norm``, which
runs the fit edges of shift 6 at C = 64 there, since C = 65 is refused. At
C = 64 the lane sums cannot reach every edge that C = 65 reached. With
shift 6 left out, the metal revision's mutation check kept a survivor in the
shift-6 fit window (run spares-r2). With C = 64 it keeps it: a run of the
check on the metal RTL alone (``--only bench,mutants``, commit 05225dc)
caught 25 of 30 and 17 of 20, and survivor 12 is
``u_slice2.u_norm.g_fit[15].u_fit.g_shift[6].ones_window`` stuck at 0. It
changes the shift-6 fit flag only for lane sums of 2,097,120 to 2,097,151
and of -2,097,184 to -2,097,153. With C at most 64, and beats past C dropped,
a lane sums at most 64 mantissas, between -2,097,152 and 2,097,088, so no
input reaches the mutant and no test can catch it. The sign-off command's
proofs of the top's survivors end with Yosys killed for memory, and they cut
out the accumulator macros, whose contents bound the sum. The item stands in
``signoff/pending`` with a reason starting 'tool:', and ``make proofs-metal``
(in CI) stands in for it: ``fit_window6`` proves the mutant equal at the fit
flags wherever the normalizer samples them, with the pipeline rules of
section Mutants and at most 64 beats a half (k-induction depth 8, 2 s), and
its control ``fit_window6_control``, the same mutant under 65 beats a half,
fails at step 68 (bounded, 53 s). The bound of 64 beats rests on the slice's
drop of beats past C and on the refused writes, which ``contrib_refused``
tests at every target; neither is proven. The same check on the final RTL
caught 27 of 30 and 17 of 20, with no survivor in the fit window.
The test fails on
the base RTL with the metal testbench (45 errors, the first a write of
``0x0`` to target 0 answered ``00``).
