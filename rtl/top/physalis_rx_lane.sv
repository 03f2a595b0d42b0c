// =============================================================================
// physalis_rx_lane.sv
// Receive frame buffer control, primitive stores and spine
// =============================================================================

module physalis_rx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rxq_valid,
  input  logic [71:0] rxq_data,
  output logic        rxq_credit,

  output logic        buffer_enable,
  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [63:0] buffer_write_data,
  input  logic [63:0] buffer_read_data,

  output logic        spine_valid,
  output logic [71:0] spine_word,
  output logic        spine_primitive,
  input  logic        spine_credit,

  output logic        link_down,
  output logic        word_dropped,
  output logic        reserved_dropped
);

  import physalis_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int DESCRIPTOR_DEPTH  = 8;
  localparam int DESCRIPTOR_INDEX  = 3;
  localparam int PRIMITIVE_LIMIT   = 4;
  localparam int ACKNOWLEDGE_DEPTH = 4;
  localparam int ACKNOWLEDGE_INDEX = 2;
  localparam int RRDY_WIDTH        = 6;

  // RRDY and CREDIT_BLOCKED are kept apart from the acknowledgement FIFO.
  // Every other flow-control dword (ACK, NAK and reserved variants) is
  // queued whole.

  // ---------------------------------------------------------------------------
  // Input register and classification
  // ---------------------------------------------------------------------------

  logic        input_valid;
  logic [71:0] input_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rxq_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= rxq_data;
  end

  // Every word is taken in the cycle it arrives
  assign rxq_credit = input_valid;

  logic [3:0]  input_type;
  logic [3:0]  input_info;
  logic [31:0] input_dword;
  logic        input_data;
  logic        input_ordered;
  logic        input_flow;
  logic        input_reserved;
  logic        input_rrdy;
  logic        input_blocked;
  logic        input_acknowledge;
  logic        input_primitive;

  assign input_type  = input_word[71:68];
  assign input_info  = input_word[67:64];
  assign input_dword = input_word[31:0];

  always_comb begin
    input_data      = 1'b0;
    input_ordered   = 1'b0;
    input_flow      = 1'b0;
    input_reserved  = 1'b0;
    input_primitive = 1'b0;
    if (input_valid) begin
      case (input_type)
        TYPE_FRAME, TYPE_FRAME_ONE: begin
          input_data = 1'b1;
        end
        TYPE_SOF, TYPE_EOF, TYPE_EVENT: begin
          input_ordered = 1'b1;
        end
        TYPE_PRIM: begin
          input_ordered   = 1'b1;
          input_primitive = 1'b1;
        end
        TYPE_PRIM_FLOW: begin
          input_flow = 1'b1;
        end
        default: begin
          input_reserved = 1'b1;
        end
      endcase
    end
  end

  assign input_rrdy        = input_flow & (input_dword == PRIMITIVE_RRDY_NORMAL);
  assign input_blocked     = input_flow & (input_dword == PRIMITIVE_CREDIT_BLOCKED);
  assign input_acknowledge = input_flow & !input_rrdy & !input_blocked;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Frame buffer pointers carry a wrap bit, so a full buffer differs from an empty one
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       read_pending;
  logic       read_one;
  logic       last_write_one;

  // Descriptor FIFO: ordered items with the buffer position they follow
  logic [DESCRIPTOR_INDEX:0]   descriptor_write;
  logic [DESCRIPTOR_INDEX:0]   descriptor_read;
  wire [2:0]  descriptor_type [DESCRIPTOR_DEPTH];
  wire [3:0]  descriptor_info [DESCRIPTOR_DEPTH];
  wire [31:0] descriptor_dword [DESCRIPTOR_DEPTH];
  wire [8:0]  descriptor_position [DESCRIPTOR_DEPTH];
  wire        descriptor_odd [DESCRIPTOR_DEPTH];

  // Flow-control stores. Held entries arrived behind ordered items that are
  // still in the descriptor FIFO and wait for the gate to open.
  logic [RRDY_WIDTH-1:0]       rrdy_count;
  logic [RRDY_WIDTH-1:0]       rrdy_held;
  logic                        blocked;
  logic                        blocked_held;
  logic [ACKNOWLEDGE_INDEX:0]  acknowledge_write;
  logic [ACKNOWLEDGE_INDEX:0]  acknowledge_read;
  logic [ACKNOWLEDGE_INDEX:0]  acknowledge_release;
  wire [31:0] acknowledge_dword [ACKNOWLEDGE_DEPTH];
  logic                        gate_held;
  logic [DESCRIPTOR_INDEX:0]   gate_tag;

  logic                        spine_free;

  // ---------------------------------------------------------------------------
  // Status of the stores
  // ---------------------------------------------------------------------------

  logic [DESCRIPTOR_INDEX-1:0] descriptor_head;
  logic [DESCRIPTOR_INDEX:0]   descriptor_count;
  logic                        descriptor_empty;
  logic                        descriptor_due;
  logic                        buffer_empty;
  logic                        buffer_full;
  logic [8:0]                  read_next;
  logic                        read_next_one;
  logic                        rrdy_eligible;
  logic                        blocked_eligible;
  logic                        acknowledge_eligible;
  logic                        acknowledge_full;
  logic                        flow_eligible;
  logic                        flow_stored;
  logic                        gate_release;

  assign descriptor_head  = descriptor_read[DESCRIPTOR_INDEX-1:0];
  assign descriptor_count = descriptor_write - descriptor_read;
  assign descriptor_empty = descriptor_write == descriptor_read;
  assign descriptor_due   = !descriptor_empty && (descriptor_position[descriptor_head] == read_pointer);
  assign buffer_empty     = write_pointer == read_pointer;
  assign buffer_full      = (write_pointer[8] != read_pointer[8]) && (write_pointer[7:0] == read_pointer[7:0]);

  // The word at read_pointer is a half word when the item after it says so,
  // or when it is the last word written and was written as one
  assign read_next     = read_pointer + 9'd1;
  assign read_next_one = (!descriptor_empty && descriptor_odd[descriptor_head]
                          && (descriptor_position[descriptor_head] == read_next))
                         || (last_write_one && (write_pointer == read_next));

  assign rrdy_eligible        = rrdy_count != rrdy_held;
  assign blocked_eligible     = blocked && !blocked_held;
  assign acknowledge_eligible = acknowledge_read != acknowledge_release;
  assign acknowledge_full     = (acknowledge_write - acknowledge_read) == ACKNOWLEDGE_DEPTH[ACKNOWLEDGE_INDEX:0];
  assign flow_eligible        = rrdy_eligible || blocked_eligible || acknowledge_eligible;
  assign flow_stored          = (rrdy_count != '0) || blocked || (acknowledge_read != acknowledge_write);
  assign gate_release         = gate_held && (descriptor_read == gate_tag);

  // ---------------------------------------------------------------------------
  // Spine slot, bypass and buffer port
  // ---------------------------------------------------------------------------

  logic send_flow;
  logic send_input_flow;
  logic send_descriptor;
  logic bypass;
  logic spine_load;
  logic write_now;
  logic read_issue;
  logic frame_dropped;

  // The spine register is the lane's only buffer towards the merge and keeps
  // its word until the merge takes it. A read reserves the spine for the
  // next cycle. Otherwise stored flow-control primitives go first, then the
  // next item in wire order: a due descriptor, or the input word itself when
  // nothing older is stored.
  assign send_flow       = spine_free && flow_eligible;
  assign send_input_flow = spine_free && !flow_stored && descriptor_empty && input_flow;
  assign send_descriptor = spine_free && !flow_eligible && descriptor_due;
  assign bypass          = spine_free && !flow_eligible && buffer_empty && descriptor_empty
                           && (input_data || input_ordered);
  assign spine_load      = send_flow || send_input_flow || send_descriptor || bypass;

  logic send_rrdy;
  logic send_blocked;
  logic send_acknowledge;

  // Earlier RRDYs go before CREDIT_BLOCKED
  assign send_rrdy        = send_flow && rrdy_eligible;
  assign send_blocked     = send_flow && !rrdy_eligible && blocked_eligible;
  assign send_acknowledge = send_flow && !rrdy_eligible && !blocked_eligible;

  // Line side wins the port: a read is issued only in a cycle without a write
  assign write_now     = input_data && !bypass && !buffer_full;
  assign frame_dropped = input_data && !bypass && buffer_full;
  assign read_issue    = !buffer_empty && !descriptor_due && !write_now && spine_free && !spine_load;

  assign buffer_enable     = write_now || read_issue;
  assign buffer_write      = write_now;
  assign buffer_address    = write_now ? write_pointer[7:0] : read_pointer[7:0];
  assign buffer_write_data = input_word[63:0];

  // ---------------------------------------------------------------------------
  // Store admission
  // ---------------------------------------------------------------------------

  logic input_held;
  logic store_rrdy;
  logic store_blocked;
  logic store_acknowledge;
  logic store_descriptor;
  logic flow_dropped;
  logic descriptor_dropped;

  // A flow-control primitive that arrives behind stored ordered items waits for them
  assign input_held = !descriptor_empty;

  assign store_rrdy        = input_rrdy && !send_input_flow && (rrdy_count != '1);
  assign store_blocked     = input_blocked && !send_input_flow && (!blocked || send_blocked);
  assign store_acknowledge = input_acknowledge && !send_input_flow && !acknowledge_full;
  assign flow_dropped      = input_flow && !send_input_flow
                             && !store_rrdy && !store_blocked && !store_acknowledge;

  // Other primitives leave room for frame delimiters and events
  always_comb begin
    store_descriptor   = 1'b0;
    descriptor_dropped = 1'b0;
    if (input_ordered && !bypass) begin
      if (input_primitive) begin
        store_descriptor = descriptor_count < PRIMITIVE_LIMIT[DESCRIPTOR_INDEX:0];
      end else begin
        store_descriptor = descriptor_count != DESCRIPTOR_DEPTH[DESCRIPTOR_INDEX:0];
      end
      descriptor_dropped = !store_descriptor;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame buffer pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      read_pending   <= 1'b0;
      last_write_one <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (write_now) begin
        write_pointer  <= write_pointer + 9'd1;
        last_write_one <= input_type == TYPE_FRAME_ONE;
      end else if (store_descriptor) begin
        last_write_one <= 1'b0;
      end
      if (read_issue) begin
        read_pointer <= read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_one <= read_next_one;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor FIFO
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_write <= '0;
      descriptor_read  <= '0;
    end else begin
      if (store_descriptor) begin
        descriptor_write <= descriptor_write + 1'b1;
      end
      if (send_descriptor) begin
        descriptor_read <= descriptor_read + 1'b1;
      end
    end
  end

  // Storage entries are written through their own clock gates
  for (genvar entry = 0; entry < DESCRIPTOR_DEPTH; entry++) begin : gen_descriptor
    logic        entry_clock;
    logic [2:0]  entry_type;
    logic [3:0]  entry_info;
    logic [31:0] entry_dword;
    logic [8:0]  entry_position;
    logic        entry_odd;

    physalis_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (store_descriptor && (descriptor_write[DESCRIPTOR_INDEX-1:0] == DESCRIPTOR_INDEX'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_type     <= input_type[2:0];
      entry_info     <= input_info;
      entry_dword    <= input_dword;
      entry_position <= write_pointer;
      entry_odd      <= last_write_one;
    end

    assign descriptor_type[entry]     = entry_type;
    assign descriptor_info[entry]     = entry_info;
    assign descriptor_dword[entry]    = entry_dword;
    assign descriptor_position[entry] = entry_position;
    assign descriptor_odd[entry]      = entry_odd;
  end

  // ---------------------------------------------------------------------------
  // Flow-control stores
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrdy_count   <= '0;
      rrdy_held    <= '0;
      blocked      <= 1'b0;
      blocked_held <= 1'b0;
      gate_held    <= 1'b0;
    end else begin
      rrdy_count <= rrdy_count + {{(RRDY_WIDTH-1){1'b0}}, store_rrdy} - {{(RRDY_WIDTH-1){1'b0}}, send_rrdy};
      if (gate_release) begin
        rrdy_held <= {{(RRDY_WIDTH-1){1'b0}}, store_rrdy && input_held};
      end else if (store_rrdy && input_held) begin
        rrdy_held <= rrdy_held + 1'b1;
      end

      if (store_blocked) begin
        blocked      <= 1'b1;
        blocked_held <= input_held;
      end else if (send_blocked) begin
        blocked      <= 1'b0;
        blocked_held <= 1'b0;
      end else if (gate_release) begin
        blocked_held <= 1'b0;
      end

      if ((store_rrdy || store_blocked || store_acknowledge) && input_held) begin
        gate_held <= 1'b1;
      end else if (gate_release) begin
        gate_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((store_rrdy || store_blocked || store_acknowledge) && input_held) begin
      gate_tag <= descriptor_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_write   <= '0;
      acknowledge_read    <= '0;
      acknowledge_release <= '0;
    end else begin
      if (store_acknowledge) begin
        acknowledge_write <= acknowledge_write + 1'b1;
      end
      if (send_acknowledge) begin
        acknowledge_read <= acknowledge_read + 1'b1;
      end
      if (store_acknowledge && !input_held) begin
        acknowledge_release <= acknowledge_write + 1'b1;
      end else if (gate_release) begin
        acknowledge_release <= acknowledge_write;
      end
    end
  end

  for (genvar entry = 0; entry < ACKNOWLEDGE_DEPTH; entry++) begin : gen_acknowledge
    logic        entry_clock;
    logic [31:0] entry_dword;

    physalis_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (store_acknowledge && (acknowledge_write[ACKNOWLEDGE_INDEX-1:0] == ACKNOWLEDGE_INDEX'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_dword <= input_dword;
    end

    assign acknowledge_dword[entry] = entry_dword;
  end

  // ---------------------------------------------------------------------------
  // Spine credit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_free <= 1'b1;
    end else if (spine_load || read_issue) begin
      spine_free <= 1'b0;
    end else if (spine_credit) begin
      spine_free <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Spine register
  // ---------------------------------------------------------------------------

  logic [31:0] flow_dword;

  always_comb begin
    if (rrdy_eligible) begin
      flow_dword = PRIMITIVE_RRDY_NORMAL;
    end else if (blocked_eligible) begin
      flow_dword = PRIMITIVE_CREDIT_BLOCKED;
    end else begin
      flow_dword = acknowledge_dword[acknowledge_read[ACKNOWLEDGE_INDEX-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= read_pending || spine_load;
    end
  end

  // The spine word holds until the next load, so the data select needs only
  // the source: with no flow-control primitive due, a load with descriptors
  // stored takes the head descriptor, and otherwise the input word.
  // Primitive and event words leave with the upper dword cleared.
  logic spine_clock;

  physalis_clock_gate u_clock_gate_spine (
    .clk         (clk),
    .enable      (read_pending || spine_load),
    .test_enable (scan_en),
    .gated_clk   (spine_clock)
  );

  always_ff @(posedge spine_clock) begin
    if (read_pending) begin
      spine_word      <= {read_one ? TYPE_FRAME_ONE : TYPE_FRAME, 4'h0, buffer_read_data};
      spine_primitive <= 1'b0;
    end else if (flow_eligible) begin
      spine_word      <= {TYPE_PRIM_FLOW, 4'h0, 32'h0, flow_dword};
      spine_primitive <= 1'b1;
    end else if (!descriptor_empty) begin
      spine_word      <= {1'b0, descriptor_type[descriptor_head], descriptor_info[descriptor_head],
                          32'h0, descriptor_dword[descriptor_head]};
      spine_primitive <= 1'b1;
    end else begin
      spine_word      <= {input_type, input_info, input_data ? input_word[63:32] : 32'h0, input_dword};
      spine_primitive <= !input_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and error pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_down        <= 1'b0;
      word_dropped     <= 1'b0;
      reserved_dropped <= 1'b0;
    end else begin
      link_down        <= input_ordered && (input_type == TYPE_EVENT) && (input_info == EVENT_LINK_DOWN);
      word_dropped     <= flow_dropped || descriptor_dropped || frame_dropped;
      reserved_dropped <= input_reserved;
    end
  end

endmodule
