--- a/tb/physalis_sequences_pkg.sv
+++ b/tb/physalis_sequences_pkg.sv
@@ -39,6 +39,8 @@
   localparam int REG_TX_DROPPED      = 'h012;
   localparam int REG_FLUSH_COUNT     = 'h013;
 
+  localparam logic [31:0] IDENTIFICATION_VALUE = 32'h50484C02;
+
   // Short timers, in core cycles
   localparam int SHORT_HOTPLUG = 24000;
   localparam int SHORT_COMSAS  = 16384;
@@ -1187,7 +1189,7 @@
         end
         begin
           ring_read(TOP, REG_IDENTIFICATION, value);
-          check(value == 32'h50484C01, $sformatf("IDENTIFICATION %08h after core reset", value));
+          check(value == IDENTIFICATION_VALUE, $sformatf("IDENTIFICATION %08h after core reset", value));
         end
       join
       rx_hold_check = 1'b1;
@@ -1223,7 +1225,7 @@
       release_resets();
 
       // Identification and reset values
-      expect_register(TOP, REG_IDENTIFICATION, 32'h50484C01);
+      expect_register(TOP, REG_IDENTIFICATION, IDENTIFICATION_VALUE);
       expect_register(TOP, REG_FLUSH_STATUS, 32'h0);
       for (int lane = 0; lane < LANES; lane++) begin
         expect_register(lane_select(lane), REG_CONTROL, 32'h0000000E);
@@ -1252,7 +1254,7 @@
       ring_write(lane_select(1), REG_CODE_ERRORS, 32'h1234);
       expect_register(lane_select(1), REG_CODE_ERRORS, 32'h0);
       ring_write(TOP, REG_IDENTIFICATION, 32'h0);
-      expect_register(TOP, REG_IDENTIFICATION, 32'h50484C01);
+      expect_register(TOP, REG_IDENTIFICATION, IDENTIFICATION_VALUE);
 
       // Unmapped addresses and instances
       ring_expect_error(1'b0, lane_select(0), 'h003);
@@ -2529,6 +2531,268 @@
       expect_status(0, 1'b1, 3);
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Top counters
+    // ---------------------------------------------------------------------------
+
+    // Transmit words that the top drops at the lane intake, link up or not:
+    // reserved types for RESERVED_DROPPED, and frame words with no frame open
+    // for TX_DROPPED
+    function automatic logic [3:0] reserved_kind(int step);
+      case (step % 10)
+        0:       return TYPE_NONE;
+        1:       return TYPE_EVENT;
+        default: return 4'(6 + step % 10);
+      endcase
+    endfunction
+
+    function automatic logic [3:0] stray_kind(int step);
+      case (step % 3)
+        0:       return TYPE_FRAME;
+        1:       return TYPE_FRAME_ONE;
+        default: return TYPE_EOF;
+      endcase
+    endfunction
+
+    task automatic engine_dropped(int lane, logic [3:0] kind);
+      engine_word_t entry;
+      entry = '{word: {kind, 4'($urandom), 32'($urandom), 32'($urandom)}, last: 1'b0, is_frame: 1'b0};
+      engine_tx_q[lane].push_back(entry);
+    endtask
+
+    task automatic transmit_drops(int lane, int reserved, int stray);
+      for (int i = 0; i < reserved || i < stray; i++) begin
+        if (i < reserved) engine_dropped(lane, reserved_kind(i + lane));
+        if (i < stray) engine_dropped(lane, stray_kind(i + lane));
+      end
+    endtask
+
+    // A PRIM inside a frame and a second SOF are each dropped and counted in
+    // TX_DROPPED, and the frame leaves from the second SOF
+    task automatic restarted_frame(int lane);
+      engine_word_t entry;
+      entry = '{word: {TYPE_SOF, 4'h0, 32'h0, PRIM_SOAF}, last: 1'b0, is_frame: 1'b1};
+      engine_tx_q[lane].push_back(entry);
+      entry = '{word: {TYPE_PRIM, 4'h0, 32'h0, PRIM_DONE}, last: 1'b0, is_frame: 1'b0};
+      engine_tx_q[lane].push_back(entry);
+      entry = '{word: {TYPE_SOF, 4'h0, 32'h0, PRIM_SOF}, last: 1'b0, is_frame: 1'b1};
+      engine_tx_q[lane].push_back(entry);
+      entry = '{word: {TYPE_FRAME_ONE, 4'h0, 32'h0, 32'($urandom)}, last: 1'b0, is_frame: 1'b1};
+      engine_tx_q[lane].push_back(entry);
+      entry = '{word: {TYPE_EOF, 4'h0, 32'h0, PRIM_EOF}, last: 1'b1, is_frame: 1'b1};
+      engine_tx_q[lane].push_back(entry);
+    endtask
+
+    // ACK and NAK alternately, sent while pe_rx_ready is low
+    task automatic receive_drops(int lane, int count);
+      for (int i = 0; i < count; i++) begin
+        peer_prim(lane, (i % 2) ? PRIM_NAK : PRIM_ACK);
+      end
+    endtask
+
+    // The ACK and NAK words kept while pe_rx_ready was low must be the first
+    // ones sent, without the loss flag; every later one was dropped in the top
+    task automatic receive_dropped(int lane, int sent, output int dropped);
+      int taken = rx_record_q[lane].size();
+      foreach (rx_record_q[lane][i]) begin
+        logic [71:0] expected = {TYPE_PRIM_FLOW, 4'h0, 32'h0, (i % 2) ? PRIM_NAK : PRIM_ACK};
+        check(rx_record_q[lane][i] == expected,
+              $sformatf("lane %0d receive: word %018h taken in place %0d, expected %018h", lane,
+                        rx_record_q[lane][i], i, expected));
+      end
+      check(taken >= 4 && taken < sent,
+            $sformatf("lane %0d receive: %0d of %0d ACK and NAK words kept with pe_rx_ready low", lane, taken, sent));
+      dropped = sent - taken;
+      rx_record[lane] = 1'b0;
+      rx_record_q[lane].delete();
+      rx_flow_q[lane].delete();
+    endtask
+
+    // Drops in both directions on every lane, with pe_rx_ready low until the
+    // peers have sent everything
+    task automatic lane_drops(int rx_sent[LANES], int reserved[LANES], int stray[LANES], bit restart);
+      start_recording(4'b1111);
+      @(negedge vif.core_clk);
+      engine_ready_mode = 1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        receive_drops(lane, rx_sent[lane]);
+        transmit_drops(lane, reserved[lane], stray[lane]);
+        if (restart) restarted_frame(lane);
+      end
+    endtask
+
+    task automatic lane_drops_done(int rx_sent[LANES], output int rx_dropped[LANES]);
+      for (int lane = 0; lane < LANES; lane++) begin
+        wait_lane_sent(lane, 10000.0);
+        wait (engine_tx_q[lane].size() == 0);
+      end
+      wait_cycles(100);
+      engine_ready_mode = 0;
+      wait_cycles(100);
+      for (int lane = 0; lane < LANES; lane++) begin
+        receive_dropped(lane, rx_sent[lane], rx_dropped[lane]);
+      end
+    endtask
+
+    // One word written a set number of core cycles after the ring pins can
+    // take a read of its counter. Over the sweep the word's increment moves
+    // across the cycle in which the read clears the counter. Before it, the
+    // read returns the word. In it or after it, the read returns the count
+    // before, and the counter is left at exactly 1.
+    task automatic read_meets_word(int lane, int address, logic [3:0] kind, string name, int least,
+                                   int first_delay, int last_delay);
+      int met = -1;
+      int prior = 0;
+      for (int delay = first_delay; delay <= last_delay; delay++) begin
+        logic [31:0] first;
+        logic [31:0] second;
+        int          base = least + delay % 4;
+        for (int i = 0; i < base; i++) engine_dropped(lane, kind);
+        wait (engine_tx_q[lane].size() == 0);
+        wait_cycles(12);
+        fork
+          ring_read(TOP, address, first);
+          begin
+            wait (vif.ring_cmd_valid && vif.ring_cmd_ready && !vif.ring_cmd_write &&
+                  vif.ring_cmd_addr == 16'(address));
+            wait_cycles(delay);
+            engine_dropped(lane, kind);
+          end
+        join
+        wait_cycles(12);
+        ring_read(TOP, address, second);
+        $display("%t %s: word %0d cycles after the read, read %0d then %0d", $realtime, name, delay, first, second);
+        check((first == base + 1 && second == 0) || (first == base && second == 1),
+              $sformatf("%s: read with %0d counted and one word %0d cycles behind gave %0d then %0d", name, base,
+                        delay, first, second));
+        if (prior == 0 && second == 1 && delay > first_delay) met = delay;
+        prior = int'(second);
+      end
+      check(met >= 0, $sformatf("%s: no read met the increment between %0d and %0d cycles", name, first_delay,
+                                last_delay));
+      $display("%t %s: the read met the increment of a word %0d cycles behind it", $realtime, name, met);
+    endtask
+
+    // RX_DROPPED, RESERVED_DROPPED and TX_DROPPED are driven past 255 on
+    // every lane. Each count of FLUSH_COUNT takes a link loss and a new
+    // bring-up, so it is checked at counts of 0 to 2 only.
+    //
+    // The partition never sends a receive word of a reserved type, so
+    // RESERVED_DROPPED takes only transmit words here, one at a time.
+    task automatic test_top_counters();
+      int          flushes    [LANES] = '{0, 1, 2, 2};
+      int          rx_sent    [LANES];
+      int          rx_dropped [LANES];
+      int          reserved   [LANES];
+      int          stray      [LANES];
+      logic [31:0] partial    [LANES][3];
+      logic [31:0] value;
+      release_resets();
+
+      // Transmit drops with the links down, and a reset while the last words
+      // are on their way: every count reads 0 after it
+      for (int lane = 0; lane < LANES; lane++) begin
+        transmit_drops(lane, 300, 0);
+        transmit_drops(lane, 0, 300);
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        wait (engine_tx_q[lane].size() <= 150);
+      end
+      engine_tx_hold = '{LANES{1'b1}};
+      wait_cycles(3);
+      restart_bench();
+      release_resets();
+      for (int address = REG_RX_DROPPED; address <= REG_FLUSH_COUNT + 12; address++) begin
+        expect_register(TOP, address, 32'h0);
+      end
+
+      dut_max_rate  = '{3, 3, 3, 3};
+      peer_max_rate = '{3, 3, 3, 3};
+      bring_up(4'b1111);
+      no_latency_limits();
+
+      // Every counter past 255, a count of its own on each lane
+      for (int lane = 0; lane < LANES; lane++) begin
+        rx_sent[lane]  = 270 + 9 * lane;
+        reserved[lane] = 300 + 11 * lane;
+        stray[lane]    = 280 + 13 * lane;
+      end
+      lane_drops(rx_sent, reserved, stray, 1'b1);
+      lane_drops_done(rx_sent, rx_dropped);
+      wait_quiet(5000.0, "frames restarted by a second SOF");
+
+      // A write to a counter, and reads of lane registers at the counters'
+      // offsets, leave the counts alone
+      ring_write(TOP, REG_RX_DROPPED, 32'h0);
+      ring_write(TOP, REG_TX_DROPPED + 4, 32'hFFFF_FFFF);
+      for (int address = REG_HOTPLUG; address <= REG_SNTT; address++) begin
+        ring_read(lane_select(2), address, value);
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        expect_counter(TOP, REG_RX_DROPPED + 4 * lane, rx_dropped[lane], $sformatf("RX_DROPPED%0d", lane));
+        expect_counter(TOP, REG_RESERVED_DROPPED + 4 * lane, reserved[lane], $sformatf("RESERVED_DROPPED%0d", lane));
+        expect_counter(TOP, REG_TX_DROPPED + 4 * lane, stray[lane] + 2, $sformatf("TX_DROPPED%0d", lane));
+        expect_counter(TOP, REG_FLUSH_COUNT + 4 * lane, 0, $sformatf("FLUSH_COUNT%0d", lane));
+      end
+
+      // One read of each counter while its words arrive: the two reads
+      // together give every word
+      for (int lane = 0; lane < LANES; lane++) begin
+        rx_sent[lane]  = 200;
+        reserved[lane] = 200;
+        stray[lane]    = 200;
+      end
+      lane_drops(rx_sent, reserved, stray, 1'b0);
+      wait_cycles(100);
+      for (int kind = 0; kind < 3; kind++) begin
+        for (int lane = 0; lane < LANES; lane++) begin
+          ring_read(TOP, REG_RX_DROPPED + kind + 4 * lane, partial[lane][kind]);
+        end
+      end
+      lane_drops_done(rx_sent, rx_dropped);
+      for (int lane = 0; lane < LANES; lane++) begin
+        int total [3];
+        total = '{rx_dropped[lane], reserved[lane], stray[lane]};
+        for (int kind = 0; kind < 3; kind++) begin
+          string name = $sformatf("%s%0d", kind == 0 ? "RX_DROPPED" : kind == 1 ? "RESERVED_DROPPED" : "TX_DROPPED",
+                                  lane);
+          ring_read(TOP, REG_RX_DROPPED + kind + 4 * lane, value);
+          $display("%t %s: %0d read during the drops, %0d after, %0d dropped", $realtime, name, partial[lane][kind],
+                   value, total[kind]);
+          check(partial[lane][kind] > 0 && value > 0 && int'(partial[lane][kind] + value) == total[kind],
+                $sformatf("%s: %0d read during the drops and %0d after, %0d dropped", name, partial[lane][kind],
+                          value, total[kind]));
+        end
+      end
+
+      // Link losses: every lane once, then lanes 1 to 3 again after a new
+      // bring-up, with lanes 0 and 1 read in between. The reads in the cycle
+      // of an increment go on while the links come up.
+      for (int lane = 0; lane < LANES; lane++) link_disable(lane);
+      wait_quiet(5000.0, "first link losses");
+      expect_counter(TOP, REG_FLUSH_COUNT, 1, "FLUSH_COUNT0");
+      expect_counter(TOP, REG_FLUSH_COUNT + 4, 1, "FLUSH_COUNT1");
+      fork
+        bring_up(4'b1110);
+        begin
+          read_meets_word(1, REG_RESERVED_DROPPED + 4, 4'd12, "RESERVED_DROPPED1", 1, 0, 8);
+          read_meets_word(2, REG_TX_DROPPED + 8, TYPE_FRAME, "TX_DROPPED2", 300, 0, 8);
+        end
+      join
+      for (int lane = 1; lane < LANES; lane++) link_disable(lane);
+      wait_quiet(5000.0, "second link losses");
+      for (int lane = 0; lane < LANES; lane++) begin
+        expect_counter(TOP, REG_FLUSH_COUNT + 4 * lane, flushes[lane], $sformatf("FLUSH_COUNT%0d", lane));
+      end
+    endtask
+
+    task automatic link_disable(int lane);
+      expect_event(lane, EVENT_LINK_DOWN);
+      ring_write(lane_select(lane), REG_CONTROL, 32'h8);
+      peer_mode[lane]    = PEER_SILENT;
+      peer_link_up[lane] = 1'b0;
+    endtask
+
     // Every domain back in reset and the bench's lane state cleared, so that
     // the next test of a run starts as from power-up
     task automatic restart_bench();
@@ -2593,6 +2857,7 @@
         "rx_order":    test_rx_order();
         "workload":    test_workload();
         "limits":      test_limits();
+        "top_counters": test_top_counters();
         default:       fail_check($sformatf("unknown test %s", name));
       endcase
     endtask
--- a/design.json
+++ b/design.json
@@ -127,7 +127,7 @@
    "+test=ring",
    "+test=rx_budget+rx_overload",
    "+test=overlap+tx_staging",
-   "+test=ordering",
+   "+test=ordering+top_counters",
    "+test=rx_order",
    "+test=limits",
    "+test=workload"
