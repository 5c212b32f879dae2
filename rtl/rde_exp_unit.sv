// Port arbitration, report counts, row buffers and returned rows of the two exponent tables.
module rde_exp_unit
  import rde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [6:0]                  contrib,

  input  logic [LINKS-1:0]            update_valid,    // exponent head, its row on link_data
  input  logic [LINKS-1:0]            mantissa_valid,  // mantissa head
  input  logic [LINKS-1:0]            claim_wanted,    // mantissa head on a free slot
  input  logic [LINKS-1:0]            prefetch_valid,  // mantissa beat after the head
  input  logic [LINKS-1:0][12:0]      head_header,
  input  logic [LINKS-1:0][12:0]      next_header,
  input  logic [LINKS-1:0][255:0]     link_data,
  output logic [LINKS-1:0]            update_taken,
  output logic [LINKS-1:0]            exponent_ready,  // block exponent at hand or read this cycle
  output logic [LINKS-1:0]            claim_hit,       // exponent from the row buffer
  output logic [LINKS-1:0][7:0]       hit_exponent,

  output logic [1:0]                  return_valid,
  output logic [1:0][5:0]             return_row,
  output logic [1:0][255:0]           return_data,
  input  logic [1:0]                  return_taken,

  output logic [1:0]                  table_enable,
  output logic [1:0]                  table_write,
  output logic [1:0][5:0]             table_row,
  output logic [1:0][255:0]           table_write_data,
  input  logic [1:0][255:0]           table_read,

  output logic                        busy
);

  localparam int TABLES = 2;
  localparam int ROWS = 64;

  function automatic logic [LINKS-1:0] pick_next(input logic [LINKS-1:0] request, input logic [LINKS-1:0] last);
    logic [LINKS-1:0] above;
    logic [LINKS-1:0] masked;
    above = ~((last << 1) - LINKS'(1));
    masked = request & above;
    if (masked != '0) begin
      pick_next = masked & (~masked + LINKS'(1));
    end else begin
      pick_next = request & (~request + LINKS'(1));
    end
  endfunction

  // LINK DECODE
  logic [LINKS-1:0]      parity;
  logic [LINKS-1:0][5:0] row;
  logic [LINKS-1:0][4:0] lane;
  logic [LINKS-1:0]      next_parity;
  logic [LINKS-1:0][5:0] next_row;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      parity[link] = head_header[link][HDR_PARITY];
      row[link] = head_header[link][10:5];
      lane[link] = head_header[link][4:0];
      next_parity[link] = next_header[link][HDR_PARITY];
      next_row[link] = next_header[link][10:5];
    end
  end

  // TABLE STATE
  logic [TABLES-1:0]             write_phase;       // read of an update done, write now
  logic [TABLES-1:0][5:0]        write_row;
  logic [TABLES-1:0][255:0]      write_operand;
  logic [TABLES-1:0]             issue_valid;       // claim read on the port now
  logic [TABLES-1:0][5:0]        issue_row;
  logic [TABLES-1:0]             read_pending;      // claim read data arrives now
  logic [TABLES-1:0][5:0]        read_row;
  logic [TABLES-1:0]             buffer_valid;
  logic [TABLES-1:0][5:0]        buffer_row;
  logic [TABLES-1:0][255:0]      buffer_data;
  logic [TABLES-1:0][255:0]      row_view;          // row that a hit reads this cycle
  logic [TABLES-1:0]             update_start;
  logic [TABLES-1:0][LINKS-1:0]  update_pick;

  // Row that a table holds in the next cycle without a new read
  function automatic logic held_next(input int t, input logic [5:0] wanted);
    if (issue_valid[t]) begin
      held_next = issue_row[t] == wanted;
    end else if (read_pending[t]) begin
      held_next = read_row[t] == wanted;
    end else begin
      held_next = buffer_valid[t] && (buffer_row[t] == wanted);
    end
  endfunction

  // CLAIM LOOKUP
  // While a claim read lands, only its row hits, and its data comes straight from the table. A
  // claim is also ready when its row is read this cycle, and the crossbar takes the exponent from
  // the read data in the next one.
  logic [LINKS-1:0] hit;
  logic [LINKS-1:0] issued;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      row_view[t] = read_pending[t] ? table_read[t] : buffer_data[t];
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      if (read_pending[parity[link]]) begin
        hit[link] = read_row[parity[link]] == row[link];
      end else begin
        hit[link] = buffer_valid[parity[link]] && (buffer_row[parity[link]] == row[link]);
      end
      issued[link] = issue_valid[parity[link]] && (issue_row[parity[link]] == row[link]);
      hit_exponent[link] = row_view[parity[link]][8 * lane[link] +: 8];
      claim_hit[link] = hit[link];
      exponent_ready[link] = hit[link] || issued[link];
    end
  end

  // TABLES
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [LINKS-1:0] read_request;
    logic [LINKS-1:0] read_pick;
    logic [LINKS-1:0] read_last;
    logic [LINKS-1:0][5:0] request_row;
    logic [LINKS-1:0] update_request;
    logic [LINKS-1:0] update_last;
    logic [5:0]       read_row_pick;
    logic [5:0]       update_row;
    logic [255:0]     update_data;
    logic [6:0]       count [ROWS];
    logic [6:0]       write_count;
    logic [6:0]       count_next;
    logic             direct;
    logic             completes;
    logic [255:0]     lane_max;
    logic [255:0]     write_data;

    // Claim reads are chosen a cycle ahead and issued from registers. A link asks for its head's
    // row, or else for the row of the beat behind a head that is about to leave.
    always_comb begin
      for (int link = 0; link < LINKS; link++) begin
        logic head_needs;
        logic next_needs;
        head_needs = claim_wanted[link] && (parity[link] == 1'(t)) && !held_next(t, row[link]);
        next_needs = prefetch_valid[link] && (next_parity[link] == 1'(t)) && !held_next(t, next_row[link]);
        read_request[link] = head_needs || next_needs;
        request_row[link] = head_needs ? row[link] : next_row[link];
        update_request[link] = update_valid[link] && (parity[link] == 1'(t));
      end
    end

    // Port priority: the write of a started update, then an issued claim read, then the start of
    // an update, which also holds back the next claim read.
    assign read_pick = pick_next(read_request, read_last);
    assign update_pick[t] = pick_next(update_request, update_last);
    assign update_start[t] = (update_request != '0) && !write_phase[t] && !issue_valid[t] && !return_valid[t];

    always_comb begin
      read_row_pick = '0;
      update_row = '0;
      update_data = '0;
      for (int link = 0; link < LINKS; link++) begin
        read_row_pick = read_row_pick | (request_row[link] & {6{read_pick[link]}});
        update_row = update_row | (row[link] & {6{update_pick[t][link]}});
        update_data = update_data | (link_data[link] & {256{update_pick[t][link]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid[t] <= 1'b0;
        read_last <= '0;
      end else begin
        issue_valid[t] <= (read_request != '0) && !update_start[t];
        if ((read_request != '0) && !update_start[t]) begin
          read_last <= read_pick;
        end
      end
    end

    always_ff @(posedge clk) begin
      issue_row[t] <= read_row_pick;
    end

    // Update: read in the first cycle, lane maximum written in the second
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_phase[t] <= 1'b0;
        update_last <= '0;
      end else begin
        write_phase[t] <= update_start[t];
        if (update_start[t]) begin
          update_last <= update_pick[t];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!write_phase[t]) begin
        write_row[t] <= update_row;
      end
      if (!write_phase[t] && (update_request != '0)) begin
        write_operand[t] <= update_data;
      end
    end

    // Report count, cleared when the row returns. It is read in the write cycle from the
    // registered row, so that no path runs from a link's head to the count array.
    assign write_count = count[write_row[t]];
    assign count_next = write_count + 7'd1;
    assign direct = write_count == '0;
    assign completes = count_next >= contrib;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int r = 0; r < ROWS; r++) begin
          count[r] <= '0;
        end
      end else if (write_phase[t]) begin
        count[write_row[t]] <= completes ? 7'd0 : count_next;
      end
    end

    // Table port
    always_comb begin
      for (int j = 0; j < 32; j++) begin
        if (table_read[t][8*j +: 8] > write_operand[t][8*j +: 8]) begin
          lane_max[8*j +: 8] = table_read[t][8*j +: 8];
        end else begin
          lane_max[8*j +: 8] = write_operand[t][8*j +: 8];
        end
      end
    end

    // The first report of a row replaces what the table holds.
    assign write_data = direct ? write_operand[t] : lane_max;

    assign table_enable[t] = write_phase[t] || issue_valid[t] || update_start[t];
    assign table_write[t] = write_phase[t];
    assign table_row[t] = write_phase[t] ? write_row[t] : (issue_valid[t] ? issue_row[t] : update_row);
    assign table_write_data[t] = write_data;

    // Claim read and the one-row buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[t] <= 1'b0;
        buffer_valid[t] <= 1'b0;
      end else begin
        read_pending[t] <= issue_valid[t];
        if (read_pending[t]) begin
          buffer_valid[t] <= 1'b1;
        end else if (write_phase[t] && (write_row[t] == buffer_row[t])) begin
          buffer_valid[t] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid[t]) begin
        read_row[t] <= issue_row[t];
      end
      if (read_pending[t]) begin
        buffer_row[t] <= read_row[t];
        buffer_data[t] <= table_read[t];
      end
    end

    // Returned row
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[t] <= 1'b0;
      end else if (write_phase[t] && completes) begin
        return_valid[t] <= 1'b1;
      end else if (return_taken[t]) begin
        return_valid[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!return_valid[t]) begin
        return_row[t] <= write_row[t];
        return_data[t] <= write_data;
      end
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      update_taken[link] = 1'b0;
      for (int t = 0; t < TABLES; t++) begin
        update_taken[link] = update_taken[link] || (update_start[t] && update_pick[t][link]);
      end
    end
  end

  // STATUS
  assign busy = (write_phase != '0) || (issue_valid != '0) || (read_pending != '0) || (return_valid != '0);

endmodule
