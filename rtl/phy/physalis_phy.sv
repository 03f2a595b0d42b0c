// =============================================================================
// physalis_phy.sv
// One SAS lane: phy, link staging and register node
// =============================================================================

module physalis_phy
  import physalis_pkg::*;
(
  // Core
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // Lane receive
  input  logic                       rx_clk,
  input  logic                       rx_rst_n,
  input  logic                       rx_valid,
  input  logic                       rx_squelch,
  input  logic [9:0]                 rx_data,

  // Lane transmit
  output logic                       tx_clk,
  output logic                       tx_valid,
  output logic                       tx_idle,
  output logic [9:0]                 tx_data,
  output logic [1:0]                 tx_rate,

  // Receive staging
  output logic [WORD_WIDTH-1:0]      rxq_data,
  output logic                       rxq_valid,
  input  logic                       rxq_credit,

  // Transmit staging
  input  logic [WORD_WIDTH-1:0]      txq_data,
  input  logic                       txq_valid,
  output logic                       txq_credit,
  output logic                       txq_start,

  // Ring from the west
  input  logic                       ring_in_valid,
  input  logic                       ring_in_cmd,
  input  logic                       ring_in_write,
  input  logic                       ring_in_error,
  input  logic [RING_SEL_WIDTH-1:0]  ring_in_sel,
  input  logic [RING_ADDR_WIDTH-1:0] ring_in_addr,
  input  logic [RING_DATA_WIDTH-1:0] ring_in_data,

  // Ring to the east
  output logic                       ring_out_valid,
  output logic                       ring_out_cmd,
  output logic                       ring_out_write,
  output logic                       ring_out_error,
  output logic [RING_SEL_WIDTH-1:0]  ring_out_sel,
  output logic [RING_ADDR_WIDTH-1:0] ring_out_addr,
  output logic [RING_DATA_WIDTH-1:0] ring_out_data,

  // Test
  input  logic                       scan_clk,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                 scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clocks and core reset
  // ---------------------------------------------------------------------------

  logic core_clock;
  logic rx_clock;
  logic core_reset_n;

  physalis_clock_mux u_clock_mux_core (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  physalis_clock_mux u_clock_mux_rx (
    .clk       (rx_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (rx_clock)
  );

  physalis_reset_sync #(
    .STAGES (3)
  ) u_reset_sync_core (
    .clk       (core_clock),
    .scan_mode (scan_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Ring node and registers
  // ---------------------------------------------------------------------------

  logic                       access_valid;
  logic                       access_write;
  logic [RING_ADDR_WIDTH-1:0] access_addr;
  logic [RING_DATA_WIDTH-1:0] access_write_data;
  logic [RING_DATA_WIDTH-1:0] access_read_data;
  logic                       access_error;

  physalis_ring_node u_ring_node (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_cmd       (ring_in_cmd),
    .ring_in_write     (ring_in_write),
    .ring_in_error     (ring_in_error),
    .ring_in_sel       (ring_in_sel),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_cmd      (ring_out_cmd),
    .ring_out_write    (ring_out_write),
    .ring_out_error    (ring_out_error),
    .ring_out_sel      (ring_out_sel),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  logic        link_enable;
  logic [1:0]  max_rate;
  logic        tx_clock_enable;
  logic        restart;
  logic [29:0] hotplug_timeout;
  logic [19:0] comsas_timeout;
  logic [23:0] rcdt;
  logic [23:0] sntt;
  logic [23:0] snlt;
  logic [23:0] sync_timeout;
  logic [9:0]  count_increment;
  logic [9:0]  event_set;

  logic        link_up;
  logic [1:0]  line_rate;
  logic        dword_sync;
  logic [4:0]  sequencer_state;
  logic        rx_in_reset;
  logic        squelch;
  logic [1:0]  window;
  logic        receive_open;

  physalis_lane_registers u_lane_registers (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .link_enable       (link_enable),
    .max_rate          (max_rate),
    .tx_clock_enable   (tx_clock_enable),
    .restart           (restart),
    .hotplug_timeout   (hotplug_timeout),
    .comsas_timeout    (comsas_timeout),
    .rcdt              (rcdt),
    .sntt              (sntt),
    .snlt              (snlt),
    .sync_timeout      (sync_timeout),
    .link_up           (link_up),
    .rate              (line_rate),
    .dword_sync        (dword_sync),
    .sequencer_state   (sequencer_state),
    .rx_in_reset       (rx_in_reset),
    .squelch           (squelch),
    .window            (window),
    .receive_open      (receive_open),
    .count_increment   (count_increment),
    .event_set         (event_set)
  );

  // ---------------------------------------------------------------------------
  // Out-of-band signals
  // ---------------------------------------------------------------------------

  logic cominit_detected;
  logic comwake_detected;
  logic comsas_detected;
  logic comsas_completed;
  logic send_cominit;
  logic send_comsas;
  logic oob_burst;
  logic oob_busy;
  logic oob_done;

  // COMWAKE is only reported, and no negation but COMSAS's is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic cominit_completed;
  logic comwake_completed;
  /* verilator lint_on UNUSEDSIGNAL */

  physalis_oob_detect u_oob_detect (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .scan_mode         (scan_mode),
    .rx_squelch        (rx_squelch),
    .squelch           (squelch),
    .cominit_detected  (cominit_detected),
    .comwake_detected  (comwake_detected),
    .comsas_detected   (comsas_detected),
    .cominit_completed (cominit_completed),
    .comwake_completed (comwake_completed),
    .comsas_completed  (comsas_completed)
  );

  physalis_oob_generate u_oob_generate (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .send_cominit (send_cominit),
    .send_comwake (1'b0),
    .send_comsas  (send_comsas),
    .burst        (oob_burst),
    .busy         (oob_busy),
    .done         (oob_done)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic       align0_received;
  logic       align1_received;
  logic       send_align1;
  logic       send_align0;
  logic       send_oob;
  logic       event_valid;
  logic [3:0] event_info;
  logic [1:0] event_rate;
  logic       event_ready;
  logic [3:0] events_ahead;
  logic       events_ahead_held;
  logic       held_change_queued;
  logic       held_change_withdrawn;
  logic       link_up_seen;
  logic       link_down_seen;
  logic       sync_lost_seen;
  logic       negotiation_failed_seen;
  logic       hotplug_timeout_seen;

  physalis_sequencer u_sequencer (
    .clk                     (core_clock),
    .rst_n                   (core_reset_n),
    .link_enable             (link_enable),
    .max_rate                (max_rate),
    .restart                 (restart),
    .hotplug_timeout         (hotplug_timeout),
    .comsas_timeout          (comsas_timeout),
    .rcdt                    (rcdt),
    .sntt                    (sntt),
    .snlt                    (snlt),
    .sync_timeout            (sync_timeout),
    .cominit_detected        (cominit_detected),
    .comsas_detected         (comsas_detected),
    .comsas_completed        (comsas_completed),
    .send_cominit            (send_cominit),
    .send_comsas             (send_comsas),
    .oob_busy                (oob_busy),
    .oob_done                (oob_done),
    .squelch                 (squelch),
    .dword_sync              (dword_sync),
    .align0_received         (align0_received),
    .align1_received         (align1_received),
    .link_up                 (link_up),
    .send_align1             (send_align1),
    .send_align0             (send_align0),
    .send_oob                (send_oob),
    .line_rate               (line_rate),
    .receive_open            (receive_open),
    .event_valid             (event_valid),
    .event_info              (event_info),
    .event_rate              (event_rate),
    .event_ready             (event_ready),
    .events_ahead            (events_ahead),
    .events_ahead_held       (events_ahead_held),
    .held_change_queued      (held_change_queued),
    .held_change_withdrawn   (held_change_withdrawn),
    .state                   (sequencer_state),
    .window                  (window),
    .link_up_seen            (link_up_seen),
    .link_down_seen          (link_down_seen),
    .sync_lost_seen          (sync_lost_seen),
    .negotiation_failed_seen (negotiation_failed_seen),
    .hotplug_timeout_seen    (hotplug_timeout_seen)
  );

  // ---------------------------------------------------------------------------
  // Receive path and staging
  // ---------------------------------------------------------------------------

  logic [WORD_WIDTH-1:0] receive_word;
  logic                  receive_word_valid;
  logic                  code_violation_event;
  logic                  disparity_error_event;
  logic                  crc_error_event;
  logic                  sync_lost_event;
  logic                  align_dropped_event;
  logic                  elastic_overflow_event;
  logic                  staging_overflow;

  // Regained sync is reported by the sequencer in the receive stream
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  sync_found_event;
  /* verilator lint_on UNUSEDSIGNAL */

  physalis_rx u_rx (
    .core_clk              (core_clock),
    .rx_clk                (rx_clock),
    .rst_n                 (core_reset_n),
    .core_rst_n            (core_rst_n),
    .rx_rst_n              (rx_rst_n),
    .scan_mode             (scan_mode),
    .rx_valid              (rx_valid),
    .rx_data               (rx_data),
    .receive_open          (receive_open),
    .word                  (receive_word),
    .word_valid            (receive_word_valid),
    .dword_sync            (dword_sync),
    .rx_in_reset           (rx_in_reset),
    .align0_received       (align0_received),
    .align1_received       (align1_received),
    .code_violation_event  (code_violation_event),
    .disparity_error_event (disparity_error_event),
    .crc_error_event       (crc_error_event),
    .sync_lost_event       (sync_lost_event),
    .sync_found_event      (sync_found_event),
    .align_dropped_event   (align_dropped_event),
    .overflow_event        (elastic_overflow_event)
  );

  physalis_staging_rx u_staging_rx (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .receive_data          (receive_word),
    .receive_valid         (receive_word_valid),
    .receive_open          (receive_open),
    .event_valid           (event_valid),
    .event_info            (event_info),
    .event_rate            (event_rate),
    .event_ready           (event_ready),
    .events_ahead          (events_ahead),
    .events_ahead_held     (events_ahead_held),
    .held_change_queued    (held_change_queued),
    .held_change_withdrawn (held_change_withdrawn),
    .rxq_data              (rxq_data),
    .rxq_valid             (rxq_valid),
    .rxq_credit            (rxq_credit),
    .overflow              (staging_overflow)
  );

  // ---------------------------------------------------------------------------
  // Transmit path and staging
  // ---------------------------------------------------------------------------

  logic [3:0]            staging_type;
  logic [DATA_WIDTH-1:0] staging_data;
  logic                  staging_valid;
  logic                  staging_take;
  logic                  start_request;
  logic                  staging_dropped;
  logic                  underrun;

  physalis_staging_tx u_staging_tx (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .core_rst_n    (core_rst_n),
    .txq_data      (txq_data),
    .txq_valid     (txq_valid),
    .txq_credit    (txq_credit),
    .txq_start     (txq_start),
    .link_open     (link_up),
    .start_request (start_request),
    .word_type     (staging_type),
    .word_data     (staging_data),
    .word_valid    (staging_valid),
    .word_take     (staging_take),
    .dropped       (staging_dropped)
  );

  physalis_tx u_tx (
    .core_clk        (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .tx_clock_enable (tx_clock_enable),
    .link_up         (link_up),
    .send_align1     (send_align1),
    .send_align0     (send_align0),
    .send_oob        (send_oob),
    .oob_burst       (oob_burst),
    .line_rate       (line_rate),
    .staging_type    (staging_type),
    .staging_data    (staging_data),
    .staging_valid   (staging_valid),
    .staging_take    (staging_take),
    .start_request   (start_request),
    .underrun        (underrun),
    .tx_clk          (tx_clk),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_idle         (tx_idle),
    .tx_rate         (tx_rate)
  );

  // ---------------------------------------------------------------------------
  // Register counters and events
  // ---------------------------------------------------------------------------

  assign count_increment[0] = code_violation_event;
  assign count_increment[1] = disparity_error_event;
  assign count_increment[2] = crc_error_event;
  assign count_increment[3] = sync_lost_event;
  assign count_increment[4] = align_dropped_event;
  assign count_increment[5] = elastic_overflow_event;
  assign count_increment[6] = link_down_seen;
  assign count_increment[7] = staging_overflow;
  assign count_increment[8] = staging_dropped;
  assign count_increment[9] = underrun;

  assign event_set[0] = link_up_seen;
  assign event_set[1] = link_down_seen;
  assign event_set[2] = sync_lost_seen;
  assign event_set[3] = cominit_detected;
  assign event_set[4] = comsas_detected;
  assign event_set[5] = negotiation_failed_seen;
  assign event_set[6] = hotplug_timeout_seen;
  assign event_set[7] = staging_overflow;
  assign event_set[8] = elastic_overflow_event;
  assign event_set[9] = comwake_detected;

endmodule
