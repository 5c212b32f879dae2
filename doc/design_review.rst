Nolina-RDE design review
========================

Before any design work the first version of the specification was read
against the requirements, and concrete cases were worked through it step by
step. Each row below gives a failing case and its fix, or the reason why
none is needed. Rows DR-1 to DR-8 come from that review. Rows R2-1 to R2-5
come from a second reading of the specification and the requirements.

The last column names the testbench runs (the test plan, section Runs) or
the layout and sign-off runs (the table of runs) that cover each row, with
the latest recorded result. The testbench results come from run release-r1,
whose sign-off bench check ran all twelve runs of the top-level testbench and
passed (16 of 16 items). Release-r3b, the first run in which both levels pass
whole, passed every check named here again on the same RTL. Rows whose
figures it changed name it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-1
     - The last contributor sends half 0 and half 1 of a block back to back.
       The normalizer's read of half 0 falls in the cycle of that half's last
       write, and a read during a write returns the old row. At C = 1 every
       result is built from the previous block in the slot.
     - high
     - Normalizer reads go through the accumulate forwarding compare
       (distances 1 to 3), so a half still in flight is taken from the
       forwarding registers.
     - ``c1``, ``latency``, and ``dr_rows`` at C = 4. Run release-r1:
       passed, worst latency 12 cycles.
   * - DR-2
     - A fast contributor's beat of block 0 of chunk N + 1 reaches the slot
       that block 1792 of chunk N still holds. The window rule stopped at the
       chunk boundary and the tag had no chunk bit, so the beat was merged
       into the wrong block or dropped, and the reduction hung.
     - high
     - The window rule runs over one block sequence across chunks, and the
       tag carries the chunk parity. A beat that meets another tag in its
       slot waits at the head of its buffer and is counted in ``SLOT_WAIT``.
       It is never merged or dropped.
     - ``dr_window``. Run release-r1: passed.
   * - DR-3
     - Rows of maxima return one at a time, so pass-2 claims of early rows
       read a table while pass-1 read-modify-writes of later rows of the same
       chunk use its single port. Nothing arbitrated the port.
     - high
     - A claim read wins over the start of an update, an update once started
       finishes its write, and the losing beat waits in its ingress buffer.
       No row is read ahead behind an exponent beat, so every claim read
       serves a mantissa beat at or next to its link's head, which the
       crossbar grants, and claim reads hold off a waiting update only while
       beats leave.
     - ``dr_rows``. Runs release-r1 and, with two links holding exponent
       beats before returned rows, release-r8: passed.
   * - DR-4
     - With a registered credit and a sender that reuses a credit the next
       cycle, the first version counted a loop of four to five cycles. A
       buffer of three or four entries then caps a link at 48 to 51 elements
       a cycle.
     - high
     - Six entries a link. The interface specification fixes the sender's
       turnaround at one cycle and the loop at four, and six entries cover
       the loop and two cycles of contention.
     - ``workload``, throughput of at least 64 elements a cycle, and the
       credit loop in ``latency``. Run release-r1: passed, 64 elements a
       cycle.
   * - DR-5
     - Nothing lets a slice slow the crossbar. With 8 normalizer lanes at
       C = 1, blocks complete faster than their results drain, and rows of
       maxima compete for the same egress.
     - medium
     - A completed block waits in its slot, in a completion queue, until its
       results have left, so the window rule throttles the ingress and no
       result is lost. Sixteen lanes keep the full rate at C = 1, eight from
       C = 2.
     - ``c1``, ``dr_rows``. Run release-r1: passed.
   * - DR-6
     - At C = 3 with lane sums 65,535 and -65,536, a shift chosen from the
       largest magnitude is s = 1. The negative lane fits, but 65,535 rounds
       to 32,768 and wraps.
     - medium
     - The shift is the smallest for which every lane rounds into 16 bits,
       tested on the largest and the most negative sum separately.
     - ``dr_norm``. Run release-r1: passed.
   * - DR-7
     - At exponent 250 and C = 64 near full scale the shift is 6. Saturating
       the exponent at 255 left the lanes shifted by 6, so the block left at
       half its value with no mark.
     - medium
     - Past exponent 255 the lanes clamp to 16 bits at exponent 255 and the
       result header carries the overflow bit.
     - ``dr_norm``, ``c64``. Run release-r1: passed.
   * - DR-8
     - Sizing from synthesis counts misses port buffers, hold buffers into
       the SRAMs (five on each of 480 inputs a slice, 2,400 cells) and repair
       growth. The engine would land near 122,000 cells and the slice near
       56% before the final revision.
     - medium
     - ``NORM_LANES`` and the outline are set from placed counts after clock
       tree and repair. SRAM hold is met mainly by clocking the SRAMs ahead of
       the registers that drive them.
     - First placements: lanes-8, 24,632 slice instances, and top-p0,
       71,343 with a provisional slice view. Utilization check at freeze,
       slice-r4: passed, 51.0%. Register file clock lead, slice-r1: 938
       hold buffers against 1,650 in slice-r0. Run release-r1: slice 23,818 cells at
       50.5%, engine 132,894, slack checks passed (hold +3.6 ps).
   * - R2-1
     - A core reset clears the ingress buffers, but a sender that keeps the
       credits it held before the reset spends them and then the six credits
       returned after it. The buffers overflow and beats are dropped.
     - high
     - Fixed in the specification. While ``core_rst_n`` is low the sender
       holds its credit count at zero and sends nothing, and afterwards it
       counts only credits returned after the release.
     - ``core_reset`` with credits held and with beats in flight,
       ``resets_min`` and its repeat with seed 2. Run release-r1: passed.
   * - R2-2
     - Rows 0, 4 and 8 at C = 1 all go to slice 0. While results wait for
       the egress, a second row reaches the slice's one-entry row buffer
       before the first has left and overwrites it.
     - high
     - Fixed. The slice returns a row credit with ``row_done``, and the top
       sends a row to a slice only while it holds that slice's credit.
     - ``c1``, with rows 0, 4 and 8 in quick succession. Run release-r1:
       passed.
   * - R2-3
     - In the final revision a stochastic offset is added after the shift is
       chosen for nearest even. A lane sum of 131,069 at C = 8 gives s = 2,
       and with an offset of 3 instead of 0 the lane becomes 32,768.
     - high, final revision
     - The specification's shift rule for that mode applies the largest
       offset to the most positive lane and zero to the most negative, so no
       lane can pass 16 bits whatever its own offset. The final revision is
       not built yet.
     - Final revision, not built. Test plan cases "shift choice with
       offsets" (the sum 131,069 at C = 8 with offsets 0 and 3) and "offsets
       per lane", not run.
   * - R2-4
     - The clock's insertion delay at the top costs hold buffers on every
       ingress input, whose minimum delay is zero.
     - medium
     - Partly holds. The port budgets count from the mean clock arrival at
       the port registers, so the delay itself takes nothing from them, and
       run top-r5 met the budgets with 8.8 ps of port skew. But the 5%
       derate on about 290 ps of insertion at FF, with the 10 ps hold
       uncertainty, still asks for about 40 ps on each input: the tree
       stage's hold repair added about 5,870 buffers in top-r5, nearly all
       on the ingress inputs. With the kit's delay cells allowed for hold
       repair it adds 2,764 cells (release-r1). Release-r3b takes two
       buffers out of the trunk, which cuts the latency at SS from 508 to
       412 ps, but the tree stage still adds 2,684 hold cells, 1,431 of them
       on the ingress inputs, since each input bit still needs at least one
       delay cell. The flow reads each corner's slice model since
       release-r5, which takes the top's hold cells from 3,580 to 2,836,
       1,600 of them on the ingress inputs. Since then each ingress input
       takes a delay cell of about 41 ps at FF as its port buffer, and hold
       before routing mends only real misses, which leaves 587 hold cells on
       the ingress inputs (run top-x7; signed off in release-r6, release
       1.2, with 602 hold cells at the top in all).
       Open: the aim of at most 300 hold cells on the ingress inputs is
       missed. The unpadded slack of those paths centres on 0 to 2 ps at
       FF, so about half still take one cell; less insertion at the strip,
       capture registers placed so that the wire from the delay cell loads
       it, or a latch ahead of each capture register would remove them.
       None of these was tried.
     - top-r5 and release-r1 (sign-off clocks and slack checks; the tree
       stage's hold repair count). Top-r5: passed, port skew 8.8 ps, hold
       +2.9 ps, 5,870 buffers. Release-r1: passed, port skew 12.2 ps, hold
       +3.6 ps, 2,764 buffers. Mended top: passed, port skew 5.6 ps.
       Release-r3b: passed, port skew 6.5 ps, hold +7.7 ps, 2,684 cells at
       the tree. Release-r4 (release 1.0): the same layout and figures.
       Trial x5 (each corner's slice model): hold cells of all stages 2,836
       against 3,580, sign-off hold +5.2 ps. Release-r5 (release 1.1, each
       corner's slice model): passed, port skew 6.8 ps, hold +5.2 ps, 2,836
       hold cells. Top-x7e (layout only, the flow's extraction): 587 hold
       cells on the ingress inputs, 602 in all, hold +5.0 ps. Release-r6
       (release 1.2): passed, port skew 11.7 ps, hold +5.3 ps, 587 hold
       cells on the ingress inputs and 602 in all.
   * - R2-5
     - A ring reset released in the middle of a frame leaves the node
       reading the frame's remaining data words, and it decodes one as a
       header.
     - medium
     - Fixed in the specification. A frame is one unbroken run of three
       valid words followed by an idle cycle. After reset a node ignores its
       input until it sees ``valid`` low, and runs of another length are
       discarded.
     - ``ring_reset``, released inside a frame. Run release-r1: passed.

Rows R3-1 to R3-10 come from a review of the final revision's specification
by a reviewer with no part in it, working only from the requirements, the
specification and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R3-1
     - The mode and seed were sampled when half 1 lands, but the latency
       table said that with half 0 last "the two normalizer reads swap".
       Read as a swap of order, a block sent half 0 last lands half 1 at
       edge 8 and half 0 at 9, and a write at ``W = 8`` would give the old
       value at ``F = 12 = W + 4``, where the rule at the slice pin says new.
       About half of the blocks would be checked at the wrong edge.
     - high
     - The order never swaps. The normalizer always reads half 0 first and
       half 1 second, because its read row is ``{slot, half}`` with the half
       toggling from 0 after reset. Only the sources swap: with half 0 last,
       half 0 comes from forwarding and half 1 from the macros, and half 1
       lands at edge 9 for both orders. The latency table and the final
       revision now say so.
     - Test plan, section Final revision, "writes in flight, half 0 last".
       Run ``round_writes`` in the final revision's sign-off bench (final-r1):
       passed, with 34 results of the old mode and 90 of the new one sent
       half 0 last, judged at the resolution of the request and response.
   * - R3-2
     - The text gave exactly three edges from the landing of half 1 to the
       first beat at the pins, under contention too, because "a result goes
       ahead of a waiting row". A two-beat row that starts at edge 10 against
       a block landing at 9 would move beat 0 to 13, and a result that always
       goes first would break the alternation of rows and results that the
       interface specification requires.
     - high
     - The explanation was wrong, not the design. A waiting row holds back
       the read of half 1, since the normalizer requests that read only
       while the row buffer is empty, so the case cannot occur. A row that
       arrives after the read starts only in a cycle with no result beat due
       in it or the next, so its beats leave before the result's first beat
       or after its last. The waiting row leaves before the next block's
       half 1 is read, which keeps the alternation. A probe of the base RTL
       over the ``latency``, ``dr_norm``, ``c1`` and ``workload`` runs
       measured three edges for every block. The specification is reworded.
     - Test plan, section Final revision, "writes while a row waits". Not
       run: the port-level testbench does not place a row against a landing
       (final-r1).
   * - R3-3
     - Half 0's fit tests are registered when it lands, which under
       contention can be cycles before half 1. A write of ``ROUND_MODE``
       between the two landings, with 131,069 in half 0 and an offset of 3 at
       shift 2, gives shift 2 with stochastic rounding, and the element
       becomes 32,768, which wraps to -32,768.
     - medium
     - Each half registers both sets of fit flags, nearest even and
       stochastic. The mode sampled at the landing of half 1 selects one set
       from each half at the next edge, so the whole block uses one mode.
       Stated in the specification, section Final revision.
     - Test plan, section Final revision, "mode write between the halves".
       Not placed on purpose. ``round_writes`` (final-r1) passed with writes
       of ``ROUND_MODE`` in mid-traffic, which may fall between halves.
   * - R3-4
     - The rule for writes in flight was exact only at the slice's
       ``cfg_write`` pin, which is internal at the top level, and the text
       called it "not exact" at the ring ports without a bound. The
       interface specification bounded the response only by 40
       ``ring_clk`` cycles and carried neither the stochastic arithmetic nor
       the rule, so about 100 results of each slice around a write had no
       defined mode or seed at the ports.
     - medium
     - The interface specification, section Result arithmetic, now gives the
       stochastic steps and the rule at the ports. Beat 0 at or before the
       edge that samples the request's first word uses the old value, beat 0
       four or more ``core_clk`` periods after the response's first word the
       new one, and in between either, never a mix. The bounds need only two
       orderings: the core writes after the whole request has arrived, and
       the node answers only after the write, since its response waits for
       the core's acknowledge, raised the edge after the slice samples
       ``cfg_write``, to cross three synchronizer stages. The hash stays in
       the specification, which keeps the exact rule at the slice pin.
     - Test plan, section Final revision, "writes in flight at the ring
       ports" and "writes in flight". Run ``round_writes`` (final-r1):
       passed, 27 mode writes and 11 seed writes with results of both values
       in their window.
   * - R3-5
     - After a core reset alone, the node's copy of the reset clears 20 to
       30 ns after the rise, while the core leaves reset within 3 ns. A write
       of ``ROUND_MODE`` consumed in between is answered ``01`` with the core
       already running, and no edge is given from which ``00`` is certain.
     - medium
     - No change to the base interface. It gives no such edge, and its rule
       is that a request consumed while the core is in reset, or whose access
       the reset cut short, is answered ``01`` and has no effect (section
       Resets). The status tells the host whether the write was done, so the
       mode of the first blocks is defined at the ports. The testbench
       follows this rule. After a core reset it waits at least 12
       ``core_clk`` edges after the release and then five ``ring_clk``
       cycles before its first access, and requires status ``00``
       (``core_reset`` and ``resets_min``). For an access cut by a core reset
       it accepts ``00`` or ``01``. In the base RTL a request whose idle
       cycle is sampled at the fourth ``ring_clk`` edge after ``core_rst_n``
       rises, or later, is handed to the core.
     - Test plan, section Final revision, "first write after a core reset"
       and "resets with the mode set". Run ``round_resets`` (final-r1):
       passed.
   * - R3-6
     - The utilization figures did not agree. The text started from 51.2%,
       which appears nowhere else, and 260 um² over the 11,451.2 um² core
       gives 53.3% or 53.5%, not 53.9%. The "near 55%" after repair could not
       be checked.
     - low
     - Recomputed from the base slice's 50.5% of its 11,451.2 um² core, with
       delay cells for hold: 5,783 um² placed, 4,098 um² of it standard
       cells, 8% of those 328 um², 53.4% in all. The figures are marked as
       estimates, and the 55% budget leaves about 190 um² for repair.
     - Utilization check on the final revision's slice run (final-r1):
       52.2% after the tree, within the budget of 50 to 55%. Synthesis grew
       by 175.5 um², not the estimated 328 um².
   * - R3-7
     - The source of ``B[1:0]`` was not stated. The slot state was described
       with the exponent and tag only, the slice has no index pin, and a
       wrong source would change every offset.
     - low
     - The slot state keeps the low two index bits for each slot (``low``,
       taken from ``xb_tag[1:0]`` at the claim), and the normalizer takes
       them as ``meta_low`` into ``land_low`` at the landing of half 1. Named
       in the specification, sections Slice and Final revision. They equal
       the slice number, since slice ``s`` only receives blocks with
       ``b[1:0] = s``.
     - The header check of every run, passed in run release-r1 for the base
       RTL. Test plan, section Final revision, "workload and latency in
       stochastic mode", where a wrong index also changes the offsets. Run
       ``workload,latency +round=stochastic`` (final-r1): passed.
   * - R3-8
     - The shift rule read as if the largest offset were applied to the most
       positive lane, beats were given as lanes ``8k`` to ``8k + 7``, and
       "lane" meant an accumulator lane, a hash index and a normalizer lane.
     - low
     - Reworded. The fit test assumes the largest possible offset on the
       largest sum and none on the smallest, beat ``k`` carries elements
       ``k * NORM_LANES`` on, and the hash takes the element ``l``, 0 to 31.
     - Test plan, section Final revision, "lanes at the limit" and "offsets
       per lane". Runs ``round_shift``, ``round_limits`` and
       ``round_saturation`` (final-r1): passed.
   * - R3-9
     - With the reset seed of zero the offsets of element 0 form a ramp,
       ``h = 9 * B`` for blocks 0 to 14, so at shift 1 that element rounds down
       in 15 blocks in a row. The offsets also repeat in every chunk.
     - low
     - The hash is kept. The specification states the regular pattern of
       seed zero and the repetition, and that the host writes a seed drawn
       at random, nonzero, before it sets ``ROUND_MODE``, with a new one for
       each collective.
     - None needed, since it is a rule for the host. Test plan, section
       Final revision, "workload and latency in stochastic mode" uses drawn
       seeds. Run ``workload,latency +round=stochastic`` (final-r1):
       passed.
   * - R3-10
     - "Every slice port is registered on both sides of the boundary"
       contradicted the egress link, whose register in the slice drives the
       engine's pins directly. The rule at the slice pin relies on the
       second.
     - low
     - The specification, section Clocking, now exempts the egress link,
       which matches the ``egr_*`` budget of 600 ps outside the slice. Beat
       0 is then sampled at the same edge at both levels.
     - Flat timing across the hierarchy in the final revision's sign-off,
       and test plan, section Final revision, "writes in flight", which takes
       beat 0 at the engine's egress pins. Final-r1: flat timing +5.2 ps (own check, passed),
       ``round_writes`` passed.

Rows DR-9 to DR-12 come from a review of the plan for spare cells and the
first metal-only change, before any of it was built. Rows S-1 to S-8 come
from a review of the specification's sections Spare cells and Metal-only
change and the interface's refused writes, by a reviewer with no part in
them, who read them against the RTL patch, the flow scripts and the
sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-9
     - Spare flops with a tied clock are unclocked endpoints, so the check
       for unconstrained endpoints fails in both modes at both levels. Using
       one later joins its clock pin to the tree, a new sink, which the
       metal revision's frozen clock tree refuses. Made at the floorplan,
       the scan swap and stitch would take them.
     - high
     - Spare flops join the clock net of their nearest register from the
       start, so the tree builds a leaf for each among its neighbours.
       Their D is tied. They are made after the scan swap, and the stitch
       takes only scan flops (specification, section Spare cells).
     - CI's constraint and endpoint check at both levels (``ci-slice``,
       ``ci-top``). Run spares-r1: the slice's sign-off with spares passed
       ``constrained``, ``structure``, ``equiv`` and ``rtl``; the metal
       revision's frozen check kept the clock tree (0 changes).
   * - DR-10
     - The final slice's floorplan starts from the base's DEF and keeps only
       blocks, so the final slice would carry no spares and no fix inside
       it could be made in metal.
     - medium
     - Spares are a stage of their own (trial placement, then the spare
       stage) that every slice and top flow runs, the final slice's
       included.
     - The spare check on all five levels (``make spares-check``). Run
       spares-r1: 42 groups in both slices, 96 in each top.
   * - DR-11
     - The final top is an ECO on the base top, so the final revision would
       lose the refusal. With the metal patches in ``eco/``, the final flow
       would patch its RTL but not its top netlist, and its equivalence and
       bench would fail.
     - medium
     - The metal patches sit in ``eco/metal``. The final revision's copy
       takes them after its own, and the final top is an ECO on the metal
       top, whose routed DEF and netlist are its frozen start and
       reference.
     - ``contrib_refused`` in the final revision's bench (run list
       ``contrib_refused,resets_min,errors``), and the final top's
       equivalence, whose sign-off run has not been made yet. Run
       spares-r2: the final slice's sign-off bench, which runs the final
       revision's twelve runs with the metal patches, passed, and the metal
       top's equivalence with the patched RTL passed.
   * - DR-12
     - A write of ``0x81`` to target 4 has bits [6:0] at 1, so a check of
       those bits accepts it, while "any value outside 1 to 64" refuses it.
       Cases 0, 1, 64, 65 and 127 pass with either reading.
     - medium
     - The check reads bits [6:0], the bits that ``CONTRIB`` holds, and
       bits [31:7] stay ignored.
     - ``contrib_refused`` writes ``0x81``, ``0x80`` and ``0x80000040`` to
       every target, each followed by a read of every ``CONTRIB``.
   * - S-1
     - The specification names model and testbench patches in
       ``eco/metal``, which the tree did not yet hold when it was read, so
       the metal bench would not know ``contrib_refused``. The base
       testbench's ``dr_norm`` also writes C = 65 for the fit edges of shift
       6, which the change refuses.
     - high
     - Both patches are in ``eco/metal``. The testbench patch runs the fit
       edges of shift 6 in ``dr_norm`` at C = 64 in the metal and final
       revisions, since C = 65 is refused there.
     - Metal bench, runs spares-r1 and spares-r2: 16 of 16 items passed. In
       spares-r2, with shift 6 left out, the metal revision's mutation
       check caught 25 of 30 (bar 85%). With C = 64 it still catches 25: the
       survivor in the shift-6 fit window needs a sum of more than 64
       mantissas, which no input gives; it is proven equal by ``make
       proofs-metal`` and stands in ``signoff/pending`` (test plan, section
       Metal revision).
   * - S-2
     - The metal configuration listed M1 to M7 and V1 to V6 under
       ``layers``, which the frozen check holds unchanged, so every rerouted
       net failed it.
     - high
     - ``layers`` holds M8, M9, V7 and V8, which the change does not use,
       next to ``base_layers``. The specification says which layers the
       change uses.
     - Frozen check of the metal top, run spares-r1: failed on M1 to M7 with
       the first list, as the reviewer said.
   * - S-3
     - Each gate took the free spare nearest the request registers, so the
       refused-address chain zig-zagged between groups. The top's worst
       setup slack fell from +56.9 to +11.4 ps at the ECO, on a read path
       through the new decode, and on a later layout of the base top the
       same mapping missed by 82 ps on the ``CONTRIB`` write enable.
     - medium
     - Each gate takes the free spare nearest the drivers of its inputs.
       The test moved onto the request fields that the ring half holds,
       ahead of the request registers, so it lies on the crossing into the
       core, timed with 1 ns, and the register block's paths are unchanged
       (specification, section Metal-only change).
     - The metal ECO stage's report, run spares-r1: worst setup slack
       +29.6 ps, equal to the base top's in that run.
   * - S-4
     - Spare flops at the top hung on the free strip branch and switched in
       idle, which the section Idle power left out. A register made from
       one sat outside its unit's root gate and outside every scan chain.
       Each such flop also stood alone on the root's net, and the top's
       tree took 716 buffers against 311.
     - low
     - Each spare flop joins the clock net of its nearest register, behind
       the same gate. The specification states the scan and idle behaviour
       (sections Spare cells, Idle power and Scan).
     - Trial builds of the top, run spares-r1: 439 clock buffers. Idle
       power own check in the release run.
   * - S-5
     - A group at the centre of a 30 um tile can lie 42 um from a cell in
       the tile's corner, so the 25 um rule did not follow from the
       placement, and the top failed it by 0.6 um once.
     - low
     - Cover groups are placed greedily until every logic cell of the trial
       placement is within 20 um of one. The specification calls the 25 um
       a checked result.
     - Spare check on all five levels, run spares-r1.
   * - S-6
     - The cap on used spares was never set, and a second metal change had
       no path.
     - low
     - The check allows 22 used spares at the metal and final tops and none
       elsewhere. The specification says that a later change needs a stage
       of its own from the metal top.
     - Spare check, run spares-r1: 22 used at the metal and final tops.
   * - S-7
     - The ECO looked one buffer deep behind ``~addr[0]``, so a decode gate
       behind a second buffer of the slices' branch would not stop it.
     - low
     - The stage walks every buffered or inverted copy of the bit.
     - Metal ECO stage, run spares-r1: no other reader found.
   * - S-8
     - The final revision's size estimate left out the spares, "both
       revisions" named two of three, and the old status tie stays with an
       open output.
     - low
     - The estimate keeps about 138 um² for repair, the text names base,
       metal and final, and the old tie is described.
     - None needed.
