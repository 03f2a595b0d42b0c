// =============================================================================
// physalis_elastic_buffer.sv
// Receive elastic buffer from rx_clk to core_clk
// =============================================================================

module physalis_elastic_buffer (
  // Write side, rx_clk
  input  logic       rx_clk,             // after the test clock mux
  input  logic       rx_rst_n,           // asynchronous lane reset port
  input  logic       core_rst_n,         // asynchronous core reset port, for the write pointer
  input  logic       rx_valid,
  input  logic [9:0] rx_data,            // {j,h,g,f,i,e,d,c,b,a}, character aligned

  // Read side, core_clk
  input  logic       core_clk,           // after the test clock mux
  input  logic       rst_n,              // core_clk synchronous reset
  input  logic       scan_mode,
  input  logic       dword_sync,         // receive path in dword sync, level

  output logic       char_valid,         // four consecutive cycles a dword
  output logic [9:0] char_code,
  output logic       char_dword_start,   // first character of a dword

  output logic       rx_in_reset,        // lane reset seen in core_clk, level
  output logic       align_dropped,      // one-cycle pulse per dropped ALIGN or NOTIFY
  output logic       overflow            // one-cycle pulse per dword lost, buffer full
);

  // ---------------------------------------------------------------------------
  // Depth and drop threshold
  // ---------------------------------------------------------------------------

  // Entries are whole dwords. At 12 Gb/s a dword arrives every 4 rx_clk
  // cycles and leaves in 4 consecutive core_clk cycles, and below 12 Gb/s
  // the reader is faster than the writer.
  //
  // Standing fill seen by the writer at equal clocks, in rx_clk cycles from
  // the write of a dword to its read pointer update arriving back:
  //   write pointer synchronizer        3 to 4
  //   read of 4 characters              4
  //   read pointer synchronizer         3 to 4
  //   fill register                     1
  //   total                             11 to 13, 3 to 4 dwords
  // so the threshold sits above 4 and ALIGN or NOTIFY dwords are dropped
  // only when the fill grows.
  //
  // Growth with rx_clk fast by 2,500 ppm (2,300 ppm SSC and 100 ppm at each
  // end): 4 x 0.0025 = 0.01 character a dword, so 2.56 characters (0.64
  // dword) in the 256 dwords that carry two deletable primitives for clock
  // skew management.
  // The fill can pass the threshold by less than one dword before the next
  // one is dropped. Peak fill is THRESHOLD + 1 plus the dword being written,
  // and the 2 entries above it leave room for a gap of 800 dwords between
  // deletable primitives at 2,500 ppm.
  //
  // With rx_clk slow the buffer runs dry and char_valid stays low between
  // dwords, which every receive unit honours.
  localparam int DEPTH         = 8;
  localparam int THRESHOLD     = 4;
  localparam int INDEX_WIDTH   = 3;
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  // Raw codes, both disparities where they differ
  localparam logic [9:0] K28_5_NEGATIVE = 10'h17C;
  localparam logic [9:0] K28_5_POSITIVE = 10'h283;
  localparam logic [9:0] D10_2          = 10'h2AA;
  localparam logic [9:0] D07_0_NEGATIVE = 10'h347;
  localparam logic [9:0] D07_0_POSITIVE = 10'h0B8;
  localparam logic [9:0] D01_3_NEGATIVE = 10'h32E;
  localparam logic [9:0] D01_3_POSITIVE = 10'h0D1;
  localparam logic [9:0] D27_3_NEGATIVE = 10'h31B;
  localparam logic [9:0] D27_3_POSITIVE = 10'h0E4;
  localparam logic [9:0] D31_3_NEGATIVE = 10'h335;
  localparam logic [9:0] D31_3_POSITIVE = 10'h0CA;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] to_binary(input logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int index = POINTER_WIDTH - 2; index >= 0; index--) begin
      result[index] = result[index+1] ^ value[index];
    end
    return result;
  endfunction

  // ===========================================================================
  // Write side, rx_clk
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // rx_rst_n stops the writer and clears its dword tracker. The write
  // pointer and the event toggles reset only with core_rst_n, so the core
  // side never sees them jump.
  logic rx_reset_n;
  logic rx_core_reset_n;

  physalis_reset_sync #(
    .STAGES (3)
  ) u_reset_sync_rx (
    .clk       (rx_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_reset_n)
  );

  physalis_reset_sync #(
    .STAGES (3)
  ) u_reset_sync_rx_core (
    .clk       (rx_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rx_core_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Capture flops
  // ---------------------------------------------------------------------------

  logic       capture_valid;
  logic [9:0] capture_code;

  always_ff @(posedge rx_clk) begin
    capture_valid <= rx_valid;
    capture_code  <= rx_data;
  end

  // ---------------------------------------------------------------------------
  // Dword tracker
  // ---------------------------------------------------------------------------

  logic       comma;
  logic [3:0] align_character;   // D10.2, D07.0, D01.3, D27.3
  logic       notify_character;  // D31.3

  assign comma = (capture_code == K28_5_NEGATIVE) | (capture_code == K28_5_POSITIVE);

  assign align_character[0] = capture_code == D10_2;
  assign align_character[1] = (capture_code == D07_0_NEGATIVE) | (capture_code == D07_0_POSITIVE);
  assign align_character[2] = (capture_code == D01_3_NEGATIVE) | (capture_code == D01_3_POSITIVE);
  assign align_character[3] = (capture_code == D27_3_NEGATIVE) | (capture_code == D27_3_POSITIVE);
  assign notify_character   = (capture_code == D31_3_NEGATIVE) | (capture_code == D31_3_POSITIVE);

  logic sync_held_rx;

  physalis_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync_dword_sync (
    .clk       (rx_clk),
    .scan_mode (scan_mode),
    .d         (dword_sync),
    .q         (sync_held_rx)
  );

  // Without dword sync a K28.5 starts a dword, and a partial dword in front
  // of it is lost. In sync the boundary stays, so a K28.5 out of place
  // reaches the decoder and counts as a code violation there.
  logic            realign;
  logic [1:0]      slot_count;
  logic [1:0]      slot_index;
  logic [3:0][9:0] slot;
  logic            lead_comma;
  logic [3:0]      align_match;  // ALIGN(0) to ALIGN(3) so far
  logic            notify_match; // K28.5 D31.3 leads every NOTIFY
  logic            dword_ready;

  assign realign    = comma & ~sync_held_rx;
  assign slot_index = realign ? 2'd0 : slot_count;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      slot_count  <= 2'd0;
      dword_ready <= 1'b0;
    end else begin
      dword_ready <= capture_valid & (slot_index == 2'd3);
      if (capture_valid) begin
        slot_count <= slot_index + 2'd1;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (capture_valid) begin
      slot[slot_index] <= capture_code;
      case (slot_index)
        2'd0: begin
          lead_comma <= comma;
        end
        2'd1: begin
          align_match  <= {align_character[3], align_character[2], align_character[1], align_character[0]};
          notify_match <= notify_character;
        end
        2'd2: begin
          align_match <= align_match & {align_character[3], align_character[2], align_character[1], align_character[0]};
        end
        default: begin
          align_match <= align_match & {align_character[3], align_character[2], align_character[1], align_character[3]};
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Fill and write
  // ---------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-2:0] write_pointer_gray_low;
  logic [POINTER_WIDTH-1:0] write_pointer_gray;
  logic [POINTER_WIDTH-1:0] write_pointer_following;
  logic [POINTER_WIDTH-1:0] write_pointer_gray_following;
  logic [POINTER_WIDTH-1:0] read_pointer_gray;
  logic [POINTER_WIDTH-1:0] read_pointer_gray_rx;
  logic [POINTER_WIDTH-1:0] fill;
  logic                     above_threshold;
  logic                     full;
  logic                     deletable_dword;
  logic                     drop;
  logic                     write_enable;
  logic                     lost;
  logic                     drop_toggle;
  logic                     lost_toggle;
  logic [4*10-1:0]          entries [DEPTH];

  physalis_sync #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (3)
  ) u_sync_read_pointer (
    .clk       (rx_clk),
    .scan_mode (scan_mode),
    .d         (read_pointer_gray),
    .q         (read_pointer_gray_rx)
  );

  // Writes are at least four cycles apart, so a fill one cycle old is exact
  assign fill = write_pointer - to_binary(read_pointer_gray_rx);

  always_ff @(posedge rx_clk) begin
    above_threshold <= fill > POINTER_WIDTH'(THRESHOLD);
    full            <= fill == POINTER_WIDTH'(DEPTH);
  end

  // ALIGN and NOTIFY dwords are deleted alike
  assign deletable_dword = lead_comma & ((align_match != 4'b0000) | notify_match);
  assign drop            = dword_ready & rx_core_reset_n & deletable_dword & above_threshold;
  assign lost            = dword_ready & rx_core_reset_n & ~drop & full;
  assign write_enable    = dword_ready & rx_core_reset_n & ~drop & ~full;

  // The top bit of a Gray count is the top bit of the binary count, so the
  // pointer's own flop sends it and only the lower bits have Gray flops.
  assign write_pointer_following      = write_pointer + POINTER_WIDTH'(1);
  assign write_pointer_gray_following = to_gray(write_pointer_following);
  assign write_pointer_gray           = {write_pointer[POINTER_WIDTH-1], write_pointer_gray_low};

  always_ff @(posedge rx_clk) begin
    if (!rx_core_reset_n) begin
      write_pointer          <= '0;
      write_pointer_gray_low <= '0;
      drop_toggle            <= 1'b0;
      lost_toggle            <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer          <= write_pointer_following;
        write_pointer_gray_low <= write_pointer_gray_following[POINTER_WIDTH-2:0];
      end
      drop_toggle <= drop_toggle ^ drop;
      lost_toggle <= lost_toggle ^ lost;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_enable) begin
      entries[write_pointer[INDEX_WIDTH-1:0]] <= {slot[3], slot[2], slot[1], slot[0]};
    end
  end

  // ===========================================================================
  // Read side, core_clk
  // ===========================================================================

  logic [POINTER_WIDTH-1:0] write_pointer_gray_core;
  logic                     drop_toggle_core;
  logic                     lost_toggle_core;
  logic                     drop_toggle_previous;
  logic                     lost_toggle_previous;

  physalis_sync #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (3)
  ) u_sync_write_pointer (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .d         (write_pointer_gray),
    .q         (write_pointer_gray_core)
  );

  physalis_sync #(
    .WIDTH  (3),
    .STAGES (3)
  ) u_sync_rx_status (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .d         ({~rx_reset_n, lost_toggle, drop_toggle}),
    .q         ({rx_in_reset, lost_toggle_core, drop_toggle_core})
  );

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // The previous toggles follow without reset, so a core reset that clears
  // the toggles in rx_clk at another edge gives no false event
  always_ff @(posedge core_clk) begin
    drop_toggle_previous <= drop_toggle_core;
    lost_toggle_previous <= lost_toggle_core;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      align_dropped <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      align_dropped <= drop_toggle_core ^ drop_toggle_previous;
      overflow      <= lost_toggle_core ^ lost_toggle_previous;
    end
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-2:0] read_pointer_gray_low;
  logic [POINTER_WIDTH-1:0] read_pointer_following;
  logic [POINTER_WIDTH-1:0] read_pointer_gray_following;
  logic [1:0]               character_index;
  logic                     available;
  logic                     read_now;
  logic                     discard;
  logic                     advance;
  logic                     advanced;
  logic [4*10-1:0]          entry;

  assign available = write_pointer_gray_core != read_pointer_gray;

  // A dword under way is finished. During a lane reset the read pointer
  // steps to the synchronized write pointer, never in the cycle after a
  // step. Two steps are then at least two core cycles apart, so an rx_clk
  // up to 2,500 ppm slower samples at most one Gray step between its edges.
  assign read_now = (character_index != 2'd0) | (available & ~rx_in_reset);
  assign discard  = (character_index == 2'd0) & available & rx_in_reset & ~advanced;
  assign advance  = discard | (character_index == 2'd3);

  // Gray top bit from the binary pointer's flop, as on the write side
  assign read_pointer_following      = read_pointer + POINTER_WIDTH'(1);
  assign read_pointer_gray_following = to_gray(read_pointer_following);
  assign read_pointer_gray           = {read_pointer[POINTER_WIDTH-1], read_pointer_gray_low};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer          <= '0;
      read_pointer_gray_low <= '0;
      character_index       <= 2'd0;
      advanced              <= 1'b0;
      char_valid            <= 1'b0;
    end else begin
      if (read_now) begin
        character_index <= character_index + 2'd1;
      end
      if (advance) begin
        read_pointer          <= read_pointer_following;
        read_pointer_gray_low <= read_pointer_gray_following[POINTER_WIDTH-2:0];
      end
      advanced   <= advance;
      char_valid <= read_now;
    end
  end

  assign entry = entries[read_pointer[INDEX_WIDTH-1:0]];

  always_ff @(posedge core_clk) begin
    char_code        <= entry[10*character_index +: 10];
    char_dword_start <= character_index == 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The synchronized resets hold random values for two edges after power-up,
  // so the asynchronous reset port also disables each assertion.

  gray_step_write_pointer: assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rst_n)
    $countones(write_pointer_gray_core ^ $past(write_pointer_gray_core)) <= 1
  );

  gray_step_read_pointer: assert property (
    @(posedge rx_clk) disable iff (!core_rst_n || !rx_core_reset_n)
    $countones(read_pointer_gray_rx ^ $past(read_pointer_gray_rx)) <= 1
  );

  read_of_written_entry: assert property (
    @(posedge core_clk) disable iff (!core_rst_n || !rst_n)
    !(read_now && character_index == 2'd0)
      || (((write_pointer - read_pointer) != '0) && ((write_pointer - read_pointer) <= POINTER_WIDTH'(DEPTH)))
  );

  write_of_free_entry: assert property (
    @(posedge rx_clk) disable iff (!core_rst_n || !rx_core_reset_n)
    !write_enable || ((write_pointer - read_pointer) < POINTER_WIDTH'(DEPTH))
  );

endmodule
