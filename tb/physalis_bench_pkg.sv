// =============================================================================
// physalis_bench_pkg.sv
// Line codec, CRC, scrambler and scoreboard for the testbench
// =============================================================================

`timescale 1ns / 1ps

package physalis_bench_pkg;

  import physalis_pkg::*;

  // ---------------------------------------------------------------------------
  // Primitives
  // ---------------------------------------------------------------------------

  // Decoded primitive dwords: byte 0 is the K character, bytes 1 to 3 follow
  // in wire order. A data character Dx.y is {y[2:0], x[4:0]}.
  function automatic logic [7:0] dchar(int x, int y);
    return 8'((y << 5) | x);
  endfunction

  function automatic logic [31:0] prim(logic [7:0] first, int x1, int y1, int x2, int y2, int x3, int y3);
    return {dchar(x3, y3), dchar(x2, y2), dchar(x1, y1), first};
  endfunction

  // Loaded from the model's primitive table at time 0, which replaces the
  // values below
  logic [31:0] PRIM_ALIGN0         = {8'h7B, 8'h4A, 8'h4A, 8'hBC};
  logic [31:0] PRIM_ALIGN1         = {8'h07, 8'h07, 8'h07, 8'hBC};
  logic [31:0] PRIM_ALIGN2         = {8'h61, 8'h61, 8'h61, 8'hBC};
  logic [31:0] PRIM_ALIGN3         = {8'h7B, 8'h7B, 8'h7B, 8'hBC};
  logic [31:0] PRIM_NOTIFY         = {8'h7F, 8'h7F, 8'h7F, 8'hBC};
  logic [31:0] PRIM_SOF            = {8'h9B, 8'hF0, 8'h18, 8'hBC};
  logic [31:0] PRIM_EOF            = {8'hF0, 8'hF0, 8'h18, 8'hBC};
  logic [31:0] PRIM_RRDY           = {8'h4A, 8'h4A, 8'h61, 8'hBC};
  logic [31:0] PRIM_ACK            = {8'h67, 8'h07, 8'h61, 8'hBC};
  logic [31:0] PRIM_NAK            = {8'h07, 8'h67, 8'h61, 8'hBC};
  logic [31:0] PRIM_CREDIT_BLOCKED = {8'h4A, 8'h61, 8'h61, 8'hBC};
  logic [31:0] PRIM_OPEN_ACCEPT    = {8'hF0, 8'hF0, 8'hF0, 8'hBC};
  logic [31:0] PRIM_DONE           = {8'h9B, 8'h61, 8'h61, 8'hBC};
  logic [31:0] PRIM_CLOSE          = {8'h02, 8'h1E, 8'h02, 8'hBC};
  logic [31:0] PRIM_BREAK          = {8'h67, 8'h18, 8'h02, 8'hBC};
  logic [31:0] PRIM_HARD_RESET     = {8'h02, 8'h02, 8'h02, 8'hBC};
  logic [31:0] PRIM_SOAF           = {8'h81, 8'h1E, 8'h18, 8'hBC};
  logic [31:0] PRIM_EOAF           = {8'h9F, 8'h67, 8'h18, 8'hBC};

  function automatic bit is_frame_start(logic [31:0] dword);
    return dword == PRIM_SOF || dword == PRIM_SOAF;
  endfunction

  function automatic bit is_frame_end(logic [31:0] dword);
    return dword == PRIM_EOF || dword == PRIM_EOAF;
  endfunction

  function automatic bit is_align(logic [31:0] dword);
    return dword == PRIM_ALIGN0 || dword == PRIM_ALIGN1 || dword == PRIM_ALIGN2 || dword == PRIM_ALIGN3;
  endfunction

  function automatic bit is_dropped_prim(logic [31:0] dword);
    return is_align(dword) || dword == PRIM_NOTIFY;
  endfunction

  function automatic bit is_flow_prim(logic [31:0] dword);
    return dword == PRIM_RRDY || dword == PRIM_ACK || dword == PRIM_NAK || dword == PRIM_CREDIT_BLOCKED;
  endfunction

  // ---------------------------------------------------------------------------
  // 8b/10b codec
  // ---------------------------------------------------------------------------

  // Codes are held as abcdeifghj with a in bit 9. The lane pins carry a in
  // bit 0 (first bit on the wire), so line_order reverses the bits.
  function automatic logic [9:0] line_order(logic [9:0] code);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) begin
      result[i] = code[9-i];
    end
    return result;
  endfunction

  function automatic logic [5:0] table_5b6b(int x);
    case (x)
      0:  return 6'b100111;
      1:  return 6'b011101;
      2:  return 6'b101101;
      3:  return 6'b110001;
      4:  return 6'b110101;
      5:  return 6'b101001;
      6:  return 6'b011001;
      7:  return 6'b111000;
      8:  return 6'b111001;
      9:  return 6'b100101;
      10: return 6'b010101;
      11: return 6'b110100;
      12: return 6'b001101;
      13: return 6'b101100;
      14: return 6'b011100;
      15: return 6'b010111;
      16: return 6'b011011;
      17: return 6'b100011;
      18: return 6'b010011;
      19: return 6'b110010;
      20: return 6'b001011;
      21: return 6'b101010;
      22: return 6'b011010;
      23: return 6'b111010;
      24: return 6'b110011;
      25: return 6'b100110;
      26: return 6'b010110;
      27: return 6'b110110;
      28: return 6'b001110;
      29: return 6'b101110;
      30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 4b codes for a running disparity of -1 before the block
  function automatic logic [3:0] table_3b4b(int y, bit alternate);
    case (y)
      0: return 4'b1011;
      1: return 4'b1001;
      2: return 4'b0101;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b1010;
      6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] table_3b4b_k(int y);
    case (y)
      0: return 4'b1011;
      1: return 4'b0110;
      2: return 4'b1010;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b0101;
      6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic int ones(logic [9:0] bits, int width);
    int count = 0;
    for (int i = 0; i < width; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // Running disparity after a code (1 = positive), from its sub-blocks.
  // The balanced 000111 and 0011 end positive, 111000 and 1100 negative.
  function automatic bit disparity_after(logic [9:0] code, bit rd);
    logic [5:0] six  = code[9:4];
    logic [3:0] four = code[3:0];
    bit result = rd;
    if (ones({4'b0, six}, 6) > 3 || six == 6'b000111) result = 1'b1;
    if (ones({4'b0, six}, 6) < 3 || six == 6'b111000) result = 1'b0;
    if (ones({6'b0, four}, 4) > 2 || four == 4'b0011) result = 1'b1;
    if (ones({6'b0, four}, 4) < 2 || four == 4'b1100) result = 1'b0;
    return result;
  endfunction

  function automatic bit valid_k(logic [7:0] value);
    return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
  endfunction

  // Returns {running disparity after, abcdeifghj}
  function automatic logic [10:0] encode_char(logic [7:0] value, bit is_k, bit rd);
    int x = int'(value[4:0]);
    int y = int'(value[7:5]);
    logic [5:0] six;
    logic [3:0] four;
    bit rd_mid;
    bit alternate;

    six = (is_k && x == 28) ? 6'b001111 : table_5b6b(x);
    if (rd && (ones({4'b0, six}, 6) != 3 || x == 7)) begin
      six = ~six;
    end
    rd_mid = rd;
    if (ones({4'b0, six}, 6) > 3) rd_mid = 1'b1;
    if (ones({4'b0, six}, 6) < 3) rd_mid = 1'b0;

    if (is_k) begin
      four = table_3b4b_k(y);
      if (rd_mid) four = ~four;
    end else begin
      alternate = (!rd_mid && (x == 17 || x == 18 || x == 20)) || (rd_mid && (x == 11 || x == 13 || x == 14));
      four = table_3b4b(y, alternate);
      if (rd_mid && (ones({6'b0, four}, 4) != 2 || y == 3)) four = ~four;
    end
    return {disparity_after({six, four}, rd), six, four};
  endfunction

  // Decode table indexed by abcdeifghj: valid in each running disparity,
  // K flag and value. Built once at time 0 by build_codec_tables.
  bit         code_valid [2][1024];
  bit         code_is_k  [1024];
  logic [7:0] code_value [1024];

  function automatic void build_codec_tables();
    logic [10:0] encoded;
    for (int c = 0; c < 1024; c++) begin
      code_valid[0][c] = 1'b0;
      code_valid[1][c] = 1'b0;
      code_is_k[c]     = 1'b0;
      code_value[c]    = 8'h00;
    end
    for (int k = 0; k < 2; k++) begin
      for (int v = 0; v < 256; v++) begin
        if (k == 1 && !valid_k(8'(v))) continue;
        for (int rd = 0; rd < 2; rd++) begin
          encoded = encode_char(8'(v), bit'(k), bit'(rd));
          code_valid[rd][encoded[9:0]] = 1'b1;
          code_is_k[encoded[9:0]]      = bit'(k);
          code_value[encoded[9:0]]     = 8'(v);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-32 and scrambler
  // ---------------------------------------------------------------------------

  // Payload bytes in wire order, each most significant bit first. Stream
  // dwords carry the first byte in bits 7:0, while the CRC and the scrambler
  // word go on the wire bits 31:24 first, hence the byte swaps.
  localparam logic [31:0] CRC_POLY    = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704DD7B;

  function automatic logic [31:0] byte_swap(logic [31:0] dword);
    return {dword[7:0], dword[15:8], dword[23:16], dword[31:24]};
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
    logic [31:0] result = crc ^ {value, 24'h0};
    for (int i = 0; i < 8; i++) begin
      result = result[31] ? ((result << 1) ^ CRC_POLY) : (result << 1);
    end
    return result;
  endfunction

  function automatic logic [31:0] crc_dword(logic [31:0] crc, logic [31:0] dword);
    logic [31:0] result = crc;
    for (int i = 0; i < 4; i++) begin
      result = crc_byte(result, dword[8*i +: 8]);
    end
    return result;
  endfunction

  // CRC dword as it follows the payload, in stream byte order
  function automatic logic [31:0] crc_final(logic [31:0] crc);
    return byte_swap(~crc);
  endfunction

  localparam logic [15:0] SCRAMBLER_INIT  = 16'hFFFF;
  localparam logic [31:0] SCRAMBLER_FIRST = 32'hC2D2768D;

  // Steps the register 32 times: returns {next state, word}. Bit i of the
  // word is bit 15 of the register before step i.
  function automatic logic [47:0] scramble_step(logic [15:0] state);
    logic [15:0] next = state;
    logic [31:0] word;
    for (int i = 0; i < 32; i++) begin
      word[i] = next[15];
      next = {next[14:0], 1'b0} ^ (next[15] ? 16'hA011 : 16'h0000);
    end
    return {next, word};
  endfunction

  // Mask for a stream dword
  function automatic logic [31:0] scramble_mask(logic [31:0] word);
    return byte_swap(word);
  endfunction

  // Codec, CRC and scrambler against published values
  function automatic void line_self_check();
    logic [10:0] encoded;
    logic [31:0] crc = CRC_INIT;
    logic [47:0] step;
    string       digits = "123456789";

    encoded = encode_char(8'hBC, 1'b1, 1'b0);
    check(encoded[9:0] == 10'b0011111010, "8b/10b: K28.5 at RD-");
    encoded = encode_char(8'hBC, 1'b1, 1'b1);
    check(encoded[9:0] == 10'b1100000101, "8b/10b: K28.5 at RD+");
    encoded = encode_char(8'h4A, 1'b0, 1'b0);
    check(encoded[9:0] == 10'b0101010101, "8b/10b: D10.2 at RD-");
    encoded = encode_char(8'hB5, 1'b0, 1'b1);
    check(encoded[9:0] == 10'b1010101010, "8b/10b: D21.5 at RD+");
    encoded = encode_char(8'h00, 1'b0, 1'b0);
    check(encoded[9:0] == 10'b1001110100, "8b/10b: D0.0 at RD-");
    encoded = encode_char(8'h7C, 1'b1, 1'b0);
    check(encoded[9:0] == 10'b0011110011, "8b/10b: K28.3 at RD-");
    encoded = encode_char(8'hF1, 1'b0, 1'b0);
    check(encoded[9:0] == 10'b1000110111, "8b/10b: D17.7 at RD-");

    for (int i = 0; i < digits.len(); i++) begin
      crc = crc_byte(crc, digits[i]);
    end
    check(crc == 32'h0376E6E7, $sformatf("CRC-32 check value %08h", crc));

    step = scramble_step(SCRAMBLER_INIT);
    check(step[31:0] == SCRAMBLER_FIRST, $sformatf("scrambler first word %08h", step[31:0]));
    step = scramble_step(step[47:32]);
    check(step[31:0] == 32'h1F26B368, $sformatf("scrambler second word %08h", step[31:0]));
  endfunction

  // ---------------------------------------------------------------------------
  // Lane state shared between the peer, the engine model and the sequences
  // ---------------------------------------------------------------------------

  localparam int LANES = 4;

  typedef enum int {
    PEER_SILENT,
    PEER_OOB,
    PEER_NEGOTIATE,
    PEER_LINK
  } peer_mode_t;

  // One dword for the peer to send: a primitive (K character first) or a
  // payload dword, with optional line faults
  typedef struct {
    logic [31:0] data;
    bit          is_prim;
    bit          start_frame;
    int          fault_char;
    int          fault_kind;
    logic [9:0]  fault_code;
    int          tag;
    bit          raw;
    logic [39:0] raw_codes;
  } line_dword_t;

  localparam int FAULT_NONE      = 0;
  localparam int FAULT_CODE      = 1;
  localparam int FAULT_DISPARITY = 2;
  localparam int FAULT_SUBBLOCKS = 3;

  // A control character in place of a data character, encoded at the
  // running disparity of the line: K28.5 or K28.3
  localparam int FAULT_COMMA     = 4;
  localparam int FAULT_CONTROL   = 5;

  // The code in fault_code (abcdeifghj) in place of the character
  localparam int FAULT_GIVEN     = 6;

  // Expected stream word, with the time of the first character at the pin
  typedef struct {
    logic [71:0] word;
    bit          data_unknown;
    int          tag;
    int          order;
    bit          required;
    bit          uncounted;
  } expect_word_t;

  // Peer control, one entry per lane
  typedef enum int {
    ROLE_FOLLOWER,
    ROLE_LEADER
  } peer_role_t;

  real        core_period_ns = 0.833;
  real        peer_ppm       [LANES] = '{default: 0};
  peer_role_t peer_role      [LANES] = '{default: ROLE_FOLLOWER};
  int         peer_max_rate  [LANES] = '{default: 0};
  bit         peer_start     [LANES] = '{default: 0};
  bit         peer_initiate  [LANES] = '{default: 0};
  peer_mode_t peer_mode      [LANES] = '{default: PEER_SILENT};
  int         peer_line_rate [LANES] = '{default: 0};
  bit         peer_link_up   [LANES] = '{default: 0};
  int         peer_credit    [LANES] = '{default: 0};
  int         peer_align_interval = 128;
  int         negotiation_idle_min = 100;

  // NOTIFY in place of every ALIGN once the link is up
  bit         peer_skew_notify [LANES] = '{default: 0};

  // Leader timing, used only when the peer runs speed negotiation itself
  real        leader_rcdt_ns = 400.0;
  real        leader_sntt_ns = 3000.0;
  real        leader_snlt_ns = 2500.0;

  // OOB signals sent on request, for the timing edge cases
  bit         oob_request          [LANES] = '{default: 0};
  real        oob_request_burst_ns [LANES] = '{default: 0};
  real        oob_request_idle_ns  [LANES] = '{default: 0};
  int         oob_request_bursts   [LANES] = '{default: 0};
  real        oob_request_final_ns [LANES] = '{default: 0};
  bit         peer_squelch_force   [LANES] = '{default: 0};

  // An initiating peer that sends its COMSAS straight after its COMINIT,
  // without waiting for the far end's COMINIT
  bit         peer_comsas_early    [LANES] = '{default: 0};

  // A one-off delay of the lane's next rx_clk rising edge, which steps the
  // phase of rx_clk against core_clk
  real        peer_phase_step_ns   [LANES] = '{default: 0};

  // OOB signals seen from the far end
  localparam int OOB_NONE    = 0;
  localparam int OOB_COMWAKE = 1;
  localparam int OOB_COMINIT = 2;
  localparam int OOB_COMSAS  = 3;

  int         oob_detected   [LANES][$];
  int         oob_completed  [LANES][$];
  int         oob_bursts_checked [LANES] = '{default: 0};
  realtime    oob_detected_ns[LANES][$];
  int         negotiated_rate[LANES] = '{default: 0};

  // Dwords for the peer to send
  line_dword_t peer_line_q [LANES][$];
  realtime     tag_sent_ns [int];
  realtime     tag_taken_ns [int];
  int          next_tag = 1;

  // Transmit expectations: what the engine wrote to a lane, checked at the peer
  class tx_expect_item;
    bit          is_frame;
    logic [31:0] prim;
    logic [31:0] start_dword;
    logic [31:0] end_dword;
    logic [31:0] payload[$];
    int          order;
    realtime     written_ns;
    int          wire_frame_at_write;
    int          wire_dwords_at_write;
  endclass

  tx_expect_item tx_ordered_q [LANES][$];
  tx_expect_item tx_flow_q    [LANES][$];
  int            tx_sequence = 0;
  int            tx_frames_checked [LANES] = '{default: 0};
  int            tx_aligns_checked [LANES] = '{default: 0};
  int            tx_prims_checked  [LANES] = '{default: 0};
  longint        tx_payload_bytes  [LANES] = '{default: 0};
  bit            tx_check_enable   [LANES] = '{default: 0};
  real           transmit_latency_worst [LANES] = '{default: 0};

  // Frame on the transmit wire: frames begun, and dwords after the SOF of
  // the last one, as the peer receives them
  int            tx_wire_frames       [LANES] = '{default: 0};
  int            tx_wire_frame_dwords [LANES] = '{default: 0};

  // Frame dwords on the wire between a PRIM_FLOW word's write and its own
  // dword, for those written and sent inside one frame
  int            tx_flow_behind [LANES][$];

  // Receive words recorded as taken, for the runs that account for losses
  // after the whole run. Bit 71 of a receive word is the loss flag, and the
  // type is then read from bits 70:68.
  localparam int RX_LOSS_FLAG = 71;

  bit           rx_record   [LANES] = '{default: 0};
  logic [71:0]  rx_record_q [LANES][$];

  // Receive expectations: what the peer sent, checked on pe_rx
  expect_word_t rx_ordered_q [LANES][$];
  expect_word_t rx_flow_q    [LANES][$];
  int           rx_sequence = 0;
  bit           rx_check_enable    [LANES] = '{default: 0};
  bit           rx_lossy           [LANES] = '{default: 0};
  bit           rx_sync_events_free [LANES] = '{default: 0};
  int           rx_sync_lost_seen   [LANES] = '{default: 0};
  int           rx_sync_found_seen  [LANES] = '{default: 0};
  int           rx_words_skipped   [LANES] = '{default: 0};
  int           rx_frame_words     [LANES] = '{default: 0};
  int           rx_eofs_passed     [LANES] = '{default: 0};
  int           rx_frames_checked  [LANES] = '{default: 0};
  int           rx_prims_checked   [LANES] = '{default: 0};
  int           rx_items_ordered   [LANES] = '{default: 0};
  int           rx_flow_held       [LANES] = '{default: 0};
  real          rx_held_after      [LANES] = '{LANES{1.0e9}};
  longint       rx_payload_bytes   [LANES] = '{default: 0};
  real          receive_latency_worst [LANES] = '{default: 0};
  real          receive_latency_limit  [LANES] = '{LANES{1.0e9}};
  real          transmit_latency_limit [LANES] = '{LANES{1.0e9}};
  real          transmit_latency_limit_in_frame [LANES] = '{LANES{1.0e9}};

  // Wire dwords expected on transmit from the model, {primitive, dword}:
  // ordered dwords only, without ALIGN, idle and flow-control dwords
  logic [32:0]  tx_wire_expect [LANES][$];
  int           tx_wire_checked [LANES] = '{default: 0};

  // Stream words for the engine to write, per lane, with what to expect
  typedef struct {
    logic [71:0] word;
    bit          last;
    bit          is_frame;
  } engine_word_t;

  engine_word_t engine_tx_q [LANES][$];
  engine_word_t engine_flow_q [LANES][$];
  bit           engine_tx_hold       [LANES] = '{default: 0};
  bit           engine_offer_blind   [LANES] = '{default: 0};
  bit           engine_drop_expected [LANES] = '{default: 0};

  // Receive ready pattern: 0 always ready, 1 held low, 2 random
  int           engine_ready_mode = 0;
  bit           rx_hold_check = 1'b1;
  int           engine_ready_percent = 100;
  int           engine_ready_low     = 16;
  int           engine_ready_high    = 48;

  // pe_rx_ready budget: low for at most 64 cycles in any window of 512. A
  // pattern of low L and high 8L cycles, repeated, keeps to it exactly.
  localparam int PE_RX_READY_LOW_BUDGET = 64;
  localparam int PE_RX_READY_WINDOW     = 512;

  // Register ring, counted at the pins
  int          ring_outstanding = 0;
  int          ring_checked = 0;
  int          ring_responses = 0;
  int          ring_stray_responses = 0;
  int          ring_error_responses = 0;
  logic [31:0] ring_last_rdata = 0;
  logic        ring_last_error = 0;
  bit          core_reset_watch = 0;

  // Rising edges of each tx_clkN since time 0
  int          tx_clock_edges [LANES] = '{default: 0};

  // Stream outputs that changed while scan_mode was 1
  int          scan_output_moves = 0;

  // Outputs are judged only once the resets have acted
  bit          pins_valid = 0;

  // The model's link sequence, on the wire and on the stream
  logic [9:0]  model_wire   [1024];
  logic [71:0] model_stream [64];
  logic [71:0] model_transmit_words [64];
  logic [32:0] model_transmit_wire  [128];

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  int    checks = 0;
  int    failures = 0;
  int    fail_print_limit = 20;
  string first_failure = "";

  function automatic void pass_check();
    checks++;
  endfunction

  function automatic void fail_check(string message);
    failures++;
    if (first_failure == "") first_failure = message;
    if (failures <= fail_print_limit) $display("%t CHECK FAILED: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) pass_check();
    else fail_check(message);
  endfunction

endpackage
