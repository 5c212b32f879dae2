// Busy flag and tag of every slot, looked up by the mantissa head of each link.
module rde_slot_manager
  import rde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LINKS-1:0]            lookup_valid,   // mantissa head
  input  logic [LINKS-1:0][7:0]       lookup_slot,    // {slice, slot}
  input  logic [LINKS-1:0][3:0]       lookup_tag,
  output logic [LINKS-1:0]            slot_free,      // free, and this link may claim it
  output logic [LINKS-1:0]            slot_joined,    // held by the same tag
  output logic [LINKS-1:0]            slot_wait,      // held by another tag

  input  logic [LINKS-1:0]            claim,
  input  logic [SLICES-1:0]           release_valid,
  input  logic [SLICES-1:0][5:0]      release_slot
);

  localparam int ALL_SLOTS = SLICES * SLOTS;

  logic [ALL_SLOTS-1:0]      busy;
  logic [ALL_SLOTS-1:0][3:0] tag;

  // LOOKUP
  // Of several links that find one slot free, only the lowest may claim it this cycle, because its
  // tag is the one written.
  logic [LINKS-1:0] shadowed;
  logic [LINKS-1:0] found_free;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      shadowed[link] = 1'b0;
      for (int lower = 0; lower < link; lower++) begin
        shadowed[link] = shadowed[link] || (lookup_valid[lower] && (lookup_slot[lower] == lookup_slot[link]));
      end
      found_free[link] = lookup_valid[link] && !busy[lookup_slot[link]];
      slot_free[link] = found_free[link] && !shadowed[link];
      slot_joined[link] = lookup_valid[link] && busy[lookup_slot[link]] && (tag[lookup_slot[link]] == lookup_tag[link]);
      slot_wait[link] = lookup_valid[link] && busy[lookup_slot[link]] && (tag[lookup_slot[link]] != lookup_tag[link]);
    end
  end

  // CLAIM AND RELEASE
  // Claims come from granted beats, at most one a slice, so they never collide.
  logic [ALL_SLOTS-1:0] busy_next;

  always_comb begin
    busy_next = busy;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (release_valid[slice]) begin
        busy_next[{slice[1:0], release_slot[slice]}] = 1'b0;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (claim[link]) begin
        busy_next[lookup_slot[link]] = 1'b1;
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

  // A free slot's tag means nothing, so it is written whenever a link may claim the slot, granted or not.
  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (slot_free[link]) begin
        tag[lookup_slot[link]] <= lookup_tag[link];
      end
    end
  end

endmodule
