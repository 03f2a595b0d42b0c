// =============================================================================
// physalis_sequencer.sv
// Phy reset and speed negotiation sequencer
// =============================================================================
//
// States follow the SAS phy (SP) state machine. SNW-1 (1.5 Gb/s), SNW-2
// (3 Gb/s), SNW-3 (1.5 Gb/s) and the final window each run SP8 to SP14, and
// STATUS shows the window beside the state.
//
// Simplified against the standard:
// - No SATA states (SP16 and up), no COMWAKE, no power management states.
// - SNW-3 runs the ALIGN(0) and ALIGN(1) handshake at 1.5 Gb/s, and the
//   phy capabilities bits are reduced to one: from SNLT expiry to SNTT
//   expiry in SP12 the phy sends ALIGN(1) if CONTROL allows 12 Gb/s and
//   ALIGN(0) otherwise. The last ALIGN received there gives the attached
//   phy's choice, so both phys pick 12 Gb/s or 6 Gb/s alike. Start bit,
//   SSC, logical link rate and training bits are not exchanged, and the
//   windows of the two phys must be within SNTT - SNLT of each other.
// - The final window is a plain ALIGN(0) and ALIGN(1) window at the chosen
//   rate, without TRAIN, TRAIN_DONE or transmitter training. A failed final
//   window is retried one rate lower (3 Gb/s only if SNW-2 passed), and
//   after 1.5 Gb/s the sequence restarts at SP0.
// - Dword sync loss in SP15 starts SYNC_TIMEOUT. Sync regained before expiry
//   keeps the link, and expiry goes to SP0. This replaces the SP_DWS handshake.
//   Squelch counts as sync loss there, because a PHY that stops strobing
//   characters leaves the receive path in sync.
// - COMINIT detected in SP8 to SP15 goes to SP0. Hard reset is not decoded.

module physalis_sequencer
  import physalis_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Control registers
  input  logic        link_enable,
  input  logic [1:0]  max_rate,
  input  logic        restart,
  input  logic [29:0] hotplug_timeout,
  input  logic [19:0] comsas_timeout,
  input  logic [23:0] rcdt,
  input  logic [23:0] sntt,
  input  logic [23:0] snlt,
  input  logic [23:0] sync_timeout,

  // Out-of-band detection, one-cycle pulses
  input  logic        cominit_detected,
  input  logic        comsas_detected,
  input  logic        comsas_completed,

  // Out-of-band generation
  output logic        send_cominit,
  output logic        send_comsas,
  input  logic        oob_busy,
  input  logic        oob_done,

  // Receive path
  input  logic        squelch,
  input  logic        dword_sync,
  input  logic        align0_received,
  input  logic        align1_received,

  // Transmit path
  output logic        link_up,
  output logic        send_align1,
  output logic        send_align0,
  output logic        send_oob,
  output logic [1:0]  line_rate,

  // Receive staging
  output logic        receive_open,
  output logic        event_valid,
  output logic [3:0]  event_info,
  output logic [1:0]  event_rate,
  input  logic        event_ready,
  output logic [3:0]  events_ahead,
  output logic        events_ahead_held,
  output logic        held_change_queued,
  output logic        held_change_withdrawn,

  // Status
  output logic [4:0]  state,
  output logic [1:0]  window,

  // Register events and counters, one-cycle pulses
  output logic        link_up_seen,
  output logic        link_down_seen,
  output logic        sync_lost_seen,
  output logic        negotiation_failed_seen,
  output logic        hotplug_timeout_seen
);

  // ---------------------------------------------------------------------------
  // States and windows
  // ---------------------------------------------------------------------------

  localparam logic [4:0] SP0_OOB_COMINIT              = 5'd0;
  localparam logic [4:0] SP1_OOB_AWAIT_COMX           = 5'd1;
  localparam logic [4:0] SP2_OOB_NO_COMSAS_TIMEOUT    = 5'd2;
  localparam logic [4:0] SP3_OOB_AWAIT_COMINIT_SENT   = 5'd3;
  localparam logic [4:0] SP4_OOB_COMSAS               = 5'd4;
  localparam logic [4:0] SP5_OOB_AWAIT_COMSAS_SENT    = 5'd5;
  localparam logic [4:0] SP6_OOB_AWAIT_NO_COMSAS      = 5'd6;
  localparam logic [4:0] SP7_OOB_AWAIT_COMSAS         = 5'd7;
  localparam logic [4:0] SP8_SAS_START                = 5'd8;
  localparam logic [4:0] SP9_SAS_WINDOW_NOT_SUPPORTED = 5'd9;
  localparam logic [4:0] SP10_SAS_AWAIT_ALIGN         = 5'd10;
  localparam logic [4:0] SP11_SAS_AWAIT_ALIGN1        = 5'd11;
  localparam logic [4:0] SP12_SAS_AWAIT_SNW           = 5'd12;
  localparam logic [4:0] SP13_SAS_PASS                = 5'd13;
  localparam logic [4:0] SP14_SAS_FAIL                = 5'd14;
  localparam logic [4:0] SP15_SAS_PHY_READY           = 5'd15;
  localparam logic [4:0] DISABLED                     = 5'd31;

  localparam logic [1:0] WINDOW_SNW1  = 2'd0;
  localparam logic [1:0] WINDOW_SNW2  = 2'd1;
  localparam logic [1:0] WINDOW_SNW3  = 2'd2;
  localparam logic [1:0] WINDOW_FINAL = 2'd3;

  logic [4:0] state_next;
  logic [1:0] window_next;
  logic [1:0] line_rate_next;
  logic       entry;

  // ---------------------------------------------------------------------------
  // Timers
  // ---------------------------------------------------------------------------

  logic        window_timer_start;
  logic [29:0] window_timer_value;
  logic [29:0] window_timer_value_held;
  logic        window_timer_expired;
  logic        window_timer_done;
  logic        lock_timer_start;
  logic        lock_timer_expired;
  logic        lock_timer_done;
  logic        sync_recovery_start;
  logic        sync_recovering;

  // The window timer serves one state at a time: hot-plug, COMSAS detect,
  // RCDT, SNTT and the dword sync timeout. SNLT runs beside SNTT.
  always_comb begin
    window_timer_start = 1'b0;
    window_timer_value = 30'(sntt);
    case (state)
      SP1_OOB_AWAIT_COMX,
      SP2_OOB_NO_COMSAS_TIMEOUT: begin
        window_timer_start = entry;
        window_timer_value = hotplug_timeout;
      end
      SP7_OOB_AWAIT_COMSAS: begin
        window_timer_start = entry;
        window_timer_value = 30'(comsas_timeout);
      end
      SP8_SAS_START: begin
        window_timer_start = entry;
        window_timer_value = 30'(rcdt);
      end
      SP9_SAS_WINDOW_NOT_SUPPORTED,
      SP10_SAS_AWAIT_ALIGN: begin
        window_timer_start = entry;
        window_timer_value = 30'(sntt);
      end
      SP15_SAS_PHY_READY: begin
        window_timer_start = sync_recovery_start;
        window_timer_value = 30'(sync_timeout);
      end
      default: begin
      end
    endcase
  end

  assign lock_timer_start = entry & (state == SP10_SAS_AWAIT_ALIGN);

  // The timer loads one cycle after its start pulse, from this register
  always_ff @(posedge clk) begin
    window_timer_value_held <= window_timer_value;
  end

  physalis_sequencer_timer u_window_timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (window_timer_start),
    .value   (window_timer_value_held),
    .expired (window_timer_expired)
  );

  physalis_sequencer_timer u_lock_timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (lock_timer_start),
    .value   (30'(snlt)),
    .expired (lock_timer_expired)
  );

  // Expiry from the previous use is still visible in the start cycle. A state
  // whose timer is loaded with N lasts N + 4 cycles.
  assign window_timer_done = window_timer_expired & ~window_timer_start;
  assign lock_timer_done   = lock_timer_expired & ~lock_timer_start;

  // ---------------------------------------------------------------------------
  // Out-of-band requests
  // ---------------------------------------------------------------------------

  // A request waits while the generator finishes an older signal, and only
  // the done pulse of the request sent moves the state on. A detection
  // moves SP0 to SP3 and SP4 to SP5 while the request may still wait, so
  // those states send it too.
  logic oob_pending;
  logic oob_outstanding;
  logic oob_sent;
  logic oob_finished;
  logic comsas_seen;
  logic comsas_complete_seen;

  assign oob_sent     = oob_pending & ~oob_busy;
  assign oob_finished = oob_outstanding & oob_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oob_pending     <= 1'b0;
      oob_outstanding <= 1'b0;
      send_cominit    <= 1'b0;
      send_comsas     <= 1'b0;
    end else begin
      send_cominit <= oob_sent & (state == SP0_OOB_COMINIT || state == SP3_OOB_AWAIT_COMINIT_SENT);
      send_comsas  <= oob_sent & (state == SP4_OOB_COMSAS  || state == SP5_OOB_AWAIT_COMSAS_SENT);
      if (entry && (state == SP0_OOB_COMINIT || state == SP4_OOB_COMSAS)) begin
        oob_pending     <= 1'b1;
        oob_outstanding <= 1'b0;
      end else if (oob_sent) begin
        oob_pending     <= 1'b0;
        oob_outstanding <= 1'b1;
      end else if (oob_done) begin
        oob_outstanding <= 1'b0;
      end
    end
  end

  // COMSAS seen before our own was sent, and its end seen before SP6
  always_ff @(posedge clk) begin
    if (!rst_n || state == SP0_OOB_COMINIT || state == DISABLED) begin
      comsas_seen          <= 1'b0;
      comsas_complete_seen <= 1'b0;
    end else begin
      if (comsas_detected) begin
        comsas_seen <= 1'b1;
      end
      if (comsas_completed) begin
        comsas_complete_seen <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window results
  // ---------------------------------------------------------------------------

  logic       snw1_pass;
  logic       snw2_pass;
  logic       snw3_pass;
  logic       window_pass;
  logic       window_supported;
  logic [1:0] final_rate;
  logic       final_possible;

  assign window_pass = state == SP13_SAS_PASS;

  // SNW-3 capability phase
  logic capability_phase;
  logic peer_12g;
  logic own_12g;

  assign capability_phase = (state == SP12_SAS_AWAIT_SNW) & (window == WINDOW_SNW3) & lock_timer_done;
  assign own_12g          = max_rate == RATE_12G;

  always_ff @(posedge clk) begin
    if (!rst_n || state == SP0_OOB_COMINIT) begin
      peer_12g <= 1'b0;
    end else if (capability_phase && align1_received) begin
      peer_12g <= 1'b1;
    end else if (capability_phase && align0_received) begin
      peer_12g <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == SP0_OOB_COMINIT) begin
      snw1_pass <= 1'b0;
      snw2_pass <= 1'b0;
      snw3_pass <= 1'b0;
    end else if (window_pass) begin
      snw1_pass <= snw1_pass | (window == WINDOW_SNW1);
      snw2_pass <= snw2_pass | (window == WINDOW_SNW2);
      snw3_pass <= snw3_pass | (window == WINDOW_SNW3);
    end
  end

  always_comb begin
    if (window == WINDOW_SNW3) begin
      window_supported = max_rate >= RATE_6G;
    end else begin
      window_supported = line_rate <= max_rate;
    end
  end

  // Rate of the first final window, decided as SNW-3 ends
  always_comb begin
    final_possible = 1'b1;
    if (snw3_pass || (window_pass && window == WINDOW_SNW3)) begin
      final_rate = (own_12g && peer_12g) ? RATE_12G : RATE_6G;
    end else if (snw2_pass) begin
      final_rate = RATE_3G;
    end else if (snw1_pass) begin
      final_rate = RATE_1G5;
    end else begin
      final_rate     = RATE_1G5;
      final_possible = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // State transitions
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next     = state;
    window_next    = window;
    line_rate_next = line_rate;

    case (state)
      DISABLED: begin
        state_next = SP0_OOB_COMINIT;
      end

      SP0_OOB_COMINIT: begin
        if (oob_finished && cominit_detected) begin
          state_next = SP4_OOB_COMSAS;
        end else if (oob_finished) begin
          state_next = SP1_OOB_AWAIT_COMX;
        end else if (cominit_detected) begin
          state_next = SP3_OOB_AWAIT_COMINIT_SENT;
        end
      end

      SP1_OOB_AWAIT_COMX: begin
        if (cominit_detected || comsas_detected) begin
          state_next = SP4_OOB_COMSAS;
        end else if (window_timer_done) begin
          state_next = SP0_OOB_COMINIT;
        end
      end

      SP2_OOB_NO_COMSAS_TIMEOUT: begin
        if (cominit_detected) begin
          state_next = SP4_OOB_COMSAS;
        end else if (window_timer_done) begin
          state_next = SP0_OOB_COMINIT;
        end
      end

      SP3_OOB_AWAIT_COMINIT_SENT: begin
        if (oob_finished) begin
          state_next = SP4_OOB_COMSAS;
        end
      end

      SP4_OOB_COMSAS: begin
        if (oob_finished && (comsas_seen || comsas_detected)) begin
          state_next = SP6_OOB_AWAIT_NO_COMSAS;
        end else if (oob_finished) begin
          state_next = SP7_OOB_AWAIT_COMSAS;
        end else if (comsas_detected) begin
          state_next = SP5_OOB_AWAIT_COMSAS_SENT;
        end
      end

      SP5_OOB_AWAIT_COMSAS_SENT: begin
        if (oob_finished) begin
          state_next = SP6_OOB_AWAIT_NO_COMSAS;
        end
      end

      SP6_OOB_AWAIT_NO_COMSAS: begin
        if (comsas_completed || comsas_complete_seen) begin
          state_next     = SP8_SAS_START;
          window_next    = WINDOW_SNW1;
          line_rate_next = RATE_1G5;
        end
      end

      SP7_OOB_AWAIT_COMSAS: begin
        if (comsas_detected) begin
          state_next = SP6_OOB_AWAIT_NO_COMSAS;
        end else if (window_timer_done) begin
          state_next = SP2_OOB_NO_COMSAS_TIMEOUT;
        end
      end

      SP8_SAS_START: begin
        if (window_timer_done && window_supported) begin
          state_next = SP10_SAS_AWAIT_ALIGN;
        end else if (window_timer_done) begin
          state_next = SP9_SAS_WINDOW_NOT_SUPPORTED;
        end
      end

      SP9_SAS_WINDOW_NOT_SUPPORTED: begin
        if (window_timer_done) begin
          state_next = SP14_SAS_FAIL;
        end
      end

      // ALIGNs count only until SNLT expires. A failed window still runs to
      // SNTT expiry so that both phys start the next window together.
      SP10_SAS_AWAIT_ALIGN: begin
        if (window_timer_done) begin
          state_next = SP14_SAS_FAIL;
        end else if (align1_received && !lock_timer_done) begin
          state_next = SP12_SAS_AWAIT_SNW;
        end else if (align0_received && !lock_timer_done) begin
          state_next = SP11_SAS_AWAIT_ALIGN1;
        end
      end

      SP11_SAS_AWAIT_ALIGN1: begin
        if (window_timer_done) begin
          state_next = SP14_SAS_FAIL;
        end else if (align1_received && !lock_timer_done) begin
          state_next = SP12_SAS_AWAIT_SNW;
        end
      end

      SP12_SAS_AWAIT_SNW: begin
        if (window_timer_done) begin
          state_next = SP13_SAS_PASS;
        end
      end

      SP13_SAS_PASS,
      SP14_SAS_FAIL: begin
        state_next = SP8_SAS_START;
        case (window)
          WINDOW_SNW1: begin
            window_next    = WINDOW_SNW2;
            line_rate_next = RATE_3G;
          end
          WINDOW_SNW2: begin
            window_next    = WINDOW_SNW3;
            line_rate_next = RATE_1G5;
          end
          WINDOW_SNW3: begin
            window_next    = WINDOW_FINAL;
            line_rate_next = final_rate;
            if (!final_possible) begin
              state_next = SP0_OOB_COMINIT;
            end
          end
          default: begin
            if (window_pass) begin
              state_next = SP15_SAS_PHY_READY;
            end else if (line_rate == RATE_6G && !snw2_pass) begin
              line_rate_next = RATE_1G5;
            end else if (line_rate != RATE_1G5) begin
              line_rate_next = line_rate - 2'd1;
            end else begin
              state_next = SP0_OOB_COMINIT;
            end
          end
        endcase
      end

      SP15_SAS_PHY_READY: begin
        if (sync_recovering && window_timer_done) begin
          state_next = SP0_OOB_COMINIT;
        end
      end

      default: begin
        state_next = SP0_OOB_COMINIT;
      end
    endcase

    // Restarts from any state
    if (state >= SP8_SAS_START && state <= SP15_SAS_PHY_READY && cominit_detected) begin
      state_next = SP0_OOB_COMINIT;
    end
    if (restart) begin
      state_next = SP0_OOB_COMINIT;
    end
    if (!link_enable) begin
      state_next = DISABLED;
    end

    // Out-of-band signals go at 1.5 Gb/s
    if (state == SP0_OOB_COMINIT || state == DISABLED) begin
      window_next    = WINDOW_SNW1;
      line_rate_next = RATE_1G5;
    end
  end

  logic [4:0] state_previous;
  logic       restart_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= DISABLED;
      state_previous <= DISABLED;
      window         <= WINDOW_SNW1;
      line_rate      <= RATE_1G5;
      restart_taken  <= 1'b0;
    end else begin
      state          <= state_next;
      state_previous <= state;
      window         <= window_next;
      line_rate      <= line_rate_next;
      restart_taken  <= restart & link_enable;
    end
  end

  // First cycle in a state, also after a restart that stays in SP0
  assign entry = (state != state_previous) | restart_taken;

  // ---------------------------------------------------------------------------
  // Dword sync in SP15
  // ---------------------------------------------------------------------------

  logic line_good;

  assign line_good           = dword_sync & ~squelch;
  assign sync_recovery_start = (state == SP15_SAS_PHY_READY) & ~entry & ~line_good & ~sync_recovering;

  always_ff @(posedge clk) begin
    if (!rst_n || state != SP15_SAS_PHY_READY || line_good) begin
      sync_recovering <= 1'b0;
    end else if (sync_recovery_start) begin
      sync_recovering <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmit control
  // ---------------------------------------------------------------------------

  // Outputs follow the state register one cycle later, which keeps them off
  // the next-state logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up     <= 1'b0;
      send_align1 <= 1'b0;
      send_align0 <= 1'b0;
      send_oob    <= 1'b0;
    end else begin
      link_up     <= state == SP15_SAS_PHY_READY;
      send_align1 <= state == SP11_SAS_AWAIT_ALIGN1
                  || (state == SP12_SAS_AWAIT_SNW && !(capability_phase && !own_12g))
                  || (state == SP13_SAS_PASS && window == WINDOW_FINAL);
      send_align0 <= state == SP10_SAS_AWAIT_ALIGN
                  || (state == SP12_SAS_AWAIT_SNW && capability_phase && !own_12g);
      send_oob    <= state <= SP7_OOB_AWAIT_COMSAS;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive stream events
  // ---------------------------------------------------------------------------

  // Link and dword sync changes wait in order in a queue of 8 events. A sync
  // change takes a place only while three are free, so that a link down and
  // the link up after it always find places behind a burst of sync changes.
  // A change that finds no place waits as the difference between the
  // present state and the state last queued, so a change undone while the
  // queue is full is never sent. Link changes go first.
  localparam int EVENT_DEPTH       = 8;
  localparam int EVENT_INDEX_WIDTH = 3;
  localparam int EVENT_COUNT_WIDTH = 4;
  localparam int SYNC_FREE_PLACES  = 3;

  // Entry codes. Link up sets bit 2 and carries its line rate below.
  localparam logic [2:0] QUEUED_LINK_DOWN  = 3'b000;
  localparam logic [2:0] QUEUED_SYNC_LOST  = 3'b001;
  localparam logic [2:0] QUEUED_SYNC_FOUND = 3'b010;

  logic                         link_queued;
  logic                         sync_queued;
  logic                         link_change;
  logic                         sync_change;
  logic                         queue_link;
  logic                         queue_sync;
  logic                         event_push;
  logic                         event_pop;
  logic [2:0]                   event_entry;
  logic [EVENT_DEPTH-1:0][2:0]  event_entries;
  logic [EVENT_INDEX_WIDTH-1:0] event_write_pointer;
  logic [EVENT_INDEX_WIDTH-1:0] event_read_pointer;
  logic [EVENT_COUNT_WIDTH-1:0] event_count;
  logic [2:0]                   event_head;
  logic                         head_link_up;
  logic                         head_link;
  logic                         link_delivered;
  logic [EVENT_COUNT_WIDTH-1:0] link_events_waiting;

  // Changes to queue
  assign link_change = link_up != link_queued;
  assign sync_change = link_up & link_queued & (dword_sync != sync_queued);
  assign queue_link  = link_change & (event_count < EVENT_COUNT_WIDTH'(EVENT_DEPTH));
  assign queue_sync  = sync_change & (event_count <= EVENT_COUNT_WIDTH'(EVENT_DEPTH - SYNC_FREE_PLACES));
  assign event_push  = queue_link | queue_sync;

  always_comb begin
    if (link_change && link_up) begin
      event_entry = {1'b1, line_rate};
    end else if (link_change) begin
      event_entry = QUEUED_LINK_DOWN;
    end else if (dword_sync) begin
      event_entry = QUEUED_SYNC_FOUND;
    end else begin
      event_entry = QUEUED_SYNC_LOST;
    end
  end

  // Head of the queue
  assign event_head   = event_entries[event_read_pointer];
  assign head_link_up = event_head[2];
  assign head_link    = head_link_up | (event_head == QUEUED_LINK_DOWN);
  assign event_valid  = event_count != '0;
  assign event_pop    = event_valid & event_ready;

  always_comb begin
    event_rate = 2'd0;
    if (head_link_up) begin
      event_info = EVENT_LINK_UP;
      event_rate = event_head[1:0];
    end else if (event_head == QUEUED_LINK_DOWN) begin
      event_info = EVENT_LINK_DOWN;
    end else if (event_head == QUEUED_SYNC_FOUND) begin
      event_info = EVENT_SYNC_FOUND;
    end else begin
      event_info = EVENT_SYNC_LOST;
    end
  end

  // Queued state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_queued <= 1'b0;
      sync_queued <= 1'b0;
    end else if (queue_link) begin
      link_queued <= link_up;
      sync_queued <= 1'b1;
    end else if (queue_sync) begin
      sync_queued <= dword_sync;
    end
  end

  // Queue pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_pointer <= '0;
      event_read_pointer  <= '0;
      event_count         <= '0;
    end else begin
      if (event_push) begin
        event_write_pointer <= event_write_pointer + EVENT_INDEX_WIDTH'(1);
      end
      if (event_pop) begin
        event_read_pointer <= event_read_pointer + EVENT_INDEX_WIDTH'(1);
      end
      if (event_push && !event_pop) begin
        event_count <= event_count + EVENT_COUNT_WIDTH'(1);
      end else if (event_pop && !event_push) begin
        event_count <= event_count - EVENT_COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_entries[event_write_pointer] <= event_entry;
    end
  end

  // Events that a receive word arriving in the next cycle came after on the
  // wire: those still in the queue and not taken now, and a change that
  // waits as state or was queued from there now. Staging must keep no word
  // ahead of them. A held change can still be undone and never sent, so
  // staging is told whether it ends in the queue or is withdrawn.
  logic sync_held;
  logic link_held;
  logic change_waiting;
  logic held_queued;

  assign change_waiting = (sync_change & ~queue_sync) | (link_change & ~queue_link);
  assign held_queued    = (sync_held & queue_sync) | (link_held & queue_link);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_held             <= 1'b0;
      link_held             <= 1'b0;
      events_ahead          <= '0;
      events_ahead_held     <= 1'b0;
      held_change_queued    <= 1'b0;
      held_change_withdrawn <= 1'b0;
    end else begin
      sync_held             <= sync_change & ~queue_sync;
      link_held             <= link_change & ~queue_link;
      events_ahead          <= event_count - EVENT_COUNT_WIDTH'(event_pop)
                             + EVENT_COUNT_WIDTH'(change_waiting | held_queued);
      events_ahead_held     <= change_waiting;
      held_change_queued    <= held_queued;
      held_change_withdrawn <= (sync_held & ~sync_change) | (link_held & ~link_change);
    end
  end

  // Receive words pass only once the last link event sent was link up and
  // no link event waits behind it, and stop in the cycle the link goes down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_delivered      <= 1'b0;
      link_events_waiting <= '0;
    end else begin
      if (event_pop && head_link) begin
        link_delivered <= head_link_up;
      end
      if (queue_link && !(event_pop && head_link)) begin
        link_events_waiting <= link_events_waiting + EVENT_COUNT_WIDTH'(1);
      end else if (!queue_link && event_pop && head_link) begin
        link_events_waiting <= link_events_waiting - EVENT_COUNT_WIDTH'(1);
      end
    end
  end

  assign receive_open = link_up & link_delivered & (link_events_waiting == '0);

  // ---------------------------------------------------------------------------
  // Register events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_seen            <= 1'b0;
      link_down_seen          <= 1'b0;
      sync_lost_seen          <= 1'b0;
      negotiation_failed_seen <= 1'b0;
      hotplug_timeout_seen    <= 1'b0;
    end else begin
      link_up_seen            <= entry && state == SP15_SAS_PHY_READY && state_previous != SP15_SAS_PHY_READY;
      link_down_seen          <= state_previous == SP15_SAS_PHY_READY && state != SP15_SAS_PHY_READY;
      sync_lost_seen          <= sync_recovery_start;
      negotiation_failed_seen <= (state_previous == SP13_SAS_PASS || state_previous == SP14_SAS_FAIL)
                              && state == SP0_OOB_COMINIT;
      hotplug_timeout_seen    <= (state == SP1_OOB_AWAIT_COMX || state == SP2_OOB_NO_COMSAS_TIMEOUT)
                              && window_timer_done;
    end
  end

endmodule
