// =============================================================================
// physalis_tx.sv
// Transmit path from staging words to the lane
// =============================================================================

module physalis_tx
  import physalis_pkg::*;
(
  // Clocks and reset
  input  logic                  core_clk,         // muxed partition core clock
  input  logic                  rst_n,            // core reset, synchronized
  input  logic                  scan_en,          // test enable of the transmit clock gate
  input  logic                  tx_clock_enable,  // gate enable, must be 1 while rst_n is low

  // Sequencer control, levels sampled at every dword boundary
  // Priority link_up > send_align1 > send_align0 > send_oob, none is electrical idle
  input  logic                  link_up,          // frames, primitives, idle dwords, ALIGN insertion
  input  logic                  send_align1,      // ALIGN(1) dwords
  input  logic                  send_align0,      // ALIGN(0) dwords
  input  logic                  send_oob,         // ALIGN(0) while oob_burst, else electrical idle
  input  logic                  oob_burst,        // from physalis_oob_generate
  input  logic [1:0]            line_rate,        // RATE_*, taken at the 32-cycle cadence boundary

  // Transmit staging FIFO head, taken in the same cycle by staging_take
  input  logic [3:0]            staging_type,
  input  logic [DATA_WIDTH-1:0] staging_data,
  input  logic                  staging_valid,
  output logic                  staging_take,

  // Frame start request, one cycle ahead of the txq_start output flop
  output logic                  start_request,

  // Status pulse, filler ALIGN sent inside a frame
  output logic                  underrun,

  // Lane, launched on the gated transmit clock
  output logic                  tx_clk,
  output logic [9:0]            tx_data,
  output logic                  tx_valid,
  output logic                  tx_idle,
  output logic [1:0]            tx_rate
);

  // ---------------------------------------------------------------------------
  // Cadence
  // ---------------------------------------------------------------------------

  // One free-running count sets the character strobe, the dword boundary and
  // the start phase at every rate. A new rate is taken only where the count
  // wraps, so dword boundaries of all rates line up across a change.
  logic [4:0] cadence_count;
  logic [1:0] cadence_rate;
  logic [4:0] count_next;
  logic [1:0] rate_next;
  logic [2:0] char_mask;
  logic [4:0] dword_mask;
  logic       char_load;
  logic       dword_load;
  logic       start_phase;

  assign count_next = cadence_count + 5'd1;
  assign rate_next  = (cadence_count == 5'd31) ? line_rate : cadence_rate;

  always_comb begin
    case (rate_next)
      RATE_12G: begin
        char_mask  = 3'b000;
        dword_mask = 5'b00011;
      end
      RATE_6G: begin
        char_mask  = 3'b001;
        dword_mask = 5'b00111;
      end
      RATE_3G: begin
        char_mask  = 3'b011;
        dword_mask = 5'b01111;
      end
      default: begin
        char_mask  = 3'b111;
        dword_mask = 5'b11111;
      end
    endcase
  end

  // The txq_start flop follows start_request by one cycle and the answer is
  // at the staging head 8 cycles after that, which must be the last cycle of
  // a dword. So the phase is 10 cycles before a dword ends: 21 modulo the
  // dword length.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cadence_count <= '0;
      cadence_rate  <= RATE_1G5;
      char_load     <= 1'b0;
      dword_load    <= 1'b0;
      start_phase   <= 1'b0;
    end else begin
      cadence_count <= count_next;
      cadence_rate  <= rate_next;
      char_load     <= (count_next[2:0] & char_mask) == char_mask;
      dword_load    <= (count_next & dword_mask) == dword_mask;
      start_phase   <= ((count_next ^ 5'd21) & dword_mask) == 5'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Serializer
  // ---------------------------------------------------------------------------

  logic       char_valid;
  logic [7:0] char_data;
  logic       char_k;
  logic [1:0] char_index;
  logic       char_idle;
  logic       char_init;
  logic       char_scramble;
  logic       char_crc_feed;
  logic       char_crc_insert;
  logic [1:0] char_rate;

  physalis_tx_serializer u_serializer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .char_load       (char_load),
    .dword_load      (dword_load),
    .start_phase     (start_phase),
    .rate            (cadence_rate),
    .link_up         (link_up),
    .send_align1     (send_align1),
    .send_align0     (send_align0),
    .send_oob        (send_oob),
    .oob_burst       (oob_burst),
    .staging_type    (staging_type),
    .staging_data    (staging_data),
    .staging_valid   (staging_valid),
    .staging_take    (staging_take),
    .start_request   (start_request),
    .underrun        (underrun),
    .char_valid      (char_valid),
    .char_data       (char_data),
    .char_k          (char_k),
    .char_index      (char_index),
    .char_idle       (char_idle),
    .char_init       (char_init),
    .char_scramble   (char_scramble),
    .char_crc_feed   (char_crc_feed),
    .char_crc_insert (char_crc_insert)
  );

  always_ff @(posedge core_clk) begin
    char_rate <= rate_next;
  end

  // ---------------------------------------------------------------------------
  // Scrambler and CRC
  // ---------------------------------------------------------------------------

  logic [7:0]  scramble_key;
  logic [31:0] crc_value;
  logic [7:0]  crc_byte;
  logic [7:0]  plain_data;

  physalis_scrambler u_scrambler (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .init    (char_valid & char_init),
    .advance (char_valid & char_scramble),
    .key     (scramble_key)
  );

  physalis_crc32 u_crc (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .init    (char_valid & char_init),
    .enable  (char_valid & char_crc_feed),
    .data    (char_data),
    .crc     (crc_value)
  );

  always_comb begin
    case (char_index)
      2'd0:    crc_byte = crc_value[7:0];
      2'd1:    crc_byte = crc_value[15:8];
      2'd2:    crc_byte = crc_value[23:16];
      default: crc_byte = crc_value[31:24];
    endcase
  end

  assign plain_data = char_crc_insert ? crc_byte : char_data;

  logic       line_valid;
  logic [7:0] line_data;
  logic       line_k;
  logic       line_idle;
  logic [1:0] line_rate_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= char_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    line_data     <= char_scramble ? plain_data ^ scramble_key : plain_data;
    line_k        <= char_k;
    line_idle     <= char_idle;
    line_rate_tag <= char_rate;
  end

  // ---------------------------------------------------------------------------
  // Encoder
  // ---------------------------------------------------------------------------

  logic       code_valid;
  logic [9:0] code;
  logic [1:0] code_idle;
  logic [3:0] code_rate;

  physalis_enc8b10b u_encoder (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .valid_in  (line_valid),
    .data_in   (line_data),
    .k_in      (line_k),
    .valid_out (code_valid),
    .code_out  (code)
  );

  // Sideband kept in step with the encoder's two stages
  always_ff @(posedge core_clk) begin
    code_idle <= {code_idle[0], line_idle};
    code_rate <= {code_rate[1:0], line_rate_tag};
  end

  // ---------------------------------------------------------------------------
  // Launch
  // ---------------------------------------------------------------------------

  logic launch_clk;

  physalis_clock_gate u_clock_gate_tx (
    .clk         (core_clk),
    .enable      (tx_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  physalis_clock_forward u_clock_forward_tx (
    .clk     (launch_clk),
    .clk_out (tx_clk)
  );

  // Each character is held until the next one, so the lane sees stable data
  // between strobes at every rate
  always_ff @(posedge launch_clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_idle  <= 1'b1;
      tx_rate  <= RATE_1G5;
      tx_data  <= '0;
    end else begin
      tx_valid <= code_valid;
      if (code_valid) begin
        tx_idle <= code_idle[1];
        tx_rate <= code_rate[3:2];
        tx_data <= code;
      end
    end
  end

endmodule
