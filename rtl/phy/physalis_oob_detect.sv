// =============================================================================
// physalis_oob_detect.sv
// COMINIT, COMWAKE and COMSAS detection from squelch
// =============================================================================

module physalis_oob_detect (
  input  logic clk,                // core_clk
  input  logic rst_n,              // synchronous
  input  logic scan_mode,

  input  logic rx_squelch,         // asynchronous, 1 = no signal

  output logic squelch,            // synchronized level

  // One-cycle pulses: signal detected after four idle times, completed at negation
  output logic cominit_detected,
  output logic comwake_detected,
  output logic comsas_detected,
  output logic cominit_completed,
  output logic comwake_completed,
  output logic comsas_completed
);

  // ---------------------------------------------------------------------------
  // Windows in core cycles
  // ---------------------------------------------------------------------------

  // Receiver windows of the SAS Phy Layer OOB Test Suite, Clause 5, with the
  // COMSAS idle time of the SAS standard. A level of T ns is counted as
  // floor(T / 0.8333) - 1 to ceil(T / 0.8333) + 1 cycles, one cycle for the
  // sampling and one for the synchronizer at each edge. Every window is
  // widened by both.
  //
  //   Time                    Standard            Cycles accepted
  //   burst                   > 100 ns            >= 119
  //   COMWAKE idle            101.3 to 112 ns     120 to 136
  //   COMINIT idle            304 to 336 ns       363 to 405
  //   COMSAS idle             911.7 to 1008 ns    1093 to 1211
  //   COMWAKE negation        > 175 ns            >= 209
  //   COMINIT negation        > 525 ns            >= 629
  //   COMSAS negation         > 1575 ns           >= 1889
  localparam int LENGTH_WIDTH     = 11;
  localparam int BURST_MIN        = 119;
  localparam int COMWAKE_MIN      = 120;
  localparam int COMWAKE_MAX      = 136;
  localparam int COMINIT_MIN      = 363;
  localparam int COMINIT_MAX      = 405;
  localparam int COMSAS_MIN       = 1093;
  localparam int COMSAS_MAX       = 1211;
  localparam int COMWAKE_NEGATION = 209;
  localparam int COMINIT_NEGATION = 629;
  localparam int COMSAS_NEGATION  = 1889;

  localparam logic [LENGTH_WIDTH-1:0] LENGTH_LIMIT = '1;

  // ---------------------------------------------------------------------------
  // Squelch level and its length
  // ---------------------------------------------------------------------------

  logic                    squelch_previous;
  logic                    edge_seen;
  logic [LENGTH_WIDTH-1:0] length;

  physalis_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync_squelch (
    .clk       (clk),
    .scan_mode (scan_mode),
    .d         (rx_squelch),
    .q         (squelch)
  );

  assign edge_seen = squelch != squelch_previous;

  // length counts the cycles of the present level, so on the edge it still
  // holds the length of the level that just ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squelch_previous <= 1'b1;
      length           <= '0;
    end else begin
      squelch_previous <= squelch;
      if (edge_seen) begin
        length <= LENGTH_WIDTH'(1);
      end else if (length != LENGTH_LIMIT) begin
        length <= length + LENGTH_WIDTH'(1);
      end
    end
  end

  // Length thresholds, each flag set once the level is at least that long.
  // Equality on the running count keeps the compare narrow.
  localparam int THRESHOLDS = 10;

  localparam int REACH_BURST       = 0;
  localparam int REACH_WAKE_LOW    = 1;
  localparam int REACH_WAKE_HIGH   = 2;
  localparam int REACH_INIT_LOW    = 3;
  localparam int REACH_INIT_HIGH   = 4;
  localparam int REACH_SAS_LOW     = 5;
  localparam int REACH_SAS_HIGH    = 6;
  localparam int REACH_WAKE_NEGATE = 7;
  localparam int REACH_INIT_NEGATE = 8;
  localparam int REACH_SAS_NEGATE  = 9;

  logic [THRESHOLDS-1:0]   reaching;
  logic [REACH_SAS_HIGH:0] reached;

  assign reaching[REACH_BURST]       = length == LENGTH_WIDTH'(BURST_MIN - 1);
  assign reaching[REACH_WAKE_LOW]    = length == LENGTH_WIDTH'(COMWAKE_MIN - 1);
  assign reaching[REACH_WAKE_HIGH]   = length == LENGTH_WIDTH'(COMWAKE_MAX);
  assign reaching[REACH_INIT_LOW]    = length == LENGTH_WIDTH'(COMINIT_MIN - 1);
  assign reaching[REACH_INIT_HIGH]   = length == LENGTH_WIDTH'(COMINIT_MAX);
  assign reaching[REACH_SAS_LOW]     = length == LENGTH_WIDTH'(COMSAS_MIN - 1);
  assign reaching[REACH_SAS_HIGH]    = length == LENGTH_WIDTH'(COMSAS_MAX);
  assign reaching[REACH_WAKE_NEGATE] = length == LENGTH_WIDTH'(COMWAKE_NEGATION - 1);
  assign reaching[REACH_INIT_NEGATE] = length == LENGTH_WIDTH'(COMINIT_NEGATION - 1);
  assign reaching[REACH_SAS_NEGATE]  = length == LENGTH_WIDTH'(COMSAS_NEGATION - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || edge_seen) begin
      reached <= '0;
    end else begin
      reached <= reached | reaching[REACH_SAS_HIGH:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Burst and idle sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SIGNAL_NONE,
    SIGNAL_COMWAKE,
    SIGNAL_COMINIT,
    SIGNAL_COMSAS
  } signal_t;

  logic    burst_ended;
  logic    idle_ended;
  logic    burst_good;
  signal_t idle_class;
  signal_t sequence_class;
  logic [2:0] idle_count;
  signal_t detected_class;
  logic    negation;

  assign burst_ended = edge_seen & squelch;
  assign idle_ended  = edge_seen & ~squelch;

  always_comb begin
    if (reached[REACH_WAKE_LOW] && !reached[REACH_WAKE_HIGH]) begin
      idle_class = SIGNAL_COMWAKE;
    end else if (reached[REACH_INIT_LOW] && !reached[REACH_INIT_HIGH]) begin
      idle_class = SIGNAL_COMINIT;
    end else if (reached[REACH_SAS_LOW] && !reached[REACH_SAS_HIGH]) begin
      idle_class = SIGNAL_COMSAS;
    end else begin
      idle_class = SIGNAL_NONE;
    end
  end

  // An idle counts when the burst before it was long enough. Four idles of
  // one class in a row detect the signal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_good     <= 1'b0;
      sequence_class <= SIGNAL_NONE;
      idle_count     <= 3'd0;
    end else if (burst_ended) begin
      burst_good <= reached[REACH_BURST];
      if (!reached[REACH_BURST]) begin
        idle_count <= 3'd0;
      end
    end else if (idle_ended) begin
      if (!burst_good || idle_class == SIGNAL_NONE) begin
        sequence_class <= SIGNAL_NONE;
        idle_count     <= 3'd0;
      end else if (idle_class != sequence_class) begin
        sequence_class <= idle_class;
        idle_count     <= 3'd1;
      end else if (idle_count != 3'd4) begin
        idle_count <= idle_count + 3'd1;
      end
    end else if (negation) begin
      sequence_class <= SIGNAL_NONE;
      idle_count     <= 3'd0;
    end
  end

  logic detect;

  assign detect = idle_ended & burst_good & (idle_class != SIGNAL_NONE)
                & (idle_class == sequence_class) & (idle_count == 3'd3);

  // Negation of the detected signal completes it, and an idle time of
  // another kind cancels it
  always_comb begin
    case (detected_class)
      SIGNAL_COMWAKE: negation = squelch & ~edge_seen & reaching[REACH_WAKE_NEGATE];
      SIGNAL_COMINIT: negation = squelch & ~edge_seen & reaching[REACH_INIT_NEGATE];
      SIGNAL_COMSAS:  negation = squelch & ~edge_seen & reaching[REACH_SAS_NEGATE];
      default:        negation = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || negation) begin
      detected_class <= SIGNAL_NONE;
    end else if (detect) begin
      detected_class <= idle_class;
    end else if (idle_ended && idle_class != detected_class) begin
      detected_class <= SIGNAL_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comwake_detected  <= 1'b0;
      cominit_detected  <= 1'b0;
      comsas_detected   <= 1'b0;
      comwake_completed <= 1'b0;
      cominit_completed <= 1'b0;
      comsas_completed  <= 1'b0;
    end else begin
      comwake_detected  <= detect & (idle_class == SIGNAL_COMWAKE);
      cominit_detected  <= detect & (idle_class == SIGNAL_COMINIT);
      comsas_detected   <= detect & (idle_class == SIGNAL_COMSAS);
      comwake_completed <= negation & (detected_class == SIGNAL_COMWAKE);
      cominit_completed <= negation & (detected_class == SIGNAL_COMINIT);
      comsas_completed  <= negation & (detected_class == SIGNAL_COMSAS);
    end
  end

endmodule
