// =============================================================================
// protocol_engine_model.sv
// Protocol-engine model on the receive and transmit streams
// =============================================================================

`timescale 1ns / 1ps

module protocol_engine_model
  import physalis_pkg::*;
  import physalis_bench_pkg::*;
(
  input  logic        core_clk,

  // Receive stream
  input  logic [63:0] pe_rx_data,
  input  logic        pe_rx_valid,
  output logic        pe_rx_ready,
  input  logic [1:0]  pe_rx_lane,
  input  logic [3:0]  pe_rx_type,
  input  logic [3:0]  pe_rx_info,

  // Transmit stream
  output logic [63:0] pe_tx_data,
  output logic        pe_tx_valid,
  input  logic [3:0]  pe_tx_ready,
  output logic [1:0]  pe_tx_lane,
  output logic [3:0]  pe_tx_type,
  output logic [3:0]  pe_tx_info
);

  // ===========================================================================
  // Transmit stream
  // ===========================================================================

  int          next_lane = 0;
  bit          offered_flow = 0;
  logic [31:0] frame_payload [LANES][$];
  logic [31:0] frame_start   [LANES];

  // A word is taken at the rising edge, and the next one is offered at the
  // falling edge, away from every clock the design derives from core_clk
  always @(posedge core_clk or negedge core_clk) begin
    engine_word_t  entry;
    tx_expect_item item;
    int            lane;
    bit            chosen;
    if (core_clk) begin
      if (pe_tx_valid && pe_tx_ready[pe_tx_lane]) begin
        lane  = int'(pe_tx_lane);
        entry = offered_flow ? engine_flow_q[lane].pop_front() : engine_tx_q[lane].pop_front();
        case (entry.word[71:68])
          TYPE_SOF:       begin
            frame_payload[lane].delete();
            frame_start[lane] = entry.word[31:0];
          end
          TYPE_FRAME:     begin
            frame_payload[lane].push_back(entry.word[31:0]);
            frame_payload[lane].push_back(entry.word[63:32]);
          end
          TYPE_FRAME_ONE: frame_payload[lane].push_back(entry.word[31:0]);
          default:        ;
        endcase
        if (entry.last && !engine_drop_expected[lane]) begin
          item            = new();
          item.is_frame   = entry.is_frame;
          item.prim       = entry.word[31:0];
          item.order      = tx_sequence++;
          item.written_ns = $realtime;
          item.wire_frame_at_write  = tx_wire_frames[lane];
          item.wire_dwords_at_write = tx_wire_frame_dwords[lane];
          if (entry.is_frame) begin
            item.start_dword = frame_start[lane];
            item.end_dword   = entry.word[31:0];
            item.payload = frame_payload[lane];
            frame_payload[lane].delete();
          end
          if (!entry.is_frame && entry.word[71:68] == TYPE_PRIM_FLOW) begin
            tx_flow_q[lane].push_back(item);
          end else begin
            tx_ordered_q[lane].push_back(item);
          end
        end
        pe_tx_valid <= 1'b0;
      end
    end else if (!pe_tx_valid) begin
      chosen = 1'b0;
      for (int i = 0; i < LANES && !chosen; i++) begin
        lane = (next_lane + i) % LANES;
        // Urgent flow-control primitives go ahead of the lane's other words,
        // between frame words if need be
        offered_flow = engine_flow_q[lane].size() > 0;
        if ((offered_flow || engine_tx_q[lane].size() > 0) &&
            (pe_tx_ready[lane] || engine_offer_blind[lane]) && !engine_tx_hold[lane]) begin
          entry       = offered_flow ? engine_flow_q[lane][0] : engine_tx_q[lane][0];
          pe_tx_valid <= 1'b1;
          pe_tx_lane  <= 2'(lane);
          pe_tx_type  <= entry.word[71:68];
          pe_tx_info  <= entry.word[67:64];
          pe_tx_data  <= entry.word[63:0];
          next_lane   = (lane + 1) % LANES;
          chosen      = 1'b1;
        end
      end
    end
  end

  initial begin
    pe_tx_valid = 1'b0;
    pe_tx_lane  = '0;
    pe_tx_type  = '0;
    pe_tx_info  = '0;
    pe_tx_data  = '0;
    next_lane   = 0;
  end

  // ===========================================================================
  // Receive stream
  // ===========================================================================

  // Ready patterns: always, never, random, or low for a set run of cycles
  // followed by at least as many high
  int ready_run = 0;

  always @(negedge core_clk) begin
    case (engine_ready_mode)
      0: pe_rx_ready <= 1'b1;
      1: pe_rx_ready <= 1'b0;
      2: pe_rx_ready <= ($urandom_range(0, 99) < engine_ready_percent);
      default: begin
        ready_run = (ready_run + 1) % (engine_ready_low + engine_ready_high);
        pe_rx_ready <= (ready_run >= engine_ready_low);
      end
    endcase
  end

  initial begin
    pe_rx_ready = 1'b0;
  end

  task automatic receive_latency(int lane, int tag, logic [3:0] kind = 0);
    real cycles;
    if (tag == 0 || !tag_sent_ns.exists(tag)) begin
      return;
    end
    tag_taken_ns[tag] = $realtime;
    cycles = ($realtime - tag_sent_ns[tag]) / core_period_ns;
    if (cycles > receive_latency_worst[lane]) begin
      receive_latency_worst[lane] = cycles;
    end
    check(cycles <= receive_latency_limit[lane],
          $sformatf("lane %0d receive: latency %.1f cycles from the pin, limit %.1f, word type %0d",
                    lane, cycles, receive_latency_limit[lane], kind));
  endtask

  // Every word but frame data is a wire item: SOF, EOF, PRIM, PRIM_FLOW
  // and EVENT
  function automatic bit wire_item(logic [3:0] kind);
    return kind != TYPE_FRAME && kind != TYPE_FRAME_ONE;
  endfunction

  // Wire order per lane. A delivered item must be the oldest wire item still
  // expected on its lane, so a flow-control primitive passes frame data only
  // and nothing passes a flow-control primitive. Both queues are kept in
  // wire order, so only their oldest entries need be compared. While words
  // may be lost, the items delivered must still rise in wire order.
  int rx_item_last_order [LANES] = '{default: -1};

  task automatic check_wire_order(int lane, expect_word_t delivered);
    int           earlier = -1;
    logic [71:0]  earlier_word;
    string        where = $sformatf("lane %0d receive", lane);
    if (rx_lossy[lane]) begin
      check(delivered.order > rx_item_last_order[lane],
            $sformatf("%s: word %018h delivered after a later wire item", where, delivered.word));
    end else begin
      foreach (rx_ordered_q[lane][i]) begin
        if (wire_item(rx_ordered_q[lane][i].word[71:68]) && rx_ordered_q[lane][i].order < delivered.order) begin
          earlier      = rx_ordered_q[lane][i].order;
          earlier_word = rx_ordered_q[lane][i].word;
          break;
        end
      end
      if (rx_flow_q[lane].size() > 0 && rx_flow_q[lane][0].order < delivered.order &&
          (earlier < 0 || rx_flow_q[lane][0].order < earlier)) begin
        earlier      = rx_flow_q[lane][0].order;
        earlier_word = rx_flow_q[lane][0].word;
      end
      check(earlier < 0, $sformatf("%s: word %018h passed the earlier wire item %018h", where, delivered.word,
                                   earlier_word));
    end
    rx_item_last_order[lane] = delivered.order;
    rx_items_ordered[lane]++;
  endtask

  // Held flow-control primitives: delivered later than the lane's
  // uncontended latency, with a later ordered item already at the pins.
  // These are the cases in which wire order is easiest to break.
  task automatic count_held_flow(int lane, expect_word_t delivered);
    real cycles;
    if (delivered.tag == 0 || !tag_sent_ns.exists(delivered.tag)) begin
      return;
    end
    cycles = ($realtime - tag_sent_ns[delivered.tag]) / core_period_ns;
    if (cycles <= rx_held_after[lane]) begin
      return;
    end
    foreach (rx_ordered_q[lane][i]) begin
      expect_word_t later = rx_ordered_q[lane][i];
      if (later.order > delivered.order && wire_item(later.word[71:68]) && later.tag != 0 &&
          tag_sent_ns.exists(later.tag) && tag_sent_ns[later.tag] < $realtime) begin
        rx_flow_held[lane]++;
        break;
      end
    end
  endtask

  // A flow-control primitive matches the oldest expected entry of the same
  // word, so that a word out of order is reported once and not again for
  // each word behind it
  task automatic receive_flow(int lane, logic [71:0] word);
    int           found = -1;
    expect_word_t expected;
    string        where = $sformatf("lane %0d receive", lane);
    if (rx_lossy[lane]) begin
      skip_to_match(1'b1, lane, word);
    end
    for (int i = 0; i < rx_flow_q[lane].size() && found < 0; i++) begin
      if (rx_flow_q[lane][i].word == word) found = i;
    end
    if (found < 0) begin
      fail_check($sformatf("%s: unexpected flow primitive %08h", where, word[31:0]));
      return;
    end
    expected = rx_flow_q[lane][found];
    check_wire_order(lane, expected);
    count_held_flow(lane, expected);
    rx_flow_q[lane].delete(found);
    rx_prims_checked[lane]++;
    receive_latency(lane, expected.tag, TYPE_PRIM_FLOW);
  endtask

  // While words may be lost, each word must still match a later expected
  // word, so nothing is repeated or invented. Skipped words are counted.
  task automatic skip_to_match(bit flow, int lane, logic [71:0] word);
    int           found = -1;
    int           size  = flow ? rx_flow_q[lane].size() : rx_ordered_q[lane].size();
    expect_word_t entry;
    for (int i = 0; i < size && found < 0; i++) begin
      entry = flow ? rx_flow_q[lane][i] : rx_ordered_q[lane][i];
      if (entry.word[71:64] == word[71:64] && (entry.data_unknown || entry.word == word)) begin
        found = i;
      end
    end
    for (int i = 0; i < found; i++) begin
      entry = flow ? rx_flow_q[lane].pop_front() : rx_ordered_q[lane].pop_front();
      if (entry.required) begin
        fail_check($sformatf("lane %0d receive: word %018h missing", lane, entry.word));
      end
      rx_words_skipped[lane]++;
    end
  endtask

  task automatic receive_word(int lane, logic [71:0] word);
    expect_word_t expected;
    logic [3:0]   kind = word[71:68];
    string        where = $sformatf("lane %0d receive", lane);

    if (!rx_check_enable[lane]) begin
      return;
    end
    if (rx_record[lane]) begin
      rx_record_q[lane].push_back(word);
      return;
    end
    // Around a lane reset the sync events may come anywhere between the
    // words, so they are counted apart
    if (kind == TYPE_EVENT && rx_sync_events_free[lane] &&
        (word[67:64] == EVENT_SYNC_LOST || word[67:64] == EVENT_SYNC_FOUND)) begin
      if (word[67:64] == EVENT_SYNC_LOST) rx_sync_lost_seen[lane]++;
      else rx_sync_found_seen[lane]++;
      return;
    end
    if (kind == TYPE_PRIM_FLOW) begin
      receive_flow(lane, word);
      return;
    end

    case (kind)
      TYPE_FRAME, TYPE_FRAME_ONE: rx_frame_words[lane]++;
      TYPE_EOF:                   rx_eofs_passed[lane]++;
      default:                    ;
    endcase
    if (rx_lossy[lane]) begin
      skip_to_match(1'b0, lane, word);
    end
    if (rx_ordered_q[lane].size() == 0) begin
      fail_check($sformatf("%s: unexpected word %018h", where, word));
      return;
    end
    expected = rx_ordered_q[lane].pop_front();
    if (wire_item(kind)) begin
      check_wire_order(lane, expected);
    end

    if (expected.data_unknown) begin
      check(word[71:64] == expected.word[71:64],
            $sformatf("%s: word type and status %02h, expected %02h", where, word[71:64], expected.word[71:64]));
    end else begin
      check(word == expected.word, $sformatf("%s: word %018h, expected %018h", where, word, expected.word));
    end
    case (kind)
      TYPE_FRAME:     rx_payload_bytes[lane] += 8;
      TYPE_FRAME_ONE: rx_payload_bytes[lane] += 4;
      TYPE_EOF:       rx_frames_checked[lane]++;
      TYPE_PRIM:      rx_prims_checked[lane]++;
      default:        ;
    endcase
    receive_latency(lane, expected.tag, kind);
  endtask

  // An offered word stays on the pins unchanged until it is taken
  logic [73:0] offered = 0;
  bit          offered_waiting = 0;

  always @(posedge core_clk) begin
    if (!pins_valid) begin
      offered_waiting = 1'b0;
    end else if (offered_waiting && rx_hold_check) begin
      check(pe_rx_valid && {pe_rx_lane, pe_rx_type, pe_rx_info, pe_rx_data} == offered,
            $sformatf("receive stream: word %019h withdrawn or changed before it was taken", offered));
    end
    offered_waiting = pe_rx_valid && !pe_rx_ready;
    offered         = {pe_rx_lane, pe_rx_type, pe_rx_info, pe_rx_data};
    if (pe_rx_valid && pe_rx_ready && pins_valid) begin
      receive_word(int'(pe_rx_lane), {pe_rx_type, pe_rx_info, pe_rx_data});
    end
  end

endmodule
