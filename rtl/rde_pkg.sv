// Sizes and field positions shared by the engine's top and slice.
package rde_pkg;

  // SIZES
  localparam int NORM_LANES = 8;                  // result lanes per cycle and slice
  localparam int EGR_WIDTH = 16 * NORM_LANES;     // egress data bits
  localparam int LANES = 16;                      // mantissas per beat
  localparam int ACC_WIDTH = 24;                  // accumulator bits
  localparam int ROW_WIDTH = LANES * ACC_WIDTH;   // 384-bit accumulator row
  localparam int SLOTS = 64;                      // slots per slice
  localparam int SLICES = 4;
  localparam int LINKS = 4;
  localparam int BUFFER_DEPTH = 6;                // ingress entries per link
  localparam int MAX_CONTRIB = 64;

  // BEAT KINDS (ingress header, crossbar tag, egress header)
  localparam logic [1:0] KIND_EXP = 2'b01;        // exponent beat, or row of maxima on egress
  localparam logic [1:0] KIND_MANT = 2'b10;       // mantissa beat, or result on egress

  // INGRESS HEADER
  localparam int HDR_BLOCK_LSB = 0;               // [10:0] block index
  localparam int HDR_HALF = 11;
  localparam int HDR_PARITY = 12;
  localparam int HDR_KIND_LSB = 13;               // [14:13]

  // CROSSBAR TAG
  localparam int TAG_BLOCK_LSB = 0;               // [10:0] block index
  localparam int TAG_HALF = 11;
  localparam int TAG_PARITY = 12;
  localparam int TAG_KIND_LSB = 13;               // [14:13]
  localparam int TAG_CLAIM = 15;                  // first beat of the block
  localparam int TAG_EXP_LSB = 16;                // [23:16] block exponent, with the claim
  localparam int TAG_WIDTH = 33;

  // EGRESS HEADER
  localparam int EGR_BLOCK_LSB = 0;               // [10:0] block index
  localparam int EGR_PARITY = 12;
  localparam int EGR_KIND_LSB = 13;               // [14:13]
  localparam int EGR_BEAT_LSB = 15;               // [16:15] beat of the result or row
  localparam int EGR_OVERFLOW = 17;
  localparam int EGR_EXP_LSB = 24;                // [31:24] result exponent

  // REGISTER RING
  localparam logic [1:0] RING_READ = 2'b00;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_RESPONSE = 2'b10;
  localparam logic [2:0] TARGET_TOP = 3'd4;
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_NOT_READY = 2'b01;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'b10;

  // TOP REGISTERS
  localparam logic [7:0] REG_CONTRIB = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_SLOT_WAIT = 8'h08;
  localparam logic [7:0] REG_PROTO_ERRORS = 8'h0C;

  // SLICE REGISTERS
  localparam logic [7:0] SREG_CONTRIB = 8'h00;
  localparam logic [7:0] SREG_ROUND_MODE = 8'h04;  // final revision
  localparam logic [7:0] SREG_ROUND_SEED = 8'h08;  // final revision
  localparam logic [7:0] SREG_BLOCKS_DONE = 8'h0C;
  localparam logic [7:0] SREG_OVERFLOWS = 8'h10;
  localparam logic [7:0] SREG_EXTRA_BEATS = 8'h14;

endpackage
