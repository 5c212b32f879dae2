// Crossbar from the link heads and returned rows to the four slice buses.
module rde_crossbar
  import rde_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [LINKS-1:0]                    head_valid,
  input  logic [LINKS-1:0]                    head_mantissa,
  input  logic [LINKS-1:0][12:0]              head_header,
  input  logic [LINKS-1:0][255:0]             link_data,       // beat granted in the last cycle
  input  logic [LINKS-1:0]                    link_ready,      // slot joined, or claimed with its exponent
  input  logic [LINKS-1:0]                    link_claim,      // slot free
  input  logic [LINKS-1:0]                    claim_hit,       // else the exponent comes from the table read
  input  logic [LINKS-1:0][7:0]               hit_exponent,
  input  logic [1:0][255:0]                   table_read,
  output logic [LINKS-1:0]                    link_granted,

  input  logic [1:0]                          return_valid,
  input  logic [1:0][5:0]                     return_row,
  input  logic [1:0][255:0]                   return_data,
  output logic [1:0]                          return_taken,
  input  logic [SLICES-1:0]                   row_done,

  output logic [SLICES-1:0]                   slice_wake,      // keeps the slice clock running
  output logic                                busy,

  output logic [SLICES-1:0]                   xb_valid,
  output logic [SLICES-1:0][255:0]            xb_data,
  output logic [SLICES-1:0][TAG_WIDTH-1:0]    xb_tag
);

  localparam int SOURCES = LINKS + 2;   // links, then the two tables

  function automatic logic [SOURCES-1:0] pick_next(input logic [SOURCES-1:0] request, input logic [SOURCES-1:0] last);
    logic [SOURCES-1:0] above;
    logic [SOURCES-1:0] masked;
    above = ~((last << 1) - SOURCES'(1));
    masked = request & above;
    if (masked != '0) begin
      pick_next = masked & (~masked + SOURCES'(1));
    end else begin
      pick_next = request & (~request + SOURCES'(1));
    end
  endfunction

  // ARBITRATION
  logic [SLICES-1:0]               row_credit;
  logic [SLICES-1:0][SOURCES-1:0]  request;
  logic [SLICES-1:0][SOURCES-1:0]  grant;
  logic [SLICES-1:0][SOURCES-1:0]  last;
  logic [SLICES-1:0]               heading;   // a beat or row for the slice is waiting

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      heading[slice] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        request[slice][link] = link_ready[link] && (head_header[link][1:0] == slice[1:0]);
        heading[slice] = heading[slice] || (head_valid[link] && head_mantissa[link] && (head_header[link][1:0] == slice[1:0]));
      end
      for (int t = 0; t < 2; t++) begin
        request[slice][LINKS + t] = return_valid[t] && row_credit[slice] && (return_row[t][1:0] == slice[1:0]);
        heading[slice] = heading[slice] || (return_valid[t] && (return_row[t][1:0] == slice[1:0]));
      end
      grant[slice] = pick_next(request[slice], last[slice]);
    end
  end

  always_comb begin
    link_granted = '0;
    return_taken = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      link_granted = link_granted | grant[slice][LINKS-1:0];
      return_taken = return_taken | grant[slice][LINKS +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
      row_credit <= '1;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (grant[slice] != '0) begin
          last[slice] <= grant[slice];
        end
        row_credit[slice] <= (row_credit[slice] && (grant[slice][LINKS +: 2] == '0)) || row_done[slice];
      end
    end
  end

  // STAGE
  // The data of a granted beat stays in its ingress entry for the next cycle, so only its header
  // and exponent are staged.
  logic [SLICES-1:0][SOURCES-1:0]  stage_grant;
  logic [SLICES-1:0]               stage_valid;   // copy of any stage grant, for the clock enables
  logic [LINKS-1:0][12:0]          stage_header;
  logic [LINKS-1:0]                stage_claim;
  logic [LINKS-1:0]                stage_hit;
  logic [LINKS-1:0][7:0]           stage_exponent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_grant <= '0;
      stage_valid <= '0;
    end else begin
      stage_grant <= grant;
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_valid[slice] <= grant[slice] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (head_valid[link]) begin
        stage_header[link] <= head_header[link];
        stage_claim[link] <= link_claim[link];
        stage_hit[link] <= claim_hit[link];
        stage_exponent[link] <= hit_exponent[link];
      end
    end
  end

  // SLICE BUSES
  logic [SLICES-1:0][255:0]          bus_data;
  logic [SLICES-1:0][TAG_WIDTH-1:0]  bus_tag;
  logic [LINKS-1:0][TAG_WIDTH-1:0]   link_tag;
  logic [LINKS-1:0][7:0]             read_exponent;
  logic [1:0][TAG_WIDTH-1:0]         row_tag;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_tag[link] = '0;
      link_tag[link][12:0] = stage_header[link];
      link_tag[link][TAG_KIND_LSB +: 2] = KIND_MANT;
      link_tag[link][TAG_CLAIM] = stage_claim[link];
      read_exponent[link] = table_read[stage_header[link][HDR_PARITY]][8 * stage_header[link][4:0] +: 8];
      if (stage_claim[link]) begin
        link_tag[link][TAG_EXP_LSB +: 8] = stage_hit[link] ? stage_exponent[link] : read_exponent[link];
      end
    end
    for (int t = 0; t < 2; t++) begin
      row_tag[t] = '0;
      row_tag[t][10:5] = return_row[t];
      row_tag[t][TAG_PARITY] = t[0];
      row_tag[t][TAG_KIND_LSB +: 2] = KIND_EXP;
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      bus_data[slice] = '0;
      bus_tag[slice] = '0;
      for (int link = 0; link < LINKS; link++) begin
        bus_data[slice] = bus_data[slice] | (link_data[link] & {256{stage_grant[slice][link]}});
        bus_tag[slice] = bus_tag[slice] | (link_tag[link] & {TAG_WIDTH{stage_grant[slice][link]}});
      end
      for (int t = 0; t < 2; t++) begin
        bus_data[slice] = bus_data[slice] | (return_data[t] & {256{stage_grant[slice][LINKS + t]}});
        bus_tag[slice] = bus_tag[slice] | (row_tag[t] & {TAG_WIDTH{stage_grant[slice][LINKS + t]}});
      end
    end
  end

  logic [SLICES-1:0] valid_delay1;
  logic [SLICES-1:0] valid_delay2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= '0;
      valid_delay1 <= '0;
      valid_delay2 <= '0;
    end else begin
      xb_valid <= stage_valid;
      valid_delay1 <= xb_valid;
      valid_delay2 <= valid_delay1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (stage_valid[slice]) begin
        xb_data[slice] <= bus_data[slice];
        xb_tag[slice] <= bus_tag[slice];
      end
    end
  end

  // CLOCK ENABLES
  // A slice gate opens two cycles before a beat reaches the slice and stays open two cycles after
  // it, until the slice's own busy takes over.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_wake[slice] = heading[slice] || stage_valid[slice] || xb_valid[slice] || valid_delay1[slice] || valid_delay2[slice];
    end
  end

  assign busy = (head_valid != '0) || (return_valid != '0) || (stage_valid != '0) || (xb_valid != '0)
                || (valid_delay1 != '0) || (valid_delay2 != '0) || (row_done != '0);

endmodule
