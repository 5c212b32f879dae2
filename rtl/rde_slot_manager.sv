// Busy flag and tag of every slot, and the slot state of each link's mantissa head.
module rde_slot_manager
  import rde_pkg::*;
(
  input  logic                        clk,
  input  logic                        state_clk,      // free-running, head state
  input  logic                        rst_n,

  input  logic [LINKS-1:0]            head_valid,     // mantissa head
  input  logic [LINKS-1:0][7:0]       head_slot,      // {slice, slot}
  input  logic [LINKS-1:0][3:0]       head_tag,
  input  logic [LINKS-1:0][7:0]       next_slot,      // beat that follows the head
  input  logic [LINKS-1:0][3:0]       next_tag,
  input  logic [LINKS-1:0]            advance,        // the next beat becomes head
  output logic [LINKS-1:0]            slot_free,
  output logic [LINKS-1:0]            slot_joined,    // held by the same tag
  output logic [LINKS-1:0]            slot_wait,      // held by another tag

  input  logic [LINKS-1:0]            claim,
  input  logic [SLICES-1:0]           release_valid,
  input  logic [SLICES-1:0][5:0]      release_slot
);

  localparam int ALL_SLOTS = SLICES * SLOTS;

  logic [ALL_SLOTS-1:0]      busy;
  logic [ALL_SLOTS-1:0][3:0] tag;

  // EVENTS
  // Claims reach the table one cycle after the grant, releases at once. The head state below is
  // brought up to date with the events that the table did not yet hold when it was looked up.
  logic [LINKS-1:0]            claimed;         // claims of the last cycle
  logic [LINKS-1:0][7:0]       claimed_slot;
  logic [LINKS-1:0][3:0]       claimed_tag;
  logic [LINKS-1:0]            claimed_old;     // claims of the cycle before
  logic [LINKS-1:0][7:0]       claimed_old_slot;
  logic [LINKS-1:0][3:0]       claimed_old_tag;
  logic [SLICES-1:0]           released;        // releases of the last cycle
  logic [SLICES-1:0][5:0]      released_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
      claimed_old <= '0;
      released <= '0;
    end else begin
      claimed <= claim;
      claimed_old <= claimed;
      released <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    claimed_slot <= head_slot;
    claimed_tag <= head_tag;
    claimed_old_slot <= claimed_slot;
    claimed_old_tag <= claimed_tag;
    released_slot <= release_slot;
  end

  // TABLE
  // Claims come from granted beats, at most one a slice, so they never collide, and a slot is
  // never claimed and released in one cycle.
  logic [ALL_SLOTS-1:0] busy_next;

  always_comb begin
    busy_next = busy;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (release_valid[slice]) begin
        busy_next[{slice[1:0], release_slot[slice]}] = 1'b0;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (claimed[link]) begin
        busy_next[claimed_slot[link]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (claimed[link]) begin
        tag[claimed_slot[link]] <= claimed_tag[link];
      end
    end
  end

  // HEAD STATE
  // The following beat is looked up a cycle before it becomes head. The state register holds
  // the table as it was one cycle ago, and is brought up to date here with the claims of two
  // cycles and the releases of one.
  logic [LINKS-1:0] state_busy;
  logic [LINKS-1:0] state_match;
  logic [LINKS-1:0] kept_busy;
  logic [LINKS-1:0] kept_match;
  logic [LINKS-1:0] now_busy;
  logic [LINKS-1:0] now_match;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      logic old_hit;
      logic old_match;
      logic new_hit;
      logic new_match;
      logic release_hit;
      old_hit = 1'b0;
      old_match = 1'b0;
      new_hit = 1'b0;
      new_match = 1'b0;
      release_hit = 1'b0;
      for (int other = 0; other < LINKS; other++) begin
        if (claimed_old[other] && (claimed_old_slot[other] == head_slot[link])) begin
          old_hit = 1'b1;
          old_match = claimed_old_tag[other] == head_tag[link];
        end
        if (claimed[other] && (claimed_slot[other] == head_slot[link])) begin
          new_hit = 1'b1;
          new_match = claimed_tag[other] == head_tag[link];
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (released[slice] && ({slice[1:0], released_slot[slice]} == head_slot[link])) begin
          release_hit = 1'b1;
        end
      end
      kept_busy[link] = old_hit || (state_busy[link] && !release_hit);
      kept_match[link] = old_hit ? old_match : state_match[link];
      now_busy[link] = new_hit || kept_busy[link];
      now_match[link] = new_hit ? new_match : kept_match[link];
      slot_free[link] = head_valid[link] && !now_busy[link];
      slot_joined[link] = head_valid[link] && now_busy[link] && now_match[link];
      slot_wait[link] = head_valid[link] && now_busy[link] && !now_match[link];
    end
  end

  // The beat behind an idle link is looked up while the table's clock can still be stopped, so the
  // state registers run on the free clock.
  always_ff @(posedge state_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (advance[link]) begin
        state_busy[link] <= busy[next_slot[link]];
        state_match[link] <= tag[next_slot[link]] == next_tag[link];
      end else begin
        state_busy[link] <= kept_busy[link];
        state_match[link] <= kept_match[link];
      end
    end
  end

endmodule
