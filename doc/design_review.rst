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
passed (16 of 16 items).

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
     - ``dr_rows``. Run release-r1: passed.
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
       repair it adds 2,764 cells (release-r1). Open: a shorter feed to the
       strip's port registers, or a latch ahead of each capture register,
       would cut them further.
     - top-r5 and release-r1 (sign-off clocks and slack checks; the tree
       stage's hold repair count). Top-r5: passed, port skew 8.8 ps, hold
       +2.9 ps, 5,870 buffers. Release-r1: passed, port skew 12.2 ps, hold
       +3.6 ps, 2,764 buffers. Mended top: passed, port skew 5.6 ps.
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
