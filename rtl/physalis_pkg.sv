// =============================================================================
// physalis_pkg.sv
// Shared widths, word types and constants
// =============================================================================

package physalis_pkg;

  // Staging FIFO depth, receive credit pool and transmit answer latency
  localparam int STAGING_DEPTH     = 16;
  localparam int RXQ_CREDITS       = 8;
  localparam int TXQ_ANSWER_CYCLES = 7;

  // Staging and stream word
  localparam int WORD_WIDTH = 72;
  localparam int DATA_WIDTH = 64;

  localparam logic [3:0] TYPE_NONE      = 4'd0;
  localparam logic [3:0] TYPE_FRAME     = 4'd1;
  localparam logic [3:0] TYPE_FRAME_ONE = 4'd2;
  localparam logic [3:0] TYPE_SOF       = 4'd3;
  localparam logic [3:0] TYPE_EOF       = 4'd4;
  localparam logic [3:0] TYPE_PRIM_FLOW = 4'd5;
  localparam logic [3:0] TYPE_PRIM      = 4'd6;
  localparam logic [3:0] TYPE_EVENT     = 4'd7;

  // Receive word flag: words of the lane were lost in staging before this one
  localparam int WORD_LOSS = 71;

  // EOF status bits on receive
  localparam int EOF_CRC_ERROR    = 0;
  localparam int EOF_CODE_ERROR   = 1;
  localparam int EOF_ABORTED      = 2;
  localparam int EOF_LENGTH_ERROR = 3;

  // Receive events
  localparam logic [3:0] EVENT_LINK_UP    = 4'd1;
  localparam logic [3:0] EVENT_LINK_DOWN  = 4'd2;
  localparam logic [3:0] EVENT_SYNC_LOST  = 4'd3;
  localparam logic [3:0] EVENT_SYNC_FOUND = 4'd4;

  // Line rates
  localparam logic [1:0] RATE_1G5 = 2'd0;
  localparam logic [1:0] RATE_3G  = 2'd1;
  localparam logic [1:0] RATE_6G  = 2'd2;
  localparam logic [1:0] RATE_12G = 2'd3;

  // Longest frame payload, CRC excluded
  localparam int MAX_FRAME_DWORDS = 263;

  // Register ring
  localparam int RING_SEL_WIDTH  = 4;
  localparam int RING_ADDR_WIDTH = 12;
  localparam int RING_DATA_WIDTH = 32;

  // First characters of primitives, decoded
  localparam logic [7:0] CHAR_K28_3 = 8'h7C;
  localparam logic [7:0] CHAR_K28_5 = 8'hBC;
  localparam logic [7:0] CHAR_K28_6 = 8'hDC;

  // Primitive dwords in wire order, first character in [7:0]. These
  // encodings are not checked against the primitive table of the standard.
  localparam logic [31:0] PRIMITIVE_ALIGN_0         = 32'h7B4A_4ABC;
  localparam logic [31:0] PRIMITIVE_ALIGN_1         = 32'h0707_07BC;
  localparam logic [31:0] PRIMITIVE_ALIGN_2         = 32'h6161_61BC;
  localparam logic [31:0] PRIMITIVE_ALIGN_3         = 32'h7B7B_7BBC;
  localparam logic [31:0] PRIMITIVE_SOF             = 32'h9BF0_18BC;
  localparam logic [31:0] PRIMITIVE_SOAF            = 32'h811E_18BC;
  localparam logic [31:0] PRIMITIVE_EOF             = 32'hF0F0_18BC;
  localparam logic [31:0] PRIMITIVE_EOAF            = 32'h9F67_18BC;
  localparam logic [31:0] PRIMITIVE_RRDY_NORMAL     = 32'hF018_81BC;
  localparam logic [31:0] PRIMITIVE_ACK             = 32'h8181_81BC;
  localparam logic [31:0] PRIMITIVE_NAK_CRC_ERROR   = 32'hE49B_81BC;
  localparam logic [31:0] PRIMITIVE_CREDIT_BLOCKED  = 32'h6767_81BC;

  // First two characters of every NOTIFY
  localparam logic [15:0] PRIMITIVE_NOTIFY_LEAD     = 16'h7FBC;

endpackage
