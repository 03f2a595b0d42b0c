// =============================================================================
// physalis_sequences_pkg.sv
// Test sequences of the top-level testbench
// =============================================================================

`timescale 1ns / 1ps

package physalis_sequences_pkg;

  import physalis_pkg::*;
  import physalis_bench_pkg::*;

  // Register addresses
  localparam int TOP                 = 0;
  localparam int REG_CONTROL         = 'h000;
  localparam int REG_STATUS          = 'h001;
  localparam int REG_EVENTS          = 'h002;
  localparam int REG_CODE_ERRORS     = 'h004;
  localparam int REG_DISPARITY       = 'h005;
  localparam int REG_CRC_ERRORS      = 'h006;
  localparam int REG_SYNC_LOSSES     = 'h007;
  localparam int REG_ALIGNS          = 'h008;
  localparam int REG_EB_OVERFLOWS    = 'h009;
  localparam int REG_LINK_LOSSES     = 'h00A;
  localparam int REG_RXQ_DROPS       = 'h00B;
  localparam int REG_TXQ_DROPS       = 'h00C;
  localparam int REG_TX_UNDERRUNS    = 'h00D;
  localparam int REG_HOTPLUG         = 'h010;
  localparam int REG_COMSAS          = 'h011;
  localparam int REG_RCDT            = 'h012;
  localparam int REG_SNTT            = 'h013;
  localparam int REG_SNLT            = 'h014;
  localparam int REG_SYNC_TIMEOUT    = 'h015;

  localparam int REG_IDENTIFICATION  = 'h000;
  localparam int REG_FLUSH_STATUS    = 'h001;
  localparam int REG_RX_DROPPED      = 'h010;
  localparam int REG_RESERVED_DROPPED = 'h011;
  localparam int REG_TX_DROPPED      = 'h012;
  localparam int REG_FLUSH_COUNT     = 'h013;

  // Short timers, in core cycles
  localparam int SHORT_HOTPLUG = 24000;
  localparam int SHORT_COMSAS  = 16384;
  localparam int SHORT_RCDT    = 200;
  localparam int SHORT_SNTT    = 1200;
  localparam int SHORT_SNLT    = 1000;
  localparam int SHORT_SYNC    = 6000;

  class physalis_sequences;

    virtual physalis_bench_if vif;

    function new(virtual physalis_bench_if bench);
      vif = bench;
    endfunction

    // Offers one command and returns once the ring has taken it
    task automatic ring_issue(bit write, logic [15:0] address, logic [31:0] value);
      @(negedge vif.ring_clk);
      vif.ring_cmd_valid = 1'b1;
      vif.ring_cmd_write = write;
      vif.ring_cmd_addr  = address;
      vif.ring_cmd_wdata = value;
      do begin
        @(posedge vif.ring_clk);
      end while (!vif.ring_cmd_ready);
      ring_outstanding++;
      @(negedge vif.ring_clk);
      vif.ring_cmd_valid = 1'b0;
    endtask

    // One command at a time, whichever sequence asks. Returns with
    // timed_out set when no response comes.
    bit ring_busy = 0;

    task automatic ring_access(bit write, logic [15:0] address, logic [31:0] value,
                               output logic [31:0] data, output bit error, output bit timed_out);
      int responses_before;
      while (ring_busy) @(posedge vif.ring_clk);
      ring_busy = 1'b1;
      responses_before = ring_responses;
      ring_issue(write, address, value);
      timed_out = 1'b1;
      for (int i = 0; i < 400; i++) begin
        @(posedge vif.ring_clk);
        if (ring_responses != responses_before) begin
          timed_out = 1'b0;
          break;
        end
      end
      data  = ring_last_rdata;
      error = ring_last_error;
      ring_busy = 1'b0;
    endtask

    task automatic ring_write(int instance_select, int address, logic [31:0] value);
      logic [31:0] data;
      bit error;
      bit timed_out;
      ring_access(1'b1, 16'((instance_select << 12) | address), value, data, error, timed_out);
      check(!timed_out && !error, $sformatf("ring write %0d:%03h: timed out %0d, error %0d",
                                            instance_select, address, timed_out, error));
      check(timed_out || data == value, $sformatf("ring write %0d:%03h: response data %08h, written %08h",
                                                  instance_select, address, data, value));
      ring_checked++;
    endtask

    task automatic ring_read(int instance_select, int address, output logic [31:0] data);
      bit error;
      bit timed_out;
      ring_access(1'b0, 16'((instance_select << 12) | address), 32'h0, data, error, timed_out);
      check(!timed_out && !error, $sformatf("ring read %0d:%03h: timed out %0d, error %0d",
                                            instance_select, address, timed_out, error));
      ring_checked++;
    endtask

    // ===========================================================================
    // Traffic
    // ===========================================================================

    function automatic line_dword_t line_prim(logic [31:0] value, int tag);
      line_dword_t entry;
      entry.data        = value;
      entry.is_prim     = 1'b1;
      entry.start_frame = is_frame_start(value);
      entry.fault_char  = -1;
      entry.fault_kind  = FAULT_NONE;
      entry.fault_code  = '0;
      entry.tag         = tag;
      entry.raw         = 1'b0;
      entry.raw_codes   = '0;
      return entry;
    endfunction

    function automatic line_dword_t line_data(logic [31:0] value);
      line_dword_t entry;
      entry.data        = value;
      entry.is_prim     = 1'b0;
      entry.start_frame = 1'b0;
      entry.fault_char  = -1;
      entry.fault_kind  = FAULT_NONE;
      entry.fault_code  = '0;
      entry.tag         = 0;
      entry.raw         = 1'b0;
      entry.raw_codes   = '0;
      return entry;
    endfunction

    function automatic expect_word_t expect_word(logic [3:0] kind, logic [3:0] info, logic [63:0] data, int tag);
      expect_word_t entry;
      entry.word         = {kind, info, data};
      entry.data_unknown = 1'b0;
      entry.tag          = tag;
      entry.order        = rx_sequence++;
      entry.required     = 1'b0;
      entry.uncounted    = 1'b0;
      return entry;
    endfunction

    // Frame from the peer into the design. A fault_kind other than none puts
    // a bad character into payload dword fault_dword. A flow_inside other
    // than 0 is sent after payload dword flow_after.
    task automatic peer_frame(int lane, int length, int fault_dword = -1, int fault_kind = FAULT_NONE,
                              bit crc_bad = 1'b0, bit address_frame = 1'b0,
                              logic [31:0] flow_inside = 32'h0, int flow_after = 0);
      logic [31:0]  payload [$];
      logic [31:0]  crc = CRC_INIT;
      line_dword_t  entry;
      int           sof_tag = next_tag++;
      int           eof_tag = next_tag++;
      int           flow_tag = 0;
      logic [3:0]   status = 4'h0;
      expect_word_t word;

      if (flow_inside != 32'h0) flow_tag = next_tag++;
      for (int i = 0; i < length; i++) begin
        payload.push_back($urandom);
        crc = crc_dword(crc, payload[i]);
      end
      if (crc_bad) status[EOF_CRC_ERROR] = 1'b1;
      if (fault_kind != FAULT_NONE) begin
        status[EOF_CODE_ERROR] = 1'b1;
        status[EOF_CRC_ERROR]  = 1'b1;
      end

      peer_line_q[lane].push_back(line_prim(address_frame ? PRIM_SOAF : PRIM_SOF, sof_tag));
      for (int i = 0; i < length; i++) begin
        entry = line_data(payload[i]);
        if (i == fault_dword) begin
          entry.fault_char = int'($urandom_range(1, 3));
          entry.fault_kind = fault_kind;
        end
        peer_line_q[lane].push_back(entry);
        if (flow_tag != 0 && i == flow_after) begin
          peer_line_q[lane].push_back(line_prim(flow_inside, flow_tag));
        end
      end
      peer_line_q[lane].push_back(line_data(crc_final(crc) ^ (crc_bad ? 32'h0000_0100 : 32'h0)));
      peer_line_q[lane].push_back(line_prim(address_frame ? PRIM_EOAF : PRIM_EOF, eof_tag));

      rx_ordered_q[lane].push_back(expect_word(TYPE_SOF, 4'h0, {32'h0, address_frame ? PRIM_SOAF : PRIM_SOF}, sof_tag));
      for (int i = 0; i + 1 < length; i += 2) begin
        word = expect_word(TYPE_FRAME, 4'h0, {payload[i + 1], payload[i]}, 0);
        word.data_unknown = (fault_dword == i || fault_dword == i + 1);
        rx_ordered_q[lane].push_back(word);
      end
      if (length % 2 == 1) begin
        word = expect_word(TYPE_FRAME_ONE, 4'h0, {32'h0, payload[length - 1]}, 0);
        word.data_unknown = (fault_dword == length - 1);
        rx_ordered_q[lane].push_back(word);
      end
      if (flow_tag != 0) begin
        rx_flow_q[lane].push_back(expect_word(TYPE_PRIM_FLOW, 4'h0, {32'h0, flow_inside}, flow_tag));
      end
      rx_ordered_q[lane].push_back(expect_word(TYPE_EOF, status, {32'h0, address_frame ? PRIM_EOAF : PRIM_EOF}, eof_tag));
    endtask

    task automatic peer_prim(int lane, logic [31:0] value);
      int tag = next_tag++;
      peer_line_q[lane].push_back(line_prim(value, tag));
      if (is_flow_prim(value)) begin
        rx_flow_q[lane].push_back(expect_word(TYPE_PRIM_FLOW, 4'h0, {32'h0, value}, tag));
      end else begin
        rx_ordered_q[lane].push_back(expect_word(TYPE_PRIM, 4'h0, {32'h0, value}, tag));
      end
    endtask

    task automatic expect_event(int lane, logic [3:0] event_code, logic [63:0] data = 64'h0);
      expect_word_t word = expect_word(TYPE_EVENT, event_code, data, 0);
      word.required = 1'b1;
      rx_ordered_q[lane].push_back(word);
    endtask

    // Frame from the engine to a lane
    task automatic engine_frame(int lane, int length, logic [31:0] flow_inside = 32'h0, bit address_frame = 1'b0);
      engine_word_t entry;
      logic [31:0]  payload [$];
      for (int i = 0; i < length; i++) begin
        payload.push_back($urandom);
      end
      entry = '{word: {TYPE_SOF, 4'h0, 32'h0, address_frame ? PRIM_SOAF : PRIM_SOF}, last: 1'b0, is_frame: 1'b1};
      engine_tx_q[lane].push_back(entry);
      for (int i = 0; i + 1 < length; i += 2) begin
        entry = '{word: {TYPE_FRAME, 4'h0, payload[i + 1], payload[i]}, last: 1'b0, is_frame: 1'b1};
        engine_tx_q[lane].push_back(entry);
        if (flow_inside != 32'h0 && i == 2) begin
          engine_prim(lane, flow_inside);
        end
      end
      if (length % 2 == 1) begin
        entry = '{word: {TYPE_FRAME_ONE, 4'h0, 32'h0, payload[length - 1]}, last: 1'b0, is_frame: 1'b1};
        engine_tx_q[lane].push_back(entry);
      end
      entry = '{word: {TYPE_EOF, 4'h0, 32'h0, address_frame ? PRIM_EOAF : PRIM_EOF}, last: 1'b1, is_frame: 1'b1};
      engine_tx_q[lane].push_back(entry);
    endtask

    task automatic engine_prim(int lane, logic [31:0] value);
      engine_word_t entry;
      entry = '{word: {is_flow_prim(value) ? TYPE_PRIM_FLOW : TYPE_PRIM, 4'h0, 32'h0, value},
                last: 1'b1, is_frame: 1'b0};
      engine_tx_q[lane].push_back(entry);
    endtask

    // A flow-control primitive written ahead of the lane's waiting words
    task automatic engine_flow_urgent(int lane, logic [31:0] value);
      engine_word_t entry;
      entry = '{word: {TYPE_PRIM_FLOW, 4'h0, 32'h0, value}, last: 1'b1, is_frame: 1'b0};
      engine_flow_q[lane].push_back(entry);
    endtask

    function automatic bit lane_quiet(int lane);
      return peer_line_q[lane].size() == 0 && engine_tx_q[lane].size() == 0 && engine_flow_q[lane].size() == 0 &&
             tx_wire_expect[lane].size() == 0 &&
             rx_ordered_q[lane].size() == 0 && rx_flow_q[lane].size() == 0 &&
             tx_ordered_q[lane].size() == 0 && tx_flow_q[lane].size() == 0;
    endfunction

    // Waits until every lane has delivered what it was given
    task automatic wait_quiet(real timeout_ns, string what, int mask = 4'b1111);
      realtime deadline = $realtime + timeout_ns;
      bit      quiet = 1'b0;
      while (!quiet && $realtime < deadline) begin
        #(20.0);
        quiet = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (mask[lane]) quiet &= lane_quiet(lane);
        end
      end
      if (!quiet) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (mask[lane] && !lane_quiet(lane)) begin
            fail_check($sformatf("%s: lane %0d left line %0d, engine %0d, receive %0d+%0d, transmit %0d+%0d",
                                 what, lane, peer_line_q[lane].size(), engine_tx_q[lane].size(),
                                 rx_ordered_q[lane].size(), rx_flow_q[lane].size(),
                                 tx_ordered_q[lane].size(), tx_flow_q[lane].size()));
          end
        end
      end else begin
        pass_check();
      end
    endtask

    // ===========================================================================
    // Registers
    // ===========================================================================

    int dut_max_rate [LANES] = '{default: 0};

    function automatic int lane_select(int lane);
      return lane + 1;
    endfunction

    task automatic program_timers(int lane);
      ring_write(lane_select(lane), REG_HOTPLUG, SHORT_HOTPLUG);
      ring_write(lane_select(lane), REG_COMSAS, SHORT_COMSAS);
      ring_write(lane_select(lane), REG_RCDT, SHORT_RCDT);
      // Idle starts and ends on the 32-cycle transmit cadence, so RCDT
      // shows at the pins up to one cadence shorter
      negotiation_idle_min = SHORT_RCDT - 32;
      ring_write(lane_select(lane), REG_SNTT, SHORT_SNTT);
      ring_write(lane_select(lane), REG_SNLT, SHORT_SNLT);
      ring_write(lane_select(lane), REG_SYNC_TIMEOUT, SHORT_SYNC);
    endtask

    task automatic enable_lane(int lane);
      ring_write(lane_select(lane), REG_CONTROL, 32'h9 | (dut_max_rate[lane] << 1));
    endtask

    task automatic expect_status(int lane, bit link_up, int rate);
      logic [31:0] status;
      ring_read(lane_select(lane), REG_STATUS, status);
      check(status[0] == link_up && (!link_up || int'(status[2:1]) == rate),
            $sformatf("lane %0d STATUS %08h, expected link %0d at rate %0d", lane, status, link_up, rate));
    endtask

    task automatic expect_register(int instance_select, int address, logic [31:0] expected, logic [31:0] mask = '1);
      logic [31:0] value;
      ring_read(instance_select, address, value);
      check((value & mask) == (expected & mask),
            $sformatf("register %0d:%03h reads %08h, expected %08h", instance_select, address, value, expected));
    endtask

    // Brings the lanes in the mask up from reset: timers, link enable, OOB and
    // speed negotiation, and the link-up EVENT at the negotiated rate
    task automatic bring_up(int mask, real timeout_us = 120.0);
      realtime deadline;
      bit      done;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane]) continue;
        program_timers(lane);
        peer_link_up[lane] = 1'b0;
        expect_event(lane, EVENT_LINK_UP, 64'(min_rate(lane)));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane]) continue;
        peer_initiate[lane] = 1'b1;
        peer_start[lane]    = 1'b1;
        enable_lane(lane);
      end
      deadline = $realtime + timeout_us * 1000.0;
      done = 1'b0;
      while (!done && $realtime < deadline) begin
        #(100.0);
        done = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (mask[lane] && (!peer_link_up[lane] || rx_ordered_q[lane].size() > 0)) done = 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane]) continue;
        check(peer_link_up[lane] && rx_ordered_q[lane].size() == 0,
              $sformatf("lane %0d: no link after %.0f us (peer %0d, link-up EVENT %s)", lane, timeout_us,
                        peer_link_up[lane], rx_ordered_q[lane].size() > 0 ? "missing" : "seen"));
        check(negotiated_rate[lane] == min_rate(lane),
              $sformatf("lane %0d: negotiated rate %0d, expected %0d", lane, negotiated_rate[lane], min_rate(lane)));
        expect_status(lane, 1'b1, min_rate(lane));
        set_latency_limits(lane, min_rate(lane));
        $display("%t lane %0d link up at rate %0d", $realtime, lane, negotiated_rate[lane]);
      end
    endtask

    function automatic int min_rate(int lane);
      return dut_max_rate[lane] < peer_max_rate[lane] ? dut_max_rate[lane] : peer_max_rate[lane];
    endfunction

    // ===========================================================================
    // Reset
    // ===========================================================================

    task automatic release_resets();
      #(20.0);
      vif.core_rst_n = 1'b1;
      vif.ring_rst_n = 1'b1;
      vif.rx_rst_n   = '1;
      repeat (10) @(posedge vif.core_clk);
      pins_valid = 1'b1;
    endtask

    // ===========================================================================
    // Checks and waits
    // ===========================================================================

    // Reads a lane counter and checks its value, then that the read cleared it
    task automatic expect_counter(int instance_select, int address, int expected, string name);
      logic [31:0] value;
      ring_read(instance_select, address, value);
      check(int'(value) == expected, $sformatf("%s of instance %0d reads %0d, expected %0d",
                                              name, instance_select, value, expected));
      ring_read(instance_select, address, value);
      check(value == 0, $sformatf("%s of instance %0d reads %0d after a read", name, instance_select, value));
    endtask

    task automatic clear_counters(int lane);
      logic [31:0] value;
      for (int address = REG_CODE_ERRORS; address <= REG_TX_UNDERRUNS; address++) begin
        ring_read(lane_select(lane), address, value);
      end
      ring_write(lane_select(lane), REG_EVENTS, 32'hFF);
    endtask

    // Peer sends a burst of junk characters: every character a code violation
    task automatic peer_junk(int lane, int dwords);
      line_dword_t entry;
      for (int i = 0; i < dwords; i++) begin
        entry = line_data(32'h0);
        entry.fault_char = 0;
        entry.fault_kind = FAULT_CODE;
        peer_line_q[lane].push_back(entry);
        entry.fault_char = 2;
        peer_line_q[lane].push_back(entry);
      end
    endtask

    task automatic peer_aligns(int lane, int count);
      for (int i = 0; i < count; i++) begin
        peer_line_q[lane].push_back(line_prim(PRIM_ALIGN0, 0));
      end
    endtask

    task automatic wait_lane_sent(int lane, real timeout_ns);
      realtime deadline = $realtime + timeout_ns;
      while (peer_line_q[lane].size() > 0 && $realtime < deadline) #(10.0);
    endtask

    task automatic wait_cycles(int cycles);
      repeat (cycles) @(posedge vif.core_clk);
    endtask

    // Sends an OOB signal from the peer and waits until it has been sent
    task automatic peer_oob(int lane, real burst_ns, real idle_ns, int bursts, real final_ns);
      oob_request_burst_ns[lane] = burst_ns;
      oob_request_idle_ns[lane]  = idle_ns;
      oob_request_bursts[lane]   = bursts;
      oob_request_final_ns[lane] = final_ns;
      oob_request[lane]          = 1'b1;
      wait (!oob_request[lane]);
    endtask

    // True when the design transmitted the OOB signal since the last call
    function automatic bit dut_sent(int lane, int kind);
      bit found = 1'b0;
      while (oob_detected[lane].size() > 0) begin
        if (oob_detected[lane].pop_front() == kind) found = 1'b1;
        void'(oob_detected_ns[lane].pop_front());
      end
      return found;
    endfunction

    task automatic expect_events(int lane, logic [31:0] mask, logic [31:0] expected, string what);
      logic [31:0] value;
      ring_read(lane_select(lane), REG_EVENTS, value);
      check((value & mask) == (expected & mask),
            $sformatf("lane %0d %s: EVENTS %08h, expected %08h under mask %08h", lane, what, value, expected, mask));
      ring_write(lane_select(lane), REG_EVENTS, value);
    endtask

    task automatic expect_state(int lane, int state, string what);
      logic [31:0] status;
      ring_read(lane_select(lane), REG_STATUS, status);
      check(int'(status[8:4]) == state, $sformatf("lane %0d %s: state %0d, expected %0d", lane, what, status[8:4], state));
    endtask

    // Every queue of the lane forgotten, as after a reset of the datapath
    task automatic forget_lane(int lane);
      peer_line_q[lane].delete();
      engine_tx_q[lane].delete();
      rx_ordered_q[lane].delete();
      rx_flow_q[lane].delete();
      tx_ordered_q[lane].delete();
      tx_flow_q[lane].delete();
    endtask

    // Pin-level latency bounds, in core cycles, for a lane whose characters
    // take d cycles each (d = 1, 2, 4 or 8).
    //
    // Receive: the first character of a primitive is at the pin at rx edge t0.
    // Its dword is complete 3d rx cycles later, one more cycle puts the last
    // character into the elastic buffer and one more into the Gray write
    // pointer (3d + 2 rx cycles). The pointer then passes three synchronizer
    // flops in core_clk, up to one further cycle for the phase of the two
    // clocks, and the read side releases the dword in the cycle after (5).
    // From that cycle the primitive must be on pe_rx within 14 cycles, and the
    // bench samples it at the edge that ends its first cycle there (1). With
    // the clocks within 2,500 ppm this gives 3d + 22 cycles. The budget holds
    // without contention, so 6 cycles are added for the stream merge: up to
    // three words of the other lanes served first by the round robin, and up
    // to three frame words of the same lane that an ordered item follows.
    function automatic real receive_bound(int rate);
      int d = strobe_cycles(rate);
      return real'(3 * d + 22 + 6);
    endfunction

    // Under the sustained load of all four lanes an ordered item also waits
    // for its lane's frame words still in the receive buffer, each served in
    // turn with three other lanes (2 x 4), and takes the buffer's read path
    // instead of the bypass register (1), so 9 more cycles are allowed.
    function automatic real receive_bound_loaded(int rate);
      return receive_bound(rate) + 9.0;
    endfunction

    // Transmit: a word taken on pe_tx at cycle w reaches the top's input flop
    // and is stored in the lane's buffer or queues within 3 cycles, where the
    // decision flop can see it (4). The partition asks with txq_start once per
    // dword of its cadence while idle, so the request that picks the word up
    // follows within one dword (4d); an ALIGN slot can hold the answer one
    // more dword (4d). From the decision flop (cycle k + 2) the buffer read is
    // cycle 0 one cycle later, and the first character must be at tx_data
    // within 12 cycles more (13), sampled on the falling edge (1). This gives
    // 18 + 8d cycles for a word written to an idle lane, or counted from the
    // end of the item in front of it.
    function automatic real transmit_bound(int rate);
      int d = strobe_cycles(rate);
      return real'(18 + 8 * d);
    endfunction

    // A flow-control primitive sent between the words of a frame also waits
    // for the frame words already in the partition's staging FIFO:
    // STAGING_DEPTH words of two dwords, 8d cycles each.
    function automatic real transmit_bound_in_frame(int rate);
      int d = strobe_cycles(rate);
      return transmit_bound(rate) + real'(STAGING_DEPTH * 8 * d);
    endfunction

    function automatic int strobe_cycles(int rate);
      return 1 << (3 - rate);
    endfunction

    task automatic set_latency_limits(int lane, int rate);
      receive_latency_limit[lane]           = receive_bound(rate);
      transmit_latency_limit[lane]          = transmit_bound(rate);
      transmit_latency_limit_in_frame[lane] = transmit_bound_in_frame(rate);
    endtask

    task automatic no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) begin
        receive_latency_limit[lane]           = 1.0e9;
        transmit_latency_limit[lane]          = 1.0e9;
        transmit_latency_limit_in_frame[lane] = 1.0e9;
      end
    endtask

    // ===========================================================================
    // Tests
    // ===========================================================================

    // Mixed traffic on one lane in both directions
    task automatic lane_traffic(int lane, int frames, int longest);
      for (int i = 0; i < frames; i++) begin
        int length = (i == 0) ? longest : int'($urandom_range(1, 24));
        peer_frame(lane, length, -1, FAULT_NONE, 1'b0, i == 1);
        peer_prim(lane, PRIM_RRDY);
        peer_prim(lane, (i % 2) ? PRIM_OPEN_ACCEPT : PRIM_CLOSE);
        peer_prim(lane, PRIM_ACK);
        peer_prim(lane, PRIM_NAK);
        peer_prim(lane, PRIM_CREDIT_BLOCKED);
        engine_frame(lane, (i == 1) ? longest : int'($urandom_range(1, 24)), (i == 2) ? PRIM_RRDY : 32'h0, i == 0);
        engine_prim(lane, PRIM_DONE);
        engine_prim(lane, PRIM_RRDY);
        engine_prim(lane, PRIM_ACK);
        engine_prim(lane, PRIM_CREDIT_BLOCKED);
      end
    endtask

    // Replays the model's link sequence on a lane and expects the model's
    // stream words on pe_rx

    task automatic model_replay(int lane);
      line_dword_t entry;
      int          words = 0;
      for (int i = 0; i + 3 < 1024 && model_wire[i] != 10'h0; i += 4) begin
        entry = line_data(32'h0);
        entry.raw       = 1'b1;
        entry.raw_codes = {model_wire[i + 3], model_wire[i + 2], model_wire[i + 1], model_wire[i]};
        peer_line_q[lane].push_back(entry);
      end
      for (int i = 0; i < 64; i++) begin
        if (model_stream[i][71:68] == TYPE_NONE) break;
        if (model_stream[i][71:68] == TYPE_PRIM_FLOW) begin
          rx_flow_q[lane].push_back(expect_word(model_stream[i][71:68], model_stream[i][67:64], model_stream[i][63:0], 0));
        end else begin
          rx_ordered_q[lane].push_back(expect_word(model_stream[i][71:68], model_stream[i][67:64], model_stream[i][63:0], 0));
        end
        words++;
      end
      check(words > 8, "model link sequence unreadable");
    endtask

    // Writes the model's transmit words to a lane and expects the model's
    // wire dwords at the pins
    task automatic model_transmit(int lane);
      engine_word_t entry;
      int           dwords = 0;
      for (int i = 0; i < 64 && model_transmit_words[i][71:68] != TYPE_NONE; i++) begin
        logic [3:0] kind = model_transmit_words[i][71:68];
        entry = '{word: model_transmit_words[i],
                  last: kind == TYPE_EOF || kind == TYPE_PRIM || kind == TYPE_PRIM_FLOW,
                  is_frame: kind == TYPE_SOF || kind == TYPE_FRAME || kind == TYPE_FRAME_ONE || kind == TYPE_EOF};
        engine_tx_q[lane].push_back(entry);
      end
      for (int i = 0; i < 128 && model_transmit_wire[i] != '0; i++) begin
        if (model_transmit_wire[i][32] && is_flow_prim(model_transmit_wire[i][31:0])) continue;
        tx_wire_expect[lane].push_back(model_transmit_wire[i]);
        dwords++;
      end
      check(dwords > 10, "model transmit sequence unreadable");
    endtask

    // Every rate: negotiation to 1.5, 3, 6 and 12 Gb/s, then frames and
    // primitives both ways at each, with the latency bounds of each rate
    task automatic test_rates();
      release_resets();
      dut_max_rate  = '{3, 1, 3, 3};
      peer_max_rate = '{0, 3, 2, 3};
      bring_up(4'b1111);
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);
      for (int lane = 0; lane < LANES; lane++) begin
        model_replay(lane);
        model_transmit(lane);
        lane_traffic(lane, 3, (lane == 0) ? 24 : 263);
      end
      wait_quiet(60000.0, "rates");
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_CODE_ERRORS, 0, "CODE_ERRORS");
        expect_counter(lane_select(lane), REG_CRC_ERRORS, 0, "CRC_ERRORS");
        expect_counter(lane_select(lane), REG_TX_UNDERRUNS, 0, "TX_UNDERRUNS");
      end
    endtask

    // Burst and idle runs at a lane's transmit pins, in core cycles, from
    // the call until the first burst too long for OOB (a speed negotiation
    // window). The first run is the idle in progress at the call.
    int oob_runs [LANES][$];

    task automatic record_oob_runs(int lane, real timeout_ns, output bit ended);
      realtime deadline = $realtime + timeout_ns;
      bit      idle = 1'b1;
      int      length = 0;
      oob_runs[lane].delete();
      ended = 1'b0;
      while (!ended && $realtime < deadline) begin
        @(posedge vif.core_clk);
        if (vif.tx_idle[lane] != idle) begin
          oob_runs[lane].push_back(length);
          idle   = vif.tx_idle[lane];
          length = 0;
        end
        length++;
        if (!idle && length > 200) ended = 1'b1;
      end
    endtask

    // Waits for the end of the next burst at the transmit pins
    task automatic wait_burst_end(int lane);
      do @(posedge vif.core_clk); while (vif.tx_idle[lane]);
      do @(posedge vif.core_clk); while (!vif.tx_idle[lane]);
    endtask

    // COMSAS seen in SP1 is answered with a COMSAS of its own, and SNW-1
    // starts only after that COMSAS has been sent whole: six bursts of 128
    // cycles, five idles of 1,152 and the negation of 1,920. Before that the
    // lane stays in SP0 while its COMINIT is on the line, and in SP4 or SP5
    // while its COMSAS is, although the far end's COMSAS has completed.
    task automatic oob_answer(int lane);
      logic [31:0] status;
      bit          ended;
      int          bursts = 0;
      string       where = $sformatf("lane %0d answering a COMSAS", lane);

      enable_lane(lane);
      fork
        begin
          wait_burst_end(lane);
          ring_read(lane_select(lane), REG_STATUS, status);
          check(status[8:4] == 5'd0, $sformatf("lane %0d: state %0d with its COMINIT on the line, expected SP0",
                                               lane, status[8:4]));
        end
        begin
          repeat (6) wait_burst_end(lane);
          wait_cycles(700);
        end
      join
      expect_state(lane, 1, "with its COMINIT sent to a silent far end");

      fork
        record_oob_runs(lane, 16000.0, ended);
        begin
          peer_oob(lane, 106.7, 960.0, 6, 1600.0);
          ring_read(lane_select(lane), REG_STATUS, status);
          check(status[8:4] == 5'd4 || status[8:4] == 5'd5,
                $sformatf("%s: state %0d once the far end's COMSAS completed, with its own still on the line",
                          where, status[8:4]));
        end
      join

      check(ended, $sformatf("%s: no SNW-1 window within 16 us", where));
      for (int i = 1; i + 1 < oob_runs[lane].size(); i += 2) begin
        bursts++;
        check(oob_runs[lane][i] == 128, $sformatf("%s: burst %0d of %0d cycles", where, bursts, oob_runs[lane][i]));
        if (bursts < 6) begin
          check(oob_runs[lane][i + 1] == 1152,
                $sformatf("%s: idle %0d of %0d cycles", where, bursts, oob_runs[lane][i + 1]));
        end else begin
          check(oob_runs[lane][i + 1] >= 1920,
                $sformatf("%s: SNW-1 began %0d cycles after the last COMSAS burst, within its negation of 1,920",
                          where, oob_runs[lane][i + 1]));
        end
      end
      check(bursts == 6, $sformatf("%s: COMSAS of %0d bursts ahead of SNW-1", where, bursts));
      ring_write(lane_select(lane), REG_CONTROL, 32'h0);
    endtask

    // OOB signals at the edges of the detection windows, too few or too
    // short bursts, and a COMWAKE. Lane 2 then comes up and carries traffic.
    task automatic test_oob();
      real t = core_period_ns;
      release_resets();
      for (int lane = 0; lane < LANES; lane++) begin
        program_timers(lane);
        dut_max_rate[lane] = 3;
      end
      fork
        oob_answer(0);
        oob_answer(1);
        oob_answer(2);
        oob_answer(3);
      join

      // Every lane from SP0 again, with no OOB signal or event left over
      for (int lane = 0; lane < LANES; lane++) begin
        ring_write(lane_select(lane), REG_EVENTS, 32'h3FF);
        oob_detected[lane].delete();
        oob_detected_ns[lane].delete();
        oob_completed[lane].delete();
        enable_lane(lane);
      end
      fork
        begin : lane_0
          // COMINIT idles just outside the window, then just inside its low edge
          peer_oob(0, 106.7, 300.0, 6, 533.3);
          peer_oob(0, 106.7, 340.0, 6, 533.3);
          #(1500.0);
          check(!dut_sent(0, OOB_COMSAS), "lane 0: COMSAS sent for a COMINIT idle outside the window");
          expect_events(0, 32'h18, 32'h0, "COMINIT idles of 300 and 340 ns");
          peer_oob(0, 106.7, 305.0, 6, 533.3);
          #(6000.0);
          check(dut_sent(0, OOB_COMSAS), "lane 0: no COMSAS for a COMINIT idle of 305 ns");
          expect_events(0, 32'h08, 32'h08, "COMINIT idle of 305 ns");
        end
        begin : lane_1
          // COMINIT at the high edge, COMSAS at both edges of its window
          peer_oob(1, 106.7, 335.0, 6, 533.3);
          #(6000.0);
          check(dut_sent(1, OOB_COMSAS), "lane 1: no COMSAS for a COMINIT idle of 335 ns");
          peer_oob(1, 106.7, 905.0, 6, 1600.0);
          #(500.0);
          expect_events(1, 32'h18, 32'h08, "COMSAS idle of 905 ns");
          peer_oob(1, 106.7, 335.0, 6, 533.3);
          #(6000.0);
          void'(dut_sent(1, OOB_COMSAS));
          peer_oob(1, 106.7, 1005.0, 6, 1600.0);
          #(500.0);
          expect_events(1, 32'h10, 32'h10, "COMSAS idle of 1005 ns");
        end
        begin : lane_2
          // Four bursts are three idles, too few. Short bursts never qualify.
          peer_oob(2, 106.7, 320.0, 4, 533.3);
          peer_oob(2, 95.0, 320.0, 6, 533.3);
          #(1500.0);
          check(!dut_sent(2, OOB_COMSAS), "lane 2: COMSAS sent for four bursts or short bursts");
          expect_events(2, 32'h08, 32'h0, "four bursts, 95 ns bursts");
          peer_oob(2, 101.0, 320.0, 5, 533.3);
          #(6000.0);
          check(dut_sent(2, OOB_COMSAS), "lane 2: no COMSAS for five bursts of 101 ns");

          // Then from the start, with traffic, once the COMSAS is complete
          wait (oob_completed[2].size() > 0 && oob_completed[2][oob_completed[2].size() - 1] == OOB_COMSAS);
          ring_write(lane_select(2), REG_CONTROL, 32'h0);
          rx_ordered_q[2].delete();
          bring_up(4'b0100);
          lane_traffic(2, 2, 16);
          wait_quiet(20000.0, "oob", 4'b0100);
        end
        begin : lane_3
          logic [31:0] value;

          // COMWAKE is reported in EVENTS bit 9 and starts nothing. Writing
          // 0 to the bit keeps it, writing 1 clears it.
          peer_oob(3, 106.7, 106.7, 6, 186.7);
          #(500.0);
          check(!dut_sent(3, OOB_COMSAS), "lane 3: COMSAS sent for a COMWAKE");
          ring_read(lane_select(3), REG_EVENTS, value);
          check(value[9] && !value[3] && !value[4],
                $sformatf("lane 3 COMWAKE: EVENTS %08h, expected bit 9 alone of bits 9, 4 and 3", value));
          ring_write(lane_select(3), REG_EVENTS, 32'h1FF);
          expect_register(lane_select(3), REG_EVENTS, 32'h200, 32'h200);
          ring_write(lane_select(3), REG_EVENTS, 32'h200);
          expect_register(lane_select(3), REG_EVENTS, 32'h0, 32'h200);

          // COMSAS just below its window, then the nominal one
          peer_oob(3, 106.7, 320.0, 6, 533.3);
          #(6000.0);
          void'(dut_sent(3, OOB_COMSAS));
          peer_oob(3, 106.7, 915.0, 6, 1600.0);
          #(500.0);
          expect_events(3, 32'h10, 32'h10, "COMSAS idle of 915 ns");
        end
      join

    endtask

    // Code violation, disparity error, CRC error, loss of dword sync and
    // squelch glitches at 12 Gb/s, with the error counters
    task automatic test_line_errors();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);

      // One fault of each kind in a frame, good frames around it
      peer_frame(0, 20, 5, FAULT_CODE);
      peer_frame(0, 12, 3, FAULT_SUBBLOCKS);
      peer_frame(1, 20, 6, FAULT_DISPARITY);
      peer_frame(2, 21, -1, FAULT_NONE, 1'b1);
      for (int lane = 0; lane < 3; lane++) begin
        peer_prim(lane, PRIM_RRDY);
        peer_frame(lane, 9);
      end

      // Lane 1: a frame of 270 payload dwords. The first 263 pass and the
      // rest are discarded, with the length error in the EOF status.
      peer_frame(1, 270);
      begin
        expect_word_t last;
        expect_word_t eof = rx_ordered_q[1].pop_back();
        repeat (3) void'(rx_ordered_q[1].pop_back());
        last = rx_ordered_q[1].pop_back();
        last.word = {TYPE_FRAME_ONE, 4'h0, 32'h0, last.word[31:0]};
        rx_ordered_q[1].push_back(last);
        eof.word[67:64] = 4'b1000;
        rx_ordered_q[1].push_back(eof);
      end
      peer_prim(1, PRIM_CLOSE);

      // Lane 3: sync lost between frames, then inside a frame
      peer_frame(3, 12);
      peer_junk(3, 12);
      expect_event(3, EVENT_SYNC_LOST);
      peer_aligns(3, 8);
      expect_event(3, EVENT_SYNC_FOUND);
      peer_frame(3, 7);
      wait_quiet(20000.0, "line errors, first part");

      begin
        line_dword_t entry;
        peer_line_q[3].push_back(line_prim(PRIM_SOF, 0));
        for (int i = 0; i < 6; i++) peer_line_q[3].push_back(line_data($urandom));
        rx_ordered_q[3].push_back(expect_word(TYPE_SOF, 4'h0, {32'h0, PRIM_SOF}, 0));
        entry = line_data(32'h0);
        rx_lossy[3] = 1'b1;
        // The six payload dwords, then junk dwords taken as payload until
        // sync is declared lost, all with unknown data
        for (int i = 0; i < 16; i++) begin
          expect_word_t word = expect_word(TYPE_FRAME, 4'h0, 64'h0, 0);
          word.data_unknown = 1'b1;
          rx_ordered_q[3].push_back(word);
        end
        peer_junk(3, 12);
        begin
          expect_word_t word = expect_word(TYPE_EOF, 4'b0110, 64'h0, 0);
          word.required = 1'b1;
          rx_ordered_q[3].push_back(word);
        end
        expect_event(3, EVENT_SYNC_LOST);
        peer_aligns(3, 8);
        expect_event(3, EVENT_SYNC_FOUND);
        wait_lane_sent(3, 5000.0);
        wait_cycles(200);
        rx_lossy[3] = 1'b0;
        peer_frame(3, 5);
        peer_prim(3, PRIM_OPEN_ACCEPT);
      end

      // Squelch glitches while frames pass: the link must not notice
      for (int lane = 0; lane < LANES; lane++) begin
        peer_frame(lane, 60);
        peer_prim(lane, PRIM_DONE);
        engine_frame(lane, 60);
      end
      #(100.0);
      for (int lane = 0; lane < LANES; lane++) peer_squelch_force[lane] = 1'b1;
      #(40.0);
      for (int lane = 0; lane < LANES; lane++) peer_squelch_force[lane] = 1'b0;
      #(60.0);
      for (int lane = 0; lane < LANES; lane++) peer_squelch_force[lane] = 1'b1;
      #(90.0);
      for (int lane = 0; lane < LANES; lane++) peer_squelch_force[lane] = 1'b0;
      wait_quiet(20000.0, "line errors");

      expect_counter(lane_select(0), REG_CODE_ERRORS, 2, "CODE_ERRORS");
      expect_counter(lane_select(0), REG_CRC_ERRORS, 2, "CRC_ERRORS");
      expect_counter(lane_select(1), REG_DISPARITY, 1, "DISPARITY_ERRORS");
      expect_counter(lane_select(1), REG_CRC_ERRORS, 1, "CRC_ERRORS");
      expect_counter(lane_select(2), REG_CRC_ERRORS, 1, "CRC_ERRORS");
      expect_counter(lane_select(2), REG_CODE_ERRORS, 0, "CODE_ERRORS");
      expect_counter(lane_select(3), REG_SYNC_LOSSES, 2, "SYNC_LOSSES");
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_LINK_LOSSES, 0, "LINK_LOSSES");
        expect_status(lane, 1'b1, 3);
      end

      // A dword led by a control character other than K28.5, K28.3 or K28.6
      // is no primitive: it is not passed on and counts as a code violation
      begin
        logic [7:0] lead [4];
        logic [31:0] value;
        lead = '{8'h5C, 8'hF7, 8'h1C, 8'hFB};
        for (int lane = 0; lane < LANES; lane++) begin
          ring_read(lane_select(lane), REG_CODE_ERRORS, value);
          peer_prim(lane, PRIM_OPEN_ACCEPT);
          peer_line_q[lane].push_back(line_prim({PRIM_CLOSE[31:8], lead[lane]}, 0));
          peer_prim(lane, PRIM_DONE);
          peer_frame(lane, 5);
        end
        wait_quiet(10000.0, "control character leading a dword");
        for (int lane = 0; lane < LANES; lane++) begin
          expect_counter(lane_select(lane), REG_CODE_ERRORS, 1, "CODE_ERRORS");
          expect_counter(lane_select(lane), REG_SYNC_LOSSES, 0, "SYNC_LOSSES");
        end
      end
    endtask

    // vif.rx_clk 2,500 ppm fast on lanes 0 and 1 and slow on lanes 2 and 3,
    // then the other way round, with sustained frames both ways and no error
    task automatic test_ppm();
      realtime stop;
      release_resets();
      peer_ppm      = '{2500.0, 2500.0, -2500.0, -2500.0};
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);
      stop = $realtime + 12000.0;
      while ($realtime < stop) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (peer_line_q[lane].size() < 300) begin
            peer_frame(lane, 263);
            peer_prim(lane, PRIM_RRDY);
            peer_prim(lane, PRIM_OPEN_ACCEPT);
          end
          if (engine_tx_q[lane].size() < 140) begin
            engine_frame(lane, 263);
            engine_prim(lane, PRIM_ACK);
          end
        end
        #(200.0);
      end
      wait_quiet(20000.0, "ppm");
      ppm_counters(1'b1);

      // Then the other way round, with primitives that differ from an ALIGN
      // only in their last character. They must pass the buffer while it
      // drops ALIGNs.
      peer_ppm = '{-2500.0, -2500.0, 2500.0, 2500.0};
      stop = $realtime + 7000.0;
      while ($realtime < stop) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (peer_line_q[lane].size() < 300) begin
            peer_frame(lane, 263);
            peer_prim(lane, PRIM_RRDY);
            peer_prim(lane, {8'h4A, PRIM_ALIGN0[23:0]});
            peer_prim(lane, {8'h4A, PRIM_ALIGN1[23:0]});
            peer_prim(lane, {8'h4A, PRIM_ALIGN2[23:0]});
            peer_prim(lane, {8'h4A, PRIM_ALIGN3[23:0]});
          end
          if (engine_tx_q[lane].size() < 140) begin
            engine_frame(lane, 263);
            engine_prim(lane, PRIM_ACK);
          end
        end
        #(200.0);
      end
      wait_quiet(20000.0, "ppm reversed");
      ppm_counters(1'b0);
    endtask

    // Counters after a ppm run: ALIGNs dropped only on the fast lanes. Every
    // lane runs slow for a few ALIGN intervals first, so that no drop is
    // still due when the counters are read.
    task automatic ppm_counters(bit fast_first);
      peer_ppm = '{default: -2500.0};
      #(1000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] dropped;
        bit          fast = (lane < 2) == fast_first;
        ring_read(lane_select(lane), REG_ALIGNS, dropped);
        if (fast) check(dropped > 0, $sformatf("lane %0d: no ALIGN dropped with vif.rx_clk 2,500 ppm fast", lane));
        else      check(dropped == 0, $sformatf("lane %0d: %0d ALIGNs dropped with vif.rx_clk slow", lane, dropped));
        expect_counter(lane_select(lane), REG_EB_OVERFLOWS, 0, "ELASTIC_OVERFLOWS");
        expect_counter(lane_select(lane), REG_CODE_ERRORS, 0, "CODE_ERRORS");
        expect_counter(lane_select(lane), REG_SYNC_LOSSES, 0, "SYNC_LOSSES");
        expect_counter(lane_select(lane), REG_CRC_ERRORS, 0, "CRC_ERRORS");
      end
    endtask

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------

    // Background traffic for the lanes in the mask, until stopped
    bit traffic_on [LANES] = '{default: 0};

    task automatic keep_traffic(int lane);
      fork
        begin
          while (traffic_on[lane]) begin
            if (peer_line_q[lane].size() < 40) begin
              peer_frame(lane, int'($urandom_range(4, 40)));
              peer_prim(lane, PRIM_RRDY);
              peer_prim(lane, PRIM_OPEN_ACCEPT);
            end
            if (engine_tx_q[lane].size() < 20) begin
              engine_frame(lane, int'($urandom_range(4, 40)));
              engine_prim(lane, PRIM_RRDY);
              engine_prim(lane, PRIM_OPEN_ACCEPT);
            end
            #(50.0);
          end
        end
      join_none
    endtask

    // Reset of one lane's receive domain in the middle of a frame. Primitives
    // sent before the reset are RRDY and OPEN_ACCEPT only, and those after it
    // are others, so a stale or repeated word after the reset cannot match.
    task automatic lane_reset(int lane);
      logic [31:0] status;
      logic [31:0] first [3];
      logic [31:0] second [3];
      realtime     deadline;
      $display("%t receive reset of lane %0d", $realtime, lane);
      traffic_on[lane] = 1'b0;
      wait_quiet(8000.0, $sformatf("lane %0d before its reset", lane), 1 << lane);

      // A long frame, cut by the reset: its EOF comes back aborted
      peer_frame(lane, 263);
      rx_lossy[lane]            = 1'b1;
      rx_sync_events_free[lane] = 1'b1;
      rx_sync_lost_seen[lane]   = 0;
      rx_sync_found_seen[lane]  = 0;
      begin
        expect_word_t aborted = expect_word(TYPE_EOF, 4'b0100, 64'h0, 0);
        aborted.required = 1'b1;
        void'(rx_ordered_q[lane].pop_back());
        rx_ordered_q[lane].push_back(aborted);
      end
      wait (peer_line_q[lane].size() < 150);
      @(negedge vif.rx_clk[lane]);
      vif.rx_rst_n[lane] = 1'b0;
      peer_line_q[lane].delete();
      ring_read(lane_select(lane), REG_STATUS, status);
      check(status[9] == 1'b1, $sformatf("lane %0d: STATUS %08h does not show the receive reset", lane, status));
      repeat (20) @(negedge vif.rx_clk[lane]);

      // Primitives from the first cycle after the release, lost until dword
      // sync is back, then others that must all arrive
      first  = '{PRIM_DONE, PRIM_CLOSE, PRIM_BREAK};
      second = '{PRIM_ACK, PRIM_NAK, PRIM_HARD_RESET};
      vif.rx_rst_n[lane] = 1'b1;
      for (int i = 0; i < 3; i++) peer_prim(lane, first[i]);
      peer_aligns(lane, 6);
      deadline = $realtime + 5000.0;
      while ((rx_sync_found_seen[lane] == 0 || peer_line_q[lane].size() > 0) && $realtime < deadline) #(10.0);
      wait_cycles(60);
      check(rx_sync_lost_seen[lane] == 1 && rx_sync_found_seen[lane] == 1,
            $sformatf("lane %0d: dword sync reported lost %0d and found %0d times around its reset", lane,
                      rx_sync_lost_seen[lane], rx_sync_found_seen[lane]));
      foreach (rx_ordered_q[lane][i]) begin
        check(!rx_ordered_q[lane][i].required, $sformatf("lane %0d: word %018h missing after its reset", lane,
                                                         rx_ordered_q[lane][i].word));
      end
      rx_ordered_q[lane].delete();
      rx_flow_q[lane].delete();
      rx_lossy[lane]            = 1'b0;
      rx_sync_events_free[lane] = 1'b0;
      for (int i = 0; i < 3; i++) peer_prim(lane, second[i]);
      peer_frame(lane, 30);
      wait_quiet(8000.0, $sformatf("lane %0d after its reset", lane), 1 << lane);
      ring_read(lane_select(lane), REG_STATUS, status);
      check(status[9] == 1'b0 && status[0] == 1'b1,
            $sformatf("lane %0d: STATUS %08h after the receive reset", lane, status));
      traffic_on[lane] = 1'b1;
      keep_traffic(lane);
    endtask

    task automatic test_resets();
      logic [31:0] value;
      int          responses;
      int          errors;
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_on[lane] = 1'b1;
        keep_traffic(lane);
      end
      #(2000.0);

      // Each lane's receive reset alone, the others carrying traffic
      for (int lane = 0; lane < LANES; lane++) begin
        lane_reset(lane);
      end

      // Ring reset alone with a write in flight: no response, the write done
      $display("%t ring reset", $realtime);
      responses = ring_responses;
      ring_issue(1'b1, 16'((lane_select(2) << 12) | REG_SNLT), 32'd1777);
      vif.ring_rst_n = 1'b0;
      repeat (4) @(posedge vif.ring_clk);
      @(negedge vif.ring_clk);
      vif.ring_rst_n = 1'b1;
      ring_outstanding = 0;
      ring_read(lane_select(2), REG_SNLT, value);
      check(ring_responses == responses + 1, $sformatf("%0d responses around a ring reset, expected 1",
                                                       ring_responses - responses));
      check(value == 1777, $sformatf("write in flight at a ring reset left SNLT at %0d", value));
      ring_write(lane_select(2), REG_SNLT, SHORT_SNLT);
      #(2000.0);

      // Core reset alone with a read in flight: exactly one error response
      $display("%t core reset", $realtime);
      for (int lane = 0; lane < LANES; lane++) traffic_on[lane] = 1'b0;
      responses = ring_responses;
      errors    = ring_error_responses;
      ring_issue(1'b0, 16'((lane_select(3) << 12) | REG_STATUS), 32'h0);
      #(1.0);
      vif.core_rst_n    = 1'b0;
      rx_hold_check = 1'b0;
      wait_cycles(4);
      core_reset_watch = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        forget_lane(lane);
        peer_link_up[lane] = 1'b0;
      end
      #(400.0);
      check(ring_responses == responses + 1 && ring_error_responses == errors + 1,
            $sformatf("core reset with a ring read in flight gave %0d responses, %0d with an error",
                      ring_responses - responses, ring_error_responses - errors));
      ring_outstanding = 0;

      // Release, with a stream word and a ring command offered in the first
      // cycle after it
      @(negedge vif.core_clk);
      vif.core_rst_n       = 1'b1;
      core_reset_watch = 1'b0;
      engine_offer_blind[0] = 1'b1;
      engine_prim(0, PRIM_DONE);
      fork
        begin
          repeat (3) begin
            @(posedge vif.core_clk);
            check(vif.pe_tx_ready == 4'b0, "vif.pe_tx_ready high before the core reset synchronizer released");
          end
        end
        begin
          ring_read(TOP, REG_IDENTIFICATION, value);
          check(value == 32'h50484C01, $sformatf("IDENTIFICATION %08h after core reset", value));
        end
      join
      rx_hold_check = 1'b1;
      engine_offer_blind[0] = 1'b0;
      expect_register(lane_select(1), REG_CONTROL, 32'h0000000E);
      expect_register(lane_select(1), REG_SNLT, 122880);
      bring_up(4'b1111);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_traffic(lane, 2, 40);
      end
      wait_quiet(20000.0, "after core reset");
    endtask

    // ---------------------------------------------------------------------------
    // Register ring
    // ---------------------------------------------------------------------------

    task automatic ring_expect_error(bit write, int instance_select, int address);
      logic [31:0] data;
      bit error;
      bit timed_out;
      string operation;
      operation = write ? "write" : "read";
      ring_access(write, 16'((instance_select << 12) | address), 32'hA5A5_5A5A, data, error, timed_out);
      check(!timed_out && error && (write || data == 0),
            $sformatf("ring %s of instance %0d, register %03h: timed out %0d, error %0d, data %08h, expected an error%s",
                      operation, instance_select, address, timed_out, error, data, write ? "" : " and data 0"));
      ring_checked++;
    endtask

    task automatic test_ring();
      logic [31:0] value;
      release_resets();

      // Identification and reset values
      expect_register(TOP, REG_IDENTIFICATION, 32'h50484C01);
      expect_register(TOP, REG_FLUSH_STATUS, 32'h0);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_register(lane_select(lane), REG_CONTROL, 32'h0000000E);
        expect_register(lane_select(lane), REG_HOTPLUG, 600000000);
        expect_register(lane_select(lane), REG_COMSAS, 16384);
        expect_register(lane_select(lane), REG_RCDT, 600000);
        expect_register(lane_select(lane), REG_SNTT, 131072);
        expect_register(lane_select(lane), REG_SNLT, 122880);
        expect_register(lane_select(lane), REG_SYNC_TIMEOUT, 1200000);
        expect_register(lane_select(lane), REG_STATUS, 32'h0000_05F0, 32'h0000_07F1);
        expect_register(lane_select(lane), REG_EVENTS, 32'h0);
      end

      // Write and read back, each lane its own value
      for (int lane = 0; lane < LANES; lane++) begin
        ring_write(lane_select(lane), REG_SNTT, 32'h00A5_0000 | lane);
        ring_write(lane_select(lane), REG_HOTPLUG, 32'hFFFF_FFFF);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        expect_register(lane_select(lane), REG_SNTT, 32'h00A5_0000 | lane);
        expect_register(lane_select(lane), REG_HOTPLUG, 32'h3FFF_FFFF);
      end

      // Read-only registers ignore writes without an error
      ring_write(lane_select(1), REG_STATUS, 32'hFFFF_FFFF);
      ring_write(lane_select(1), REG_CODE_ERRORS, 32'h1234);
      expect_register(lane_select(1), REG_CODE_ERRORS, 32'h0);
      ring_write(TOP, REG_IDENTIFICATION, 32'h0);
      expect_register(TOP, REG_IDENTIFICATION, 32'h50484C01);

      // Unmapped addresses and instances
      ring_expect_error(1'b0, lane_select(0), 'h003);
      ring_expect_error(1'b1, lane_select(0), 'h003);
      ring_expect_error(1'b0, lane_select(1), 'h00E);
      ring_expect_error(1'b0, lane_select(2), 'h016);
      ring_expect_error(1'b0, lane_select(3), 'hFFF);
      ring_expect_error(1'b0, TOP, 'h002);
      ring_expect_error(1'b0, TOP, 'h020);
      ring_expect_error(1'b1, TOP, 'hFFF);
      for (int select = 5; select < 16; select += 5) begin
        ring_expect_error(1'b0, select, 'h000);
        ring_expect_error(1'b1, select, 'h001);
      end
      ring_expect_error(1'b0, 15, 'h010);

      // A lane in receive reset is served normally
      vif.rx_rst_n[2] = 1'b0;
      #(50.0);
      ring_read(lane_select(2), REG_STATUS, value);
      check(value[9] == 1'b1, $sformatf("lane 2 in receive reset: STATUS %08h", value));
      ring_write(lane_select(2), REG_RCDT, 4321);
      expect_register(lane_select(2), REG_RCDT, 4321);
      vif.rx_rst_n[2] = 1'b1;
      #(50.0);
      ring_read(lane_select(2), REG_STATUS, value);
      check(value[9] == 1'b0, $sformatf("lane 2 out of receive reset: STATUS %08h", value));

      // Lanes enabled with nobody attached: hot-plug timeout flag, cleared by
      // writing 1, and the sequencer back in SP0 or SP1
      for (int lane = 0; lane < LANES; lane++) begin
        ring_write(lane_select(lane), REG_HOTPLUG, 600);
        enable_lane(lane);
      end
      #(5000.0);
      for (int lane = 0; lane < LANES; lane++) begin
        ring_read(lane_select(lane), REG_EVENTS, value);
        check(value[6] == 1'b1, $sformatf("lane %0d: EVENTS %08h without the hot-plug timeout", lane, value));
        ring_write(lane_select(lane), REG_CONTROL, 32'h0);
      end
      #(100.0);

      // A write of ones to an unmapped alias of EVENTS, which differs from it
      // in one address bit, is ignored with an error
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bit_index = 5; bit_index < 12; bit_index++) begin
          ring_expect_error(1'b1, lane_select(lane), REG_EVENTS | (1 << bit_index));
        end
        ring_expect_error(1'b1, lane_select(lane), REG_EVENTS | 1);
        expect_register(lane_select(lane), REG_EVENTS, 32'h40, 32'h40);
        ring_write(lane_select(lane), REG_EVENTS, 32'hFF);
        expect_register(lane_select(lane), REG_EVENTS, 32'h0);
        expect_state(lane, 31, "link disabled");
      end
      ring_write(lane_select(3), REG_CONTROL, 32'h10);
      expect_register(lane_select(3), REG_CONTROL, 32'h0);
    endtask

    // ---------------------------------------------------------------------------
    // Receive back-pressure
    // ---------------------------------------------------------------------------

    task automatic prim_burst(int lane, int count);
      logic [31:0] mix [6];
      mix = '{PRIM_OPEN_ACCEPT, PRIM_ACK, PRIM_DONE, PRIM_RRDY, PRIM_CLOSE, PRIM_NAK};
      for (int i = 0; i < count; i++) peer_prim(lane, mix[(i + lane) % 6]);
    endtask

    task automatic flow_burst(int lane);
      logic [31:0] mix [6];
      mix = '{PRIM_RRDY, PRIM_ACK, PRIM_RRDY, PRIM_RRDY, PRIM_NAK, PRIM_RRDY};
      for (int i = 0; i < 6; i++) peer_prim(lane, mix[i]);
    endtask

    // ---------------------------------------------------------------------------
    // Next maximum frame written while one is sent
    // ---------------------------------------------------------------------------

    task automatic test_overlap();
      realtime stop;
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      stop = $realtime + 14000.0;
      while ($realtime < stop) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (engine_tx_q[lane].size() < 20) begin
            engine_frame(lane, 263, (lane % 2) ? PRIM_RRDY : 32'h0);
          end
          if (peer_line_q[lane].size() < 20) begin
            peer_frame(lane, int'($urandom_range(100, 263)));
            peer_prim(lane, PRIM_ACK);
          end
        end
        #(50.0);
      end
      wait_quiet(10000.0, "overlap");
      for (int lane = 0; lane < LANES; lane++) begin
        check(tx_frames_checked[lane] >= 10, $sformatf("lane %0d: only %0d maximum frames sent", lane, tx_frames_checked[lane]));
        expect_counter(lane_select(lane), REG_TX_UNDERRUNS, 0, "TX_UNDERRUNS");
      end
    endtask

    // ---------------------------------------------------------------------------
    // Ordering and link loss
    // ---------------------------------------------------------------------------

    task automatic test_ordering();
      logic [31:0] value;
      int          dropped_words;
      release_resets();
      dut_max_rate  = '{0, 3, 1, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();

      // Lane 0 at 1.5 Gb/s, transmit: OPEN_ACCEPT then RRDY a few cycles
      // later, behind a frame; RRDYs before CREDIT_BLOCKED
      engine_frame(0, 40);
      engine_prim(0, PRIM_OPEN_ACCEPT);
      engine_prim(0, PRIM_RRDY);
      engine_prim(0, PRIM_RRDY);
      engine_prim(0, PRIM_CREDIT_BLOCKED);
      engine_prim(0, PRIM_DONE);
      engine_prim(0, PRIM_ACK);
      engine_frame(0, 3, PRIM_RRDY);
      engine_prim(0, PRIM_CLOSE);

      // Words of reserved types are dropped and counted
      wait (engine_tx_q[0].size() == 0);
      wait_cycles(2);
      engine_drop_expected[0] = 1'b1;
      begin
        engine_word_t entry;
        entry = '{word: {4'd9, 4'h0, 64'h1234}, last: 1'b1, is_frame: 1'b0};
        engine_tx_q[0].push_back(entry);
        entry = '{word: {TYPE_EVENT, 4'h1, 64'h3}, last: 1'b1, is_frame: 1'b0};
        engine_tx_q[0].push_back(entry);
      end
      wait (engine_tx_q[0].size() == 0);
      wait_cycles(2);
      engine_drop_expected[0] = 1'b0;
      engine_prim(0, PRIM_BREAK);

      // RRDY then OPEN_ACCEPT, written while a frame is on the wire and
      // another waits complete in the buffer: OPEN_ACCEPT must not pass it,
      // at 1.5 Gb/s on lane 0 and at 12 Gb/s on lane 1
      engine_frame(0, 30);
      wait (tx_ordered_q[0].size() > 0 && tx_ordered_q[0][0].is_frame && engine_tx_q[0].size() == 0);
      #(300.0);
      engine_frame(0, 4);
      engine_prim(0, PRIM_RRDY);
      engine_prim(0, PRIM_OPEN_ACCEPT);
      for (int i = 0; i < 4; i++) begin
        engine_frame(1, 30);
        wait (engine_tx_q[1].size() == 0);
        #(30.0);
        engine_frame(1, 6);
        engine_prim(1, PRIM_RRDY);
        engine_prim(1, PRIM_OPEN_ACCEPT);
        wait (engine_tx_q[1].size() == 0);
        #(200.0);
      end

      // Lane 1 at 12 Gb/s, receive: OPEN_ACCEPT and RRDY arrive while
      // pe_rx_ready is low
      ready_at_budget(16);
      for (int i = 0; i < 12; i++) begin
        peer_prim(1, PRIM_OPEN_ACCEPT);
        peer_prim(1, PRIM_RRDY);
        peer_prim(1, PRIM_RRDY);
        peer_prim(1, PRIM_CREDIT_BLOCKED);
        peer_prim(1, PRIM_RRDY);
        peer_prim(1, PRIM_CLOSE);
        peer_prim(1, PRIM_NAK);
        peer_prim(1, PRIM_RRDY);
        peer_prim(1, PRIM_DONE);
        if (i % 3 == 0) peer_frame(1, 6);
        for (int j = 0; j < 6; j++) peer_line_q[1].push_back(line_data(32'h0));
      end
      wait_quiet(40000.0, "ordering");
      engine_ready_mode = 0;
      expect_counter(TOP, REG_RESERVED_DROPPED, 2, "RESERVED_DROPPED0");

      // Lanes 2 and 3 lose and regain their links side by side
      fork
        begin
          // Lane 2 at 3 Gb/s: the link is lost in the middle of a transmit frame
          // while the next frame is half written
          engine_frame(2, 263);
          begin
            engine_word_t entry;
            entry = '{word: {TYPE_SOF, 4'h0, 32'h0, PRIM_SOF}, last: 1'b0, is_frame: 1'b1};
            engine_tx_q[2].push_back(entry);
            for (int i = 0; i < 10; i++) begin
              entry = '{word: {TYPE_FRAME, 4'h0, 64'(i)}, last: 1'b0, is_frame: 1'b1};
              engine_tx_q[2].push_back(entry);
            end
          end
          wait (tx_ordered_q[2].size() > 0);
          #(1500.0);
          tx_ordered_q[2].delete();

          // The COMINIT bursts make the receive side gain and lose dword sync
          // before the sequencer sees the COMINIT, a variable number of times
          rx_lossy[2] = 1'b1;
          for (int i = 0; i < 12; i++) begin
            rx_ordered_q[2].push_back(expect_word(TYPE_EVENT, EVENT_SYNC_LOST, 64'h0, 0));
            rx_ordered_q[2].push_back(expect_word(TYPE_EVENT, EVENT_SYNC_FOUND, 64'h0, 0));
          end
          expect_event(2, EVENT_LINK_DOWN);
          peer_mode[2] = PEER_SILENT;
          peer_link_up[2] = 1'b0;
          peer_oob(2, 106.7, 320.0, 6, 533.3);
          begin
            realtime deadline = $realtime + 5000.0;
            while (rx_ordered_q[2].size() > 0 && $realtime < deadline) #(10.0);
          end
          check(rx_ordered_q[2].size() == 0, "lane 2: no link-down EVENT after COMINIT in SP15");
          rx_lossy[2] = 1'b0;
          wait (vif.pe_tx_ready[2]);
          engine_drop_expected[2] = 1'b1;
          dropped_words = 0;
          begin
            engine_word_t entry;
            for (int i = 0; i < 5; i++) begin
              entry = '{word: {TYPE_FRAME, 4'h0, 64'(i)}, last: 1'b0, is_frame: 1'b1};
              engine_tx_q[2].push_back(entry);
              dropped_words++;
            end
            entry = '{word: {TYPE_EOF, 4'h0, 32'h0, PRIM_EOF}, last: 1'b1, is_frame: 1'b1};
            engine_tx_q[2].push_back(entry);
            dropped_words++;
          end
          wait (engine_tx_q[2].size() == 0);
          wait_cycles(2);
          engine_drop_expected[2] = 1'b0;
          engine_frame(2, 17);
          engine_prim(2, PRIM_OPEN_ACCEPT);
          expect_event(2, EVENT_LINK_UP, 64'(1));
          peer_start[2] = 1'b1;
          wait_quiet(60000.0, "link loss", 4'b0100);
          expect_counter(TOP, REG_TX_DROPPED + 8, dropped_words, "TX_DROPPED2");
          expect_counter(TOP, REG_FLUSH_COUNT + 8, 1, "FLUSH_COUNT2");
          expect_counter(lane_select(2), REG_LINK_LOSSES, 1, "LINK_LOSSES");
          ordered_flow_mix(2);
        end
        begin
          // Lane 3: link enable written to 0 while up, then enabled again
          lane_traffic(3, 1, 10);
          wait_quiet(10000.0, "lane 3 before disable", 4'b1000);
          expect_event(3, EVENT_LINK_DOWN);
          ring_write(lane_select(3), REG_CONTROL, 32'h8);
          peer_mode[3] = PEER_SILENT;
          peer_link_up[3] = 1'b0;
          wait_quiet(5000.0, "link disabled", 4'b1000);
          expect_state(3, 31, "link enable written to 0");
          check(vif.tx_idle[3] == 1'b1, "lane 3: no electrical idle with the link disabled");
          bring_up(4'b1000);
          lane_traffic(3, 1, 10);
          wait_quiet(10000.0, "lane 3 enabled again", 4'b1000);
          ordered_flow_mix(3);
        end
      join
    endtask

    // A flow-control primitive written between two PRIM words, all three in
    // a few cycles: it leaves right after the PRIM in front of it
    task automatic ordered_flow_mix(int lane);
      engine_prim(lane, PRIM_OPEN_ACCEPT);
      engine_prim(lane, PRIM_RRDY);
      engine_prim(lane, PRIM_CLOSE);
      engine_prim(lane, PRIM_DONE);
      wait_quiet(5000.0, $sformatf("lane %0d flow-control primitive between PRIM words", lane), 1 << lane);
      engine_prim(lane, PRIM_BREAK);
      engine_prim(lane, PRIM_ACK);
      engine_prim(lane, PRIM_CREDIT_BLOCKED);
      engine_prim(lane, PRIM_DONE);
      wait_quiet(5000.0, $sformatf("lane %0d flow-control primitives between PRIM words", lane), 1 << lane);
    endtask

    // pe_rx_ready low for runs of the given length, each followed by the
    // high run that keeps every window at the budget
    task automatic ready_at_budget(int low_run);
      engine_ready_mode = 3;
      engine_ready_low  = low_run;
      engine_ready_high = low_run * PE_RX_READY_WINDOW / PE_RX_READY_LOW_BUDGET - low_run;
    endtask

    // ---------------------------------------------------------------------------
    // Transmit staging
    // ---------------------------------------------------------------------------

    // Inside a maximum frame at 12 Gb/s the lane frees a staged word every 8
    // cycles, and the top could send one every 2, so every credit is in use:
    // each entry holds a word, or its word is on the way, or its credit is on
    // the way back. A credit spends 3 cycles of its 9-cycle round trip going
    // back, so at most one is missing. A PRIM_FLOW word taken at pe_tx then
    // follows the STAGING_DEPTH - 1 or STAGING_DEPTH frame words not yet
    // freed, two dwords each, and the dwords still between the staging head
    // and the peer: 6 cycles to the pin and 3 more characters, so up to 3.
    localparam int STAGED_DWORDS_LEAST = 2 * (STAGING_DEPTH - 1);
    localparam int STAGED_DWORDS_MOST  = 2 * STAGING_DEPTH + 3;

    // Words of a frame on the transmit stream: SOF, data words and EOF
    function automatic int frame_stream_words(int length);
      return 2 + (length + 1) / 2;
    endfunction

    // A PRIM_FLOW word written once the lane's next frame has run on the wire
    // for a while, so that staging is full behind it
    task automatic flow_inside_next_frame(int lane, int after_dwords);
      int frames = tx_wire_frames[lane];
      wait (tx_wire_frames[lane] > frames && tx_wire_frame_dwords[lane] >= after_dwords);
      wait_cycles(int'($urandom_range(0, 7)));
      engine_flow_urgent(lane, PRIM_RRDY);
    endtask

    task automatic check_staging_full(string what);
      for (int lane = 0; lane < LANES; lane++) begin
        check(tx_flow_behind[lane].size() == 1,
              $sformatf("lane %0d %s: %0d PRIM_FLOW words measured inside a frame, expected 1", lane, what,
                        tx_flow_behind[lane].size()));
        foreach (tx_flow_behind[lane][i]) begin
          $display("%t lane %0d %s: PRIM_FLOW behind %0d frame dwords", $realtime, lane, what,
                   tx_flow_behind[lane][i]);
          check(tx_flow_behind[lane][i] >= STAGED_DWORDS_LEAST && tx_flow_behind[lane][i] <= STAGED_DWORDS_MOST,
                $sformatf("lane %0d %s: PRIM_FLOW word behind %0d frame dwords, a full staging FIFO gives %0d to %0d",
                          lane, what, tx_flow_behind[lane][i], STAGED_DWORDS_LEAST, STAGED_DWORDS_MOST));
        end
        tx_flow_behind[lane].delete();
      end
    endtask

    // Link enable written to 0 inside a maximum frame. The top's read for a
    // freed entry reaches the partition 9 cycles after the free, and the lane
    // frees one every 8 cycles, so a word is on its way whenever the link
    // closes. That word and any sent on the credits returned at the close
    // arrive with the link down: each is dropped and counted in TXQ_DROPS, at
    // most the words of the frame not yet on the wire.
    task automatic link_loss_in_frame(int lane);
      logic [31:0] dropped;
      int          frames_begun;
      int          frames_done;
      int          frame_dwords;
      int          unsent;
      frames_begun = tx_wire_frames[lane];
      engine_frame(lane, 263);
      wait (tx_wire_frames[lane] > frames_begun && tx_wire_frame_dwords[lane] >= 40);
      expect_event(lane, EVENT_LINK_DOWN);
      frames_done = tx_frames_checked[lane];
      ring_write(lane_select(lane), REG_CONTROL, 32'h8);
      frame_dwords = tx_wire_frame_dwords[lane];
      peer_mode[lane]    = PEER_SILENT;
      peer_link_up[lane] = 1'b0;
      check(tx_frames_checked[lane] == frames_done,
            $sformatf("lane %0d: maximum frame ended before its link was disabled", lane));
      tx_ordered_q[lane].delete();
      wait_quiet(3000.0, $sformatf("lane %0d link-down EVENT", lane), 1 << lane);
      wait (vif.pe_tx_ready[lane]);

      unsent = frame_stream_words(263) - 1 - frame_dwords / 2;
      ring_read(lane_select(lane), REG_TXQ_DROPS, dropped);
      $display("%t lane %0d: link closed after %0d frame dwords, %0d staging words dropped", $realtime, lane,
               frame_dwords, dropped);
      check(dropped >= 1 && int'(dropped) <= unsent,
            $sformatf("lane %0d: TXQ_DROPS %0d after the link closed inside a frame, expected 1 to %0d", lane,
                      dropped, unsent));
      expect_counter(lane_select(lane), REG_TXQ_DROPS, 0, "TXQ_DROPS");
      expect_counter(TOP, REG_FLUSH_COUNT + 4 * lane, 1, $sformatf("FLUSH_COUNT%0d", lane));
      expect_counter(lane_select(lane), REG_LINK_LOSSES, 1, "LINK_LOSSES");

      // Written with the link down, sent once it is up again
      engine_prim(lane, PRIM_OPEN_ACCEPT);
      engine_frame(lane, 263);
    endtask

    task automatic test_tx_staging();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      for (int lane = 0; lane < LANES; lane++) begin
        clear_counters(lane);
        tx_flow_behind[lane].delete();
      end

      // Staging full inside a maximum frame on every lane
      for (int lane = 0; lane < LANES; lane++) begin
        engine_frame(lane, 263);
        fork
          automatic int flow_lane = lane;
          flow_inside_next_frame(flow_lane, 80);
        join_none
      end
      wait_quiet(6000.0, "transmit staging filled");
      check_staging_full("first frame");

      // Each link closed inside a frame, then all brought up again. The frame
      // written meanwhile fills staging again only if every credit came back.
      for (int lane = 0; lane < LANES; lane++) begin
        link_loss_in_frame(lane);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        fork
          automatic int flow_lane = lane;
          flow_inside_next_frame(flow_lane, 80);
        join_none
      end
      bring_up(4'b1111);
      wait_quiet(6000.0, "frames written with the link down");
      check_staging_full("frame written with the link down");
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_TXQ_DROPS, 0, "TXQ_DROPS");
        expect_counter(lane_select(lane), REG_TX_UNDERRUNS, 0, "TX_UNDERRUNS");
      end
    endtask

    // ---------------------------------------------------------------------------
    // Receive wire order under back-pressure
    // ---------------------------------------------------------------------------

    // An ordered primitive, then two or three steps of one or two
    // flow-control primitives and another ordered primitive, then a frame
    // with a flow-control primitive inside and idle dwords of random count,
    // so that the rounds meet every phase of the ready pattern. A round holds
    // one CREDIT_BLOCKED and two ACK or NAK at most.
    task automatic order_round(int lane, int idle_most);
      logic [31:0] ordered [4];
      logic [31:0] flow [$];
      int          first;
      int          steps;
      int          length;
      ordered = '{PRIM_OPEN_ACCEPT, PRIM_CLOSE, PRIM_DONE, PRIM_BREAK};

      first = int'($urandom_range(0, 2));
      for (int i = 0; i < 3; i++) begin
        case ((first + i) % 3)
          0:       flow.push_back(PRIM_RRDY);
          1:       flow.push_back(PRIM_CREDIT_BLOCKED);
          default: flow.push_back(PRIM_ACK);
        endcase
      end

      peer_prim(lane, ordered[$urandom_range(0, 3)]);
      steps = int'($urandom_range(2, 3));
      for (int step = 0; step < steps; step++) begin
        peer_prim(lane, flow.pop_front());
        if ($urandom_range(0, 3) > 0) peer_prim(lane, PRIM_RRDY);
        peer_prim(lane, ordered[$urandom_range(0, 3)]);
      end

      length = int'($urandom_range(1, 8));
      peer_frame(lane, length, -1, FAULT_NONE, 1'b0, 1'b0, $urandom_range(0, 1) ? PRIM_RRDY : PRIM_NAK,
                 int'($urandom_range(0, length - 1)));
      peer_prim(lane, PRIM_RRDY);
      for (int i = int'($urandom_range(0, idle_most)); i > 0; i--) peer_line_q[lane].push_back(line_data(32'h0));
    endtask

    // One wire-order case on every lane at once, with pe_rx_ready low for 32
    // cycles from the given offset: RRDY, DONE and RRDY, or a short
    // frame with an ACK right after its EOF. The items reach the pins a dword
    // apart. A case counts as held on a lane when its last two items are
    // taken at pe_rx less than a dword apart, so that the later one waited
    // beside the earlier one and could have passed it.
    int order_cases_held [LANES] = '{default: 0};
    localparam int ORDER_CASE_LOW = 32;

    task automatic order_case(bit ack_after_eof, int offset);
      int tags [LANES][2];
      for (int lane = 0; lane < LANES; lane++) begin
        if (ack_after_eof) begin
          peer_frame(lane, 2);
          peer_prim(lane, PRIM_ACK);
        end else begin
          peer_prim(lane, PRIM_RRDY);
          peer_prim(lane, PRIM_DONE);
          peer_prim(lane, PRIM_RRDY);
        end
        tags[lane] = '{next_tag - 2, next_tag - 1};
      end
      wait_cycles(offset);
      engine_ready_mode = 1;
      wait_cycles(ORDER_CASE_LOW);
      engine_ready_mode = 0;
      wait_quiet(3000.0, ack_after_eof ? "ACK after EOF with ready low" : "RRDY, DONE, RRDY with ready low");
      for (int lane = 0; lane < LANES; lane++) begin
        int dword_cycles = 4 * strobe_cycles(min_rate(lane));
        if (tag_taken_ns.exists(tags[lane][0]) && tag_taken_ns.exists(tags[lane][1]) &&
            tag_taken_ns[tags[lane][1]] - tag_taken_ns[tags[lane][0]] < dword_cycles * core_period_ns) begin
          order_cases_held[lane]++;
        end
      end
      wait_cycles(ORDER_CASE_LOW * (PE_RX_READY_WINDOW / PE_RX_READY_LOW_BUDGET - 1));
    endtask

    task automatic test_rx_order();
      realtime stop;
      int      rate [LANES];
      release_resets();
      dut_max_rate  = '{3, 3, 2, 2};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();

      // The two cases at a sweep of ready phases
      for (int offset = 0; offset < 64; offset += 8) begin
        order_case(1'b0, offset);
        order_case(1'b1, offset);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane %0d: %0d of 16 wire-order cases held whole", lane, order_cases_held[lane]);
        check(order_cases_held[lane] >= 4,
              $sformatf("lane %0d: only %0d wire-order cases held whole with ready low", lane, order_cases_held[lane]));
      end

      for (int lane = 0; lane < LANES; lane++) begin
        rate[lane]             = min_rate(lane);
        rx_held_after[lane]    = receive_bound(rate[lane]);
        rx_items_ordered[lane] = 0;
        rx_flow_held[lane]     = 0;
      end

      // Ready at the budget in short low runs, the lane clocks offset so that
      // arrivals sweep the ready pattern
      ready_at_budget(16);
      peer_ppm = '{2500.0, -1200.0, 1200.0, -2500.0};
      stop = $realtime + 9000.0;
      while ($realtime < stop) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (peer_line_q[lane].size() < 4) order_round(lane, (rate[lane] == 3) ? 12 : 2);
        end
        #(10.0);
      end
      wait_quiet(10000.0, "wire order with ready low within the limit");
      engine_ready_mode = 0;
      peer_ppm = '{default: 0.0};

      // Nothing may be lost, and every lane must have met the hazard: a
      // flow-control primitive held while later ordered items arrived
      for (int lane = 0; lane < LANES; lane++) begin
        $display("lane %0d at rate %0d: %0d wire items in order, %0d flow-control primitives held", lane,
                 rate[lane], rx_items_ordered[lane], rx_flow_held[lane]);
        check(rx_items_ordered[lane] >= 200,
              $sformatf("lane %0d: only %0d wire items checked for order", lane, rx_items_ordered[lane]));
        check(rx_flow_held[lane] >= 20,
              $sformatf("lane %0d: only %0d flow-control primitives held behind later ordered items", lane,
                        rx_flow_held[lane]));
        expect_counter(TOP, REG_RX_DROPPED + 4 * lane, 0, $sformatf("RX_DROPPED%0d", lane));
        rx_held_after[lane] = 1.0e9;
      end
    endtask

    // ---------------------------------------------------------------------------
    // Receive budget, losses beyond it, and resets while words are held
    // ---------------------------------------------------------------------------

    // Pin to pe_rx with no other word in the way: the 14-cycle budget with
    // the 3d + 8 cycles from the pin to the elastic buffer's read (see
    // receive_bound), without its contention margin
    function automatic real receive_bound_alone(int rate);
      return real'(3 * strobe_cycles(rate) + 22);
    endfunction

    // Traffic at the limits that the budget assumes, repeated every 128
    // dwords on a lane: 24 primitives at the line rate, a frame and idle
    // dwords, 65 words in all, or 64 on a lane whose clock runs fast. Any
    // window of 128 dwords then holds at most 65 words of the lane, so the
    // four lanes bring at most 261 words in any 512 cycles.
    task automatic budget_traffic(int lane);
      logic [31:0] mix [8];
      int          length = (peer_ppm[lane] > 0.0) ? 76 : 78;
      mix = '{PRIM_OPEN_ACCEPT, PRIM_RRDY, PRIM_DONE, PRIM_CREDIT_BLOCKED, PRIM_CLOSE, PRIM_RRDY, PRIM_BREAK,
              PRIM_RRDY};
      for (int i = 0; i < 24; i++) peer_prim(lane, (i == 11) ? PRIM_ACK : mix[i % 8]);
      peer_frame(lane, length);
      for (int i = 128 - 24 - (length + 3); i > 0; i--) peer_line_q[lane].push_back(line_data(32'h0));
    endtask

    task automatic test_rx_budget();
      realtime stop;
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);

      // Ready high and each lane alone: every primitive, and every EOF right
      // behind its frame's last word, within the 14-cycle budget
      for (int lane = 0; lane < LANES; lane++) begin
        receive_latency_limit[lane] = receive_bound_alone(3);
        for (int length = 1; length <= 8; length++) begin
          peer_frame(lane, length);
          peer_prim(lane, (length % 2) ? PRIM_ACK : PRIM_DONE);
          peer_prim(lane, (length % 2) ? PRIM_OPEN_ACCEPT : PRIM_RRDY);
          for (int i = 0; i < 2; i++) peer_line_q[lane].push_back(line_data(32'h0));
        end
        wait_quiet(5000.0, $sformatf("lane %0d alone with ready high", lane), 1 << lane);
        $display("%t lane %0d alone: worst %.1f cycles from the pin, bound %.1f", $realtime, lane,
                 receive_latency_worst[lane], receive_latency_limit[lane]);
        receive_latency_limit[lane] = 1.0e9;
      end

      // The budget's edge with traffic at its limits on every lane: low runs
      // of 64 and then of 16 cycles, each followed by the high run that
      // keeps every window at 64 low cycles. The lane clocks are offset, so
      // that arrivals sweep the ready pattern.
      peer_ppm = '{2500.0, 1200.0, -1200.0, -2500.0};
      for (int phase = 0; phase < 2; phase++) begin
        ready_at_budget(phase == 0 ? PE_RX_READY_LOW_BUDGET : 16);
        stop = $realtime + 5000.0;
        while ($realtime < stop) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (peer_line_q[lane].size() < 8) budget_traffic(lane);
          end
          #(10.0);
        end
      end
      wait_quiet(10000.0, "ready at the budget's edge");

      // Runs of flow-control primitives alone, so that new ones arrive while
      // earlier ones wait in the stores
      stop = $realtime + 3000.0;
      while ($realtime < stop) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (peer_line_q[lane].size() < 4) begin
            flow_burst(lane);
            for (int i = 0; i < 8; i++) peer_line_q[lane].push_back(line_data(32'h0));
          end
        end
        #(20.0);
      end
      wait_quiet(10000.0, "flow-control runs at the budget's edge");
      engine_ready_mode = 0;
      peer_ppm = '{default: 0.0};
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(TOP, REG_RX_DROPPED + 4 * lane, 0, $sformatf("RX_DROPPED%0d", lane));
        expect_counter(lane_select(lane), REG_RXQ_DROPS, 0, "RXQ_DROPS");
        expect_events(lane, 32'h80, 32'h0, "ready at the budget's edge");
        check(rx_frames_checked[lane] >= 20,
              $sformatf("lane %0d: only %0d frames at the budget's edge", lane, rx_frames_checked[lane]));
      end
    endtask

    // A primitive of its own for each step, K28.5 D21.2 and a count, which
    // the partition passes as a PRIM word like any primitive not in its table
    function automatic logic [31:0] counted_prim(int lane, int step);
      return {8'(step), 8'(lane), 8'h55, CHAR_K28_5};
    endfunction

    // Counted primitives between flow-control primitives, so that a lost
    // primitive is not confused with another, around one frame. One frame in
    // flight keeps to the receive credit rule however long pe_rx_ready stays
    // low, and the ACK and NAK slots take counted primitives after the
    // fourth, to keep to the limit of 4 unacknowledged frames while nothing
    // drains.
    int overload_step [LANES] = '{default: 0};

    task automatic overload_traffic(int lane, int leading, int length, int trailing);
      logic [31:0] value;
      int          acknowledgements = 0;
      for (int i = 0; i < leading + trailing; i++) begin
        int step = overload_step[lane];
        if (i == leading && length > 0) peer_frame(lane, length);
        case (step % 8)
          1, 7:    value = PRIM_RRDY;
          3:       value = ((step / 8) % 2) ? PRIM_NAK : PRIM_ACK;
          5:       value = PRIM_CREDIT_BLOCKED;
          default: value = counted_prim(lane, step);
        endcase
        if (value == PRIM_ACK || value == PRIM_NAK) begin
          acknowledgements++;
          if (acknowledgements > 4) value = counted_prim(lane, step);
        end
        peer_prim(lane, value);
        overload_step[lane]++;
      end
    endtask

    task automatic start_recording(int mask);
      for (int lane = 0; lane < LANES; lane++) begin
        if (!mask[lane]) continue;
        rx_record[lane] = 1'b1;
        rx_record_q[lane].delete();
        rx_ordered_q[lane].delete();
        rx_flow_q[lane].delete();
      end
    endtask

    function automatic bit frame_word(logic [71:0] word);
      return word[71:68] == TYPE_FRAME || word[71:68] == TYPE_FRAME_ONE;
    endfunction

    // A taken word matches a sent one. An EOF keeps its dword, and its status
    // is checked with its frame.
    function automatic bit same_word(logic [71:0] sent, logic [71:0] taken);
      if (sent[71:68] == TYPE_EOF) return taken[71:68] == TYPE_EOF && taken[31:0] == sent[31:0];
      return taken == sent;
    endfunction

    // Every word taken at pe_rx while the lane was recorded is matched to a
    // word sent: wire items in wire order among wire items, frame words in
    // order among frame words. Then, for each word sent:
    //   - an EVENT is never lost,
    //   - a kept word carries the loss flag exactly when a SOF, EOF or
    //     primitive was lost in staging since the lane's previous kept word,
    //   - a kept EOF has status bit 2 exactly when its frame lost its SOF or
    //     a frame word, and the other status bits as sent,
    //   - the words lost, other than those marked uncounted, equal the lane's
    //     RX_DROPPED and RXQ_DROPS together, and EVENTS bit 7 is set exactly
    //     when RXQ_DROPS counted.
    // Losses in the top's stores carry no flag, so the flag rule is exact
    // only while RX_DROPPED is 0. Sync events are counted apart.
    task automatic account_losses(int lane, string what, int sync_events = 0);
      expect_word_t sent [$];
      bit           kept [$];
      bit           flagged [$];
      logic [71:0]  taken [$];
      int           wire_next  = 0;
      int           frame_next = 0;
      int           lost = 0;
      int           sync_seen = 0;
      int           flags_seen = 0;
      bit           lost_since_kept = loss_carried[lane];
      bit           frame_damaged = 1'b0;
      logic [31:0]  store_drops;
      logic [31:0]  staging_drops;
      logic [31:0]  events;
      string        where = $sformatf("lane %0d %s", lane, what);
      logic [71:0]  wire_taken [$];
      bit           wire_flag [$];
      int           reach [$];
      int           path_parent [int];

      rx_record[lane] = 1'b0;
      foreach (rx_ordered_q[lane][i]) sent.push_back(rx_ordered_q[lane][i]);
      foreach (rx_flow_q[lane][i]) sent.push_back(rx_flow_q[lane][i]);
      sent.sort() with (item.order);
      foreach (sent[i]) begin
        kept.push_back(1'b0);
        flagged.push_back(1'b0);
        taken.push_back('0);
      end

      // Frame words first, each of them unique, in order
      foreach (rx_record_q[lane][d]) begin
        logic [71:0] word = rx_record_q[lane][d];
        int          found = -1;
        word[RX_LOSS_FLAG] = 1'b0;
        if (!frame_word(word)) continue;
        flags_seen += int'(rx_record_q[lane][d][RX_LOSS_FLAG]);
        for (int j = frame_next; j < sent.size() && found < 0; j++) begin
          if (sent[j].word == word) found = j;
        end
        if (found < 0) begin
          fail_check($sformatf("%s: frame word %018h taken at pe_rx was not sent, or not in order", where,
                               rx_record_q[lane][d]));
          continue;
        end
        kept[found]    = 1'b1;
        flagged[found] = rx_record_q[lane][d][RX_LOSS_FLAG];
        taken[found]   = word;
        frame_next     = found + 1;
      end

      // Then the wire items in wire order. Equal flow-control dwords can be
      // told apart only by the loss flags around them, so the match is a
      // path, found by search, on which each word's flag agrees with the
      // losses skipped since the previous word kept. With no such path each
      // word takes its first candidate.
      foreach (rx_record_q[lane][d]) begin
        logic [71:0] word = rx_record_q[lane][d];
        word[RX_LOSS_FLAG] = 1'b0;
        if (frame_word(word)) continue;
        if (word[71:68] == TYPE_EVENT && (word[67:64] == EVENT_SYNC_LOST || word[67:64] == EVENT_SYNC_FOUND)) begin
          sync_seen++;
          continue;
        end
        flags_seen += int'(rx_record_q[lane][d][RX_LOSS_FLAG]);
        wire_taken.push_back(word);
        wire_flag.push_back(rx_record_q[lane][d][RX_LOSS_FLAG]);
      end
      reach.push_back(-1);
      for (int i = 0; i < wire_taken.size() && reach.size() > 0; i++) begin
        int next [$];
        bit seen [int];
        foreach (reach[r]) begin
          bit pending = (reach[r] < 0) ? loss_carried[lane] : 1'b0;
          for (int k = reach[r] + 1; k < sent.size(); k++) begin
            if (frame_word(sent[k].word)) begin
              if (kept[k]) pending = 1'b0;
              continue;
            end
            if (same_word(sent[k].word, wire_taken[i]) && wire_flag[i] == pending && !seen.exists(k)) begin
              seen[k] = 1'b1;
              next.push_back(k);
              path_parent[i * 65536 + k] = reach[r];
            end
            if (!sent[k].uncounted) pending = 1'b1;
          end
        end
        reach = next;
      end
      if (reach.size() > 0) begin
        int k = reach[0];
        for (int i = int'(wire_taken.size()) - 1; i >= 0; i--) begin
          kept[k]    = 1'b1;
          flagged[k] = wire_flag[i];
          taken[k]   = wire_taken[i];
          k = path_parent[i * 65536 + k];
        end
      end else begin
        foreach (wire_taken[i]) begin
          int found = -1;
          for (int j = wire_next; j < sent.size() && found < 0; j++) begin
            if (!frame_word(sent[j].word) && same_word(sent[j].word, wire_taken[i])) found = j;
          end
          if (found < 0) begin
            fail_check($sformatf("%s: word %018h taken at pe_rx was not sent, or not in wire order", where,
                                 wire_taken[i]));
            continue;
          end
          kept[found]    = 1'b1;
          flagged[found] = wire_flag[i];
          taken[found]   = wire_taken[i];
          wire_next      = found + 1;
        end
      end
      rx_record_q[lane].delete();

      ring_read(TOP, REG_RX_DROPPED + 4 * lane, store_drops);
      ring_read(lane_select(lane), REG_RXQ_DROPS, staging_drops);
      ring_read(lane_select(lane), REG_EVENTS, events);
      ring_write(lane_select(lane), REG_EVENTS, 32'h80);

      foreach (sent[j]) begin
        logic [71:0] word = sent[j].word;
        bit          framed = frame_word(word);
        if (word[71:68] == TYPE_SOF) frame_damaged = !kept[j];
        if (framed && !kept[j]) frame_damaged = 1'b1;
        if (!kept[j]) begin
          check(word[71:68] != TYPE_EVENT, $sformatf("%s: EVENT %018h lost", where, word));
          check(!sent[j].required, $sformatf("%s: word %018h lost", where, word));
          if (!sent[j].uncounted) begin
            lost++;
            if (!framed) lost_since_kept = 1'b1;
          end
          continue;
        end
        if (store_drops == 0) begin
          check(flagged[j] == lost_since_kept,
                $sformatf("%s: word %018h taken with loss flag %0d, expected %0d", where, word, flagged[j],
                          lost_since_kept));
        end else begin
          check(!flagged[j] || (lost_since_kept && staging_drops != 0),
                $sformatf("%s: word %018h taken with the loss flag, no staging loss before it", where, word));
        end
        lost_since_kept = 1'b0;
        if (word[71:68] == TYPE_EOF) begin
          logic [3:0] status = word[67:64] | (frame_damaged ? 4'b0100 : 4'b0000);
          check(taken[j][67:64] == status,
                $sformatf("%s: EOF status %0h for a frame %s, expected %0h", where, taken[j][67:64],
                          frame_damaged ? "that lost words" : "kept whole", status));
          frame_damaged = 1'b0;
        end
      end

      $display("%t %s: %0d words sent, %0d lost, RX_DROPPED %0d, RXQ_DROPS %0d, %0d loss flags", $realtime, where,
               sent.size(), lost, store_drops, staging_drops, flags_seen);
      check(lost == int'(store_drops + staging_drops),
            $sformatf("%s: %0d words lost, RX_DROPPED %0d and RXQ_DROPS %0d", where, lost, store_drops, staging_drops));
      check(events[7] == (staging_drops != 0),
            $sformatf("%s: EVENTS %08h with RXQ_DROPS %0d", where, events, staging_drops));
      check(sync_seen == sync_events, $sformatf("%s: %0d sync events, expected %0d", where, sync_seen, sync_events));
      rx_ordered_q[lane].delete();
      rx_flow_q[lane].delete();
      overload_lost[lane] += lost;
      loss_carried[lane]   = lost_since_kept;
    endtask

    // Losses after the last word kept, whose flag the lane's next word kept
    // carries, in the next recording
    int overload_lost [LANES] = '{default: 0};
    bit loss_carried  [LANES] = '{default: 0};

    task automatic test_rx_overload();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);

      // Ready held low far beyond the budget, with primitives and a frame
      // arriving on every lane
      start_recording(4'b1111);
      @(negedge vif.core_clk);
      engine_ready_mode = 1;
      for (int lane = 0; lane < LANES; lane++) overload_traffic(lane, 16, 80, 24);
      wait_cycles(500);
      engine_ready_mode = 0;
      wait_cycles(500);
      for (int lane = 0; lane < LANES; lane++) account_losses(lane, "ready low for 500 cycles");

      // No low run longer than 16 cycles, but 16 in every 20, with
      // primitives at the line rate
      start_recording(4'b1111);
      engine_ready_mode = 3;
      engine_ready_low  = 16;
      engine_ready_high = 4;
      for (int lane = 0; lane < LANES; lane++) overload_traffic(lane, 60, 31, 60);
      wait_cycles(600);
      engine_ready_mode = 0;
      wait_cycles(500);
      for (int lane = 0; lane < LANES; lane++) begin
        account_losses(lane, "ready low 16 in every 20 cycles");
        check(overload_lost[lane] > 0, $sformatf("lane %0d: nothing lost beyond the budget", lane));
      end

      // Outside the engine's other obligations, with ready low: six ACK and
      // NAK words waiting, two beyond the limit, and three maximum frames,
      // one beyond the credit rule. The top drops and counts the words that
      // find no place, with no loss flag, and the third frame's EOF carries
      // status bit 2.
      start_recording(4'b1111);
      @(negedge vif.core_clk);
      engine_ready_mode = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 6; i++) peer_prim(lane, (i % 2) ? PRIM_NAK : PRIM_ACK);
        for (int i = 0; i < 3; i++) peer_frame(lane, 263);
      end
      for (int lane = 0; lane < LANES; lane++) wait_lane_sent(lane, 5000.0);
      wait_cycles(40);
      engine_ready_mode = 0;
      wait_cycles(1800);
      for (int lane = 0; lane < LANES; lane++) begin
        int lost_before = overload_lost[lane];
        account_losses(lane, "beyond the ACK limit and the credit rule");
        check(overload_lost[lane] - lost_before > 2,
              $sformatf("lane %0d: %0d words lost beyond the ACK limit and the credit rule", lane,
                        overload_lost[lane] - lost_before));
      end

      // Back to normal
      for (int lane = 0; lane < LANES; lane++) lane_traffic(lane, 1, 20);
      wait_quiet(10000.0, "after the overload");
    endtask

    // Words held while the lane's credit is withheld: pe_rx_ready low, and
    // more primitives and frames than the lane's stores hold
    task automatic hold_words(int mask);
      start_recording(mask);
      @(negedge vif.core_clk);
      engine_ready_mode = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) overload_traffic(lane, 16, 40, 8);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) wait_lane_sent(lane, 3000.0);
      end
      wait_cycles(60);
    endtask

    // Lane reset while the lane's words are held. The words held are kept or
    // counted. Primitives sent from the first rx_clk cycle after the release
    // may be lost until dword sync is back, uncounted, and those after it
    // must all arrive.
    task automatic credit_lane_reset(int lane);
      logic [31:0] status;
      logic [31:0] first [3];
      realtime     deadline;
      $display("%t lane %0d reset with its words held", $realtime, lane);
      hold_words(1 << lane);
      @(negedge vif.rx_clk[lane]);
      vif.rx_rst_n[lane] = 1'b0;
      peer_line_q[lane].delete();
      ring_read(lane_select(lane), REG_STATUS, status);
      check(status[9] == 1'b1, $sformatf("lane %0d: STATUS %08h does not show the receive reset", lane, status));
      repeat (20) @(negedge vif.rx_clk[lane]);

      first = '{PRIM_DONE, PRIM_CLOSE, PRIM_BREAK};
      vif.rx_rst_n[lane] = 1'b1;
      for (int i = 0; i < 3; i++) begin
        peer_prim(lane, first[i]);
        rx_ordered_q[lane][rx_ordered_q[lane].size() - 1].uncounted = 1'b1;
      end
      peer_aligns(lane, 6);
      wait_lane_sent(lane, 3000.0);
      wait_cycles(40);
      engine_ready_mode = 0;
      peer_prim(lane, PRIM_OPEN_ACCEPT);
      peer_prim(lane, PRIM_ACK);
      peer_frame(lane, 5);
      rx_ordered_q[lane][rx_ordered_q[lane].size() - 1].required = 1'b1;
      wait_lane_sent(lane, 3000.0);
      wait_cycles(400);
      account_losses(lane, "reset with words held", 2);
    endtask

    task automatic test_rx_credit_reset();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);

      // Each lane's receive reset alone
      for (int lane = 0; lane < LANES; lane++) credit_lane_reset(lane);

      // Every link disabled while its words are held. The link-down EVENT
      // follows the words held. Once the links are up again, a primitive
      // sent in the first dword of each link must arrive.
      hold_words(4'b1111);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_event(lane, EVENT_LINK_DOWN);
        rx_ordered_q[lane][rx_ordered_q[lane].size() - 1].required = 1'b1;
        ring_write(lane_select(lane), REG_CONTROL, 32'h8);
        peer_mode[lane]    = PEER_SILENT;
        peer_link_up[lane] = 1'b0;
      end
      wait_cycles(100);
      engine_ready_mode = 0;
      wait_cycles(400);
      for (int lane = 0; lane < LANES; lane++) begin
        account_losses(lane, "link disabled with words held");
        expect_counter(lane_select(lane), REG_LINK_LOSSES, 1, "LINK_LOSSES");
      end
      fork
        bring_up(4'b1111);
        for (int lane = 0; lane < LANES; lane++) begin
          fork
            automatic int first_lane = lane;
            begin
              wait (peer_link_up[first_lane]);
              peer_prim(first_lane, PRIM_OPEN_ACCEPT);
              peer_prim(first_lane, PRIM_RRDY);
            end
          join_none
        end
      join
      wait_quiet(5000.0, "first primitives after the links came up");
    endtask

    // ---------------------------------------------------------------------------
    // Lane resets with rx_clk slow
    // ---------------------------------------------------------------------------

    // With rx_clk 2,500 ppm slower than core_clk, two core_clk rising edges
    // fall inside one rx_clk cycle once every 401 core cycles (400 rx_clk
    // cycles, 100 dwords). A read pointer that steps at both edges reaches
    // the rx_clk side two Gray steps apart.
    //
    // A lane reset reaches the read side five to six core cycles after it
    // drops (two rx_clk flops, then three core_clk flops). Dropped that far
    // ahead of an edge pair, it can meet a dword that ends at the pair's
    // first edge, and the flush then steps again at the second. The pair
    // comes back at the same character of the dword every 100 dwords. To
    // move it, rx_clk is delayed by 2 ps before each reset, about one
    // character, and four resets meet every character at each lead.
    localparam int  SLOW_BEAT_CYCLES   = 401;
    localparam int  SLOW_RESETS        = 8;
    localparam int  SLOW_LEAD_CYCLES   = 5;
    localparam real SLOW_PHASE_STEP_NS = 0.002;

    // First core_clk edge of a pair inside one rx_clk cycle of the lane
    task automatic find_edge_pair(int lane, output realtime pair_ns);
      realtime rx_rises [$];
      realtime core_rises [$];
      int      rx_index = 0;
      pair_ns = -1.0;
      fork
        repeat (SLOW_BEAT_CYCLES + 4) begin
          @(posedge vif.rx_clk[lane]);
          rx_rises.push_back($realtime);
        end
        repeat (SLOW_BEAT_CYCLES + 4) begin
          @(posedge vif.core_clk);
          core_rises.push_back($realtime);
        end
      join
      for (int c = 0; c + 1 < core_rises.size(); c++) begin
        while (rx_index + 1 < rx_rises.size() && rx_rises[rx_index + 1] <= core_rises[c]) rx_index++;
        if (rx_index + 1 < rx_rises.size() && rx_rises[rx_index] <= core_rises[c] &&
            core_rises[c + 1] < rx_rises[rx_index + 1]) begin
          pair_ns = core_rises[c];
        end
      end
      check(pair_ns >= 0.0, $sformatf("lane %0d: no two core_clk edges inside one rx_clk cycle", lane));
    endtask

    // Resets of 8 to 48 cycles on one lane. After each, dword sync is
    // regained from the peer's ALIGNs, and primitives and a frame sent after
    // the regain must all arrive.
    task automatic slow_reset_lane(int lane);
      realtime pair_ns;
      realtime drop_ns;
      realtime deadline;
      int      lead;
      int      hold;
      string   where;

      for (int round = 0; round < SLOW_RESETS; round++) begin
        where = $sformatf("lane %0d reset %0d", lane, round);
        lead  = SLOW_LEAD_CYCLES + round / 4;
        hold  = 8 + (11 * round + 7 * lane) % 41;

        // rx_clk a step later, then the drop at a falling edge, lead cycles
        // ahead of the next edge pair
        peer_phase_step_ns[lane] = SLOW_PHASE_STEP_NS;
        repeat (2) @(posedge vif.rx_clk[lane]);
        find_edge_pair(lane, pair_ns);
        drop_ns = pair_ns - (real'(lead) - 0.5) * core_period_ns;
        while (drop_ns < $realtime + 1.0) begin
          pair_ns += SLOW_BEAT_CYCLES * core_period_ns;
          drop_ns += SLOW_BEAT_CYCLES * core_period_ns;
        end
        expect_event(lane, EVENT_SYNC_LOST);
        #(drop_ns - $realtime);
        $display("%t %s, %0d cycles ahead of an edge pair, held %0d cycles", $realtime, where, lead, hold);
        vif.rx_rst_n[lane] = 1'b0;
        repeat (hold) @(negedge vif.core_clk);
        vif.rx_rst_n[lane] = 1'b1;

        // Dword sync regained
        expect_event(lane, EVENT_SYNC_FOUND);
        deadline = $realtime + 3000.0;
        while (rx_ordered_q[lane].size() > 0 && $realtime < deadline) #(10.0);
        check(rx_ordered_q[lane].size() == 0,
              $sformatf("%s: %0d of the sync-lost and sync-regained EVENTs missing", where, rx_ordered_q[lane].size()));

        // Words after the regain
        peer_prim(lane, PRIM_OPEN_ACCEPT);
        peer_prim(lane, PRIM_RRDY);
        peer_frame(lane, 3 + round);
        peer_prim(lane, PRIM_DONE);
        wait_quiet(5000.0, where, 1 << lane);
      end
    endtask

    // Repeated lane resets on every lane, with rx_clk 2,500 ppm slow and the
    // peer sending idle dwords and an ALIGN every 20
    task automatic test_slow_rx_reset();
      logic [31:0] status;
      release_resets();
      peer_ppm      = '{default: -2500.0};
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);
      peer_align_interval = 20;

      fork
        slow_reset_lane(0);
        slow_reset_lane(1);
        slow_reset_lane(2);
        slow_reset_lane(3);
      join

      // One sync loss a reset and no other fault
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_SYNC_LOSSES, SLOW_RESETS, "SYNC_LOSSES");
        expect_counter(lane_select(lane), REG_CODE_ERRORS, 0, "CODE_ERRORS");
        expect_counter(lane_select(lane), REG_DISPARITY, 0, "DISPARITY_ERRORS");
        expect_counter(lane_select(lane), REG_CRC_ERRORS, 0, "CRC_ERRORS");
        expect_counter(lane_select(lane), REG_ALIGNS, 0, "ALIGNS_DROPPED");
        expect_counter(lane_select(lane), REG_EB_OVERFLOWS, 0, "ELASTIC_OVERFLOWS");
        expect_counter(lane_select(lane), REG_LINK_LOSSES, 0, "LINK_LOSSES");
        expect_counter(lane_select(lane), REG_RXQ_DROPS, 0, "RXQ_DROPS");
        expect_events(lane, 32'h1FF, 32'h004, "after its resets");
        ring_read(lane_select(lane), REG_STATUS, status);
        check(status[0] && status[2:1] == 2'd3 && status[3] && !status[9],
              $sformatf("lane %0d: STATUS %08h after its resets", lane, status));
      end
      peer_align_interval = 128;
    endtask

    // ---------------------------------------------------------------------------
    // Sustained workload
    // ---------------------------------------------------------------------------

    // Receive credit by the rule 132 x C - P <= 256
    int credit_granted [LANES] = '{default: 0};
    int credit_words_at_eof [LANES] = '{default: 0};

    task automatic grant_credit(int lane);
      int outstanding = credit_granted[lane] - rx_eofs_passed[lane];
      int passed;
      if (rx_eofs_passed[lane] != credit_words_at_eof[lane]) begin
        credit_words_at_eof[lane] = rx_eofs_passed[lane];
        frame_words_base[lane]    = rx_frame_words[lane];
      end
      passed = rx_frame_words[lane] - frame_words_base[lane];
      if (132 * (outstanding + 1) - passed <= 256) begin
        engine_flow_urgent(lane, PRIM_RRDY);
        credit_granted[lane]++;
      end
    endtask

    int frame_words_base [LANES] = '{default: 0};

    task automatic test_workload();
      realtime window_start;
      realtime window_end;
      longint  rx_start [LANES];
      longint  tx_start [LANES];
      real     permille;
      real     lowest = 1.0e9;
      int      acks [LANES];
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      
      for (int lane = 0; lane < LANES; lane++) receive_latency_limit[lane] = receive_bound_loaded(3);
      for (int lane = 0; lane < LANES; lane++) peer_credit[lane] = 0;

      window_start = $realtime + 6000.0;
      window_end   = window_start + 20000.0;
      while ($realtime < window_end) begin
        for (int lane = 0; lane < LANES; lane++) begin
          grant_credit(lane);
          if (peer_credit[lane] > 0 && peer_line_q[lane].size() < 40) begin
            peer_credit[lane]--;
            peer_frame(lane, 263);
            peer_prim(lane, PRIM_ACK);
          end
          if (engine_tx_q[lane].size() < 140) begin
            engine_frame(lane, 263);
          end
          if (rx_eofs_passed[lane] > acks[lane]) begin
            engine_flow_urgent(lane, PRIM_ACK);
            acks[lane]++;
          end
        end
        if ($realtime >= window_start && rx_start[0] == 0) begin
          for (int lane = 0; lane < LANES; lane++) begin
            rx_start[lane] = rx_payload_bytes[lane] + 1;
            tx_start[lane] = tx_payload_bytes[lane] + 1;
          end
        end
        @(posedge vif.core_clk);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        real cycles = (window_end - window_start) / core_period_ns;
        real rx = 1000.0 * real'(rx_payload_bytes[lane] - rx_start[lane] + 1) / cycles;
        real tx = 1000.0 * real'(tx_payload_bytes[lane] - tx_start[lane] + 1) / cycles;
        $display("lane %0d payload: receive %.1f, transmit %.1f permille", lane, rx, tx);
        lowest = (rx < lowest) ? rx : lowest;
        lowest = (tx < lowest) ? tx : lowest;
      end
      $display("FIGURE lane_payload_permille %0d", int'(lowest));
      check(lowest >= 900.0, $sformatf("lowest lane payload %.1f permille, below 900", lowest));
      for (int lane = 0; lane < LANES; lane++) begin
        engine_tx_q[lane].delete();
      end
      wait_quiet(20000.0, "workload");
    endtask

    // ---------------------------------------------------------------------------
    // Timer width, COMSAS completion and elastic buffer overrun
    // ---------------------------------------------------------------------------

    // Lane 0 alone, the instance that the partition's bench checks
    task automatic test_limits();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      limits_hotplug();
      limits_comsas();
      limits_overrun();
    endtask

    // A hot-plug timeout of 2^22 + 1,000 cycles (3.5 ms) cannot be run out
    // here, so the lane is checked to be still waiting in SP1 after 6 us,
    // with its one COMINIT sent and no timeout
    localparam int LONG_HOTPLUG = (1 << 22) + 1000;

    task automatic limits_hotplug();
      int cominits = 0;
      program_timers(0);
      ring_write(lane_select(0), REG_HOTPLUG, LONG_HOTPLUG);
      expect_register(lane_select(0), REG_HOTPLUG, LONG_HOTPLUG);
      ring_write(lane_select(0), REG_EVENTS, 32'h3FF);
      oob_detected[0].delete();
      oob_detected_ns[0].delete();
      enable_lane(0);
      #(6000.0);

      while (oob_detected[0].size() > 0) begin
        if (oob_detected[0].pop_front() == OOB_COMINIT) cominits++;
        void'(oob_detected_ns[0].pop_front());
      end
      check(cominits == 1, $sformatf("lane 0: %0d COMINITs sent in 6 us with a hot-plug timeout of %0d cycles",
                                     cominits, LONG_HOTPLUG));
      expect_state(0, 1, "hot-plug timeout of 2^22 + 1,000 cycles, 6 us after link enable");
      expect_events(0, 32'h40, 32'h0, "hot-plug timeout of 2^22 + 1,000 cycles, 6 us after link enable");
    endtask

    // Polls STATUS until the sequencer state lies within the range
    task automatic wait_state(int lane, int lowest, int highest, real timeout_ns, string what);
      logic [31:0] status;
      realtime     deadline = $realtime + timeout_ns;
      int          state;
      do begin
        ring_read(lane_select(lane), REG_STATUS, status);
        state = int'(status[8:4]);
      end while ((state < lowest || state > highest) && $realtime < deadline);
      check(state >= lowest && state <= highest,
            $sformatf("lane %0d %s: state %0d after %.0f ns, expected %0d to %0d", lane, what, state, timeout_ns,
                      lowest, highest));
    endtask

    // First cycle after a start time in which the lane leaves electrical idle
    bit      idle_watch_on = 0;
    realtime idle_left_ns = 0;

    task automatic watch_idle(int lane);
      idle_watch_on = 1'b1;
      idle_left_ns  = 0;
      fork
        begin
          while (idle_watch_on) begin
            @(posedge vif.core_clk);
            if (!vif.tx_idle[lane] && idle_left_ns == 0) idle_left_ns = $realtime;
          end
        end
      join_none
    endtask

    // SP6 waits for COMSAS completed even when an earlier sequence saw one.
    // The first pass through SP6 completes a COMSAS, a CONTROL restart
    // returns to SP0, and in the second pass the lane must keep electrical
    // idle until the far end's COMSAS negation has passed.
    task automatic limits_comsas();
      realtime last_burst_end_ns;

      // First pass, from SP1: COMINIT, then COMSAS while the lane sends its own
      peer_oob(0, 106.7, 320.0, 6, 533.3);
      peer_oob(0, 106.7, 960.0, 6, 1600.0);
      wait_state(0, 8, 14, 15000.0, "first COMSAS completed");

      // Second pass: restart, COMINIT both ways, the lane's COMSAS into SP7
      ring_write(lane_select(0), REG_CONTROL, 32'h19 | (dut_max_rate[0] << 1));
      peer_oob(0, 106.7, 320.0, 6, 533.3);
      wait_state(0, 7, 7, 20000.0, "own COMSAS sent after a restart");

      watch_idle(0);
      peer_oob(0, 106.7, 960.0, 6, 1600.0);
      last_burst_end_ns = $realtime - 1600.0;
      for (int i = 0; i < 200 && idle_left_ns == 0; i++) #(10.0);
      idle_watch_on = 1'b0;
      $display("lane 0: electrical idle left %.1f ns after the last COMSAS burst", idle_left_ns - last_burst_end_ns);
      check(idle_left_ns != 0, "lane 0: no speed negotiation window within 2 us of a completed COMSAS");
      check(idle_left_ns == 0 || idle_left_ns >= last_burst_end_ns + 1575.0,
            $sformatf("lane 0: electrical idle left %.1f ns after the last COMSAS burst, before its negation of 1,575 ns",
                      idle_left_ns - last_burst_end_ns));
      expect_events(0, 32'h10, 32'h10, "COMSAS after a restart");

      // Disabled inside the SNW-1 window, whose ALIGNs are too long to pass
      // for an OOB burst at the pins
      while ($realtime < idle_left_ns + 300.0) #(10.0);
      ring_write(lane_select(0), REG_CONTROL, 32'h0);
    endtask

    // The lane clock 50,000 ppm fast, twenty times the specification's
    // offset, with the normal ALIGN rate. Every dword beyond the buffer's
    // room is either a dropped ALIGN or a counted loss, and the link stays up.
    localparam real OVERRUN_PPM = 50000.0;

    task automatic limits_overrun();
      realtime     start_ns;
      realtime     stop_ns;
      real         growth;
      logic [31:0] lost;
      logic [31:0] dropped;
      logic [31:0] events;
      rx_ordered_q[0].delete();
      bring_up(4'b0001);
      clear_counters(0);
      ring_write(lane_select(0), REG_EVENTS, 32'h3FF);

      // Overrun, then a slow clock so that no loss is still due
      peer_ppm[0] = OVERRUN_PPM;
      start_ns = $realtime;
      #(4000.0);
      peer_ppm[0] = -2500.0;
      stop_ns = $realtime;
      #(300.0);
      peer_ppm[0] = 0.0;

      // Dwords written beyond those read, in the writer's own clock
      growth = (stop_ns - start_ns) / (4.0 * core_period_ns) * OVERRUN_PPM / (1.0e6 - OVERRUN_PPM);
      ring_read(lane_select(0), REG_EB_OVERFLOWS, lost);
      ring_read(lane_select(0), REG_ALIGNS, dropped);
      ring_read(lane_select(0), REG_EVENTS, events);
      $display("lane 0 overrun: %.1f dwords of growth, %0d lost, %0d ALIGNs dropped", growth, lost, dropped);
      check(lost > 0 && events[8],
            $sformatf("lane 0: overrun at %.0f ppm gave ELASTIC_OVERFLOWS %0d and EVENTS %08h", OVERRUN_PPM,
                      lost, events));
      check(real'(lost + dropped) >= growth - 10.0 && real'(lost + dropped) <= growth + 3.0,
            $sformatf("lane 0: %0d lost and %0d dropped for %.1f dwords of growth", lost, dropped, growth));
      expect_counter(lane_select(0), REG_EB_OVERFLOWS, 0, "ELASTIC_OVERFLOWS");
      expect_counter(lane_select(0), REG_SYNC_LOSSES, 0, "SYNC_LOSSES");
      expect_counter(lane_select(0), REG_CODE_ERRORS, 0, "CODE_ERRORS");
      expect_counter(lane_select(0), REG_LINK_LOSSES, 0, "LINK_LOSSES");
      expect_status(0, 1'b1, 3);
    endtask

    // ---------------------------------------------------------------------------
    // Control characters out of place
    // ---------------------------------------------------------------------------

    // A data dword with a control character in place of one character
    function automatic line_dword_t line_misplaced(logic [31:0] value, int place, int kind);
      line_dword_t entry = line_data(value);
      entry.fault_char = place;
      entry.fault_kind = kind;
      return entry;
    endfunction

    // Frame whose payload dword fault_dword carries K28.5 in place of one
    // character. The payload is chosen so that the character replaced is
    // not 00h, BCh or FFh on the wire, so the CRC fails whatever value the
    // receiver takes for the K28.5.
    task automatic peer_frame_comma(int lane, int length, int fault_dword, int place);
      logic [31:0]  payload [$];
      logic [31:0]  crc   = CRC_INIT;
      logic [15:0]  state = SCRAMBLER_INIT;
      logic [47:0]  step;
      logic [31:0]  mask;
      logic [31:0]  value;
      logic [7:0]   on_wire;
      logic [3:0]   status = 4'h0;
      int           sof_tag = next_tag++;
      int           eof_tag = next_tag++;
      expect_word_t word;

      for (int i = 0; i < length; i++) begin
        step  = scramble_step(state);
        state = step[47:32];
        mask  = scramble_mask(step[31:0]);
        do begin
          value   = $urandom;
          on_wire = value[8*place +: 8] ^ mask[8*place +: 8];
        end while (i == fault_dword && (on_wire == 8'h00 || on_wire == 8'hBC || on_wire == 8'hFF));
        payload.push_back(value);
        crc = crc_dword(crc, value);
      end

      peer_line_q[lane].push_back(line_prim(PRIM_SOF, sof_tag));
      for (int i = 0; i < length; i++) begin
        if (i == fault_dword) peer_line_q[lane].push_back(line_misplaced(payload[i], place, FAULT_COMMA));
        else peer_line_q[lane].push_back(line_data(payload[i]));
      end
      peer_line_q[lane].push_back(line_data(crc_final(crc)));
      peer_line_q[lane].push_back(line_prim(PRIM_EOF, eof_tag));

      rx_ordered_q[lane].push_back(expect_word(TYPE_SOF, 4'h0, {32'h0, PRIM_SOF}, sof_tag));
      for (int i = 0; i < length; i += 2) begin
        if (i + 1 < length) word = expect_word(TYPE_FRAME, 4'h0, {payload[i + 1], payload[i]}, 0);
        else word = expect_word(TYPE_FRAME_ONE, 4'h0, {32'h0, payload[i]}, 0);
        word.data_unknown = (fault_dword == i || fault_dword == i + 1);
        rx_ordered_q[lane].push_back(word);
      end
      status[EOF_CODE_ERROR] = 1'b1;
      status[EOF_CRC_ERROR]  = 1'b1;
      word = expect_word(TYPE_EOF, status, {32'h0, PRIM_EOF}, eof_tag);
      word.required = 1'b1;
      rx_ordered_q[lane].push_back(word);
    endtask

    task automatic expect_line_counters(int code_errors, int sync_losses, string what);
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_CODE_ERRORS, code_errors, $sformatf("%s: CODE_ERRORS", what));
        expect_counter(lane_select(lane), REG_DISPARITY, 0, $sformatf("%s: DISPARITY_ERRORS", what));
        expect_counter(lane_select(lane), REG_SYNC_LOSSES, sync_losses, $sformatf("%s: SYNC_LOSSES", what));
      end
    endtask

    // K28.5 in character 1, 2 or 3 of a dword while dword sync is held, on
    // every lane: one such dword between frames, four in a row, and one in
    // each of four frames. Each is one code violation and keeps the dword
    // alignment, four in a row lose sync, and a frame hit ends with its own
    // EOF. No primitive reaches pe_rx that was not sent.
    task automatic test_misplaced_comma();
      logic [31:0] mix [6];
      mix = '{PRIM_OPEN_ACCEPT, PRIM_RRDY, PRIM_DONE, PRIM_ACK, PRIM_CLOSE, PRIM_HARD_RESET};
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);

      // One between frames, then primitives
      for (int lane = 0; lane < LANES; lane++) begin
        peer_frame(lane, 6);
        peer_line_q[lane].push_back(line_data(32'h0));
        peer_line_q[lane].push_back(line_misplaced(32'h0, 1 + lane % 3, FAULT_COMMA));
        for (int i = 0; i < 12; i++) peer_prim(lane, mix[(i + lane) % 6]);
      end
      wait_quiet(5000.0, "K28.5 out of place between frames");
      expect_line_counters(1, 0, "one K28.5 out of place");

      // Four in a row lose sync, ALIGNs regain it
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_misplaced(32'h0, 1 + (i + lane) % 3, FAULT_COMMA));
        expect_event(lane, EVENT_SYNC_LOST);
        peer_aligns(lane, 8);
        expect_event(lane, EVENT_SYNC_FOUND);
        peer_prim(lane, PRIM_OPEN_ACCEPT);
        peer_frame(lane, 6);
      end
      wait_quiet(5000.0, "four K28.5 out of place in a row");
      expect_line_counters(4, 1, "four K28.5 out of place in a row");

      // One in each of four frames of 8 to 15 payload dwords
      for (int lane = 0; lane < LANES; lane++) begin
        for (int frame = 0; frame < 4; frame++) begin
          peer_frame_comma(lane, 8 + (3 * frame + lane) % 8, frame + 1, 1 + (frame + lane) % 3);
          peer_prim(lane, mix[(frame + lane) % 6]);
          peer_aligns(lane, 2);
        end
      end
      wait_quiet(5000.0, "K28.5 out of place inside frames");
      expect_line_counters(4, 0, "K28.5 out of place in four frames");
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_CRC_ERRORS, 4, "CRC_ERRORS");
        expect_counter(lane_select(lane), REG_LINK_LOSSES, 0, "LINK_LOSSES");
        expect_status(lane, 1'b1, 3);
      end
    endtask

    // ---------------------------------------------------------------------------
    // NOTIFY as the only deletable primitive
    // ---------------------------------------------------------------------------

    // Length of the traffic. Without deletion the buffer overflows about
    // 6 us after link up, while frames still arrive.
    localparam real NOTIFY_RUN_NS = 5000.0;

    // Every lane clock 2,500 ppm fast, and the peer sends one NOTIFY in every
    // 128 dwords and no ALIGN once the link is up, with frames, primitives and
    // idle dwords between. The buffer must delete NOTIFY as it does ALIGN:
    // nothing lost, and ALIGNS_DROPPED follows the writer's gain.
    task automatic test_notify_deletion();
      realtime     start_ns [LANES];
      realtime     stop;
      logic [31:0] dropped;
      real         growth;
      release_resets();
      dut_max_rate     = '{3, 3, 3, 3};
      peer_max_rate    = '{3, 3, 3, 3};
      peer_ppm         = '{default: 2500.0};
      peer_skew_notify = '{default: 1'b1};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) begin
        clear_counters(lane);
        ring_write(lane_select(lane), REG_EVENTS, 32'h3FF);
        ring_read(lane_select(lane), REG_ALIGNS, dropped);
        start_ns[lane] = $realtime;
      end

      stop = $realtime + NOTIFY_RUN_NS;
      while ($realtime < stop) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (peer_line_q[lane].size() < 40) begin
            peer_frame(lane, int'($urandom_range(8, 80)));
            peer_prim(lane, PRIM_RRDY);
            peer_prim(lane, PRIM_OPEN_ACCEPT);
            for (int i = int'($urandom_range(2, 24)); i > 0; i--) peer_line_q[lane].push_back(line_data(32'h0));
          end
        end
        #(100.0);
      end
      wait_quiet(10000.0, "NOTIFY in place of ALIGN");

      // The fill at each read lies within about two dwords of the drop
      // threshold, so the deletions follow the gain within three dwords
      for (int lane = 0; lane < LANES; lane++) begin
        ring_read(lane_select(lane), REG_ALIGNS, dropped);
        growth = ($realtime - start_ns[lane]) / (4.0 * core_period_ns) * 2500.0 / (1.0e6 - 2500.0);
        $display("%t lane %0d: %0d NOTIFY dwords deleted for %.1f dwords of gain", $realtime, lane, dropped, growth);
        check(real'(dropped) >= growth - 3.0 && real'(dropped) <= growth + 3.0,
              $sformatf("lane %0d: ALIGNS_DROPPED %0d with NOTIFY alone for %.1f dwords of gain", lane, dropped,
                        growth));
        expect_counter(lane_select(lane), REG_EB_OVERFLOWS, 0, "ELASTIC_OVERFLOWS");
        expect_events(lane, 32'h100, 32'h0, "NOTIFY in place of ALIGN");
        expect_counter(lane_select(lane), REG_CRC_ERRORS, 0, "CRC_ERRORS");
        expect_counter(lane_select(lane), REG_SYNC_LOSSES, 0, "SYNC_LOSSES");
      end
      peer_skew_notify = '{default: 1'b0};
    endtask

    // ---------------------------------------------------------------------------
    // Transmit words written for a lost link
    // ---------------------------------------------------------------------------

    // PRIM words for a lane in every cycle that pe_tx_ready allows, while on
    bit flood_on [LANES] = '{default: 0};

    task automatic flood_lane(int lane);
      fork
        begin
          int step = 0;
          while (flood_on[lane]) begin
            while (engine_tx_q[lane].size() < 4) begin
              engine_prim(lane, counted_prim(lane, step));
              step++;
            end
            @(posedge vif.core_clk);
          end
        end
      join_none
    endtask

    // Link enable of one lane written to 0 while the engine floods the lane
    // with PRIM words and holds pe_rx_ready low for 60 cycles, so that the
    // link-down EVENT waits at the stream. The EVENT is taken at a rising
    // edge and seen at the falling edge after it. Words written up to that
    // rising edge and not yet sent must never reach the wire.
    task automatic lose_link_flooded(int lane);
      realtime taken_ns = 0;
      int      discarded = 0;
      expect_event(lane, EVENT_LINK_DOWN);
      @(negedge vif.core_clk);
      flood_on[lane] = 1'b1;
      flood_lane(lane);
      fork
        begin
          engine_ready_mode = 1;
          wait_cycles(60);
          engine_ready_mode = 0;
        end
        begin
          ring_write(lane_select(lane), REG_CONTROL, 32'h8);
          peer_mode[lane]    = PEER_SILENT;
          peer_link_up[lane] = 1'b0;
        end
        begin
          realtime deadline = $realtime + 2000.0;
          while (rx_ordered_q[lane].size() > 0 && $realtime < deadline) @(negedge vif.core_clk);
          taken_ns       = $realtime;
          flood_on[lane] = 1'b0;
        end
      join
      check(rx_ordered_q[lane].size() == 0, $sformatf("lane %0d: no link-down EVENT after link enable written to 0",
                                                      lane));
      for (int i = tx_ordered_q[lane].size() - 1; i >= 0; i--) begin
        if (tx_ordered_q[lane][i].written_ns < taken_ns) begin
          tx_ordered_q[lane].delete(i);
          discarded++;
        end
      end
      $display("%t lane %0d: link-down EVENT taken, %0d words written before it not sent, %0d written after it",
               $realtime, lane, discarded, tx_ordered_q[lane].size() + engine_tx_q[lane].size());
    endtask

    // Each lane in turn loses its link under a flood of PRIM words, then all
    // come up again. Only the words written after each link-down EVENT go
    // out on the new link, in order.
    task automatic test_link_loss_flush();
      int frames_before [LANES];
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) begin
        frames_before[lane] = tx_frames_checked[lane];
        lose_link_flooded(lane);
        engine_prim(lane, PRIM_OPEN_ACCEPT);
        engine_frame(lane, 8);
        engine_prim(lane, PRIM_DONE);

        // pe_rx_ready back within its budget before the next lane
        wait_cycles(PE_RX_READY_WINDOW);
      end
      bring_up(4'b1111);
      wait_quiet(10000.0, "words written after the link-down EVENT");
      wait_cycles(400);
      for (int lane = 0; lane < LANES; lane++) begin
        check(tx_frames_checked[lane] - frames_before[lane] == 1,
              $sformatf("lane %0d: %0d frames sent on the new link, expected 1", lane,
                        tx_frames_checked[lane] - frames_before[lane]));
      end
    endtask

    // ---------------------------------------------------------------------------
    // Events that wait behind a full staging FIFO
    // ---------------------------------------------------------------------------

    // A lane alone with the stream standing keeps the first 27 primitives in
    // its places in the top and its staging FIFO, and drops the rest
    localparam int QUEUE_PRIMS = 40;
    localparam int QUEUE_KEPT  = 27;

    // pe_rx_ready held low beyond its budget while 40 primitives arrive on a
    // lane, then dword sync is lost and regained three times. All six events
    // follow the kept primitives in wire order, the first with the loss flag
    // of the primitives dropped ahead of it. Each lane in turn.
    task automatic queue_events(int lane);
      expect_word_t word;
      @(negedge vif.core_clk);
      engine_ready_mode = 1;
      for (int i = 0; i < QUEUE_PRIMS; i++) peer_prim(lane, counted_prim(lane, i));
      repeat (QUEUE_PRIMS - QUEUE_KEPT) void'(rx_ordered_q[lane].pop_back());
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_misplaced(32'h0, 2, FAULT_CONTROL));
        word = expect_word(TYPE_EVENT, EVENT_SYNC_LOST, 64'h0, 0);
        word.word[RX_LOSS_FLAG] = (round == 0);
        word.required = 1'b1;
        rx_ordered_q[lane].push_back(word);
        for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_prim(PRIM_ALIGN2, 0));
        expect_event(lane, EVENT_SYNC_FOUND);
      end
      wait_lane_sent(lane, 3000.0);
      wait_cycles(100);
      engine_ready_mode = 0;
      wait_quiet(3000.0, $sformatf("lane %0d events behind a full staging FIFO", lane), 1 << lane);
      expect_counter(lane_select(lane), REG_RXQ_DROPS, QUEUE_PRIMS - QUEUE_KEPT, "RXQ_DROPS");
      expect_counter(lane_select(lane), REG_CODE_ERRORS, 12, "CODE_ERRORS");
      expect_counter(lane_select(lane), REG_SYNC_LOSSES, 3, "SYNC_LOSSES");
      expect_events(lane, 32'h84, 32'h84, "events behind a full staging FIFO");
    endtask

    task automatic test_event_queue();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);
      for (int lane = 0; lane < LANES; lane++) queue_events(lane);
    endtask

    // ---------------------------------------------------------------------------
    // Receive order behind waiting sync events
    // ---------------------------------------------------------------------------

    // Places in the top that a lane's primitives fill before its staging FIFO
    // holds any, with the stream standing
    localparam int TOP_PLACES = QUEUE_KEPT - (STAGING_DEPTH - 1);

    // Order numbers of the round's two sync events among the words sent
    int sync_lost_order  = 0;
    int sync_found_order = 0;
    int sync_step [LANES] = '{default: 0};

    task automatic sync_prim(int lane);
      peer_prim(lane, counted_prim(lane, sync_step[lane]));
      sync_step[lane]++;
    endtask

    function automatic string word_name(logic [71:0] word);
      case (word[71:68])
        TYPE_FRAME:     return "FRAME";
        TYPE_FRAME_ONE: return "FRAME_ONE";
        TYPE_SOF:       return "SOF";
        TYPE_EOF:       return "EOF";
        TYPE_PRIM_FLOW: return "PRIM_FLOW";
        TYPE_PRIM:      return "PRIM";
        TYPE_EVENT:     return "EVENT";
        default:        return "word";
      endcase
    endfunction

    // One round on a lane with pe_rx_ready held low. Primitives bring the
    // staging FIFO to its level, dword sync is lost and regained, and a frame
    // or a mix of words follows. With a pulse width of 0, ready stays low
    // until 200 cycles after the last word. Otherwise ready is high for that
    // many cycles in every 8 while the mix arrives, so that places open as
    // its words come.
    localparam int PULSE_PERIOD = 8;
    localparam int PULSE_START  = 16;

    task automatic sync_order_round(int lane, int level, int pulse_width, int pulse_offset);
      int          leading;
      int          stream_dwords;
      logic [71:0] last_word;
      bit          last_taken;
      string       what;

      what = (pulse_width == 0) ? $sformatf("staging FIFO at %0d", level)
                                : $sformatf("staging FIFO at %0d, ready pulsed %0d in %0d from cycle %0d", level,
                                            pulse_width, PULSE_PERIOD, PULSE_START + pulse_offset);
      start_recording(1 << lane);
      @(negedge vif.core_clk);
      engine_ready_mode = 1;

      // Staging FIFO to its level. At 15 places, 13 more primitives are
      // dropped. At 16, an EOF takes the place kept for it.
      case (level)
        STAGING_DEPTH - 2: leading = QUEUE_KEPT - 1;
        STAGING_DEPTH - 1: leading = QUEUE_PRIMS;
        default:           leading = QUEUE_KEPT;
      endcase
      for (int i = 0; i < leading; i++) sync_prim(lane);
      if (level == STAGING_DEPTH) peer_frame(lane, 2, -1, FAULT_NONE, 1'b0, 1'b1);

      // Dword sync lost and regained
      for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_misplaced(32'h0, 2, FAULT_CONTROL));
      expect_event(lane, EVENT_SYNC_LOST);
      sync_lost_order = rx_ordered_q[lane][$].order;
      for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_prim(PRIM_ALIGN2, 0));
      expect_event(lane, EVENT_SYNC_FOUND);
      sync_found_order = rx_ordered_q[lane][$].order;

      // Words behind the events. A round holds one SOF and one SOAF frame at
      // most, so that every word sent is told apart from the others.
      stream_dwords = peer_line_q[lane].size();
      if (pulse_width == 0) begin
        peer_frame(lane, 2);
      end else begin
        sync_prim(lane);
        peer_prim(lane, PRIM_RRDY);
        peer_frame(lane, 2);
        sync_prim(lane);
        sync_prim(lane);
        if (level == STAGING_DEPTH) begin
          sync_prim(lane);
          sync_prim(lane);
        end else begin
          peer_frame(lane, 3, -1, FAULT_NONE, 1'b0, 1'b1);
        end
        sync_prim(lane);
        peer_prim(lane, PRIM_CREDIT_BLOCKED);
        sync_prim(lane);
        sync_prim(lane);
      end
      stream_dwords = peer_line_q[lane].size() - stream_dwords;

      // Ready low, or pulsed from a set cycle after the last ALIGN leaves the
      // peer
      if (pulse_width == 0) begin
        wait_lane_sent(lane, 3000.0);
      end else begin
        while (peer_line_q[lane].size() > stream_dwords) @(posedge vif.core_clk);
        wait_cycles(PULSE_START + pulse_offset);
        while (peer_line_q[lane].size() > 0) begin
          engine_ready_mode = 0;
          wait_cycles(pulse_width);
          engine_ready_mode = 1;
          wait_cycles(PULSE_PERIOD - pulse_width);
        end
      end
      wait_cycles(200);
      engine_ready_mode = 0;

      // A last primitive on an open stream is kept, and carries the flag of
      // any loss still unmarked
      sync_prim(lane);
      rx_ordered_q[lane][$].required = 1'b1;
      last_word  = rx_ordered_q[lane][$].word;
      last_taken = 1'b0;
      for (int i = 0; i < 2000 && !last_taken; i++) begin
        @(posedge vif.core_clk);
        foreach (rx_record_q[lane][d]) begin
          if (same_word(last_word, {1'b0, rx_record_q[lane][d][70:0]})) last_taken = 1'b1;
        end
      end
      wait_cycles(20);
      check_sync_order(lane, what, level);
    endtask

    // Every word taken on the lane in the round is matched to a word sent.
    // No word sent after the sync-losing dwords may leave ahead of the
    // sync-lost EVENT, and none sent after the ALIGNs ahead of the
    // sync-regained EVENT. Both events arrive once, wire items keep wire
    // order and frame words their own. The loss flags and EOF status follow
    // the staging rules, and RXQ_DROPS counts every word lost.
    task automatic check_sync_order(int lane, string what, int level);
      expect_word_t sent [$];
      bit           kept [$];
      bit           flagged [$];
      logic [3:0]   status [$];
      int           taken_at [$];
      int           lost_index = -1;
      int           found_index = -1;
      int           lost_at = -1;
      int           found_at = -1;
      int           lost_taken = 0;
      int           found_taken = 0;
      int           last_item = -1;
      int           last_frame = -1;
      int           kept_ahead = 0;
      int           lost = 0;
      int           flags = 0;
      int           reach [$];
      bit           damaged = 1'b0;
      string        where = $sformatf("lane %0d, %s", lane, what);

      rx_record[lane] = 1'b0;
      foreach (rx_ordered_q[lane][i]) sent.push_back(rx_ordered_q[lane][i]);
      foreach (rx_flow_q[lane][i]) sent.push_back(rx_flow_q[lane][i]);
      sent.sort() with (item.order);
      foreach (sent[j]) begin
        kept.push_back(1'b0);
        flagged.push_back(1'b0);
        status.push_back(4'h0);
        if (sent[j].order == sync_lost_order) lost_index = j;
        if (sent[j].order == sync_found_order) found_index = j;
      end

      // Words taken, matched to the words sent
      foreach (rx_record_q[lane][d]) begin
        logic [71:0] word = rx_record_q[lane][d];
        int          found = -1;
        word[RX_LOSS_FLAG] = 1'b0;
        foreach (sent[j]) begin
          if (found < 0 && !kept[j] && same_word(sent[j].word, word)) found = j;
        end
        if (found < 0) begin
          fail_check($sformatf("%s: word %018h taken at pe_rx was not sent, or was taken twice", where,
                               rx_record_q[lane][d]));
          continue;
        end
        kept[found]    = 1'b1;
        flagged[found] = rx_record_q[lane][d][RX_LOSS_FLAG];
        status[found]  = word[67:64];
        flags         += int'(flagged[found]);
        if (found == lost_index) begin
          lost_at = taken_at.size();
          lost_taken++;
        end
        if (found == found_index) begin
          found_at = taken_at.size();
          found_taken++;
        end
        taken_at.push_back(found);
      end
      rx_record_q[lane].delete();

      // Order at pe_rx
      foreach (taken_at[t]) begin
        int          j = taken_at[t];
        logic [71:0] word = sent[j].word;
        check(j <= lost_index || (lost_at >= 0 && lost_at < t),
              $sformatf("%s: %s %018h, sent after the sync-losing dwords, left pe_rx ahead of the sync-lost EVENT",
                        where, word_name(word), word));
        check(j <= found_index || (found_at >= 0 && found_at < t) || lost_at < 0 || lost_at > t,
              $sformatf("%s: %s %018h, sent after the ALIGNs, left pe_rx ahead of the sync-regained EVENT", where,
                        word_name(word), word));
        if (frame_word(word)) begin
          check(j > last_frame, $sformatf("%s: frame word %018h left pe_rx out of frame order", where, word));
          last_frame = j;
        end else begin
          check(j > last_item, $sformatf("%s: %s %018h left pe_rx out of wire order", where, word_name(word), word));
          last_item = j;
        end
      end
      check(lost_taken == 1 && found_taken == 1,
            $sformatf("%s: sync-lost EVENT taken %0d times and sync-regained EVENT %0d times, expected once each",
                      where, lost_taken, found_taken));

      // The staging FIFO was at its level when sync was lost
      for (int j = 0; j < lost_index; j++) kept_ahead += int'(kept[j]);
      check(kept_ahead == level + TOP_PLACES,
            $sformatf("%s: %0d words kept ahead of the sync loss, expected %0d", where, kept_ahead,
                      level + TOP_PLACES));

      // Loss flags. A dropped SOF, EOF or primitive marks the next word that
      // enters the staging FIFO. Words enter in wire order, but an event
      // enters when it finds room, after its own place on the wire and before
      // the next word kept, so a loss between the two may be marked on
      // either. The points at which each kept word can have entered, as
      // indices of the words sent, are carried from one kept word to the
      // next, and a flag that no such point explains fails.
      reach.push_back(-1);
      foreach (sent[j]) begin
        int next [$];
        bit seen [int];
        int latest = j;
        if (!kept[j]) continue;
        if (sent[j].word[71:68] == TYPE_EVENT) begin
          latest = sent.size() - 1;
          for (int k = sent.size() - 1; k > j; k--) begin
            if (kept[k] && sent[k].word[71:68] != TYPE_EVENT) latest = k - 1;
          end
        end
        foreach (reach[r]) begin
          bit dropped = 1'b0;
          for (int x = reach[r]; x <= latest; x++) begin
            if (x > reach[r] && !kept[x] && !frame_word(sent[x].word)) dropped = 1'b1;
            if (x < j) continue;
            if (dropped == flagged[j] && !seen.exists(x)) begin
              seen[x] = 1'b1;
              next.push_back(x);
            end
          end
        end
        if (next.size() == 0) begin
          fail_check($sformatf("%s: %s %018h taken with loss flag %0d, expected %0d", where, word_name(sent[j].word),
                               sent[j].word, flagged[j], !flagged[j]));
          for (int x = j; x <= latest; x++) next.push_back(x);
        end else begin
          pass_check();
        end
        reach = next;
      end

      // EOF status, and the words lost
      foreach (sent[j]) begin
        logic [71:0] word = sent[j].word;
        if (word[71:68] == TYPE_SOF) damaged = !kept[j];
        if (frame_word(word) && !kept[j]) damaged = 1'b1;
        if (word[71:68] == TYPE_EOF) begin
          logic [3:0] expected = word[67:64] | (damaged ? 4'b0100 : 4'b0000);
          check(!kept[j] || status[j] == expected,
                $sformatf("%s: EOF %018h with status %0h for a frame %s, expected %0h", where, word, status[j],
                          damaged ? "that lost words" : "kept whole", expected));
          damaged = 1'b0;
        end
        if (!kept[j]) begin
          check(!sent[j].required, $sformatf("%s: %s %018h never left pe_rx", where, word_name(word), word));
          if (word[71:68] != TYPE_EVENT) lost++;
        end
      end

      $display("%t %s: %0d words sent, %0d taken, %0d lost, %0d loss flags", $realtime, where, sent.size(),
               taken_at.size(), lost, flags);
      check(lost > 0, $sformatf("%s: no word lost", where));
      expect_counter(lane_select(lane), REG_RXQ_DROPS, lost, "RXQ_DROPS");
      expect_counter(TOP, REG_RX_DROPPED + 4 * lane, 0, $sformatf("RX_DROPPED%0d", lane));
      expect_counter(lane_select(lane), REG_CODE_ERRORS, 4, "CODE_ERRORS");
      expect_counter(lane_select(lane), REG_SYNC_LOSSES, 1, "SYNC_LOSSES");
      expect_events(lane, 32'h84, 32'h84, where);
      rx_ordered_q[lane].delete();
      rx_flow_q[lane].delete();
    endtask

    // A lane's words reach pe_rx in wire order also while a dword-sync EVENT
    // waits for a staging place. A word that arrives behind the waiting
    // event finds no place and is reported as any word dropped in staging.
    task automatic test_sync_event_order();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);

      // Ready low throughout, the events raised at each level
      sync_order_round(0, STAGING_DEPTH - 1, 0, 0);
      sync_order_round(1, STAGING_DEPTH - 2, 0, 0);
      sync_order_round(2, STAGING_DEPTH, 0, 0);

      // Places opening while the events wait, at each phase of the dword
      for (int offset = 0; offset < 4; offset++) begin
        sync_order_round(offset, STAGING_DEPTH - 1, 1, offset);
        sync_order_round(offset, STAGING_DEPTH, 2, offset);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Loss flag of words dropped behind waiting sync events
    // ---------------------------------------------------------------------------

    localparam int MARK_AFTER  = 5;
    localparam int MARK_ROUNDS = 8;

    // Flagged words whose loss lay on the wire between a kept EVENT and them
    int marks_after_event = 0;

    // pe_rx_ready held low beyond its budget while 40 primitives fill the
    // staging FIFO, then dword sync is lost and regained and a frame follows.
    // The frame arrives while both events wait, so all its words are dropped.
    // Once the events have left, five primitives follow. The first of them is
    // the first word kept after the frame on the wire, so it carries the
    // frame's loss, and the events carry only what was lost ahead of them.
    task automatic mark_behind_events(int lane);
      logic [71:0] expected [$];
      logic [71:0] word;
      string       names [$];
      bit          events_left;
      string       where = $sformatf("lane %0d, frame lost behind waiting sync events", lane);

      start_recording(1 << lane);
      @(negedge vif.core_clk);
      engine_ready_mode = 1;
      for (int i = 0; i < QUEUE_PRIMS; i++) peer_line_q[lane].push_back(line_prim(counted_prim(lane, i), 0));
      for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_misplaced(32'h0, 2, FAULT_CONTROL));
      for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_prim(PRIM_ALIGN2, 0));
      peer_frame(lane, 2);
      rx_ordered_q[lane].delete();
      wait_lane_sent(lane, 3000.0);
      wait_cycles(200);
      engine_ready_mode = 0;

      // Kept primitives, then the two events
      for (int i = 0; i < QUEUE_KEPT; i++) begin
        expected.push_back({TYPE_PRIM, 4'h0, 32'h0, counted_prim(lane, i)});
        names.push_back($sformatf("kept primitive %0d", i));
      end
      word = {TYPE_EVENT, EVENT_SYNC_LOST, 64'h0};
      word[RX_LOSS_FLAG] = 1'b1;
      expected.push_back(word);
      names.push_back("sync-lost EVENT");
      expected.push_back({TYPE_EVENT, EVENT_SYNC_FOUND, 64'h0});
      names.push_back("sync-regained EVENT");

      events_left = 1'b0;
      for (int i = 0; i < 2000 && !events_left; i++) begin
        @(posedge vif.core_clk);
        foreach (rx_record_q[lane][d]) begin
          if (rx_record_q[lane][d][70:64] == {TYPE_EVENT[2:0], EVENT_SYNC_FOUND}) events_left = 1'b1;
        end
      end
      check(events_left, $sformatf("%s: sync-regained EVENT not taken within 2,000 cycles of ready", where));

      // Five primitives on an open stream
      for (int i = 0; i < MARK_AFTER; i++) begin
        peer_line_q[lane].push_back(line_prim(counted_prim(lane, QUEUE_PRIMS + i), 0));
        word = {TYPE_PRIM, 4'h0, 32'h0, counted_prim(lane, QUEUE_PRIMS + i)};
        word[RX_LOSS_FLAG] = (i == 0);
        expected.push_back(word);
        if (i == 0) names.push_back("first primitive after the lost frame");
        else names.push_back($sformatf("primitive %0d after the lost frame", i));
      end
      for (int i = 0; i < 2000 && rx_record_q[lane].size() < expected.size(); i++) @(posedge vif.core_clk);
      wait_cycles(20);
      rx_record[lane] = 1'b0;

      check(rx_record_q[lane].size() == expected.size(),
            $sformatf("%s: %0d words taken, expected %0d", where, rx_record_q[lane].size(), expected.size()));
      for (int i = 0; i < expected.size() && i < rx_record_q[lane].size(); i++) begin
        word = rx_record_q[lane][i];
        if (word[70:0] == expected[i][70:0]) begin
          check(word[RX_LOSS_FLAG] == expected[i][RX_LOSS_FLAG],
                $sformatf("%s: %s %018h taken with loss flag %0d, expected %0d", where, names[i], word,
                          word[RX_LOSS_FLAG], expected[i][RX_LOSS_FLAG]));
        end else begin
          fail_check($sformatf("%s: word %0d taken %018h, expected the %s %018h", where, i, word, names[i],
                               expected[i]));
        end
      end
      rx_record_q[lane].delete();

      expect_counter(lane_select(lane), REG_RXQ_DROPS, QUEUE_PRIMS - QUEUE_KEPT + 3, "RXQ_DROPS");
      expect_counter(TOP, REG_RX_DROPPED + 4 * lane, 0, $sformatf("RX_DROPPED%0d", lane));
      expect_counter(lane_select(lane), REG_CODE_ERRORS, 4, "CODE_ERRORS");
      expect_counter(lane_select(lane), REG_SYNC_LOSSES, 1, "SYNC_LOSSES");
      expect_events(lane, 32'h84, 32'h84, where);
    endtask

    int mark_step   [LANES] = '{default: 0};
    int mark_losses [LANES] = '{default: 0};

    task automatic mark_prim(int lane);
      peer_prim(lane, counted_prim(lane, mark_step[lane]));
      mark_step[lane]++;
    endtask

    task automatic mark_sync_loss(int lane);
      for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_misplaced(32'h0, 2, FAULT_CONTROL));
      expect_event(lane, EVENT_SYNC_LOST);
      for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_prim(PRIM_ALIGN2, 0));
      expect_event(lane, EVENT_SYNC_FOUND);
      mark_losses[lane]++;
    endtask

    // Counted primitives, idle dwords, one to three sync losses, and at most
    // one SOF frame, one SOAF frame, one RRDY and one CREDIT_BLOCKED, so that
    // every word of a round is told apart from the others. Flow-control
    // primitives stay outside frames, where their wire order against the
    // frame words is plain.
    task automatic mark_traffic(int lane);
      int items  = int'($urandom_range(24, 56));
      int losses = int'($urandom_range(1, 3));
      bit used [4] = '{default: 0};
      int pick;

      mark_step[lane]   = 0;
      mark_losses[lane] = 0;
      for (int i = 0; i < items; i++) begin
        if ($urandom_range(0, items - i - 1) < losses) begin
          mark_sync_loss(lane);
          losses--;
        end
        pick = int'($urandom_range(0, 11));
        if (pick < 4 && used[pick]) pick = 11;
        case (pick)
          0:       peer_frame(lane, int'($urandom_range(1, 6)));
          1:       peer_frame(lane, int'($urandom_range(1, 6)), -1, FAULT_NONE, 1'b0, 1'b1);
          2:       peer_prim(lane, PRIM_RRDY);
          3:       peer_prim(lane, PRIM_CREDIT_BLOCKED);
          4:       for (int k = int'($urandom_range(1, 6)); k > 0; k--) peer_line_q[lane].push_back(line_data(32'h0));
          default: mark_prim(lane);
        endcase
        if (pick < 4) used[pick] = 1'b1;
      end
    endtask

    // Every word taken on the lane in the round is matched to the one word
    // sent that it equals. Wire items keep wire order at pe_rx, and frame
    // words their own. Going through the words sent in wire order, the sync
    // events at the places of their dwords, each kept word must carry the
    // loss flag exactly when a SOF, EOF or primitive was dropped after the
    // kept word before it. Each drop is counted in RXQ_DROPS and none in the
    // top, so a word that did not arrive was dropped in staging.
    task automatic check_marks(int lane, string what);
      expect_word_t sent [$];
      bit           kept [$];
      bit           flagged [$];
      logic [3:0]   status [$];
      int           last_item = -1;
      int           last_frame = -1;
      int           lost = 0;
      int           flags = 0;
      bit           pending = 1'b0;
      bit           after_event = 1'b0;
      bit           damaged = 1'b0;
      logic [31:0]  store_drops;
      logic [31:0]  staging_drops;
      logic [31:0]  events;
      string        where = $sformatf("lane %0d, %s", lane, what);

      rx_record[lane] = 1'b0;
      foreach (rx_ordered_q[lane][i]) sent.push_back(rx_ordered_q[lane][i]);
      foreach (rx_flow_q[lane][i]) sent.push_back(rx_flow_q[lane][i]);
      sent.sort() with (item.order);
      foreach (sent[j]) begin
        kept.push_back(1'b0);
        flagged.push_back(1'b0);
        status.push_back(4'h0);
      end

      // Words taken, in the order of pe_rx
      foreach (rx_record_q[lane][d]) begin
        logic [71:0] word = rx_record_q[lane][d];
        int          found = -1;
        int          again = -1;
        word[RX_LOSS_FLAG] = 1'b0;
        foreach (sent[j]) begin
          if (found < 0 && !kept[j] && same_word(sent[j].word, word)) found = j;
          if (again < 0 && kept[j] && same_word(sent[j].word, word)) again = j;
        end
        if (found < 0 && again >= 0) begin
          fail_check($sformatf("%s: %s %018h taken a second time at pe_rx", where, word_name(word),
                               rx_record_q[lane][d]));
        end else if (found < 0) begin
          fail_check($sformatf("%s: word %018h taken at pe_rx was not sent", where, rx_record_q[lane][d]));
        end else if (frame_word(word)) begin
          check(found > last_frame, $sformatf("%s: frame word %018h left pe_rx out of frame order", where, word));
          last_frame = found;
        end else begin
          check(found > last_item, $sformatf("%s: %s %018h left pe_rx out of wire order", where, word_name(word),
                                             word));
          last_item = found;
        end
        if (found >= 0) begin
          kept[found]    = 1'b1;
          flagged[found] = rx_record_q[lane][d][RX_LOSS_FLAG];
          status[found]  = word[67:64];
        end
      end
      rx_record_q[lane].delete();

      // Loss flags in wire order
      foreach (sent[j]) begin
        logic [71:0] word = sent[j].word;
        string       reason;
        if (!kept[j]) begin
          check(!sent[j].required && word[71:68] != TYPE_EVENT,
                $sformatf("%s: %s %018h never left pe_rx", where, word_name(word), word));
          if (!frame_word(word)) pending = 1'b1;
        end else begin
          reason = pending ? "a SOF, EOF or primitive was dropped after the kept word before it"
                           : "nothing was dropped after the kept word before it";
          check(flagged[j] == pending, $sformatf("%s: %s %018h taken with loss flag %0d, expected %0d, since %s",
                                                 where, word_name(word), word, flagged[j], pending, reason));
          if (pending && after_event) marks_after_event++;
          after_event = word[71:68] == TYPE_EVENT;
          pending     = 1'b0;
        end
      end

      foreach (kept[j]) begin
        lost  += int'(!kept[j]);
        flags += int'(flagged[j]);
      end

      // EOF status
      foreach (sent[j]) begin
        logic [71:0] word = sent[j].word;
        if (word[71:68] == TYPE_SOF) damaged = !kept[j];
        if (frame_word(word) && !kept[j]) damaged = 1'b1;
        if (word[71:68] == TYPE_EOF) begin
          logic [3:0] expected = word[67:64] | (damaged ? 4'b0100 : 4'b0000);
          check(!kept[j] || status[j] == expected,
                $sformatf("%s: EOF %018h with status %0h for a frame %s, expected %0h", where, word, status[j],
                          damaged ? "that lost words" : "kept whole", expected));
          damaged = 1'b0;
        end
      end

      $display("%t %s: %0d words sent, %0d lost, %0d loss flags, %0d sync losses", $realtime, where, sent.size(),
               lost, flags, mark_losses[lane]);
      ring_read(TOP, REG_RX_DROPPED + 4 * lane, store_drops);
      ring_read(lane_select(lane), REG_RXQ_DROPS, staging_drops);
      ring_read(lane_select(lane), REG_EVENTS, events);
      ring_write(lane_select(lane), REG_EVENTS, 32'h84);
      check(store_drops == 0 && int'(staging_drops) == lost,
            $sformatf("%s: %0d words lost, RXQ_DROPS %0d and RX_DROPPED %0d", where, lost, staging_drops,
                      store_drops));
      check(events[7] == (lost > 0) && events[2],
            $sformatf("%s: EVENTS %08h with %0d words lost after dword sync losses", where, events, lost));
      expect_counter(lane_select(lane), REG_SYNC_LOSSES, mark_losses[lane], "SYNC_LOSSES");
      expect_counter(lane_select(lane), REG_CODE_ERRORS, 4 * mark_losses[lane], "CODE_ERRORS");
      rx_ordered_q[lane].delete();
      rx_flow_q[lane].delete();
    endtask

    function automatic bit peers_sent();
      return peer_line_q[0].size() + peer_line_q[1].size() + peer_line_q[2].size() + peer_line_q[3].size() == 0;
    endfunction

    // One random round on every lane: ready low, then high in 4 to 30 random
    // cycles of each hundred while the traffic arrives, then low again for a
    // long time. A last primitive on the open stream closes the round.
    task automatic mark_round(int round);
      logic [71:0] last_word [LANES];
      int          taken;
      start_recording(4'b1111);
      @(negedge vif.core_clk);
      engine_ready_mode = 1;
      for (int lane = 0; lane < LANES; lane++) mark_traffic(lane);

      wait_cycles(int'($urandom_range(50, 600)));
      engine_ready_percent = int'($urandom_range(4, 30));
      engine_ready_mode    = 2;
      for (int i = 0; i < 5000; i++) begin
        @(posedge vif.core_clk);
        if (peers_sent()) break;
      end
      engine_ready_mode = 1;
      wait_cycles(int'($urandom_range(200, 900)));
      engine_ready_mode = 0;
      wait_cycles(100);

      for (int lane = 0; lane < LANES; lane++) begin
        mark_prim(lane);
        rx_ordered_q[lane][$].required = 1'b1;
        last_word[lane] = rx_ordered_q[lane][$].word;
      end
      taken = 0;
      for (int i = 0; i < 2000 && taken < LANES; i++) begin
        @(posedge vif.core_clk);
        taken = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          foreach (rx_record_q[lane][d]) begin
            if (same_word(last_word[lane], {1'b0, rx_record_q[lane][d][70:0]})) taken++;
          end
        end
      end
      wait_cycles(20);
      for (int lane = 0; lane < LANES; lane++) check_marks(lane, $sformatf("random round %0d", round));
    endtask

    // A drop behind a waiting event marks the first word kept after it on
    // the wire, never the event in front of it
    task automatic test_behind_loss_mark();
      int ready_percent = engine_ready_percent;
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);

      mark_behind_events(0);

      marks_after_event = 0;
      for (int round = 0; round < MARK_ROUNDS; round++) mark_round(round);
      $display("%0d loss flags due on a word that follows a kept EVENT on the wire", marks_after_event);
      check(marks_after_event >= 4,
            $sformatf("only %0d random losses fell between a kept EVENT and the next word kept", marks_after_event));
      engine_ready_percent = ready_percent;
    endtask

    // ---------------------------------------------------------------------------
    // Loss flag behind a full event queue
    // ---------------------------------------------------------------------------

    // Primitives sent after each sync regain
    localparam int DEEP_BEHIND = 3;

    // Dword sync lost and regained, then primitives. An EVENT is expected
    // only for a change that is sent.
    task automatic deep_sync_loss(int lane, bit lost_sent, bit found_sent);
      for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_misplaced(32'h0, 2, FAULT_CONTROL));
      if (lost_sent) expect_event(lane, EVENT_SYNC_LOST);
      for (int i = 0; i < 4; i++) peer_line_q[lane].push_back(line_prim(PRIM_ALIGN2, 0));
      if (found_sent) expect_event(lane, EVENT_SYNC_FOUND);
      mark_losses[lane]++;
      for (int i = 0; i < DEEP_BEHIND; i++) mark_prim(lane);
    endtask

    // pe_rx_ready held low beyond its budget. Primitives bring the staging
    // FIFO to its level, then each sync loss and regain is followed by
    // primitives, which are dropped behind the events still waiting.
    //
    // With the FIFO at 15, no event finds a place and the primitives after
    // the third regain are dropped behind six queued events. With the FIFO
    // at 14, the first sync-lost EVENT takes the last place, the next six
    // fill the sequencer's queue up to the fourth loss, and the fourth
    // regain waits as state, so the primitives behind it are dropped seven
    // events ahead. With withdraw set, sync is lost again while the queue is
    // still full, which withdraws the waiting regain, and the next regain
    // waits as state in its turn. Neither the withdrawn regain nor the loss
    // after it is ever sent.
    //
    // Once the line is quiet, ready rises and a last primitive closes the
    // round. It is the first word kept after the last drops on the wire.
    task automatic deep_round(int lane, int level, int losses, bit withdraw, string what);
      logic [71:0] last_word;
      bit          last_taken;
      int          first_event = -1;
      int          kept_behind = 0;
      string       where = $sformatf("lane %0d, %s", lane, what);

      start_recording(1 << lane);
      mark_step[lane]   = 0;
      mark_losses[lane] = 0;
      @(negedge vif.core_clk);
      engine_ready_mode = 1;

      // Staging FIFO to its level
      for (int i = 0; i < level + TOP_PLACES; i++) mark_prim(lane);
      wait_lane_sent(lane, 3000.0);
      wait_cycles(50);

      // Sync losses with primitives behind them
      for (int loss = 0; loss < losses; loss++) begin
        deep_sync_loss(lane, 1'b1, !(withdraw && loss == losses - 1));
      end
      if (withdraw) deep_sync_loss(lane, 1'b0, 1'b1);
      wait_lane_sent(lane, 3000.0);
      wait_cycles(200);

      // Ready high, then the last primitive
      engine_ready_mode = 0;
      wait_cycles(100);
      mark_prim(lane);
      rx_ordered_q[lane][$].required = 1'b1;
      last_word  = rx_ordered_q[lane][$].word;
      last_taken = 1'b0;
      for (int i = 0; i < 2000 && !last_taken; i++) begin
        @(posedge vif.core_clk);
        foreach (rx_record_q[lane][d]) begin
          if (same_word(last_word, {1'b0, rx_record_q[lane][d][70:0]})) last_taken = 1'b1;
        end
      end
      wait_cycles(20);

      // The FIFO stood at its level, and nothing but the events and the last
      // primitive was kept after the first sync loss
      foreach (rx_record_q[lane][d]) begin
        if (rx_record_q[lane][d][70:68] == TYPE_EVENT[2:0]) begin
          if (first_event < 0) first_event = d;
        end else if (first_event >= 0) begin
          kept_behind++;
        end
      end
      check(first_event == level + TOP_PLACES,
            $sformatf("%s: %0d words taken ahead of the first sync-lost EVENT, expected %0d", where, first_event,
                      level + TOP_PLACES));
      check(kept_behind == 1,
            $sformatf("%s: %0d words other than EVENTs taken after the first sync-lost EVENT, expected 1", where,
                      kept_behind));

      check_marks(lane, what);
    endtask

    // Drops behind six queued sync events, and behind a sync regain that
    // waits as state and is then queued or withdrawn, mark the first word
    // kept after them on the wire
    task automatic test_deep_loss_mark();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);

      deep_round(0, STAGING_DEPTH - 1, 3, 1'b0, "primitives dropped behind six queued sync events");
      deep_round(1, STAGING_DEPTH - 2, 4, 1'b0, "primitives dropped behind a sync regain held, then queued");
      deep_round(2, STAGING_DEPTH - 2, 4, 1'b1, "primitives dropped behind a sync regain held, then withdrawn");
    endtask

    // ---------------------------------------------------------------------------
    // COMINIT received while the lane's own OOB request waits
    // ---------------------------------------------------------------------------

    // Cycles counted from the first burst of the lane's COMSAS. Link enable
    // is written to 0 and back to 1 inside the COMSAS's second idle (cycles
    // 1,408 to 2,560), and the far end starts a COMINIT soon after. That
    // COMINIT is detected while the rest of the COMSAS still fills the
    // generator, so the lane's new COMINIT request waits behind it.
    localparam int  REENABLE_OFF_CYCLE     = 1988;
    localparam int  REENABLE_ON_CYCLE      = 2288;
    localparam int  REENABLE_COMINIT_CYCLE = 2484;
    localparam int  REENABLE_IDLE_FIRST    = 1408;
    localparam int  REENABLE_IDLE_LAST     = 2560;
    localparam int  REENABLE_HOTPLUG       = 60000;
    localparam real REENABLE_LIMIT_NS      = 60000.0;

    // OOB signals in a lane's run record, each as its burst count and the
    // idle between its bursts (0 for a lone burst)
    task automatic oob_signals(int lane, output int bursts [$], output int gaps [$], output string text);
      int count = 0;
      int gap   = 0;
      bursts.delete();
      gaps.delete();
      text = "";
      for (int i = 1; i < oob_runs[lane].size(); i += 2) begin
        int after = (i + 1 < oob_runs[lane].size()) ? oob_runs[lane][i + 1] : 0;
        count++;
        if (count == 1) gap = after;
        if (after != gap || (gap != 384 && gap != 1152)) begin
          bursts.push_back(count);
          gaps.push_back((count > 1) ? gap : 0);
          count = 0;
        end
      end
      foreach (bursts[s]) begin
        string name = "burst";
        if (gaps[s] == 384) name = "COMINIT";
        if (gaps[s] == 1152) name = "COMSAS";
        if (s > 0) text = {text, ", "};
        text = {text, $sformatf("%s x%0d", name, bursts[s])};
      end
    endtask

    // One lane through the case, with a far end that answers as usual or one
    // that sends its COMSAS straight after its COMINIT. The COMSAS then
    // arrives while the lane is still sending its own COMINIT, with its
    // COMSAS request still to come.
    task automatic reenable_round(int lane, bit comsas_early);
      realtime     start_ns;
      realtime     deadline;
      int          latency;
      int          off_cycle = -1;
      int          on_cycle = -1;
      bit          ended;
      bit          answered;
      bit          linked;
      int          bursts [$];
      int          gaps [$];
      int          cominits [$];
      int          last;
      bit          shape;
      string       signals;
      string       states = "";
      int          state = -1;
      logic [31:0] status;
      string       where;

      if (comsas_early) where = $sformatf("lane %0d, COMINIT and COMSAS received while its own waited", lane);
      else where = $sformatf("lane %0d, COMINIT received while its own waited", lane);

      program_timers(lane);
      start_ns = $realtime;
      ring_write(lane_select(lane), REG_HOTPLUG, REENABLE_HOTPLUG);
      latency = int'(($realtime - start_ns) / core_period_ns);

      // Own COMINIT to a silent far end
      oob_detected[lane].delete();
      oob_detected_ns[lane].delete();
      enable_lane(lane);
      repeat (6) wait_burst_end(lane);
      wait_cycles(700);
      expect_state(lane, 1, "with its COMINIT sent to a silent far end");

      fork
        record_oob_runs(lane, REENABLE_LIMIT_NS + 5000.0, ended);
        begin
          fork
            peer_oob(lane, 106.7, 320.0, 6, 533.3);
          join_none
          answered = 1'b0;
          for (int i = 0; i < 4000 && !answered; i++) begin
            @(posedge vif.core_clk);
            answered = !vif.tx_idle[lane];
          end
          check(answered, $sformatf("lane %0d: no COMSAS within 4,000 cycles of the far end's COMINIT", lane));
          start_ns = $realtime;

          // Link enable off and on, then the far end's COMINIT
          while (($realtime - start_ns) / core_period_ns < REENABLE_OFF_CYCLE - latency) @(posedge vif.core_clk);
          ring_write(lane_select(lane), REG_CONTROL, 32'h8 | (dut_max_rate[lane] << 1));
          off_cycle = int'(($realtime - start_ns) / core_period_ns);
          while (($realtime - start_ns) / core_period_ns < REENABLE_ON_CYCLE - latency) @(posedge vif.core_clk);
          enable_lane(lane);
          on_cycle = int'(($realtime - start_ns) / core_period_ns);
          while (($realtime - start_ns) / core_period_ns < REENABLE_COMINIT_CYCLE) @(posedge vif.core_clk);
          $display("%t %s: link enable 0 at cycle %0d, 1 at cycle %0d, far end's COMINIT from cycle %0d", $realtime,
                   where, off_cycle, on_cycle, REENABLE_COMINIT_CYCLE);
          check(off_cycle > REENABLE_IDLE_FIRST && on_cycle < REENABLE_IDLE_LAST,
                $sformatf("%s: link enable written at cycles %0d and %0d, outside the COMSAS's second idle", where,
                          off_cycle, on_cycle));

          expect_event(lane, EVENT_LINK_UP, 64'(RATE_12G));
          peer_link_up[lane]      = 1'b0;
          peer_initiate[lane]     = 1'b1;
          peer_comsas_early[lane] = comsas_early;
          peer_start[lane]        = 1'b1;

          // Sequencer states on the way to the link, for the report
          deadline = start_ns + REENABLE_LIMIT_NS;
          linked   = 1'b0;
          while (!linked && $realtime < deadline) begin
            ring_read(lane_select(lane), REG_STATUS, status);
            if (int'(status[8:4]) != state) begin
              state  = int'(status[8:4]);
              states = {states, $sformatf(" %0d", state)};
            end
            #(250.0);
            linked = peer_link_up[lane] && rx_ordered_q[lane].size() == 0;
          end
        end
      join
      peer_comsas_early[lane] = 1'b0;

      $display("%t %s: sequencer states%s", $realtime, where, states);
      check(linked, $sformatf("%s: no link within %.0f us of the COMSAS's first burst, sequencer states%s", where,
                              REENABLE_LIMIT_NS / 1000.0, states));

      // The rest of the interrupted COMSAS, then COMINIT and COMSAS whole
      oob_signals(lane, bursts, gaps, signals);
      $display("%t %s: OOB signals sent: %s", $realtime, where, signals);
      cominits = gaps.find_index() with (item == 384);
      last     = int'(bursts.size()) - 1;
      shape    = last >= 2 && cominits.size() == 1 && cominits[0] == last - 1 && bursts[last - 1] == 6 &&
                 bursts[last] == 6 && gaps[last] == 1152;
      check(shape, $sformatf("%s: OOB signals sent %s, expected the interrupted COMSAS, then COMINIT x6, COMSAS x6",
                             where, signals));
      check(ended, $sformatf("%s: no speed negotiation window after the COMSAS", where));
      if (linked) expect_status(lane, 1'b1, RATE_12G);
    endtask

    task automatic test_oob_reenable();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      no_latency_limits();
      fork
        reenable_round(0, 1'b0);
        begin
          #(500.0);
          reenable_round(1, 1'b1);
        end
      join
    endtask

    // ---------------------------------------------------------------------------
    // Ring reset around an accepted command
    // ---------------------------------------------------------------------------

    // Offers a write until a ring_clk edge takes it, and returns at that edge
    // with the command still offered
    task automatic ring_offer_write(logic [15:0] address, logic [31:0] value);
      @(negedge vif.ring_clk);
      vif.ring_cmd_valid = 1'b1;
      vif.ring_cmd_write = 1'b1;
      vif.ring_cmd_addr  = address;
      vif.ring_cmd_wdata = value;
      do @(posedge vif.ring_clk); while (!vif.ring_cmd_ready);
    endtask

    localparam int RING_RESET_CYCLES = 60;

    // A write to SNLT accepted at a ring_clk edge, then ring_rst_n asserted
    // alone d after that edge for 60 core_clk cycles, d from 0 to 15 ns in
    // steps of 300 ps. The write takes effect and gets no response. Then a
    // write offered at one of the first four edges after ring_rst_n falls,
    // at five phases of the fall. Where ring_cmd_ready takes it, it takes
    // effect with no response, and where it does not, nothing is written.
    task automatic test_ring_reset_accept();
      logic [31:0] value;
      logic [31:0] previous;
      logic [31:0] read_back;
      int          responses;
      int          taken_count = 0;
      release_resets();

      for (int point = 0; point <= 50; point++) begin
        real     delay_ns = 0.3 * point;
        int      lane = point % LANES;
        realtime accepted_ns;
        value = 32'h0000_2000 + 32'(77 * point);
        responses = ring_responses;
        ring_offer_write(16'((lane_select(lane) << 12) | REG_SNLT), value);
        accepted_ns = $realtime;
        if (delay_ns < 2.5) begin
          #(delay_ns);
          vif.ring_rst_n = 1'b0;
          @(negedge vif.ring_clk);
          vif.ring_cmd_valid = 1'b0;
        end else begin
          @(negedge vif.ring_clk);
          vif.ring_cmd_valid = 1'b0;
          #(accepted_ns + delay_ns - $realtime);
          vif.ring_rst_n = 1'b0;
        end
        wait_cycles(RING_RESET_CYCLES);
        vif.ring_rst_n = 1'b1;
        ring_read(lane_select(lane), REG_SNLT, read_back);
        check(ring_responses == responses + 1,
              $sformatf("ring_rst_n %.1f ns after a write was accepted: %0d responses with the read after it, expected 1",
                        delay_ns, ring_responses - responses));
        check(read_back == value, $sformatf("ring_rst_n %.1f ns after a write was accepted: lane %0d SNLT %0h, written %0h",
                                        delay_ns, lane, read_back, value));
      end

      for (int edge_index = 1; edge_index <= 4; edge_index++) begin
        for (int phase = 0; phase < 5; phase++) begin
          int lane = (edge_index + phase) % LANES;
          bit taken;
          value = 32'h0000_5000 + 32'(16 * edge_index + phase);
          ring_read(lane_select(lane), REG_SNLT, previous);
          responses = ring_responses;
          @(posedge vif.ring_clk);
          fork
            begin
              #(0.2 + 1.0 * phase);
              vif.ring_rst_n = 1'b0;
              wait_cycles(RING_RESET_CYCLES);
              vif.ring_rst_n = 1'b1;
            end
            begin
              repeat (edge_index - 1) @(posedge vif.ring_clk);
              @(negedge vif.ring_clk);
              vif.ring_cmd_valid = 1'b1;
              vif.ring_cmd_write = 1'b1;
              vif.ring_cmd_addr  = 16'((lane_select(lane) << 12) | REG_SNLT);
              vif.ring_cmd_wdata = value;
              @(posedge vif.ring_clk);
              taken = vif.ring_cmd_ready;
              @(negedge vif.ring_clk);
              vif.ring_cmd_valid = 1'b0;
            end
          join
          taken_count += int'(taken);
          ring_read(lane_select(lane), REG_SNLT, read_back);
          check(ring_responses == responses + 1,
                $sformatf("write offered at edge %0d after ring_rst_n fell (phase %0d, taken %0d): %0d responses with the read after it, expected 1",
                          edge_index, phase, taken, ring_responses - responses));
          check(read_back == (taken ? value : previous),
                $sformatf("write offered at edge %0d after ring_rst_n fell (phase %0d, taken %0d): lane %0d SNLT %0h, expected %0h",
                          edge_index, phase, taken, lane, read_back, taken ? value : previous));
        end
      end
      $display("%t %0d of 20 writes taken at the edges after ring_rst_n fell", $realtime, taken_count);
    endtask

    // ---------------------------------------------------------------------------
    // Register read-back
    // ---------------------------------------------------------------------------

    // A value of its own for each lane and register, so that an alias
    // between two registers shows as well as a stuck bit
    function automatic logic [31:0] readback_value(int lane, int index);
      return 32'h5A3C_96E1 ^ (32'h0131_8B07 * (4 * index + lane + 1));
    endfunction

    // Every rw field of every lane written with a value and with its
    // complement, each read back through the field mask of the Interface
    // Specification, section 7.1. Each field bit is thus written as 1 once
    // and as 0 once, and bits above a field read 0.
    task automatic test_register_readback();
      int          address [6];
      logic [31:0] field [6];
      logic [31:0] value;
      release_resets();
      address = '{REG_HOTPLUG, REG_COMSAS, REG_RCDT, REG_SNTT, REG_SNLT, REG_SYNC_TIMEOUT};
      field   = '{32'h3FFF_FFFF, 32'h000F_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF};

      for (int pass = 0; pass < 2; pass++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int index = 0; index < 6; index++) begin
            value = readback_value(lane, index);
            ring_write(lane_select(lane), address[index], pass == 0 ? value : ~value);
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          for (int index = 0; index < 6; index++) begin
            value = readback_value(lane, index);
            expect_register(lane_select(lane), address[index], (pass == 0 ? value : ~value) & field[index]);
          end
        end
      end

      // CONTROL with link enable 0, its rate and transmit clock enable
      // written both ways and restart reading 0
      for (int lane = 0; lane < LANES; lane++) begin
        ring_write(lane_select(lane), REG_CONTROL, 32'hFFFF_FFFE);
        expect_register(lane_select(lane), REG_CONTROL, 32'h0000_000E);
        ring_write(lane_select(lane), REG_CONTROL, 32'h0000_0010);
        expect_register(lane_select(lane), REG_CONTROL, 32'h0000_0000);
        ring_write(lane_select(lane), REG_CONTROL, 32'h0000_000E);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Transmit clock enable and test clock select
    // ---------------------------------------------------------------------------

    localparam real SCAN_PERIOD_NS     = 10.0;
    localparam real TX_CLOCK_WINDOW_NS = 200.0;

    // Rising edges of each tx_clkN in a window
    task automatic count_tx_clock(real window_ns, output int edges [LANES]);
      int start_count [LANES];
      for (int lane = 0; lane < LANES; lane++) start_count[lane] = tx_clock_edges[lane];
      #(window_ns);
      for (int lane = 0; lane < LANES; lane++) edges[lane] = tx_clock_edges[lane] - start_count[lane];
    endtask

    // Checks each lane's tx_clkN against the period that the mask gives it:
    // running lanes within one edge of the window over the period, the others
    // without an edge
    task automatic expect_tx_clock(int running, real period_ns, string what);
      int edges [LANES];
      int expected;
      count_tx_clock(TX_CLOCK_WINDOW_NS, edges);
      for (int lane = 0; lane < LANES; lane++) begin
        expected = running[lane] ? int'(TX_CLOCK_WINDOW_NS / period_ns) : 0;
        check(edges[lane] >= expected - 1 && edges[lane] <= expected + 1 && (running[lane] || edges[lane] == 0),
              $sformatf("%s: tx_clk%0d has %0d rising edges in %.0f ns, expected %0d", what, lane, edges[lane],
                        TX_CLOCK_WINDOW_NS, expected));
      end
    endtask

    // tx_clkN is the partition's muxed core clock through the lane's
    // transmit clock gate (Specification, section 8.1). CONTROL bit 3 opens
    // that gate, scan_en opens it as its test enable, and scan_mode selects
    // scan_clk on every clock root. Link enable stays 0 throughout, and the
    // clocks settle for 20 cycles after each change.
    task automatic test_clock_pins();
      release_resets();
      expect_tx_clock(4'b1111, core_period_ns, "after reset");

      // Transmit clock enable of lanes 0 and 2, then of lanes 1 and 3
      ring_write(lane_select(0), REG_CONTROL, 32'h6);
      ring_write(lane_select(2), REG_CONTROL, 32'h6);
      wait_cycles(20);
      expect_tx_clock(4'b1010, core_period_ns, "CONTROL bit 3 cleared on lanes 0 and 2");
      ring_write(lane_select(0), REG_CONTROL, 32'hE);
      ring_write(lane_select(2), REG_CONTROL, 32'hE);
      ring_write(lane_select(1), REG_CONTROL, 32'h6);
      ring_write(lane_select(3), REG_CONTROL, 32'h6);
      wait_cycles(20);
      expect_tx_clock(4'b0101, core_period_ns, "CONTROL bit 3 cleared on lanes 1 and 3");

      // The test enable opens the gate whatever CONTROL holds. On a scan
      // netlist scan_en also shifts every chain, so it rises only in scan
      // mode with the resets held, where nothing is judged and no assertion
      // fires. scan_mode rises with the resets, before the synchronizers
      // pass them on, so CONTROL keeps its value.
      pins_valid = 1'b0;
      @(negedge vif.scan_clk);
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      vif.rx_rst_n   = '0;
      vif.scan_mode  = 1'b1;
      #(2.0 * SCAN_PERIOD_NS);
      expect_tx_clock(4'b0101, SCAN_PERIOD_NS, "scan_mode 1 with CONTROL bit 3 cleared on lanes 1 and 3");
      @(negedge vif.scan_clk);
      vif.scan_en = 1'b1;
      #(2.0 * SCAN_PERIOD_NS);
      expect_tx_clock(4'b1111, SCAN_PERIOD_NS, "scan_en 1 with CONTROL bit 3 cleared on lanes 1 and 3");
      @(negedge vif.scan_clk);
      vif.scan_en = 1'b0;
      @(negedge vif.scan_clk);
      @(negedge vif.core_clk);
      vif.scan_mode = 1'b0;
      wait_cycles(20);
      release_resets();

      // Transmit clock enable of lanes 1 and 3 cleared again
      ring_write(lane_select(1), REG_CONTROL, 32'h6);
      ring_write(lane_select(3), REG_CONTROL, 32'h6);
      wait_cycles(20);
      expect_tx_clock(4'b0101, core_period_ns, "scan_en back to 0");
      ring_write(lane_select(1), REG_CONTROL, 32'hE);
      ring_write(lane_select(3), REG_CONTROL, 32'hE);
      wait_cycles(20);

      // scan_clk on every lane while scan_mode is 1, core_clk again after.
      // Every reset is held, because the synchronizers read 0 in scan mode
      // and the elastic buffers' pointer checks would see them jump.
      pins_valid     = 1'b0;
      vif.core_rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      vif.rx_rst_n   = '0;
      wait_cycles(20);
      // The reset synchronizers' outputs are held inactive in scan mode, so
      // pe_tx_ready rises again, at a scan_clk edge that the bench checks.
      scan_output_moves = 0;
      vif.scan_mode     = 1'b1;
      #(2.0 * SCAN_PERIOD_NS);
      expect_tx_clock(4'b1111, SCAN_PERIOD_NS, "scan_mode 1");
      check(scan_output_moves > 0 && vif.pe_tx_ready == 4'b1111,
            $sformatf("scan_mode 1: pe_tx_ready %b after %0d changes, expected 1111 as the resets are held inactive",
                      vif.pe_tx_ready, scan_output_moves));
      vif.scan_mode = 1'b0;
      wait_cycles(20);
      expect_tx_clock(4'b1111, core_period_ns, "scan_mode back to 0");
      release_resets();
      expect_tx_clock(4'b1111, core_period_ns, "after the resets");
    endtask

    // ---------------------------------------------------------------------------
    // Line codes, dword sync, frame length and RRDY runs
    // ---------------------------------------------------------------------------

    // A data dword whose character 1 is a control character taken from the
    // column of the other running disparity, sent as raw codes. D10.2 keeps
    // the negative disparity at which the peer starts raw codes, and D3.0
    // turns it positive. D10.2 follows in characters 2 and 3.
    function automatic line_dword_t line_wrong_column(logic [7:0] control, bit disparity);
      line_dword_t entry = line_data(32'h0);
      logic [9:0]  code [4];
      logic [10:0] encoded;
      bit          rd = 1'b0;
      encoded = encode_char(disparity ? 8'h03 : 8'h4A, 1'b0, rd);
      code[0] = encoded[9:0];
      rd      = encoded[10];
      check(rd == disparity, $sformatf("wrong-column dword: disparity %0d ahead of character 1, expected %0d", rd,
                                       disparity));
      encoded = encode_char(control, 1'b1, !rd);
      code[1] = encoded[9:0];
      rd      = disparity_after(code[1], rd);
      for (int i = 2; i < 4; i++) begin
        encoded = encode_char(8'h4A, 1'b0, rd);
        code[i] = encoded[9:0];
        rd      = encoded[10];
      end
      entry.raw       = 1'b1;
      entry.raw_codes = {line_order(code[3]), line_order(code[2]), line_order(code[1]), line_order(code[0])};
      return entry;
    endfunction

    // Each of the twelve control characters in the wrong column at either
    // disparity, on every lane, between idle dwords. Every such dword is one
    // code violation (a control character in character 1) and one disparity
    // error (a code of the other column), and three valid dwords after each
    // keep dword sync.
    task automatic codes_wrong_column();
      logic [7:0] control [12];

      // K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7
      control = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 0; index < 12; index++) begin
          for (int disparity = 0; disparity < 2; disparity++) begin
            peer_line_q[lane].push_back(line_wrong_column(control[index], bit'(disparity)));
            repeat (3) peer_line_q[lane].push_back(line_data(32'h0));
          end
        end
        peer_prim(lane, PRIM_CLOSE);
      end
      wait_quiet(5000.0, "control characters in the wrong column");
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_CODE_ERRORS, 24, "CODE_ERRORS");
        expect_counter(lane_select(lane), REG_DISPARITY, 24, "DISPARITY_ERRORS");
        expect_counter(lane_select(lane), REG_SYNC_LOSSES, 0, "SYNC_LOSSES");
      end
    endtask

    // Raw codes of one dword from the given running disparity: a primitive
    // with its K character first, or a data dword, unscrambled, with K28.3
    // in place of character 2 where misplaced is set
    function automatic line_dword_t line_raw(logic [31:0] value, bit is_prim, bit misplaced, inout bit rd);
      line_dword_t entry = line_data(value);
      logic [10:0] encoded;
      for (int i = 0; i < 4; i++) begin
        if (misplaced && i == 2) encoded = encode_char(CHAR_K28_3, 1'b1, rd);
        else encoded = encode_char(value[8*i +: 8], is_prim && i == 0, rd);
        entry.raw_codes[10*i +: 10] = line_order(encoded[9:0]);
        rd = encoded[10];
      end
      entry.raw = 1'b1;
      return entry;
    endfunction

    // Four code violations lose dword sync, and three OPEN_ACCEPTs regain it,
    // all sent as one run of raw codes, which the peer sends without an
    // ALIGN between them. None of the three OPEN_ACCEPTs was received in
    // sync, so none reaches pe_rx, while the DONE after them does.
    task automatic prims_without_sync();
      bit rd;
      for (int lane = 0; lane < LANES; lane++) begin
        rd = 1'b0;
        repeat (4) peer_line_q[lane].push_back(line_raw(32'h0, 1'b0, 1'b1, rd));
        expect_event(lane, EVENT_SYNC_LOST);
        repeat (3) peer_line_q[lane].push_back(line_raw(PRIM_OPEN_ACCEPT, 1'b1, 1'b0, rd));
        expect_event(lane, EVENT_SYNC_FOUND);
        repeat (2) peer_line_q[lane].push_back(line_data(32'h0));
        peer_prim(lane, PRIM_DONE);
      end
      wait_quiet(5000.0, "primitives without dword sync");
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_CODE_ERRORS, 4, "CODE_ERRORS");
        expect_counter(lane_select(lane), REG_SYNC_LOSSES, 1, "SYNC_LOSSES");
      end
    endtask

    // A frame of four payload dwords for each given code, whose dwords 1, 5,
    // 9 and so on carry the codes in character 0, the CRC being the third
    // dword after the last. Each such dword stays in the frame as data
    // (Specification, section 2.2), so the scrambler steps over it and the
    // dwords between pass unchanged, and the EOF reports the code violation
    // and the CRC error.
    task automatic peer_frame_codes(int lane, logic [9:0] codes [$]);
      int           length = 4 * codes.size();
      int           sof_tag = next_tag++;
      int           eof_tag = next_tag++;
      logic [31:0]  payload [$];
      logic [31:0]  crc = CRC_INIT;
      line_dword_t  entry;
      expect_word_t word;

      for (int i = 0; i < length; i++) begin
        payload.push_back($urandom);
        crc = crc_dword(crc, payload[i]);
      end
      peer_line_q[lane].push_back(line_prim(PRIM_SOF, sof_tag));
      for (int i = 0; i < length; i++) begin
        entry = line_data(payload[i]);
        if (i % 4 == 1) begin
          entry.fault_char = 0;
          entry.fault_kind = FAULT_GIVEN;
          entry.fault_code = codes[i / 4];
        end
        peer_line_q[lane].push_back(entry);
      end
      peer_line_q[lane].push_back(line_data(crc_final(crc)));
      peer_line_q[lane].push_back(line_prim(PRIM_EOF, eof_tag));

      rx_ordered_q[lane].push_back(expect_word(TYPE_SOF, 4'h0, {32'h0, PRIM_SOF}, sof_tag));
      for (int i = 0; i < length; i += 2) begin
        word = expect_word(TYPE_FRAME, 4'h0, {payload[i + 1], payload[i]}, 0);
        word.data_unknown = (i % 4 == 0);
        rx_ordered_q[lane].push_back(word);
      end
      rx_ordered_q[lane].push_back(expect_word(TYPE_EOF, 4'b0011, {32'h0, PRIM_EOF}, eof_tag));
    endtask

    // Every 6b block that begins no control character, followed by an x.7 4b
    // block (0111 or 1000) with which it forms no code of either column, in
    // character 0 of a frame dword on every lane, 16 codes to a frame. Such
    // a dword cannot be taken as led by a control character, so it is a
    // data dword. Each is one code violation, and three valid dwords after
    // each keep dword sync. A 6b block of K28 or of K23.7, K27.7, K29.7 or
    // K30.7 is left out, because the Specification, section 2.2, does not
    // say whether a dword led by such a code violation is scrambled.
    task automatic frames_invalid_codes();
      logic [9:0] codes [$];
      logic [9:0] group [$];
      logic [9:0] code;
      bit         control_block [64];
      int         frames = 0;
      foreach (control_block[six]) control_block[six] = 1'b0;
      for (int value = 0; value < 1024; value++) begin
        if ((code_valid[0][value] || code_valid[1][value]) && code_is_k[value]) control_block[value >> 4] = 1'b1;
      end
      for (int six = 0; six < 64; six++) begin
        if (control_block[six]) continue;
        for (int four = 0; four < 2; four++) begin
          code = {6'(six), four == 0 ? 4'b0111 : 4'b1000};
          if (!code_valid[0][code] && !code_valid[1][code]) codes.push_back(code);
        end
      end
      for (int first = 0; first < codes.size(); first += 16) begin
        group = codes[first:(first + 15 < codes.size() ? first + 15 : codes.size() - 1)];
        for (int lane = 0; lane < LANES; lane++) peer_frame_codes(lane, group);
        frames++;
      end
      wait_quiet(5000.0, "invalid codes inside frames");
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_CODE_ERRORS, codes.size(), "CODE_ERRORS");
        expect_counter(lane_select(lane), REG_CRC_ERRORS, frames, "CRC_ERRORS");
        expect_counter(lane_select(lane), REG_SYNC_LOSSES, 0, "SYNC_LOSSES");
      end
      $display("%t %0d invalid codes in %0d frames on each lane", $realtime, codes.size(), frames);
    endtask

    // A frame of 266 payload dwords on every lane. The first 263 pass, and
    // the three beyond them are discarded, with the length error alone in
    // the EOF status (Interface Specification, section 4).
    task automatic frames_too_long();
      localparam int LENGTH = 266;
      for (int lane = 0; lane < LANES; lane++) begin
        expect_word_t eof;
        expect_word_t last;
        peer_frame(lane, LENGTH);
        eof = rx_ordered_q[lane].pop_back();
        repeat (LENGTH / 2 - (MAX_FRAME_DWORDS + 1) / 2) void'(rx_ordered_q[lane].pop_back());
        last = rx_ordered_q[lane].pop_back();
        last.word = {TYPE_FRAME_ONE, 4'h0, 32'h0, last.word[31:0]};
        rx_ordered_q[lane].push_back(last);
        eof.word[67:64] = 4'b1000;
        rx_ordered_q[lane].push_back(eof);
        peer_prim(lane, PRIM_CLOSE);
      end
      wait_quiet(5000.0, "frames beyond the longest");
    endtask

    // Eight rounds on every lane, each a DONE and eight RRDYs sent while
    // pe_rx_ready is low for 64 cycles, then high for the rest of the
    // budget window. At most four words of a round pass into the stream's
    // registers and the lane's spine, and the other RRDYs of the round join
    // one entry of the lane's flow-control FIFO, so the rounds step through
    // all eight entries with a run of at least four RRDYs in each. Every
    // RRDY must reach pe_rx once, in wire order.
    task automatic rrdy_runs();
      for (int round = 0; round < 8; round++) begin
        @(negedge vif.core_clk);
        engine_ready_mode = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          peer_prim(lane, PRIM_DONE);
          repeat (8) peer_prim(lane, PRIM_RRDY);
        end
        wait_cycles(PE_RX_READY_LOW_BUDGET);
        engine_ready_mode = 0;
        wait_cycles(PE_RX_READY_WINDOW - PE_RX_READY_LOW_BUDGET);
      end
      wait_quiet(3000.0, "RRDY runs with pe_rx_ready low");
    endtask

    // The receive rules above on every lane at 12 Gb/s, with the link kept
    // throughout and nothing dropped in the top
    task automatic test_receive_rules();
      release_resets();
      dut_max_rate  = '{3, 3, 3, 3};
      peer_max_rate = '{3, 3, 3, 3};
      bring_up(4'b1111);
      no_latency_limits();
      for (int lane = 0; lane < LANES; lane++) clear_counters(lane);
      codes_wrong_column();
      frames_invalid_codes();
      prims_without_sync();
      frames_too_long();
      rrdy_runs();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_counter(lane_select(lane), REG_LINK_LOSSES, 0, "LINK_LOSSES");
        expect_counter(TOP, REG_RX_DROPPED + 4 * lane, 0, $sformatf("RX_DROPPED%0d", lane));
        expect_status(lane, 1'b1, 3);
      end
    endtask

    // Every domain back in reset and the bench's lane state cleared, so that
    // the next test of a run starts as from power-up
    task automatic restart_bench();
      rx_hold_check = 1'b0;
      pins_valid    = 1'b0;
      vif.core_rst_n = 1'b0;
      vif.ring_rst_n = 1'b0;
      vif.rx_rst_n   = '0;
      engine_ready_mode = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        traffic_on[lane] = 1'b0;
        forget_lane(lane);
        engine_flow_q[lane].delete();
        tx_wire_expect[lane].delete();
        tx_flow_behind[lane].delete();
        peer_link_up[lane]         = 1'b0;
        peer_ppm[lane]             = 0.0;
        peer_squelch_force[lane]   = 1'b0;
        peer_comsas_early[lane]    = 1'b0;
        peer_skew_notify[lane]     = 1'b0;
        flood_on[lane]             = 1'b0;
        rx_lossy[lane]             = 1'b0;
        rx_record[lane]            = 1'b0;
        rx_record_q[lane].delete();
        rx_sync_events_free[lane]  = 1'b0;
        rx_held_after[lane]        = 1.0e9;
        engine_tx_hold[lane]       = 1'b0;
        engine_offer_blind[lane]   = 1'b0;
        engine_drop_expected[lane] = 1'b0;
      end
      no_latency_limits();
      wait_cycles(40);
      ring_outstanding = 0;
      ring_busy        = 1'b0;
      rx_hold_check    = 1'b1;
    endtask

    // Tests joined by + run one after the other in one simulation
    task automatic run_tests(string names);
      int start = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == "+") begin
          int checks_before   = checks;
          int failures_before = failures;
          if (start > 0) restart_bench();
          $display("%t test %s", $realtime, names.substr(start, i - 1));
          run_test(names.substr(start, i - 1));
          $display("%t test %s done: %0d checks, %0d failed", $realtime, names.substr(start, i - 1),
                   checks - checks_before, failures - failures_before);
          start = i + 1;
        end
      end
    endtask

    task automatic run_test(string name);
      case (name)
        "tx_staging":  test_tx_staging();
        "rx_budget":   test_rx_budget();
        "rx_overload": test_rx_overload();
        "rx_credit_reset": test_rx_credit_reset();
        "rates":       test_rates();
        "oob":         test_oob();
        "line_errors": test_line_errors();
        "ppm":         test_ppm();
        "resets":      test_resets();
        "ring":        test_ring();
        "overlap":     test_overlap();
        "ordering":    test_ordering();
        "rx_order":    test_rx_order();
        "workload":    test_workload();
        "limits":      test_limits();
        "misplaced_comma":   test_misplaced_comma();
        "notify_deletion":   test_notify_deletion();
        "link_loss_flush":   test_link_loss_flush();
        "event_queue":       test_event_queue();
        "sync_event_order":  test_sync_event_order();
        "ring_reset_accept": test_ring_reset_accept();
        "register_readback": test_register_readback();
        "clock_pins":        test_clock_pins();
        "receive_rules":     test_receive_rules();
        "oob_reenable":      test_oob_reenable();
        "behind_loss_mark":  test_behind_loss_mark();
        "deep_loss_mark":    test_deep_loss_mark();
        "slow_rx_reset":     test_slow_rx_reset();
        default:       fail_check($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
