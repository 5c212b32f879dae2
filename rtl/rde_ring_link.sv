// Ring-clock half of the register ring node: frames in and out, and the request side of the crossing.
module rde_ring_link (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_in_ring_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        cross_req,
  output logic        cross_write,
  output logic [2:0]  cross_target,
  output logic [7:0]  cross_addr,
  output logic [31:0] cross_data,
  input  logic        cross_ack,
  input  logic [1:0]  cross_status,
  input  logic [31:0] cross_rdata
);

  import rde_pkg::*;

  // RECEIVE

  logic [1:0]  run_length;   // valid words in the current run, up to three
  logic        run_discard;  // run too long, or begun before the reset ended
  logic [15:0] rx_word [3];
  logic        frame_done;

  // During reset the discard flag follows valid, so a frame that is cut by
  // the end of the reset is dropped and one that starts right after it is not.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      run_length <= '0;
      run_discard <= ring_in_valid;
    end else if (!ring_in_valid) begin
      run_length <= '0;
      run_discard <= 1'b0;
    end else if (run_length == 2'd3) begin
      run_discard <= 1'b1;
    end else begin
      run_length <= run_length + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      rx_word[2] <= ring_in_data;
      rx_word[1] <= rx_word[2];
      rx_word[0] <= rx_word[1];
    end
  end

  assign frame_done = !ring_in_valid && !run_discard && run_length == 2'd3;

  // FRAME DECODE

  logic [1:0]  rx_kind;
  logic [2:0]  rx_hop;
  logic        rx_request;
  logic        forward;
  logic        consume;
  logic [15:0] forward_header;

  assign rx_kind = rx_word[0][15:14];
  assign rx_hop = rx_word[0][13:11];
  assign rx_request = rx_kind == RING_READ || rx_kind == RING_WRITE;
  assign forward = frame_done && (rx_kind == RING_RESPONSE || (rx_request && rx_hop != 3'd0));
  assign consume = frame_done && rx_request && rx_hop == 3'd0;
  assign forward_header = rx_request ? {rx_kind, rx_hop - 3'd1, rx_word[0][10:0]} : rx_word[0];

  // REQUEST AND RESPONSE

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DRAIN,
    RESPOND
  } access_state_t;

  access_state_t access_state;
  logic [1:0]    response_status;
  logic          ack_seen;
  logic          send_response;

  rde_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  // A request waits for the core to drop its acknowledge before it answers,
  // so the crossing is idle again by the time the host sees the response.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      access_state <= IDLE;
      cross_req <= 1'b0;
    end else begin
      case (access_state)
        IDLE: begin
          if (consume && core_rst_in_ring_n) begin
            cross_req <= 1'b1;
            access_state <= REQUEST;
          end else if (consume) begin
            access_state <= RESPOND;
          end
        end
        REQUEST: begin
          if (!core_rst_in_ring_n || ack_seen) begin
            cross_req <= 1'b0;
            access_state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!ack_seen) begin
            access_state <= RESPOND;
          end
        end
        RESPOND: begin
          if (send_response) begin
            access_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Fields stay put while cross_req is high, because the core samples them
  // on its own clock once it has seen the request.
  always_ff @(posedge ring_clk) begin
    if (access_state == IDLE && consume) begin
      cross_write <= rx_kind == RING_WRITE;
      cross_target <= rx_word[0][10:8];
      cross_addr <= rx_word[0][7:0];
    end
  end

  // Request data, then the read data of the response
  always_ff @(posedge ring_clk) begin
    if (access_state == IDLE && consume) begin
      cross_data <= core_rst_in_ring_n ? {rx_word[2], rx_word[1]} : 32'd0;
      response_status <= STATUS_NOT_READY;
    end else if (access_state == REQUEST && !core_rst_in_ring_n) begin
      cross_data <= 32'd0;
      response_status <= STATUS_NOT_READY;
    end else if (access_state == REQUEST && ack_seen) begin
      cross_data <= cross_rdata;
      response_status <= cross_status;
    end
  end

  // TRANSMIT

  logic [2:0]  tx_valid;  // bit 0 drives ring_out_valid
  logic [15:0] tx_word [3];

  // A response starts only in a cycle with ring_in_valid low. No frame can
  // then complete in the next three cycles, so a frame to forward always
  // finds the transmit buffer free.
  assign send_response = access_state == RESPOND && tx_valid == 3'b000 && !ring_in_valid && !forward;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tx_valid <= '0;
      tx_word[0] <= '0;
      tx_word[1] <= '0;
      tx_word[2] <= '0;
    end else if (forward) begin
      tx_valid <= 3'b111;
      tx_word[0] <= forward_header;
      tx_word[1] <= rx_word[1];
      tx_word[2] <= rx_word[2];
    end else if (send_response) begin
      tx_valid <= 3'b111;
      tx_word[0] <= {RING_RESPONSE, response_status, cross_write, cross_target, cross_addr};
      tx_word[1] <= cross_data[15:0];
      tx_word[2] <= cross_data[31:16];
    end else begin
      tx_valid <= {1'b0, tx_valid[2:1]};
      tx_word[0] <= tx_word[1];
      tx_word[1] <= tx_word[2];
      tx_word[2] <= '0;
    end
  end

  assign ring_out_valid = tx_valid[0];
  assign ring_out_data = tx_word[0];

endmodule
