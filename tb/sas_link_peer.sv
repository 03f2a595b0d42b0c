// =============================================================================
// sas_link_peer.sv
// SAS link peer for one lane
// =============================================================================

`timescale 1ns / 1ps

module sas_link_peer
  import physalis_pkg::*;
  import physalis_bench_pkg::*;
#(
  parameter int LANE = 0
) (
  // Toward the receive pins
  output logic       rx_clk,
  output logic [9:0] rx_data,
  output logic       rx_valid,
  output logic       rx_squelch,

  // From the transmit pins
  input  logic       tx_clk,
  input  logic [9:0] tx_data,
  input  logic       tx_valid,
  input  logic       tx_idle,
  input  logic [1:0] tx_rate
);

  // ===========================================================================
  // Recovered clock
  // ===========================================================================

  realtime clock_edge_ns = 0;

  function automatic real half_period_ns();
    return 0.5 * core_period_ns * (1.0 - peer_ppm[LANE] * 1.0e-6);
  endfunction

  // ===========================================================================
  // Line transmitter
  // ===========================================================================

  int          slot = 0;
  int          char_index = 0;
  logic [31:0] current_data = 0;
  logic [31:0] current_mask = 0;
  bit          current_raw = 0;
  logic [39:0] current_raw_codes = 0;
  bit          raw_active = 0;
  bit          current_prim = 0;
  int          current_fault_char = 0;
  int          current_fault_kind = 0;
  logic [9:0]  current_fault_code = 0;
  bit          current_sof = 0;
  bit          running_disparity = 0;
  logic [15:0] send_scrambler = 0;
  int          dwords_to_align = 0;
  int          align_pending = 0;
  int          align_rotation = 0;
  int          line_rate = 0;
  bit          burst_active = 0;
  bit          squelch_request = 0;
  bit          negotiate_send_align1 = 0;
  bit          noise_toggle = 0;

  function automatic int strobe_divider(int rate);
    return 1 << (3 - rate);
  endfunction

  function automatic logic [31:0] next_align();
    logic [31:0] result;
    case (align_rotation % 4)
      0:       result = PRIM_ALIGN0;
      1:       result = PRIM_ALIGN1;
      2:       result = PRIM_ALIGN2;
      default: result = PRIM_ALIGN3;
    endcase
    align_rotation++;
    return result;
  endfunction

  // Next dword for the line, by mode
  task automatic load_dword();
    line_dword_t entry;
    bit          replay_next;
    bit          control_next;
    current_fault_char = -1;
    current_fault_kind = FAULT_NONE;
    current_sof        = 1'b0;
    current_raw        = 1'b0;
    case (peer_mode[LANE])
      PEER_LINK: begin
        // A replay of model codes runs through without an ALIGN, because
        // its codes hold their own running disparity
        replay_next = raw_active && peer_line_q[LANE].size() > 0 && peer_line_q[LANE][0].raw;

        // The ALIGN waits until a run of dwords with a control character
        // out of place has gone, because two valid dwords inside the run
        // would take one off the receiver's sync error count
        control_next = peer_line_q[LANE].size() > 0 &&
                       (peer_line_q[LANE][0].fault_kind == FAULT_COMMA ||
                        peer_line_q[LANE][0].fault_kind == FAULT_CONTROL);
        if (dwords_to_align <= 0 && align_pending == 0 && !replay_next && !control_next) begin
          align_pending   = (align_rotation % 8 == 7 && !peer_skew_notify[LANE]) ? 2 : 1;
          dwords_to_align = peer_align_interval;
        end
        if (align_pending > 0 && !replay_next) begin
          current_data = (align_pending == 2 || peer_skew_notify[LANE]) ? PRIM_NOTIFY : next_align();
          current_prim = 1'b1;
          align_pending--;
        end else if (peer_line_q[LANE].size() > 0 && peer_line_q[LANE][0].raw && !raw_active && running_disparity) begin
          // A replay of model codes starts at negative disparity
          current_data = 32'h0;
          current_prim = 1'b0;
        end else if (peer_line_q[LANE].size() > 0) begin
          entry = peer_line_q[LANE].pop_front();
          current_raw       = entry.raw;
          current_raw_codes = entry.raw_codes;
          current_data       = entry.data;
          current_prim       = entry.is_prim;
          current_fault_char = entry.fault_char;
          current_fault_kind = entry.fault_kind;
          current_fault_code = entry.fault_code;
          current_sof        = entry.start_frame;
          if (entry.tag != 0) begin
            tag_sent_ns[entry.tag] = $realtime + 0.5 * core_period_ns;
          end
        end else begin
          current_data = 32'h0;
          current_prim = 1'b0;
        end
        dwords_to_align--;
      end
      PEER_NEGOTIATE: begin
        current_data = negotiate_send_align1 ? PRIM_ALIGN1 : PRIM_ALIGN0;
        current_prim = 1'b1;
      end
      default: begin
        current_data = PRIM_ALIGN0;
        current_prim = 1'b1;
      end
    endcase
  endtask

  task automatic next_char(output logic [9:0] line);
    logic [7:0]  value;
    logic [47:0] step;
    logic [10:0] encoded;
    logic [9:0]  code;
    bit          is_k;

    if (char_index == 0) begin
      load_dword();
      raw_active = current_raw;
    end
    if (current_raw) begin
      line = current_raw_codes[10*char_index +: 10];
      running_disparity = disparity_after(line_order(line), running_disparity);
      char_index = (char_index + 1) % 4;
      return;
    end
    if (char_index == 0 && !current_prim) begin
      step = scramble_step(send_scrambler);
      send_scrambler = step[47:32];
      current_mask = scramble_mask(step[31:0]);
    end
    value = current_data[8*char_index +: 8];
    is_k  = current_prim && char_index == 0;
    if (!current_prim) begin
      value = value ^ current_mask[8*char_index +: 8];
    end

    encoded = encode_char(value, is_k, running_disparity);
    code = encoded[9:0];
    if (current_fault_char == char_index && current_fault_kind == FAULT_CODE) begin
      code = 10'b1111100010;
    end
    if (current_fault_char == char_index && current_fault_kind == FAULT_DISPARITY) begin
      code = running_disparity ? 10'b1001110100 : 10'b0110001011;
    end
    // Each sub-block is in the table, but the 4b block does not turn the
    // disparity that the 6b block leaves (D0's 6b block with an x.0 4b block
    // of the wrong polarity)
    if (current_fault_char == char_index && current_fault_kind == FAULT_SUBBLOCKS) begin
      code = running_disparity ? 10'b0110000100 : 10'b1001111011;
    end
    if (current_fault_char == char_index && current_fault_kind == FAULT_GIVEN) begin
      code = current_fault_code;
    end
    if (current_fault_char == char_index && (current_fault_kind == FAULT_COMMA || current_fault_kind == FAULT_CONTROL)) begin
      encoded = encode_char((current_fault_kind == FAULT_COMMA) ? CHAR_K28_5 : CHAR_K28_3, 1'b1, running_disparity);
      code    = encoded[9:0];
    end
    running_disparity = disparity_after(code, running_disparity);
    line = line_order(code);

    char_index = (char_index + 1) % 4;
    if (char_index == 0 && current_sof) begin
      send_scrambler = SCRAMBLER_INIT;
    end
  endtask

  // Characters are chosen at the falling edge. The PHY guarantees each one
  // only from 300 ps before to 300 ps after the rising edge that captures
  // it, so in every third cycle the pins carry junk outside that window and
  // a capture on the wrong edge takes junk.
  localparam real WINDOW_NS = 0.3;

  logic [31:0] junk_state = 32'h1234_5679 + LANE;

  function automatic logic [31:0] next_junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  task automatic choose_character(output logic [9:0] data, output logic valid);
    logic [9:0] line;
    int         divider;
    if (peer_role[LANE] == ROLE_FOLLOWER) begin
      line_rate = int'(tx_rate);
    end else begin
      line_rate = peer_line_rate[LANE];
    end
    divider = strobe_divider(line_rate);
    if (slot % divider == 0) begin
      if (peer_mode[LANE] == PEER_LINK || peer_mode[LANE] == PEER_NEGOTIATE || burst_active) begin
        next_char(line);
      end else begin
        // Without signal the PHY passes noise. Codes of all zeros and all
        // ones are never valid and never a comma, so noise cannot pose as a
        // primitive.
        char_index = 0;
        line = slot[0] ? 10'h3FF : 10'h000;
        line = line ^ {9'h0, noise_toggle};
        noise_toggle = !noise_toggle;
      end
      data  = line;
      valid = 1'b1;
    end else begin
      data  = 10'($urandom);
      valid = 1'b0;
    end
    slot = (slot + 1) % divider;
  endtask

  // Edges are placed on an accumulated real time base, so the ppm offset is
  // exact on average although each edge is rounded to the picosecond.
  initial begin : recovered_clock
    logic [9:0]  data;
    logic        valid;
    logic [31:0] junk;
    bit          narrow;
    int          cycle;
    rx_clk = 1'b0;
    clock_edge_ns = 0.2 + 0.13 * LANE;
    cycle = 0;
    forever begin
      narrow = cycle % 3 == 0;
      clock_edge_ns += half_period_ns() + peer_phase_step_ns[LANE];
      peer_phase_step_ns[LANE] = 0.0;
      #(clock_edge_ns - $realtime);
      rx_clk = 1'b1;
      if (narrow) begin
        #(WINDOW_NS);
        junk     = next_junk();
        rx_data  = junk[9:0];
        rx_valid = junk[16];
      end
      clock_edge_ns += half_period_ns();
      #(clock_edge_ns - $realtime);
      rx_clk = 1'b0;
      choose_character(data, valid);
      if (narrow) begin
        #(clock_edge_ns + half_period_ns() - WINDOW_NS - $realtime);
        rx_data  = data;
        rx_valid = valid;
      end else begin
        rx_data  <= data;
        rx_valid <= valid;
      end
      cycle++;
    end
  end

  // Squelch follows the mode, OOB bursts and glitch requests
  assign rx_squelch = squelch_request || peer_squelch_force[LANE];

  initial begin
    rx_data            = '0;
    rx_valid           = 1'b0;
    slot               = 0;
    char_index         = 0;
    running_disparity  = 1'b0;
    send_scrambler     = SCRAMBLER_INIT;
    dwords_to_align    = 0;
    align_pending      = 0;
    align_rotation     = 0;
    burst_active       = 1'b0;
    squelch_request    = 1'b1;
    current_fault_char = -1;
  end

  // ===========================================================================
  // OOB generation
  // ===========================================================================

  task automatic send_oob(int kind, real burst_ns, real idle_ns, int bursts, real negation_ns);
    for (int i = 0; i < bursts; i++) begin
      burst_active    = 1'b1;
      squelch_request = 1'b0;
      #(burst_ns);
      burst_active    = 1'b0;
      squelch_request = 1'b1;
      if (i < bursts - 1) begin
        #(idle_ns);
      end
    end
    #(negation_ns);
  endtask

  // Custom OOB signals and squelch pulses from the sequences
  initial begin : oob_on_request
    forever begin
      wait (oob_request[LANE]);
      send_oob(OOB_NONE, oob_request_burst_ns[LANE], oob_request_idle_ns[LANE],
               oob_request_bursts[LANE], oob_request_final_ns[LANE]);
      oob_request[LANE] = 1'b0;
    end
  end

  task automatic send_oob_nominal(int kind);
    // 160 OOBI of 666.6 ps are 128 core cycles
    real t = core_period_ns;
    case (kind)
      OOB_COMWAKE: send_oob(kind, 128 * t, 128 * t, 6, 224 * t);
      OOB_COMINIT: send_oob(kind, 128 * t, 384 * t, 6, 640 * t);
      default:     send_oob(kind, 128 * t, 1152 * t, 6, 1920 * t);
    endcase
  endtask

  // ===========================================================================
  // Line receiver
  // ===========================================================================

  bit          receive_rd = 0;
  bit          receive_rd_known = 0;
  bit          receive_sync = 0;
  int          receive_index = 0;
  logic [31:0] receive_dword = 0;
  logic [3:0]  receive_kmask = 0;
  bit          receive_error = 0;
  realtime     receive_first_ns = 0;
  logic [15:0] receive_scrambler = 0;
  int          align0_seen = 0;
  int          align1_seen = 0;

  // Frame in progress
  bit          in_frame = 0;
  logic [31:0] frame_start_dword = 0;
  logic [31:0] frame_payload[$];
  realtime     frame_start_ns = 0;

  // Reports a fault of the far end while the lane should be clean
  function automatic void line_fault(string message);
    if (tx_check_enable[LANE]) begin
      fail_check($sformatf("lane %0d transmit: %s", LANE, message));
    end
  endfunction

  task automatic receive_char(logic [9:0] line);
    logic [9:0] code;
    logic [7:0] value;
    bit         is_k;

    code = line_order(line);
    if (!code_valid[0][code] && !code_valid[1][code]) begin
      line_fault($sformatf("code violation %03h", line));
      receive_error = 1'b1;
      value = 8'h00;
      is_k  = 1'b0;
    end else begin
      if (receive_rd_known && !code_valid[receive_rd][code]) begin
        line_fault($sformatf("disparity error %03h", line));
        receive_error = 1'b1;
      end
      value = code_value[code];
      is_k  = code_is_k[code];
    end
    receive_rd       = disparity_after(code, receive_rd);
    receive_rd_known = 1'b1;

    if (is_k && (value == CHAR_K28_5 || value == CHAR_K28_3 || value == CHAR_K28_6)) begin
      if (receive_sync && receive_index != 0) begin
        line_fault("primitive out of dword alignment");
      end
      receive_sync  = 1'b1;
      receive_index = 0;
    end
    if (!receive_sync) begin
      return;
    end

    if (receive_index == 0) begin
      receive_first_ns = $realtime;
      receive_error    = 1'b0;
    end
    receive_dword[8*receive_index +: 8] = value;
    receive_kmask[receive_index]        = is_k;
    receive_index++;
    if (receive_index == 4) begin
      receive_index = 0;
      receive_dword_done();
    end
  endtask

  task automatic receive_dword_done();
    logic [31:0] dword = receive_dword;
    logic [47:0] step;
    bit          is_prim;

    if (receive_kmask != 4'b0001 && receive_kmask != 4'b0000) begin
      line_fault($sformatf("K character out of place in %08h", dword));
      return;
    end
    is_prim = receive_kmask[0];

    // After the final window the far end's first dword other than ALIGN(0)
    // or ALIGN(1) is already link traffic, a SOF perhaps
    if (peer_mode[LANE] == PEER_NEGOTIATE && negotiate_send_align1 && align1_seen >= 1 &&
        peer_role[LANE] == ROLE_FOLLOWER && !(is_prim && (dword == PRIM_ALIGN0 || dword == PRIM_ALIGN1))) begin
      negotiated_rate[LANE] = int'(tx_rate);
      if (debug) $display("%t peer %0d: link on dword %08h prim %0d", $realtime, LANE, dword, is_prim);
      enter_link();
    end

    if (is_prim) begin
      if (dword == PRIM_ALIGN0) align0_seen++;
      if (dword == PRIM_ALIGN1) align1_seen++;
    end else begin
      step = scramble_step(receive_scrambler);
      receive_scrambler = step[47:32];
      dword = dword ^ scramble_mask(step[31:0]);
    end

    if (peer_mode[LANE] == PEER_LINK) begin
      align_spacing(dword, is_prim);
      model_wire_compare(is_prim, receive_dword);
    end
    if (peer_mode[LANE] == PEER_LINK && !receive_error) begin
      link_dword(dword, is_prim);
    end
  endtask

  // ===========================================================================
  // Link layer checks on what the far end transmits
  // ===========================================================================

  // The far end sends one ALIGN in every 128 dword slots, rotating through
  // ALIGN(0) to ALIGN(3). Any other spacing is a filler ALIGN (an underrun)
  // or a missing one.
  bit          align_tracking = 0;
  int          dwords_since_align = 0;
  logic [31:0] align_expected = 0;

  function automatic logic [31:0] align_after(logic [31:0] dword);
    case (dword)
      PRIM_ALIGN0: return PRIM_ALIGN1;
      PRIM_ALIGN1: return PRIM_ALIGN2;
      PRIM_ALIGN2: return PRIM_ALIGN3;
      default:     return PRIM_ALIGN0;
    endcase
  endfunction

  task automatic align_spacing(logic [31:0] dword, bit is_prim);
    dwords_since_align++;
    if (!(is_prim && is_align(dword))) begin
      return;
    end
    if (align_tracking) begin
      if (dwords_since_align != 128) begin
        line_fault($sformatf("ALIGN %0d dwords after the last one%s", dwords_since_align,
                             in_frame ? ", inside a frame" : ""));
      end else if (dword != align_expected) begin
        line_fault($sformatf("ALIGN %08h out of rotation, expected %08h", dword, align_expected));
      end else begin
        tx_aligns_checked[LANE]++;
      end
    end
    align_tracking     = 1'b1;
    dwords_since_align = 0;
    align_expected     = align_after(dword);
  endtask

  // The model's transmit sequence, dword by dword as it leaves the pins
  task automatic model_wire_compare(bit is_prim, logic [31:0] raw);
    if (tx_wire_expect[LANE].size() == 0) return;
    if (is_prim && (is_dropped_prim(raw) || is_flow_prim(raw))) return;
    if (!is_prim && !in_frame) return;
    check({is_prim, raw} == tx_wire_expect[LANE][0],
          $sformatf("lane %0d transmit: wire dword %09h, model %09h", LANE, {is_prim, raw}, tx_wire_expect[LANE][0]));
    void'(tx_wire_expect[LANE].pop_front());
    tx_wire_checked[LANE]++;
  endtask

  task automatic link_dword(logic [31:0] dword, bit is_prim);
    if (!is_prim) begin
      if (in_frame) begin
        frame_payload.push_back(dword);
        tx_wire_frame_dwords[LANE] = frame_payload.size();
        if (frame_payload.size() > MAX_FRAME_DWORDS + 1) begin
          line_fault("frame longer than the longest frame");
          in_frame = 1'b0;
        end
      end
      return;
    end
    if (is_dropped_prim(dword)) begin
      return;
    end
    if (is_frame_start(dword)) begin
      if (in_frame) begin
        line_fault("SOF inside a frame");
      end
      in_frame          = 1'b1;
      frame_start_dword = dword;
      frame_start_ns    = receive_first_ns;
      receive_scrambler = SCRAMBLER_INIT;
      frame_payload.delete();
      tx_wire_frames[LANE]++;
      tx_wire_frame_dwords[LANE] = 0;
      return;
    end
    if (is_frame_end(dword)) begin
      if (!in_frame) begin
        line_fault("EOF outside a frame");
        return;
      end
      in_frame = 1'b0;
      frame_done(dword);
      return;
    end
    if (is_flow_prim(dword)) begin
      flow_prim_done(dword);
      return;
    end
    if (in_frame) begin
      line_fault($sformatf("primitive %08h inside a frame", dword));
    end
    ordered_prim_done(dword);
  endtask

  task automatic frame_done(logic [31:0] end_dword);
    logic [31:0]   crc = CRC_INIT;
    tx_expect_item item;
    int            length;
    bit            same;

    length = frame_payload.size() - 1;
    if (length < 1) begin
      line_fault("frame without payload");
      return;
    end
    for (int i = 0; i < length; i++) begin
      crc = crc_dword(crc, frame_payload[i]);
    end
    if (!tx_check_enable[LANE]) begin
      return;
    end
    check(crc_final(crc) == frame_payload[length],
          $sformatf("lane %0d transmit: CRC %08h, expected %08h", LANE, frame_payload[length], crc_final(crc)));

    if (tx_ordered_q[LANE].size() == 0 || !tx_ordered_q[LANE][0].is_frame) begin
      fail_check($sformatf("lane %0d transmit: unexpected frame of %0d dwords", LANE, length));
      return;
    end
    item = tx_ordered_q[LANE].pop_front();
    same = item.payload.size() == length;
    for (int i = 0; same && i < length; i++) begin
      same = item.payload[i] == frame_payload[i];
    end
    check(same, $sformatf("lane %0d transmit: frame %0d payload differs (%0d dwords, expected %0d)",
                          LANE, item.order, length, item.payload.size()));
    check(frame_start_dword == item.start_dword && end_dword == item.end_dword,
          $sformatf("lane %0d transmit: frame delimited by %08h and %08h, expected %08h and %08h",
                    LANE, frame_start_dword, end_dword, item.start_dword, item.end_dword));
    tx_frames_checked[LANE]++;
    tx_payload_bytes[LANE] += 4 * length;
    transmit_latency(item, frame_start_ns);
  endtask

  task automatic flow_prim_done(logic [31:0] dword);
    tx_expect_item item;
    if (dword == PRIM_RRDY) begin
      peer_credit[LANE]++;
    end
    if (!tx_check_enable[LANE]) begin
      return;
    end
    if (tx_flow_q[LANE].size() == 0) begin
      fail_check($sformatf("lane %0d transmit: unexpected flow primitive %08h", LANE, dword));
      return;
    end
    item = tx_flow_q[LANE].pop_front();
    check(item.prim == dword, $sformatf("lane %0d transmit: flow primitive %08h, expected %08h",
                                        LANE, dword, item.prim));
    foreach (tx_ordered_q[LANE][i]) begin
      if (!tx_ordered_q[LANE][i].is_frame && tx_ordered_q[LANE][i].order < item.order) begin
        fail_check($sformatf("lane %0d transmit: flow primitive %08h passed the earlier primitive %08h",
                             LANE, dword, tx_ordered_q[LANE][i].prim));
        break;
      end
    end
    if (in_frame && item.wire_frame_at_write == tx_wire_frames[LANE]) begin
      tx_flow_behind[LANE].push_back(frame_payload.size() - item.wire_dwords_at_write);
    end
    tx_prims_checked[LANE]++;
    transmit_latency(item, receive_first_ns);
  endtask

  task automatic ordered_prim_done(logic [31:0] dword);
    tx_expect_item item;
    if (!tx_check_enable[LANE]) begin
      return;
    end
    if (tx_ordered_q[LANE].size() == 0 || tx_ordered_q[LANE][0].is_frame) begin
      fail_check($sformatf("lane %0d transmit: unexpected primitive %08h", LANE, dword));
      return;
    end
    item = tx_ordered_q[LANE].pop_front();
    check(item.prim == dword, $sformatf("lane %0d transmit: primitive %08h, expected %08h",
                                        LANE, dword, item.prim));

    // No primitive passes a flow-control primitive written before it
    foreach (tx_flow_q[LANE][i]) begin
      if (tx_flow_q[LANE][i].order < item.order) begin
        fail_check($sformatf("lane %0d transmit: primitive %08h passed the earlier flow primitive %08h",
                             LANE, dword, tx_flow_q[LANE][i].prim));
        break;
      end
    end

    tx_prims_checked[LANE]++;
    transmit_latency(item, receive_first_ns);
  endtask

  // Latency from the accepted stream word, or from the end of the item in
  // front of it on the wire if that is later, to the first character at the
  // pin
  realtime last_item_end_ns = 0;

  task automatic transmit_latency(tx_expect_item item, realtime seen_ns);
    realtime from_ns = (item.written_ns > last_item_end_ns) ? item.written_ns : last_item_end_ns;
    real     cycles  = (seen_ns - from_ns) / core_period_ns;
    real     limit;
    last_item_end_ns = $realtime;
    if (cycles > transmit_latency_worst[LANE]) begin
      transmit_latency_worst[LANE] = cycles;
    end
    limit  = in_frame ? transmit_latency_limit_in_frame[LANE] : transmit_latency_limit[LANE];
    check(cycles <= limit, $sformatf("lane %0d transmit: latency %.1f cycles to the pin%s, limit %.1f",
                                     LANE, cycles, in_frame ? " inside a frame" : "", limit));
  endtask

  // ===========================================================================
  // OOB detection on the transmit pins
  // ===========================================================================

  bit      last_idle = 0;
  realtime idle_start_ns = 0;
  realtime burst_start_ns = 0;
  int      oob_kind = 0;
  int      oob_count = 0;

  function automatic int classify_idle(real idle_ns);
    if (idle_ns > 101.3 && idle_ns < 112.0) return OOB_COMWAKE;
    if (idle_ns > 304.0 && idle_ns < 336.0) return OOB_COMINIT;
    if (idle_ns > 911.7 && idle_ns < 1008.0) return OOB_COMSAS;
    return OOB_NONE;
  endfunction

  function automatic real negation_ns(int kind);
    case (kind)
      OOB_COMWAKE: return 175.0;
      OOB_COMINIT: return 525.0;
      default:     return 1575.0;
    endcase
  endfunction

  // Transmitted OOB lengths in core cycles: bursts of 128, idles of 128,
  // 384 or 1,152 between them, then a negation. A longer burst is speed
  // negotiation or link traffic, and when OOB idles follow it, it counts as
  // the signal's first burst, because a phy leaving the link sends its first
  // burst straight after the traffic.
  longint tx_cycle = 0;
  longint tx_edge_cycle = 0;
  int     oob_signal_idle = 0;
  int     oob_signal_bursts = 0;
  bit     oob_first_long = 0;

  task automatic oob_transmit_check();
    longint length = tx_cycle - tx_edge_cycle;
    if (tx_idle && !last_idle) begin
      if (length < 200) begin
        check(length == 128, $sformatf("lane %0d: transmitted OOB burst of %0d cycles", LANE, length));
        oob_bursts_checked[LANE]++;
        oob_signal_bursts++;
      end else begin
        oob_signal_bursts = 1;
        oob_signal_idle   = 0;
        oob_first_long    = 1'b1;
      end
      tx_edge_cycle = tx_cycle;
    end
    if (!tx_idle && last_idle) begin
      if (oob_signal_bursts >= 6) begin
        check(length >= (oob_signal_idle == 128 ? 224 : oob_signal_idle == 384 ? 640 : 1920),
              $sformatf("lane %0d: transmitted OOB negation of %0d cycles after idles of %0d",
                        LANE, length, oob_signal_idle));
        oob_signal_bursts = 0;
        oob_signal_idle   = 0;
      end else if (oob_signal_bursts > 0 && oob_signal_idle == 0) begin
        oob_signal_idle = int'(length);
        if (oob_first_long && !(length == 128 || length == 384 || length == 1152)) begin
          // Speed negotiation windows, not an OOB signal
          oob_signal_bursts = 0;
          oob_signal_idle   = 0;
        end else begin
          check(length == 128 || length == 384 || length == 1152,
                $sformatf("lane %0d: transmitted OOB idle of %0d cycles", LANE, length));
        end
        oob_first_long = 1'b0;
      end else if (oob_signal_bursts > 0) begin
        check(length == oob_signal_idle,
              $sformatf("lane %0d: transmitted OOB idle of %0d cycles after %0d", LANE, length, oob_signal_idle));
      end
      tx_edge_cycle = tx_cycle;
    end
  endtask

  bit debug = 0;
  initial debug = $test$plusargs("peer_debug");

  task automatic monitor_cycle();
    real length_ns;
    int  kind;

    oob_transmit_check();

    if (tx_idle && !last_idle) begin
      idle_start_ns = $realtime;
      length_ns = $realtime - burst_start_ns;
      if (length_ns < 100.0) begin
        oob_count = 0;
        oob_kind  = OOB_NONE;
      end
    end
    if (!tx_idle && last_idle) begin
      length_ns = $realtime - idle_start_ns;
      kind = classify_idle(length_ns);
      if (kind != OOB_NONE && (kind == oob_kind || oob_count == 0)) begin
        oob_kind = kind;
        oob_count++;
      end else begin
        oob_kind  = kind;
        oob_count = (kind == OOB_NONE) ? 0 : 1;
      end
      if (oob_count == 4) begin
        oob_detected[LANE].push_back(oob_kind);
        oob_detected_ns[LANE].push_back($realtime);
      end
      burst_start_ns = $realtime;
    end
    if (tx_idle && oob_count >= 4 && oob_kind != OOB_NONE &&
        $realtime - idle_start_ns > negation_ns(oob_kind)) begin
      oob_completed[LANE].push_back(oob_kind);
      oob_count = 0;
      oob_kind  = OOB_NONE;
    end
    last_idle = tx_idle;

    if (tx_idle) begin
      align_tracking   = 1'b0;
      in_frame         = 1'b0;
      receive_sync     = 1'b0;
      receive_rd_known = 1'b0;
      receive_index    = 0;
    end else if (tx_valid) begin
      receive_char(tx_data);
    end
  endtask

  // Nothing is judged until the resets have acted. A signal cut off by a
  // reset between tests is forgotten, so the next test starts clean.
  always @(negedge tx_clk) begin
    tx_cycle++;
    if (pins_valid) begin
      monitor_cycle();
    end else begin
      last_idle         = 1'b1;
      tx_edge_cycle     = tx_cycle;
      oob_signal_bursts = 0;
      oob_signal_idle   = 0;
      oob_first_long    = 1'b0;
      oob_count         = 0;
      oob_kind          = OOB_NONE;
    end
  end

  initial begin
    last_idle         = 1'b1;
    idle_start_ns     = 0.0;
    burst_start_ns    = 0.0;
    oob_kind          = OOB_NONE;
    oob_count         = 0;
    receive_sync      = 1'b0;
    receive_rd_known  = 1'b0;
    receive_index     = 0;
    receive_scrambler = SCRAMBLER_INIT;
    in_frame          = 1'b0;
  end

  // ===========================================================================
  // Phy reset and speed negotiation
  // ===========================================================================


  task automatic wait_oob(int kind, real timeout_ns, output bit found);
    realtime deadline = $realtime + timeout_ns;
    found = 1'b0;
    while (!found && $realtime < deadline) begin
      while (oob_detected[LANE].size() > 0) begin
        if (oob_detected[LANE].pop_front() == kind) found = 1'b1;
        void'(oob_detected_ns[LANE].pop_front());
      end
      if (!found) #(10.0);
    end
  endtask

  task automatic go_silent();
    peer_mode[LANE] = PEER_SILENT;
    squelch_request = 1'b1;
  endtask

  // Follows the far end's windows: ALIGN(0) at any rate this peer supports,
  // ALIGN(1) once the far end's ALIGNs are seen, and the link once the far
  // end sends anything but ALIGN(0) or ALIGN(1).
  task automatic follow_negotiation(real timeout_ns, output bit linked);
    realtime deadline = $realtime + timeout_ns;
    int      rate;
    int      idle_cycles = 0;
    linked = 1'b0;
    while (!linked && $realtime < deadline) begin
      @(negedge tx_clk);

      // Between and after the windows electrical idle is RCDT or a whole
      // window. A shorter gap is reported, and does not end the window,
      // so that the link that follows is still seen.
      if (tx_idle) begin
        idle_cycles++;
        if (idle_cycles >= negotiation_idle_min && peer_mode[LANE] != PEER_SILENT) go_silent();
        continue;
      end
      if (idle_cycles > 0 && idle_cycles < negotiation_idle_min && peer_mode[LANE] == PEER_NEGOTIATE) begin
        fail_check($sformatf("lane %0d: electrical idle of %0d cycles in speed negotiation, shorter than RCDT",
                             LANE, idle_cycles));
      end
      idle_cycles = 0;
      rate = int'(tx_rate);
      if (rate > peer_max_rate[LANE]) continue;
      if (peer_mode[LANE] == PEER_SILENT) begin
        if (debug) $display("%t peer %0d: window at rate %0d", $realtime, LANE, rate);
        negotiate_send_align1 = 1'b0;
        align0_seen = 0;
        align1_seen = 0;
        peer_mode[LANE] = PEER_NEGOTIATE;
        squelch_request = 1'b0;
      end
      if (align0_seen + align1_seen >= 2) begin
        negotiate_send_align1 = 1'b1;
      end
      linked = peer_mode[LANE] == PEER_LINK;
    end
  endtask

  // Runs the windows on its own timers, as a phy would
  task automatic lead_window(int rate, bit final_window, output bit valid);
    realtime window_start;
    go_silent();
    peer_line_rate[LANE] = rate;
    #(leader_rcdt_ns);
    window_start          = $realtime;
    negotiate_send_align1 = 1'b0;
    align0_seen = 0;
    align1_seen = 0;
    peer_mode[LANE] = PEER_NEGOTIATE;
    squelch_request = 1'b0;
    valid = 1'b0;
    while ($realtime - window_start < leader_sntt_ns) begin
      #(5.0);
      if (align0_seen + align1_seen >= 2) negotiate_send_align1 = 1'b1;
      if (align1_seen >= 1 && $realtime - window_start < leader_snlt_ns) valid = 1'b1;
      if (final_window && valid) break;
    end
  endtask

  task automatic lead_negotiation(output bit linked);
    bit valid;
    int best = -1;
    for (int rate = 0; rate <= peer_max_rate[LANE]; rate++) begin
      lead_window(rate, 1'b0, valid);
      if (!valid) break;
      best = rate;
    end
    linked = 1'b0;
    if (best >= 0) begin
      lead_window(best, 1'b1, valid);
      if (valid) begin
        negotiated_rate[LANE] = best;
        linked = 1'b1;
      end
    end
  endtask

  task automatic enter_link();
    align_tracking    = 1'b0;
    last_item_end_ns  = $realtime;
    peer_line_q[LANE].delete();
    dwords_to_align   = peer_align_interval;
    receive_scrambler = SCRAMBLER_INIT;
    in_frame          = 1'b0;
    peer_mode[LANE]   = PEER_LINK;
    peer_link_up[LANE] = 1'b1;
  endtask

  // Brings the link up: OOB, then speed negotiation. Restarted whenever the
  // sequences set peer_start again.
  initial begin : link_control
    bit found;
    bit linked;
    forever begin
      wait (peer_start[LANE]);
      peer_start[LANE]   = 1'b0;
      peer_link_up[LANE] = 1'b0;
      go_silent();
      oob_detected[LANE].delete();
      oob_detected_ns[LANE].delete();

      if (peer_role[LANE] == ROLE_LEADER || peer_initiate[LANE]) begin
        send_oob_nominal(OOB_COMINIT);
      end
      if (peer_comsas_early[LANE]) begin
        send_oob_nominal(OOB_COMSAS);
      end
      wait_oob(OOB_COMINIT, 200000.0, found);
      if (debug) $display("%t peer %0d: COMINIT detected %0d", $realtime, LANE, found);
      if (!found) begin
        fail_check($sformatf("lane %0d: no COMINIT from the far end", LANE));
        continue;
      end
      if (peer_role[LANE] == ROLE_FOLLOWER && !peer_initiate[LANE]) begin
        send_oob_nominal(OOB_COMINIT);
      end
      // A phy that sent COMINIT answers a detected COMINIT with COMSAS
      if ((peer_role[LANE] == ROLE_LEADER || peer_initiate[LANE]) && !peer_comsas_early[LANE]) begin
        send_oob_nominal(OOB_COMSAS);
      end
      wait_oob(OOB_COMSAS, 200000.0, found);
      if (debug) $display("%t peer %0d: COMSAS detected %0d", $realtime, LANE, found);
      if (!found) begin
        fail_check($sformatf("lane %0d: no COMSAS from the far end", LANE));
        continue;
      end
      if (peer_role[LANE] == ROLE_FOLLOWER) begin
        if (!peer_initiate[LANE]) send_oob_nominal(OOB_COMSAS);
        follow_negotiation(400000.0, linked);
      end else begin
        lead_negotiation(linked);
      end
      if (!linked) begin
        fail_check($sformatf("lane %0d: speed negotiation did not finish", LANE));
        continue;
      end
      if (peer_mode[LANE] != PEER_LINK) enter_link();
    end
  end

endmodule
