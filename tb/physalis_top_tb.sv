// =============================================================================
// physalis_top_tb.sv
// Self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module physalis_top_tb;

  import physalis_pkg::*;
  import physalis_bench_pkg::*;
  import physalis_sequences_pkg::*;

  // ===========================================================================
  // Design and its surroundings
  // ===========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  logic [3:0]  rx_clk;
  logic [9:0]  rx_data [4];
  logic [3:0]  rx_valid;
  logic [3:0]  rx_squelch;
  logic [3:0]  rx_rst_n;
  logic [3:0]  tx_clk;
  logic [9:0]  tx_data [4];
  logic [3:0]  tx_valid;
  logic [3:0]  tx_idle;
  logic [1:0]  tx_rate [4];

  logic [63:0] pe_rx_data;
  logic        pe_rx_valid;
  logic        pe_rx_ready;
  logic [1:0]  pe_rx_lane;
  logic [3:0]  pe_rx_type;
  logic [3:0]  pe_rx_info;
  logic [63:0] pe_tx_data;
  logic        pe_tx_valid;
  logic [3:0]  pe_tx_ready;
  logic [1:0]  pe_tx_lane;
  logic [3:0]  pe_tx_type;
  logic [3:0]  pe_tx_info;

  logic        ring_cmd_valid;
  logic        ring_cmd_ready;
  logic        ring_cmd_write;
  logic [15:0] ring_cmd_addr;
  logic [31:0] ring_cmd_wdata;
  logic        ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic        ring_rsp_error;

  physalis_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_data0       (rx_data[0]),
    .rx_valid0      (rx_valid[0]),
    .rx_squelch0    (rx_squelch[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .tx_clk0        (tx_clk[0]),
    .tx_data0       (tx_data[0]),
    .tx_valid0      (tx_valid[0]),
    .tx_idle0       (tx_idle[0]),
    .tx_rate0       (tx_rate[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_data1       (rx_data[1]),
    .rx_valid1      (rx_valid[1]),
    .rx_squelch1    (rx_squelch[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .tx_clk1        (tx_clk[1]),
    .tx_data1       (tx_data[1]),
    .tx_valid1      (tx_valid[1]),
    .tx_idle1       (tx_idle[1]),
    .tx_rate1       (tx_rate[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_data2       (rx_data[2]),
    .rx_valid2      (rx_valid[2]),
    .rx_squelch2    (rx_squelch[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .tx_clk2        (tx_clk[2]),
    .tx_data2       (tx_data[2]),
    .tx_valid2      (tx_valid[2]),
    .tx_idle2       (tx_idle[2]),
    .tx_rate2       (tx_rate[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_data3       (rx_data[3]),
    .rx_valid3      (rx_valid[3]),
    .rx_squelch3    (rx_squelch[3]),
    .rx_rst_n3      (rx_rst_n[3]),
    .tx_clk3        (tx_clk[3]),
    .tx_data3       (tx_data[3]),
    .tx_valid3      (tx_valid[3]),
    .tx_idle3       (tx_idle[3]),
    .tx_rate3       (tx_rate[3]),
    .pe_rx_data     (pe_rx_data),
    .pe_rx_valid    (pe_rx_valid),
    .pe_rx_ready    (pe_rx_ready),
    .pe_rx_lane     (pe_rx_lane),
    .pe_rx_type     (pe_rx_type),
    .pe_rx_info     (pe_rx_info),
    .pe_tx_data     (pe_tx_data),
    .pe_tx_valid    (pe_tx_valid),
    .pe_tx_ready    (pe_tx_ready),
    .pe_tx_lane     (pe_tx_lane),
    .pe_tx_type     (pe_tx_type),
    .pe_tx_info     (pe_tx_info),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_cmd_valid (ring_cmd_valid),
    .ring_cmd_ready (ring_cmd_ready),
    .ring_cmd_write (ring_cmd_write),
    .ring_cmd_addr  (ring_cmd_addr),
    .ring_cmd_wdata (ring_cmd_wdata),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_peer
    sas_link_peer #(
      .LANE (lane)
    ) u_peer (
      .rx_clk     (rx_clk[lane]),
      .rx_data    (rx_data[lane]),
      .rx_valid   (rx_valid[lane]),
      .rx_squelch (rx_squelch[lane]),
      .tx_clk     (tx_clk[lane]),
      .tx_data    (tx_data[lane]),
      .tx_valid   (tx_valid[lane]),
      .tx_idle    (tx_idle[lane]),
      .tx_rate    (tx_rate[lane])
    );
  end

  protocol_engine_model u_engine (
    .core_clk    (core_clk),
    .pe_rx_data  (pe_rx_data),
    .pe_rx_valid (pe_rx_valid),
    .pe_rx_ready (pe_rx_ready),
    .pe_rx_lane  (pe_rx_lane),
    .pe_rx_type  (pe_rx_type),
    .pe_rx_info  (pe_rx_info),
    .pe_tx_data  (pe_tx_data),
    .pe_tx_valid (pe_tx_valid),
    .pe_tx_ready (pe_tx_ready),
    .pe_tx_lane  (pe_tx_lane),
    .pe_tx_type  (pe_tx_type),
    .pe_tx_info  (pe_tx_info)
  );

  // Pins shared with the test sequences
  physalis_bench_if bench ();

  assign core_rst_n      = bench.core_rst_n;
  assign ring_rst_n      = bench.ring_rst_n;
  assign rx_rst_n        = bench.rx_rst_n;
  assign ring_cmd_valid  = bench.ring_cmd_valid;
  assign ring_cmd_write  = bench.ring_cmd_write;
  assign ring_cmd_addr   = bench.ring_cmd_addr;
  assign ring_cmd_wdata  = bench.ring_cmd_wdata;
  assign scan_mode       = bench.scan_mode;
  assign scan_en         = bench.scan_en;

  assign bench.core_clk       = core_clk;
  assign bench.ring_clk       = ring_clk;
  assign bench.scan_clk       = scan_clk;
  assign bench.rx_clk         = rx_clk;
  assign bench.ring_cmd_ready = ring_cmd_ready;
  assign bench.ring_rsp_valid = ring_rsp_valid;
  assign bench.ring_rsp_rdata = ring_rsp_rdata;
  assign bench.ring_rsp_error = ring_rsp_error;
  assign bench.tx_idle        = tx_idle;
  assign bench.pe_tx_ready    = pe_tx_ready;
  assign bench.pe_rx_valid    = pe_rx_valid;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real     core_half_ns = 0.0;
  realtime core_edge_ns = 0.0;

  initial begin
    core_clk = 1'b0;
    core_edge_ns = 0.0;
    wait (core_half_ns > 0.0);
    forever begin
      core_edge_ns += core_half_ns;
      #(core_edge_ns - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.1;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  initial begin
    bench.scan_mode = 1'b0;
    bench.scan_en   = 1'b0;
    scan_in         = '0;
  end

  // ===========================================================================
  // Register ring responses
  // ===========================================================================

  always @(posedge ring_clk) begin
    if (ring_rsp_valid && pins_valid) begin
      ring_responses++;
      ring_last_rdata = ring_rsp_rdata;
      ring_last_error = ring_rsp_error;
      if (ring_rsp_error) ring_error_responses++;
      if (ring_outstanding == 0) begin
        ring_stray_responses++;
      end else begin
        ring_outstanding--;
      end
    end
  end

  initial begin
    bench.ring_cmd_valid = 1'b0;
    bench.ring_cmd_write = 1'b0;
    bench.ring_cmd_addr  = '0;
    bench.ring_cmd_wdata = '0;
  end

  // Rising edges of each forwarded transmit clock
  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_clock
    always @(posedge tx_clk[lane]) begin
      tx_clock_edges[lane]++;
    end
  end

  // While scan_mode is 1 every clock root carries scan_clk, so the stream
  // outputs move only at its rising edges
  realtime scan_clk_rise_ns = 0.0;

  always @(posedge scan_clk) begin
    scan_clk_rise_ns = $realtime;
  end

  always @(pe_tx_ready or pe_rx_valid) begin
    if (scan_mode) begin
      scan_output_moves++;
      check($realtime == scan_clk_rise_ns,
            $sformatf("scan_mode 1: pe_tx_ready %b and pe_rx_valid %0d changed %.3f ns after the last scan_clk edge",
                      pe_tx_ready, pe_rx_valid, $realtime - scan_clk_rise_ns));
    end
  end

  // No port takes a transfer while the core is in reset

  always @(posedge core_clk) begin
    if (core_reset_watch) begin
      check(!pe_rx_valid && pe_tx_ready == 4'b0, $sformatf("stream port active in core reset: pe_rx_valid %0d pe_tx_ready %b",
                                                         pe_rx_valid, pe_tx_ready));
    end
  end

  always @(posedge ring_clk) begin
    if (core_reset_watch) begin
      check(!ring_cmd_ready, "ring_cmd_ready high in core reset");
    end
  end


  // ===========================================================================
  // Reference vectors from the model
  // ===========================================================================

  logic [11:0] encode_vectors    [1024];
  logic [11:0] decode_vectors    [2048];
  logic [31:0] crc_vectors       [512];
  logic [31:0] scrambler_vectors [64];
  logic [31:0] primitive_vectors [32];
  logic [15:0] oob_vectors       [32];

  int oob_burst_minimum;
  int oob_idle_minimum  [4];
  int oob_idle_maximum  [4];
  int oob_negation_min  [4];
  int oob_tx_burst      [4];
  int oob_tx_idle       [4];
  int oob_tx_negation   [4];

  task automatic check_model_vectors();
    logic [10:0] encoded;
    logic [31:0] crc;
    logic [47:0] step;
    logic [15:0] state = SCRAMBLER_INIT;
    bit          rd;
    bit          disparity_error;
    bit          code_error;
    int          mismatches = 0;
    int          index = 0;

    for (int i = 0; i < 32; i++) primitive_vectors[i] = '0;
    for (int i = 0; i < 512; i++) crc_vectors[i] = '0;
    $readmemh("tests/cases/codec_encode.hex", encode_vectors);
    $readmemh("tests/cases/codec_decode.hex", decode_vectors);
    $readmemh("tests/cases/crc_frames.hex", crc_vectors);
    $readmemh("tests/cases/scrambler_masks.hex", scrambler_vectors);
    $readmemh("tests/cases/primitives.hex", primitive_vectors);
    $readmemh("tests/cases/oob_timing.hex", oob_vectors);
    for (int i = 0; i < 1024; i++) model_wire[i] = '0;
    for (int i = 0; i < 64; i++) model_stream[i] = '0;
    for (int i = 0; i < 64; i++) model_transmit_words[i] = '0;
    for (int i = 0; i < 128; i++) model_transmit_wire[i] = '0;
    $readmemh("tests/cases/transmit_words.hex", model_transmit_words);
    $readmemh("tests/cases/transmit_wire.hex", model_transmit_wire);
    $readmemh("tests/cases/link_wire.hex", model_wire);
    $readmemh("tests/cases/link_stream.hex", model_stream);

    // Encoder, every valid character at both disparities
    for (int i = 0; i < 1024; i++) begin
      if (!encode_vectors[i][11]) continue;
      encoded = encode_char(8'(i & 255), bit'((i >> 8) & 1), bit'(i >> 9));
      if ({encoded[10], line_order(encoded[9:0])} != encode_vectors[i][10:0]) mismatches++;
    end
    check(mismatches == 0, $sformatf("8b/10b encoder differs from the model in %0d entries", mismatches));

    // Decoder, every code at both disparities
    mismatches = 0;
    for (int i = 0; i < 2048; i++) begin
      logic [9:0] code = line_order(10'(i & 1023));
      rd = bit'(i >> 10);
      code_error      = !code_valid[0][code] && !code_valid[1][code];
      disparity_error = !code_error && !code_valid[rd][code];
      if (decode_vectors[i][11] != code_error || decode_vectors[i][10] != disparity_error ||
          decode_vectors[i][9] != disparity_after(code, rd) ||
          (!code_error && decode_vectors[i][8:0] != {code_is_k[code], code_value[code]})) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("8b/10b decoder differs from the model in %0d entries", mismatches));

    // CRC of sample frames
    while (crc_vectors[index] != 0 && index < 500) begin
      int length = int'(crc_vectors[index]);
      crc = CRC_INIT;
      for (int i = 1; i <= length; i++) begin
        crc = crc_dword(crc, crc_vectors[index + i]);
      end
      check(crc_final(crc) == crc_vectors[index + length + 1],
            $sformatf("CRC of a %0d-dword frame %08h, model %08h", length, crc_final(crc),
                      crc_vectors[index + length + 1]));
      index += length + 2;
    end

    // Scrambler masks after SOF
    mismatches = 0;
    for (int i = 0; i < 64; i++) begin
      step  = scramble_step(state);
      state = step[47:32];
      if (scramble_mask(step[31:0]) != scrambler_vectors[i]) mismatches++;
    end
    check(mismatches == 0, $sformatf("scrambler differs from the model in %0d dwords", mismatches));

    // Primitive table, in the model's order. Every entry must be K28.5 and
    // three data characters, and ALIGN(0) the published SATA ALIGN.
    mismatches = 0;
    for (int i = 0; i < 18; i++) begin
      if (primitive_vectors[i][7:0] != CHAR_K28_5) mismatches++;
      for (int j = i + 1; j < 32; j++) begin
        if (primitive_vectors[i] == primitive_vectors[j]) mismatches++;
      end
    end
    check(mismatches == 0 && primitive_vectors[0] == 32'h7B4A4ABC,
          $sformatf("primitive table unreadable or inconsistent (%0d faults)", mismatches));
    PRIM_ALIGN0         = primitive_vectors[0];
    PRIM_ALIGN1         = primitive_vectors[1];
    PRIM_ALIGN2         = primitive_vectors[2];
    PRIM_ALIGN3         = primitive_vectors[3];
    PRIM_NOTIFY         = primitive_vectors[4];
    PRIM_SOF            = primitive_vectors[5];
    PRIM_EOF            = primitive_vectors[6];
    PRIM_RRDY           = primitive_vectors[7];
    PRIM_ACK            = primitive_vectors[8];
    PRIM_NAK            = primitive_vectors[9];
    PRIM_CREDIT_BLOCKED = primitive_vectors[10];
    PRIM_OPEN_ACCEPT    = primitive_vectors[11];
    PRIM_DONE           = primitive_vectors[12];
    PRIM_CLOSE          = primitive_vectors[13];
    PRIM_BREAK          = primitive_vectors[14];
    PRIM_HARD_RESET     = primitive_vectors[15];
    PRIM_SOAF           = primitive_vectors[16];
    PRIM_EOAF           = primitive_vectors[17];
    check(PRIM_SOAF[7:0] == CHAR_K28_5 && PRIM_EOAF[7:0] == CHAR_K28_5, "SOAF and EOAF missing from the primitive table");

    // OOB timing in core cycles: COMWAKE, COMINIT, COMSAS
    oob_burst_minimum = int'(oob_vectors[0]);
    for (int kind = OOB_COMWAKE; kind <= OOB_COMSAS; kind++) begin
      int base = 1 + 6 * (kind - OOB_COMWAKE);
      oob_idle_minimum[kind] = int'(oob_vectors[base]);
      oob_idle_maximum[kind] = int'(oob_vectors[base + 1]);
      oob_negation_min[kind] = int'(oob_vectors[base + 2]);
      oob_tx_burst[kind]     = int'(oob_vectors[base + 3]);
      oob_tx_idle[kind]      = int'(oob_vectors[base + 4]);
      oob_tx_negation[kind]  = int'(oob_vectors[base + 5]);
    end
    check(oob_burst_minimum > 0 && oob_tx_idle[OOB_COMSAS] > oob_tx_idle[OOB_COMINIT],
          "OOB timing vectors unreadable");
  endtask

  // ===========================================================================
  // Report
  // ===========================================================================

  task automatic finish_bench(string test);
    int frames = 0;
    int prims  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      frames += rx_frames_checked[lane] + tx_frames_checked[lane];
      prims  += rx_prims_checked[lane] + tx_prims_checked[lane];
      $display("lane %0d: receive %0d frames %0d primitives worst %.1f cycles, transmit %0d frames %0d primitives worst %.1f cycles, %0d ALIGN slots, %0d OOB bursts, %0d model wire dwords",
               lane, rx_frames_checked[lane], rx_prims_checked[lane], receive_latency_worst[lane],
               tx_frames_checked[lane], tx_prims_checked[lane], transmit_latency_worst[lane],
               tx_aligns_checked[lane], oob_bursts_checked[lane], tx_wire_checked[lane]);
    end
    check(ring_stray_responses == 0, $sformatf("%0d ring responses without a command", ring_stray_responses));
    $display("test %s: %0d checks, %0d failed, %0d frames, %0d primitives and %0d ring accesses scoreboarded",
             test, checks, failures, frames, prims, ring_checked);
    if (failures == 0 && checks > 0 && frames + prims + ring_checked > 0) begin
      $display("BENCH PASS");
    end else if (failures == 0) begin
      $display("BENCH FAIL: no transaction was checked");
    end else begin
      $display("BENCH FAIL: %s", first_failure);
    end
    $finish;
  endtask

  // ===========================================================================
  // Test selection
  // ===========================================================================

  string             test_name;
  real               watchdog_us;
  physalis_sequences sequences;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    core_period_ns = period_ns;
    core_half_ns   = period_ns / 2.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("fail_limit=%d", fail_print_limit));

    bench.core_rst_n = 1'b0;
    bench.ring_rst_n = 1'b0;
    bench.rx_rst_n   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      peer_role[lane]       = ROLE_FOLLOWER;
      peer_max_rate[lane]   = int'(RATE_12G);
      peer_mode[lane]       = PEER_SILENT;
      peer_ppm[lane]        = 0.0;
      rx_check_enable[lane] = 1'b1;
      tx_check_enable[lane] = 1'b1;
    end
    engine_ready_mode = 0;

    build_codec_tables();
    line_self_check();
    check_model_vectors();

    sequences = new(bench);
    sequences.run_tests(test_name);
    finish_bench(test_name);
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 400.0;
    #(watchdog_us * 1000.0);
    fail_check($sformatf("watchdog: test still running after %.0f us", watchdog_us));
    finish_bench(test_name);
  end

endmodule
