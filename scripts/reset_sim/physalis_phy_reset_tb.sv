// =============================================================================
// physalis_phy_reset_tb.sv
// Four-state reset check of the physalis_phy control outputs
// =============================================================================

`timescale 1ps/1ps

module physalis_phy_reset_tb;

  localparam int CORE_PERIOD   = 833;
  localparam int RX_PERIOD     = 831;
  localparam int SCAN_PERIOD   = 10000;
  localparam int RESET_CYCLES  = 100;
  localparam int JUDGE_CYCLES  = 64;
  localparam int WINDOW_CYCLES = 256;
  localparam int OUTPUTS       = 16;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic rx_clk     = 1'b0;
  logic scan_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n   = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  initial begin
    #113;
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  wire        tx_clk;
  wire        tx_valid;
  wire        tx_idle;
  wire [9:0]  tx_data;
  wire [1:0]  tx_rate;
  wire [71:0] rxq_data;
  wire        rxq_valid;
  wire        txq_credit;
  wire        txq_start;
  wire        ring_out_valid;
  wire        ring_out_cmd;
  wire        ring_out_write;
  wire        ring_out_error;
  wire [3:0]  ring_out_sel;
  wire [11:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [1:0]  scan_out;

  // The lane sees no signal, the top sends nothing and the ring is idle
  physalis_phy dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_valid       (1'b1),
    .rx_squelch     (1'b1),
    .rx_data        (10'h17C),
    .tx_clk         (tx_clk),
    .tx_valid       (tx_valid),
    .tx_idle        (tx_idle),
    .tx_data        (tx_data),
    .tx_rate        (tx_rate),
    .rxq_data       (rxq_data),
    .rxq_valid      (rxq_valid),
    .rxq_credit     (1'b0),
    .txq_data       (72'h0),
    .txq_valid      (1'b0),
    .txq_credit     (txq_credit),
    .txq_start      (txq_start),
    .ring_in_valid  (1'b0),
    .ring_in_cmd    (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_error  (1'b0),
    .ring_in_sel    (4'h0),
    .ring_in_addr   (12'h0),
    .ring_in_data   (32'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_cmd   (ring_out_cmd),
    .ring_out_write (ring_out_write),
    .ring_out_error (ring_out_error),
    .ring_out_sel   (ring_out_sel),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // The payload of the staging word (rxq_data[63:0]) and of the ring word
  // (ring_out_data) is qualified by its valid and left out. The fields that
  // say what a word is are judged, because the top registers them on every
  // cycle and passes the type on to pe_rx_type.
  logic [71:0] output_value [OUTPUTS];
  string       output_name  [OUTPUTS];

  always_comb begin
    output_value[0]  = 72'(tx_clk);
    output_value[1]  = 72'(tx_valid);
    output_value[2]  = 72'(tx_idle);
    output_value[3]  = 72'(tx_data);
    output_value[4]  = 72'(tx_rate);
    output_value[5]  = 72'(rxq_valid);
    output_value[6]  = 72'(rxq_data[71:64]);
    output_value[7]  = 72'(txq_credit);
    output_value[8]  = 72'(txq_start);
    output_value[9]  = 72'(ring_out_valid);
    output_value[10] = 72'(ring_out_cmd);
    output_value[11] = 72'(ring_out_write);
    output_value[12] = 72'(ring_out_error);
    output_value[13] = 72'(ring_out_sel);
    output_value[14] = 72'(ring_out_addr);
    output_value[15] = 72'(scan_out);
  end

  initial begin
    output_name[0]  = "tx_clk";
    output_name[1]  = "tx_valid";
    output_name[2]  = "tx_idle";
    output_name[3]  = "tx_data";
    output_name[4]  = "tx_rate";
    output_name[5]  = "rxq_valid";
    output_name[6]  = "rxq_data[71:64]";
    output_name[7]  = "txq_credit";
    output_name[8]  = "txq_start";
    output_name[9]  = "ring_out_valid";
    output_name[10] = "ring_out_cmd";
    output_name[11] = "ring_out_write";
    output_name[12] = "ring_out_error";
    output_name[13] = "ring_out_sel";
    output_name[14] = "ring_out_addr";
    output_name[15] = "scan_out";
  end

  // ---------------------------------------------------------------------------
  // Judging
  // ---------------------------------------------------------------------------

  logic reported [OUTPUTS];
  int   unknown_outputs;
  int   tx_clock_edges;

  task automatic judge(input string phase);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ((^output_value[index]) === 1'bx && !reported[index]) begin
        $display("%9.3f ns  %-8s %-15s unknown: %h", $realtime / 1000.0, phase,
                 output_name[index], output_value[index]);
        reported[index] = 1'b1;
        unknown_outputs++;
      end
    end
  endtask

  always @(posedge tx_clk) tx_clock_edges++;

  initial begin
    unknown_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) reported[index] = 1'b0;

    // Both resets held for RESET_CYCLES, then released off the clock edges
    repeat (RESET_CYCLES) @(posedge core_clk);
    #211;
    judge("in reset");
    core_rst_n = 1'b1;
    #1733 rx_rst_n = 1'b1;

    // Judged JUDGE_CYCLES after the last release, then twice a cycle
    // through the window, a quarter period after each core_clk edge
    repeat (JUDGE_CYCLES) @(posedge core_clk);
    tx_clock_edges = 0;
    for (int index = 0; index < OUTPUTS; index++) reported[index] = 1'b0;
    repeat (2 * WINDOW_CYCLES) begin
      @(core_clk);
      #(CORE_PERIOD / 4);
      judge("after");
    end

    // The transmit clock gate resets enabled, so the forwarded clock runs
    if (tx_clock_edges == 0) begin
      $display("tx_clk does not run after reset");
      unknown_outputs++;
    end

    $display("physalis_phy: %0d control outputs judged %0d core cycles after the last reset release",
             OUTPUTS, JUDGE_CYCLES);
    if (unknown_outputs == 0) begin
      $display("RESET X CHECK PASS");
      $finish;
    end
    $display("RESET X CHECK FAIL: %0d findings", unknown_outputs);
    $fatal(1);
  end

endmodule
