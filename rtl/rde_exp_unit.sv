// Port arbitration, report counts, row buffers and returned rows of the two exponent tables.
module rde_exp_unit
  import rde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [6:0]                  contrib,

  input  logic [LINKS-1:0]            update_valid,    // exponent head
  input  logic [LINKS-1:0]            mantissa_valid,  // mantissa head
  input  logic [LINKS-1:0][12:0]      head_header,
  input  logic [LINKS-1:0][255:0]     head_data,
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

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      parity[link] = head_header[link][HDR_PARITY];
      row[link] = head_header[link][10:5];
      lane[link] = head_header[link][4:0];
    end
  end

  // TABLE STATE
  logic [TABLES-1:0]             write_phase;       // read of an update done, write now
  logic [TABLES-1:0][5:0]        write_row;
  logic [TABLES-1:0]             write_completes;
  logic [TABLES-1:0][255:0]      write_operand;
  logic [TABLES-1:0]             read_pending;      // claim read data arrives now
  logic [TABLES-1:0][5:0]        read_row;
  logic [TABLES-1:0]             buffer_valid;
  logic [TABLES-1:0][5:0]        buffer_row;
  logic [TABLES-1:0][255:0]      buffer_data;
  logic [TABLES-1:0][255:0]      row_view;          // row that a hit reads this cycle
  logic [TABLES-1:0][LINKS-1:0]  read_request;
  logic [TABLES-1:0][LINKS-1:0]  read_pick;
  logic [TABLES-1:0][LINKS-1:0]  update_request;
  logic [TABLES-1:0][LINKS-1:0]  update_pick;
  logic [TABLES-1:0]             claim_read;
  logic [TABLES-1:0]             update_start;

  // CLAIM LOOKUP
  // While a claim read lands, only its row hits, and its data comes straight from the table. Every mantissa
  // head that misses asks for a read, whether or not its slot is free, to keep the slot lookup off this path.
  logic [LINKS-1:0]            hit;
  logic [LINKS-1:0]            shared;
  logic [LINKS-1:0][LINKS-1:0] same_row;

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
      hit_exponent[link] = row_view[parity[link]][8 * lane[link] +: 8];
      for (int t = 0; t < TABLES; t++) begin
        read_request[t][link] = mantissa_valid[link] && (parity[link] == t[0]) && !hit[link];
        update_request[t][link] = update_valid[link] && (parity[link] == t[0]);
      end
      for (int other = 0; other < LINKS; other++) begin
        same_row[link][other] = (parity[link] == parity[other]) && (row[link] == row[other]);
      end
    end
  end

  // Claims of the picked row on other links share its read.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      shared[link] = 1'b0;
      for (int other = 0; other < LINKS; other++) begin
        shared[link] = shared[link] || (same_row[link][other] && claim_read[parity[other]] && read_pick[parity[other]][other]);
      end
      claim_hit[link] = hit[link];
      exponent_ready[link] = hit[link] || shared[link];
      update_taken[link] = 1'b0;
      for (int t = 0; t < TABLES; t++) begin
        update_taken[link] = update_taken[link] || (update_start[t] && update_pick[t][link]);
      end
    end
  end

  // TABLES
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [LINKS-1:0] read_last;
    logic [LINKS-1:0] update_last;
    logic [5:0]       read_row_pick;
    logic [5:0]       update_row;
    logic [255:0]     update_data;
    logic [6:0]       count [ROWS];
    logic [6:0]       count_now;
    logic [6:0]       count_next;
    logic             direct;
    logic             completes;
    logic             write;
    logic [5:0]       address;
    logic [255:0]     lane_max;
    logic [255:0]     write_data;

    // Port priority: the write of a started update, then a claim read, then the start of an update.
    assign read_pick[t] = pick_next(read_request[t], read_last);
    assign update_pick[t] = pick_next(update_request[t], update_last);
    assign claim_read[t] = (read_request[t] != '0) && !write_phase[t];
    assign update_start[t] = (update_request[t] != '0) && !write_phase[t] && !claim_read[t] && !return_valid[t];

    always_comb begin
      read_row_pick = '0;
      update_row = '0;
      update_data = '0;
      for (int link = 0; link < LINKS; link++) begin
        read_row_pick = read_row_pick | (row[link] & {6{read_pick[t][link]}});
        update_row = update_row | (row[link] & {6{update_pick[t][link]}});
        update_data = update_data | (head_data[link] & {256{update_pick[t][link]}});
      end
    end

    // Report count, cleared when the row returns
    assign count_now = count[update_row];
    assign count_next = count_now + 7'd1;
    assign direct = count_now == '0;
    assign completes = count_next >= contrib;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int r = 0; r < ROWS; r++) begin
          count[r] <= '0;
        end
      end else if (update_start[t]) begin
        count[update_row] <= completes ? 7'd0 : count_next;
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

    assign write = write_phase[t] || (update_start[t] && direct);
    assign address = write_phase[t] ? write_row[t] : (claim_read[t] ? read_row_pick : update_row);
    assign write_data = write_phase[t] ? lane_max : update_data;

    assign table_enable[t] = write_phase[t] || claim_read[t] || update_start[t];
    assign table_write[t] = write;
    assign table_row[t] = address;
    assign table_write_data[t] = write_data;

    // Update in progress
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_phase[t] <= 1'b0;
        update_last <= '0;
      end else begin
        write_phase[t] <= update_start[t] && !direct;
        if (update_start[t]) begin
          update_last <= update_pick[t];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!write_phase[t]) begin
        write_row[t] <= update_row;
        write_completes[t] <= completes;
      end
      if (!write_phase[t] && (update_request[t] != '0)) begin
        write_operand[t] <= update_data;
      end
    end

    // Claim read and the one-row buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[t] <= 1'b0;
        read_last <= '0;
        buffer_valid[t] <= 1'b0;
      end else begin
        read_pending[t] <= claim_read[t];
        if (claim_read[t]) begin
          read_last <= read_pick[t];
        end
        if (read_pending[t]) begin
          buffer_valid[t] <= !(write && (address == read_row[t]));
        end else if (write && (address == buffer_row[t])) begin
          buffer_valid[t] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (claim_read[t]) begin
        read_row[t] <= read_row_pick;
      end
      if (read_pending[t]) begin
        buffer_row[t] <= read_row[t];
        buffer_data[t] <= table_read[t];
      end
    end

    // Returned row
    // While the register is empty its row and data follow the table's write data, so that only the
    // flag waits for the late start decision.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[t] <= 1'b0;
      end else if ((write_phase[t] && write_completes[t]) || (update_start[t] && direct && completes)) begin
        return_valid[t] <= 1'b1;
      end else if (return_taken[t]) begin
        return_valid[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!return_valid[t]) begin
        return_row[t] <= address;
        return_data[t] <= write_data;
      end
    end
  end

  // STATUS
  assign busy = (write_phase != '0) || (read_pending != '0) || (return_valid != '0);

endmodule
