// =============================================================================
// physalis_tx_serializer.sv
// Dword selection and character serializer
// =============================================================================

module physalis_tx_serializer
  import physalis_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Cadence, flags for the cycle they are high in
  input  logic                  char_load,       // next cycle carries a character
  input  logic                  dword_load,      // next cycle starts a dword
  input  logic                  start_phase,     // frame start request phase
  input  logic [1:0]            rate,            // cadence rate

  // Sequencer control
  input  logic                  link_up,
  input  logic                  send_align1,
  input  logic                  send_align0,
  input  logic                  send_oob,
  input  logic                  oob_burst,

  // Staging FIFO head
  input  logic [3:0]            staging_type,
  input  logic [DATA_WIDTH-1:0] staging_data,
  input  logic                  staging_valid,
  output logic                  staging_take,
  output logic                  start_request,
  output logic                  underrun,

  // Character out
  output logic                  char_valid,
  output logic [7:0]            char_data,
  output logic                  char_k,
  output logic [1:0]            char_index,
  output logic                  char_idle,       // electrical idle
  output logic                  char_init,       // restart scrambler and CRC
  output logic                  char_scramble,   // data dword
  output logic                  char_crc_feed,   // frame payload
  output logic                  char_crc_insert  // replaced by the CRC byte
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // One ALIGN dword in every 128 on a link that is up
  localparam int SLOT_WIDTH = 7;

  // ---------------------------------------------------------------------------
  // Dword selection
  // ---------------------------------------------------------------------------

  logic [SLOT_WIDTH-1:0] slot_index;
  logic [1:0]            align_rotation;
  logic                  in_frame;
  logic                  crc_done;
  logic                  second_pending;
  logic [31:0]           second_dword;

  logic                  align_slot;
  logic [31:0]           align_dword;

  logic [31:0]           next_dword;
  logic                  next_primitive;
  logic                  next_idle;
  logic                  next_init;
  logic                  next_scramble;
  logic                  next_crc_feed;
  logic                  next_crc_insert;
  logic                  next_take;
  logic                  next_rotate;
  logic                  next_underrun;
  logic                  next_in_frame;
  logic                  next_crc_done;
  logic                  next_second_pending;

  assign align_slot = slot_index == '0;

  always_comb begin
    case (align_rotation)
      2'd0:    align_dword = PRIMITIVE_ALIGN_0;
      2'd1:    align_dword = PRIMITIVE_ALIGN_1;
      2'd2:    align_dword = PRIMITIVE_ALIGN_2;
      default: align_dword = PRIMITIVE_ALIGN_3;
    endcase
  end

  always_comb begin
    next_dword          = PRIMITIVE_ALIGN_0;
    next_primitive      = 1'b1;
    next_idle           = 1'b0;
    next_init           = 1'b0;
    next_scramble       = 1'b0;
    next_crc_feed       = 1'b0;
    next_crc_insert     = 1'b0;
    next_take           = 1'b0;
    next_rotate         = 1'b0;
    next_underrun       = 1'b0;
    next_in_frame       = 1'b0;
    next_crc_done       = 1'b0;
    next_second_pending = 1'b0;

    if (link_up) begin
      next_in_frame       = in_frame;
      next_crc_done       = crc_done;
      next_second_pending = second_pending;

      // Clock skew management
      if (align_slot) begin
        next_dword  = align_dword;
        next_rotate = 1'b1;

      // Second dword of a frame word
      end else if (second_pending) begin
        next_dword          = second_dword;
        next_primitive      = 1'b0;
        next_scramble       = 1'b1;
        next_crc_feed       = 1'b1;
        next_second_pending = 1'b0;

      // CRC ahead of EOF, filled in by the scrambler stage
      end else if (staging_valid && staging_type == TYPE_EOF && in_frame && !crc_done) begin
        next_dword      = '0;
        next_primitive  = 1'b0;
        next_scramble   = 1'b1;
        next_crc_insert = 1'b1;
        next_crc_done   = 1'b1;

      // Staging head
      end else if (staging_valid) begin
        next_take  = 1'b1;
        next_dword = staging_data[31:0];
        case (staging_type)
          TYPE_SOF: begin
            next_init     = 1'b1;
            next_in_frame = 1'b1;
            next_crc_done = 1'b0;
          end
          TYPE_FRAME: begin
            next_primitive      = 1'b0;
            next_scramble       = 1'b1;
            next_crc_feed       = 1'b1;
            next_second_pending = 1'b1;
          end
          TYPE_FRAME_ONE: begin
            next_primitive = 1'b0;
            next_scramble  = 1'b1;
            next_crc_feed  = 1'b1;
          end
          TYPE_EOF: begin
            next_in_frame = 1'b0;
          end
          TYPE_PRIM_FLOW, TYPE_PRIM: begin
          end
          // Words the transmitter has no use for are dropped
          default: begin
            next_dword     = '0;
            next_primitive = 1'b0;
            next_scramble  = 1'b1;
          end
        endcase

      // Nothing inside a frame: ALIGN keeps the frame legal
      end else if (in_frame) begin
        next_dword    = align_dword;
        next_rotate   = 1'b1;
        next_underrun = 1'b1;

      // Idle dword, scrambled zero
      end else begin
        next_dword     = '0;
        next_primitive = 1'b0;
        next_scramble  = 1'b1;
      end

    end else if (send_align1) begin
      next_dword = PRIMITIVE_ALIGN_1;
    end else if (send_align0) begin
      next_dword = PRIMITIVE_ALIGN_0;
    end else begin
      next_idle = !(send_oob && oob_burst);
    end
  end

  assign staging_take = dword_load & next_take;

  // ---------------------------------------------------------------------------
  // Selection state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_index     <= '0;
      align_rotation <= '0;
      in_frame       <= 1'b0;
      crc_done       <= 1'b0;
      second_pending <= 1'b0;
      underrun       <= 1'b0;
    end else begin
      underrun <= dword_load & next_underrun;
      if (dword_load) begin
        slot_index     <= slot_index + SLOT_WIDTH'(1);
        align_rotation <= align_rotation + 2'(next_rotate);
        in_frame       <= next_in_frame;
        crc_done       <= next_crc_done;
        second_pending <= next_second_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dword_load && next_take) begin
      second_dword <= staging_data[63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Character shift
  // ---------------------------------------------------------------------------

  logic [23:0] rest;
  logic        primed;

  // Characters count only from the first dword boundary after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed     <= 1'b0;
      char_valid <= 1'b0;
    end else begin
      primed     <= primed | dword_load;
      char_valid <= char_load & (primed | dword_load);
    end
  end

  always_ff @(posedge clk) begin
    if (dword_load) begin
      char_data       <= next_dword[7:0];
      rest            <= next_dword[31:8];
      char_k          <= next_primitive;
      char_index      <= 2'd0;
      char_idle       <= next_idle;
      char_init       <= next_init;
      char_scramble   <= next_scramble;
      char_crc_feed   <= next_crc_feed;
      char_crc_insert <= next_crc_insert;
    end else if (char_load) begin
      char_data  <= rest[7:0];
      rest       <= {8'd0, rest[23:8]};
      char_k     <= 1'b0;
      char_index <= char_index + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame start request
  // ---------------------------------------------------------------------------

  // The answer is loaded 10 cycles after the start phase, which is 1, 2 or 3
  // dword loads ahead by rate. Its slot must not be an ALIGN slot.
  logic [SLOT_WIDTH-1:0] answer_align_index;
  logic                  answer_in_align_slot;

  always_comb begin
    case (rate)
      RATE_12G: answer_align_index = SLOT_WIDTH'(126);
      RATE_6G:  answer_align_index = SLOT_WIDTH'(127);
      default:  answer_align_index = SLOT_WIDTH'(0);
    endcase
  end

  assign answer_in_align_slot = slot_index == answer_align_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= link_up & start_phase & !answer_in_align_slot;
    end
  end

endmodule
