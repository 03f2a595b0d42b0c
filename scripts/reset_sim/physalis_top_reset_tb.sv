// =============================================================================
// physalis_top_reset_tb.sv
// Four-state reset check of the physalis_top control outputs
// =============================================================================

`timescale 1ps/1ps

module physalis_top_reset_tb;

  localparam int CORE_PERIOD   = 833;
  localparam int RX_PERIOD     = 831;
  localparam int RING_PERIOD   = 5000;
  localparam int SCAN_PERIOD   = 10000;
  localparam int RESET_CYCLES  = 100;
  localparam int JUDGE_CYCLES  = 64;
  localparam int WINDOW_CYCLES = 256;
  localparam int OUTPUTS       = 29;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       core_clk   = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       scan_clk   = 1'b0;
  logic [3:0] rx_clk     = '0;
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [3:0] rx_rst_n   = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Lane clocks run apart in phase as well as frequency
  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(97 * lane + 13);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  wire [3:0]  tx_clk;
  wire [9:0]  tx_data [4];
  wire [3:0]  tx_valid;
  wire [3:0]  tx_idle;
  wire [1:0]  tx_rate [4];
  wire [63:0] pe_rx_data;
  wire        pe_rx_valid;
  wire [1:0]  pe_rx_lane;
  wire [3:0]  pe_rx_type;
  wire [3:0]  pe_rx_info;
  wire [3:0]  pe_tx_ready;
  wire        ring_cmd_ready;
  wire        ring_rsp_valid;
  wire [31:0] ring_rsp_rdata;
  wire        ring_rsp_error;
  wire [9:0]  scan_out;

  // Lanes see no signal, the engine is ready and sends nothing, no ring command
  physalis_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_data0       (10'h17C),
    .rx_valid0      (1'b1),
    .rx_squelch0    (1'b1),
    .rx_rst_n0      (rx_rst_n[0]),
    .tx_clk0        (tx_clk[0]),
    .tx_data0       (tx_data[0]),
    .tx_valid0      (tx_valid[0]),
    .tx_idle0       (tx_idle[0]),
    .tx_rate0       (tx_rate[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_data1       (10'h17C),
    .rx_valid1      (1'b1),
    .rx_squelch1    (1'b1),
    .rx_rst_n1      (rx_rst_n[1]),
    .tx_clk1        (tx_clk[1]),
    .tx_data1       (tx_data[1]),
    .tx_valid1      (tx_valid[1]),
    .tx_idle1       (tx_idle[1]),
    .tx_rate1       (tx_rate[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_data2       (10'h17C),
    .rx_valid2      (1'b1),
    .rx_squelch2    (1'b1),
    .rx_rst_n2      (rx_rst_n[2]),
    .tx_clk2        (tx_clk[2]),
    .tx_data2       (tx_data[2]),
    .tx_valid2      (tx_valid[2]),
    .tx_idle2       (tx_idle[2]),
    .tx_rate2       (tx_rate[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_data3       (10'h17C),
    .rx_valid3      (1'b1),
    .rx_squelch3    (1'b1),
    .rx_rst_n3      (rx_rst_n[3]),
    .tx_clk3        (tx_clk[3]),
    .tx_data3       (tx_data[3]),
    .tx_valid3      (tx_valid[3]),
    .tx_idle3       (tx_idle[3]),
    .tx_rate3       (tx_rate[3]),
    .pe_rx_data     (pe_rx_data),
    .pe_rx_valid    (pe_rx_valid),
    .pe_rx_ready    (1'b1),
    .pe_rx_lane     (pe_rx_lane),
    .pe_rx_type     (pe_rx_type),
    .pe_rx_info     (pe_rx_info),
    .pe_tx_data     (64'h0),
    .pe_tx_valid    (1'b0),
    .pe_tx_ready    (pe_tx_ready),
    .pe_tx_lane     (2'd0),
    .pe_tx_type     (4'd0),
    .pe_tx_info     (4'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_cmd_valid (1'b0),
    .ring_cmd_ready (ring_cmd_ready),
    .ring_cmd_write (1'b0),
    .ring_cmd_addr  (16'h0),
    .ring_cmd_wdata (32'h0),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'h0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  // pe_rx_data and ring_rsp_rdata carry payload qualified by a valid, and
  // frame words come from SRAMs that start unknown, so they are left out.
  logic [63:0] control_value [OUTPUTS];
  string       control_name  [OUTPUTS];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      control_value[5 * lane + 0] = 64'(tx_valid[lane]);
      control_value[5 * lane + 1] = 64'(tx_idle[lane]);
      control_value[5 * lane + 2] = 64'(tx_rate[lane]);
      control_value[5 * lane + 3] = 64'(tx_data[lane]);
      control_value[5 * lane + 4] = 64'(tx_clk[lane]);
    end
    control_value[20] = 64'(pe_rx_valid);
    control_value[21] = 64'(pe_rx_lane);
    control_value[22] = 64'(pe_rx_type);
    control_value[23] = 64'(pe_rx_info);
    control_value[24] = 64'(pe_tx_ready);
    control_value[25] = 64'(ring_cmd_ready);
    control_value[26] = 64'(ring_rsp_valid);
    control_value[27] = 64'(ring_rsp_error);
    control_value[28] = 64'(scan_out);
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      control_name[5 * lane + 0] = $sformatf("tx_valid%0d", lane);
      control_name[5 * lane + 1] = $sformatf("tx_idle%0d", lane);
      control_name[5 * lane + 2] = $sformatf("tx_rate%0d", lane);
      control_name[5 * lane + 3] = $sformatf("tx_data%0d", lane);
      control_name[5 * lane + 4] = $sformatf("tx_clk%0d", lane);
    end
    control_name[20] = "pe_rx_valid";
    control_name[21] = "pe_rx_lane";
    control_name[22] = "pe_rx_type";
    control_name[23] = "pe_rx_info";
    control_name[24] = "pe_tx_ready";
    control_name[25] = "ring_cmd_ready";
    control_name[26] = "ring_rsp_valid";
    control_name[27] = "ring_rsp_error";
    control_name[28] = "scan_out";
  end

  // ---------------------------------------------------------------------------
  // Judging
  // ---------------------------------------------------------------------------

  logic reported [OUTPUTS];
  int   unknown_outputs;
  int   tx_clock_edges [4];

  task automatic judge(input string phase);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((^control_value[index]) === 1'bx && !reported[index]) begin
        $display("%9.3f ns  %-8s %-15s unknown: %h", $realtime / 1000.0, phase,
                 control_name[index], control_value[index]);
        reported[index] = 1'b1;
        unknown_outputs++;
      end
    end
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : g_tx_clock_count
    always @(posedge tx_clk[lane]) tx_clock_edges[lane]++;
  end

  initial begin
    unknown_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) reported[index] = 1'b0;

    // Every reset held for RESET_CYCLES, then released one by one off the clock edges
    repeat (RESET_CYCLES) @(posedge core_clk);
    #211;
    judge("in reset");
    core_rst_n = 1'b1;
    #1733 rx_rst_n[0] = 1'b1;
    #389  rx_rst_n[2] = 1'b1;
    #1211 ring_rst_n  = 1'b1;
    #577  rx_rst_n[1] = 1'b1;
    #2903 rx_rst_n[3] = 1'b1;

    // Judged JUDGE_CYCLES after the last release, then twice a cycle
    // through the window, a quarter period after each core_clk edge
    repeat (JUDGE_CYCLES) @(posedge core_clk);
    for (int lane = 0; lane < 4; lane++) tx_clock_edges[lane] = 0;
    for (int index = 0; index < OUTPUTS; index++) reported[index] = 1'b0;
    repeat (2 * WINDOW_CYCLES) begin
      @(core_clk);
      #(CORE_PERIOD / 4);
      judge("after");
    end

    // The transmit clock gate resets enabled, so each forwarded clock runs
    for (int lane = 0; lane < 4; lane++) begin
      if (tx_clock_edges[lane] == 0) begin
        $display("tx_clk%0d does not run after reset", lane);
        unknown_outputs++;
      end
    end

    $display("physalis_top: %0d control outputs judged %0d core cycles after the last reset release",
             OUTPUTS, JUDGE_CYCLES);
    if (unknown_outputs == 0) begin
      $display("RESET X CHECK PASS");
      $finish;
    end
    $display("RESET X CHECK FAIL: %0d findings", unknown_outputs);
    $fatal(1);
  end

endmodule
