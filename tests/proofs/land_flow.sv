// Slot and pipeline invariants of the slice that tie each landing of half 1 to its half 0.
module land_flow
  import rde_pkg::TAG_WIDTH, rde_pkg::NORM_LANES, rde_pkg::SLOTS;
#(
  parameter bit ASSUME = 1'b0,      // assume the pipeline group instead of checking
  parameter int GROUP = -1          // the group checked, all by default
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 xb_valid,
  input  logic [255:0]         xb_data,
  input  logic [TAG_WIDTH-1:0] xb_tag,
  input  logic                 cfg_write,
  input  logic                 cfg_read,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata
);

  logic                     rel_valid;
  logic [5:0]               rel_slot;
  logic                     row_done;
  logic                     busy;
  logic [31:0]              cfg_rdata;
  logic [1:0]               scan_out;
  logic                     egr_valid;
  logic [31:0]              egr_header;
  logic [16*NORM_LANES-1:0] egr_data;

  rde_slice u_slice (
    .core_clk, .rst_n, .xb_valid, .xb_data, .xb_tag, .rel_valid, .rel_slot, .row_done, .busy,
    .cfg_write, .cfg_read, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .scan_en (1'b0), .scan_in (2'b00), .scan_out, .egr_valid, .egr_header, .egr_data
  );

  logic             started;
  logic [SLOTS-1:0] held;

  slice_inputs u_inputs (
    .clk (core_clk), .rst_n, .xb_valid, .xb_tag, .rel_valid, .rel_slot, .busy, .cfg_write, .cfg_addr,
    .started, .held
  );

  // QUEUE GHOST
  // A slot is queued from its push to its pop, and remembers the entry that
  // holds it. Together they show the queue's slots distinct and at most 64.
  logic [SLOTS-1:0] queued;
  logic [5:0]       position [SLOTS];
  logic             push;
  logic [5:0]       push_slot;
  logic [5:0]       head_slot;
  logic [5:0]       read_pointer;
  logic [5:0]       write_pointer;
  logic [6:0]       fill;

  assign push = u_slice.u_queue.push;
  assign push_slot = u_slice.u_queue.push_slot;
  assign head_slot = u_slice.head_slot;
  assign read_pointer = u_slice.u_queue.read_pointer;
  assign write_pointer = u_slice.u_queue.write_pointer;
  assign fill = u_slice.u_queue.fill;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        queued[s] <= 1'b0;
      end else if (push && push_slot == 6'(s)) begin
        queued[s] <= 1'b1;
        position[s] <= write_pointer;
      end else if (u_slice.pop && head_slot == 6'(s)) begin
        queued[s] <= 1'b0;
      end
    end
  end

  // SLOT STATE
  // A slot is full when both halves hold C beats, and open when either holds one.
  logic [6:0]       contrib;
  logic [SLOTS-1:0] full;
  logic [SLOTS-1:0] open;
  logic             open_start;
  logic [5:0]       in_slot;
  logic             in_half;

  assign contrib = u_slice.contrib;
  assign open_start = u_slice.u_state.open_start;
  assign in_slot = u_slice.u_state.slot;
  assign in_half = u_slice.u_state.half;

  for (genvar s = 0; s < SLOTS; s++) begin : g_count
    logic [6:0] count0;
    logic [6:0] count1;

    assign count0 = u_slice.u_state.count[s][0];
    assign count1 = u_slice.u_state.count[s][1];
    assign full[s] = count0 != 7'd0 && count1 != 7'd0 && count0 >= contrib && count1 >= contrib;
    assign open[s] = count0 != 7'd0 || count1 != 7'd0;
  end

  // RUNNING COUNTS
  // Counts of the queued and open slots below each slot number, kept as
  // registers that move with each push, pop, opening and release. A sum over
  // all slots computed afresh in each cycle left the solver without an answer.
  logic [6:0] queued_below [SLOTS+1];
  logic [6:0] open_below [SLOTS+1];

  always_ff @(posedge core_clk) begin
    for (int k = 0; k <= SLOTS; k++) begin
      if (!rst_n) begin
        queued_below[k] <= 7'd0;
        open_below[k] <= 7'd0;
      end else begin
        queued_below[k] <= queued_below[k] + 7'(push && 7'(push_slot) < 7'(k))
                         - 7'(u_slice.pop && 7'(head_slot) < 7'(k));
        open_below[k] <= open_below[k] + 7'(open_start && 7'(in_slot) < 7'(k))
                       - 7'(rel_valid && 7'(rel_slot) < 7'(k));
      end
    end
  end

  // BLOCK STAGES AFTER THE POP
  // Half 1 read, half 1 landing, landed, rounding and release, each with its slot.
  localparam int STAGES = 5;

  logic [STAGES-1:0] stage_valid;
  logic [5:0]        stage_slot [STAGES];
  logic [6:0]        s1_read_row;
  logic [6:0]        s2_norm_row;
  logic              s1_norm;
  logic              s2_norm;
  logic              half_next;
  logic [1:0]        spacing;
  logic              rounding;
  logic [1:0]        beat;
  logic              releasing;

  assign s1_read_row = u_slice.u_acc.s1_read_row;
  assign s2_norm_row = u_slice.u_acc.s2_norm_row;
  assign s1_norm = u_slice.u_acc.s1_norm;
  assign s2_norm = u_slice.u_acc.s2_norm;
  assign half_next = u_slice.u_norm.half_next;
  assign spacing = u_slice.u_norm.g_spacing.spacing;
  assign rounding = u_slice.u_norm.rounding;
  assign beat = u_slice.u_norm.beat;
  assign releasing = u_slice.u_egress.result_sent || rel_valid;

  assign stage_valid[0] = s1_norm && s1_read_row[0];
  assign stage_slot[0] = s1_read_row[6:1];
  assign stage_valid[1] = s2_norm && s2_norm_row[0];
  assign stage_slot[1] = s2_norm_row[6:1];
  assign stage_valid[2] = u_slice.u_norm.landed;
  assign stage_slot[2] = u_slice.u_norm.land_slot;
  assign stage_valid[3] = rounding;
  assign stage_slot[3] = u_slice.u_norm.block_slot;
  assign stage_valid[4] = releasing;
  assign stage_slot[4] = rel_slot;

  // QUEUE INVARIANTS
  logic [1:0]       queue_holds;
  logic [1:0]       below_holds [SLOTS];
  logic [SLOTS-1:0] entry_holds;

  assign queue_holds[0] = write_pointer == read_pointer + fill[5:0]
                       && queued_below[0] == 7'd0 && queued_below[SLOTS] == fill;
  assign queue_holds[1] = !half_next || fill != 7'd0;

  for (genvar s = 0; s < SLOTS; s++) begin : g_below
    assign below_holds[s][0] = queued_below[s + 1] == queued_below[s] + 7'(queued[s]);
    assign below_holds[s][1] = queued_below[s] <= 7'(s) && fill - queued_below[s] <= 7'(SLOTS - s);
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_entry
    logic [5:0] place;
    logic [5:0] entry;

    assign place = 6'(e) - read_pointer;
    assign entry = u_slice.u_queue.entry[e];
    assign entry_holds[e] = !(fill[6] || {1'b0, place} < fill)
                         || (queued[entry] && position[entry] == 6'(e));
  end

  // SLOT INVARIANTS
  logic [3:0] open_holds;
  logic [4:0] slot_holds [SLOTS];
  logic [6:0] open_total;

  assign open_total = u_slice.u_state.open_count;
  assign open_holds[0] = open_below[0] == 7'd0 && open_below[SLOTS] == open_total;
  assign open_holds[1] = open_total == 7'd0 || busy;
  assign open_holds[2] = !u_slice.u_state.in_valid || busy;
  assign open_holds[3] = !(u_slice.u_state.in_mant && u_slice.u_state.count[in_slot][!in_half] != 7'd0)
                      || held[in_slot];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_holds[s][0] = !queued[s] || full[s];
    assign slot_holds[s][1] = !(u_slice.u_state.count[s][0] != 7'd0 && u_slice.u_state.count[s][1] != 7'd0)
                           || held[s];
    assign slot_holds[s][2] = open_below[s + 1] == open_below[s] + 7'(open[s]);
    assign slot_holds[s][3] = open_below[s] <= 7'(s) && open_total - open_below[s] <= 7'(SLOTS - s);
    assign slot_holds[s][4] = !open[s] || busy;
  end

  // PIPELINE INVARIANTS
  // Half 1 is read right after half 0 of the same slot; its landing follows
  // the landing of half 0, and no claim of the slot comes between.
  logic [10:0]       pipeline_holds;
  logic [STAGES-1:0] stage_holds;
  logic [6:0]        apart_holds;

  assign pipeline_holds[0] = !half_next || (s1_norm ? s1_read_row == {head_slot, 1'b0}
                                                    : s2_norm_row == {head_slot, 1'b0});
  assign pipeline_holds[1] = !s1_norm || s1_read_row[0] != half_next;
  assign pipeline_holds[2] = !stage_valid[0] || s2_norm_row == {stage_slot[0], 1'b0};
  assign pipeline_holds[3] = !stage_valid[0] || (spacing == 2'd3 && (!rounding || beat >= 2'd1));
  assign pipeline_holds[4] = !stage_valid[1] || (spacing == 2'd2 && (!rounding || beat >= 2'd2));
  assign pipeline_holds[5] = !stage_valid[2] || (spacing == 2'd1 && (!rounding || beat == 2'd3));
  assign pipeline_holds[6] = !u_slice.u_egress.result_sent || !rounding || beat == 2'd0;
  assign pipeline_holds[7] = !rel_valid || !rounding || beat <= 2'd1;
  assign pipeline_holds[8] = !(u_slice.u_egress.result_sent && rel_valid);
  assign pipeline_holds[9] = !(stage_valid[0] && u_slice.u_state.in_mant && u_slice.u_state.in_claim
                               && in_slot == stage_slot[0]);
  assign pipeline_holds[10] = !half_next || queued[head_slot];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    assign stage_holds[stage] = !stage_valid[stage]
                             || (full[stage_slot[stage]] && !queued[stage_slot[stage]]);
  end

  // Only one block is ahead of rounding, and it is not the one rounding or released.
  for (genvar stage = 0; stage < 3; stage++) begin : g_apart
    assign apart_holds[2 * stage] = !(stage_valid[stage] && stage_valid[3]) || stage_slot[stage] != stage_slot[3];
    assign apart_holds[2 * stage + 1] = !(stage_valid[stage] && stage_valid[4]) || stage_slot[stage] != stage_slot[4];
  end

  assign apart_holds[6] = !(stage_valid[3] && stage_valid[4]) || stage_slot[3] != stage_slot[4];

  // CHECKS
  // Each group is checked on its own, assuming every group in the cycle
  // before, which splits one induction step into smaller ones. Runs of all
  // groups together prove them all.
  localparam int GROUPS = 16;

  logic [GROUPS-1:0] group_holds;
  logic              holds;
  logic              held_before;

  always_comb begin
    group_holds = '1;
    group_holds[0] = &queue_holds;
    group_holds[1] = &entry_holds[SLOTS/2-1:0];
    group_holds[4] = &open_holds;
    for (int s = 0; s < SLOTS; s++) begin
      group_holds[2] = group_holds[2] && below_holds[s][0];
      group_holds[3] = group_holds[3] && below_holds[s][1];
      for (int item = 0; item < 4; item++) begin
        group_holds[5 + item] = group_holds[5 + item] && slot_holds[s][item];
      end
      group_holds[12] = group_holds[12] && slot_holds[s][4];
    end
    group_holds[9] = &pipeline_holds;
    group_holds[10] = &stage_holds[2:0];
    group_holds[11] = &apart_holds;
    group_holds[13] = &stage_holds[STAGES-1:3];
    group_holds[14] = !half_next || full[head_slot];
    group_holds[15] = &entry_holds[SLOTS-1:SLOTS/2];
  end

  assign holds = &group_holds;

  always_ff @(posedge core_clk) begin
    held_before <= !started || holds;
  end

  // A proof that takes these as given needs only the pipeline group, and
  // the solver is far faster without the running counts.
  if (ASSUME) begin : g_assume
    always_comb if (started) assume (group_holds[9]);
  end else begin : g_assert
    always_comb begin
      if (started) begin
        assume (held_before);
        for (int group = 0; group < GROUPS; group++) begin
          if (GROUP < 0 || GROUP == group) assert (group_holds[group]);
        end
      end
    end
  end

endmodule
