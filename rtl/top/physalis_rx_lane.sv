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
  localparam int FLOW_DEPTH        = 8;
  localparam int FLOW_INDEX        = 3;
  localparam int ACKNOWLEDGE_DEPTH = 4;
  localparam int ACKNOWLEDGE_INDEX = 2;
  localparam int RRDY_WIDTH        = 6;
  localparam int CREDIT_WIDTH      = 4;

  // A flow-control entry names its primitive by kind only. The dwords of
  // ACK, NAK and any other flow-control variant wait whole in the
  // acknowledgement FIFO, in the same order as their entries.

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

  logic [3:0]  input_type;
  logic        input_loss;
  logic [3:0]  input_info;
  logic [31:0] input_dword;
  logic        input_data;
  logic        input_ordered;
  logic        input_flow;
  logic        input_reserved;
  logic        input_rrdy;
  logic        input_blocked;
  logic        input_acknowledge;

  // Bit 71 is the loss flag, so the type is read from bits 70 to 68
  assign input_type  = {1'b0, input_word[70:68]};
  assign input_loss  = input_word[WORD_LOSS];
  assign input_dword = input_word[31:0];

  always_comb begin
    input_data     = 1'b0;
    input_ordered  = 1'b0;
    input_flow     = 1'b0;
    input_reserved = 1'b0;
    if (input_valid) begin
      case (input_type)
        TYPE_FRAME, TYPE_FRAME_ONE: begin
          input_data = 1'b1;
        end
        TYPE_SOF, TYPE_EOF, TYPE_PRIM, TYPE_EVENT: begin
          input_ordered = 1'b1;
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

  // A frame word dropped on a full buffer aborts the EOF of its frame
  logic frame_damaged;

  always_comb begin
    input_info = input_word[67:64];
    if ((input_type == TYPE_EOF) && frame_damaged) begin
      input_info[EOF_ABORTED] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Frame buffer pointers carry a wrap bit, so a full buffer differs from an empty one
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       read_pending;
  logic       read_one;
  logic       read_loss;
  logic       last_write_one;
  logic       marked_loss;

  // Descriptor FIFO: ordered items with the buffer position they follow. A
  // FRAME or FRAME_ONE entry marks a frame word that arrived with the loss
  // flag.
  logic [DESCRIPTOR_INDEX:0]   descriptor_write;
  logic [DESCRIPTOR_INDEX:0]   descriptor_read;
  wire [2:0]  descriptor_type [DESCRIPTOR_DEPTH];
  wire [3:0]  descriptor_info [DESCRIPTOR_DEPTH];
  wire [31:0] descriptor_dword [DESCRIPTOR_DEPTH];
  wire [8:0]  descriptor_position [DESCRIPTOR_DEPTH];
  wire        descriptor_odd [DESCRIPTOR_DEPTH];
  wire        descriptor_loss [DESCRIPTOR_DEPTH];

  // Flow-control FIFO in wire order. Each entry is tagged with the count of
  // ordered items stored before it and leaves once that many have left.
  logic [FLOW_INDEX:0]         flow_write;
  logic [FLOW_INDEX:0]         flow_read;
  wire                         flow_rrdy [FLOW_DEPTH];
  wire                         flow_blocked [FLOW_DEPTH];
  wire                         flow_loss [FLOW_DEPTH];
  wire [DESCRIPTOR_INDEX:0]    flow_tag [FLOW_DEPTH];
  wire [RRDY_WIDTH-1:0]        flow_count [FLOW_DEPTH];
  logic [ACKNOWLEDGE_INDEX:0]  acknowledge_write;
  logic [ACKNOWLEDGE_INDEX:0]  acknowledge_read;
  wire [31:0] acknowledge_dword [ACKNOWLEDGE_DEPTH];

  logic                        spine_free;

  // ---------------------------------------------------------------------------
  // Status of the stores
  // ---------------------------------------------------------------------------

  logic [DESCRIPTOR_INDEX-1:0] descriptor_head;
  logic [DESCRIPTOR_INDEX:0]   descriptor_count;
  logic                        descriptor_empty;
  logic                        descriptor_due;
  logic                        head_marker;
  logic                        buffer_empty;
  logic                        buffer_full;
  logic [8:0]                  read_next;
  logic                        read_next_one;
  logic [FLOW_INDEX-1:0]       flow_head;
  logic [FLOW_INDEX-1:0]       flow_last;
  logic [FLOW_INDEX:0]         flow_used;
  logic                        flow_empty;
  logic                        flow_eligible;
  logic                        head_rrdy;
  logic                        head_blocked;
  logic [RRDY_WIDTH-1:0]       head_count;
  logic [RRDY_WIDTH-1:0]       last_count;
  logic                        acknowledge_full;

  assign descriptor_head  = descriptor_read[DESCRIPTOR_INDEX-1:0];
  assign descriptor_count = descriptor_write - descriptor_read;
  assign descriptor_empty = descriptor_write == descriptor_read;
  assign descriptor_due   = !descriptor_empty && (descriptor_position[descriptor_head] == read_pointer);
  assign head_marker      = (descriptor_type[descriptor_head] == TYPE_FRAME[2:0])
                         || (descriptor_type[descriptor_head] == TYPE_FRAME_ONE[2:0]);
  assign buffer_empty     = write_pointer == read_pointer;
  assign buffer_full      = (write_pointer[8] != read_pointer[8]) && (write_pointer[7:0] == read_pointer[7:0]);

  // The word at read_pointer is a half word when the item after it says so,
  // or when it is the last word written and was written as one
  assign read_next     = read_pointer + 9'd1;
  assign read_next_one = (!descriptor_empty && descriptor_odd[descriptor_head]
                          && (descriptor_position[descriptor_head] == read_next))
                         || (last_write_one && (write_pointer == read_next));

  assign flow_head        = flow_read[FLOW_INDEX-1:0];
  assign flow_last        = flow_write[FLOW_INDEX-1:0] - 1'b1;
  assign flow_used        = flow_write - flow_read;
  assign flow_empty       = flow_write == flow_read;
  assign head_rrdy        = flow_rrdy[flow_head];
  assign head_blocked     = flow_blocked[flow_head];
  assign head_count       = flow_count[flow_head];
  assign last_count       = flow_count[flow_last];
  assign acknowledge_full = (acknowledge_write - acknowledge_read) == ACKNOWLEDGE_DEPTH[ACKNOWLEDGE_INDEX:0];

  // The head entry is due once every ordered item stored before it has
  // left. No ordered item leaves while the head waits for it, so the tag is
  // never passed and the equality holds across the wrap of the counts.
  assign flow_eligible = !flow_empty && (flow_tag[flow_head] == descriptor_read);

  // ---------------------------------------------------------------------------
  // Spine slot, bypass and buffer port
  // ---------------------------------------------------------------------------

  logic send_flow;
  logic send_input_flow;
  logic send_descriptor;
  logic pop_marker;
  logic bypass;
  logic spine_load;
  logic write_now;
  logic read_issue;
  logic frame_dropped;

  // The spine register is the lane's only buffer towards the merge and keeps
  // its word until the merge takes it. A read reserves the spine for the
  // next cycle. Otherwise a due flow-control entry goes first, then the next
  // item in wire order: a due descriptor, or the input word itself when
  // nothing older is stored.
  assign send_flow       = spine_free && flow_eligible;
  assign send_input_flow = spine_free && flow_empty && descriptor_empty && input_flow;
  assign send_descriptor = spine_free && !flow_eligible && descriptor_due && !head_marker;
  assign bypass          = spine_free && !flow_eligible && buffer_empty && descriptor_empty
                           && (input_data || input_ordered);
  assign spine_load      = send_flow || send_input_flow || send_descriptor || bypass;

  // A loss mark needs no spine slot. It arms the flag for the read of its
  // own word, which comes next because the mark holds back every read. It
  // waits for a due flow-control entry, whose tag it would otherwise pass.
  assign pop_marker = descriptor_due && head_marker && !flow_eligible;

  logic send_rrdy;
  logic send_acknowledge;
  logic flow_pop;

  // An RRDY entry leaves with its last RRDY
  assign send_rrdy        = send_flow && head_rrdy;
  assign send_acknowledge = send_flow && !head_rrdy && !head_blocked;
  assign flow_pop         = send_flow && (!head_rrdy || (head_count == {{(RRDY_WIDTH-1){1'b0}}, 1'b1}));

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

  logic last_open;
  logic merge_rrdy;
  logic store_flow;
  logic store_acknowledge;
  logic store_descriptor;
  logic flow_dropped;

  // An RRDY joins the last entry when it holds RRDYs and no ordered item has
  // been stored since, unless that entry is full or leaves in this cycle. An
  // RRDY with the loss flag takes an entry of its own and none joins it, so
  // the flag stays on its own word.
  assign last_open = !flow_empty
                     && !input_loss
                     && !flow_loss[flow_last]
                     && flow_rrdy[flow_last]
                     && (flow_tag[flow_last] == descriptor_write)
                     && (last_count != '1)
                     && !(flow_pop && (flow_used == {{FLOW_INDEX{1'b0}}, 1'b1}));

  assign merge_rrdy        = input_rrdy && !send_input_flow && last_open;
  assign store_flow        = input_flow && !send_input_flow && !merge_rrdy
                             && !(input_acknowledge && acknowledge_full);
  assign store_acknowledge = store_flow && input_acknowledge;
  assign flow_dropped      = input_flow && !send_input_flow && !merge_rrdy && !store_flow;

  // The credit rule keeps a place in the descriptor FIFO and the
  // flow-control FIFO for every word in flight, so neither can overflow
  assign store_descriptor = (input_ordered && !bypass) || (write_now && input_loss);

  // ---------------------------------------------------------------------------
  // Frame buffer pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      read_pending   <= 1'b0;
      last_write_one <= 1'b0;
      marked_loss    <= 1'b0;
      frame_damaged  <= 1'b0;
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
      if (pop_marker) begin
        marked_loss <= 1'b1;
      end else if (read_issue) begin
        marked_loss <= 1'b0;
      end
      if (frame_dropped) begin
        frame_damaged <= 1'b1;
      end else if ((input_type == TYPE_EOF || input_type == TYPE_SOF) && input_ordered) begin
        frame_damaged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_one  <= read_next_one;
      read_loss <= marked_loss;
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
      if (send_descriptor || pop_marker) begin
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
    logic        entry_loss;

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
      entry_loss     <= input_loss;
    end

    assign descriptor_type[entry]     = entry_type;
    assign descriptor_info[entry]     = entry_info;
    assign descriptor_dword[entry]    = entry_dword;
    assign descriptor_position[entry] = entry_position;
    assign descriptor_odd[entry]      = entry_odd;
    assign descriptor_loss[entry]     = entry_loss;
  end

  // ---------------------------------------------------------------------------
  // Flow-control FIFO
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_write <= '0;
      flow_read  <= '0;
    end else begin
      if (store_flow) begin
        flow_write <= flow_write + 1'b1;
      end
      if (flow_pop) begin
        flow_read <= flow_read + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < FLOW_DEPTH; entry++) begin : gen_flow
    logic                      entry_store;
    logic                      entry_merge;
    logic                      entry_send;
    logic                      entry_clock;
    logic                      count_clock;
    logic                      entry_rrdy;
    logic                      entry_blocked;
    logic                      entry_loss;
    logic [DESCRIPTOR_INDEX:0] entry_tag;
    logic [RRDY_WIDTH-1:0]     entry_count;

    assign entry_store = store_flow && (flow_write[FLOW_INDEX-1:0] == FLOW_INDEX'(entry));
    assign entry_merge = merge_rrdy && (flow_last == FLOW_INDEX'(entry));
    assign entry_send  = send_rrdy && (flow_head == FLOW_INDEX'(entry));

    physalis_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_store),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_rrdy    <= input_rrdy;
      entry_blocked <= input_blocked;
      entry_loss    <= input_loss;
      entry_tag     <= descriptor_write;
    end

    // RRDY count: a merge and a send in one cycle cancel
    physalis_clock_gate u_clock_gate_count (
      .clk         (clk),
      .enable      (entry_store || (entry_merge != entry_send)),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (entry_store) begin
        entry_count <= {{(RRDY_WIDTH-1){1'b0}}, 1'b1};
      end else if (entry_merge) begin
        entry_count <= last_count + 1'b1;
      end else begin
        entry_count <= head_count - 1'b1;
      end
    end

    assign flow_rrdy[entry]    = entry_rrdy;
    assign flow_blocked[entry] = entry_blocked;
    assign flow_loss[entry]    = entry_loss;
    assign flow_tag[entry]     = entry_tag;
    assign flow_count[entry]   = entry_count;
  end

  // ---------------------------------------------------------------------------
  // Acknowledgement FIFO
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_write <= '0;
      acknowledge_read  <= '0;
    end else begin
      if (store_acknowledge) begin
        acknowledge_write <= acknowledge_write + 1'b1;
      end
      if (send_acknowledge) begin
        acknowledge_read <= acknowledge_read + 1'b1;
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
  // Receive credit
  // ---------------------------------------------------------------------------

  // A credit is granted only while the descriptor FIFO and the flow-control
  // FIFO keep a place for every word whose credit is out, this one included
  logic [CREDIT_WIDTH-1:0] outstanding;
  logic                    grant;

  assign grant = (CREDIT_WIDTH'(descriptor_count) + outstanding < CREDIT_WIDTH'(DESCRIPTOR_DEPTH))
                 && (CREDIT_WIDTH'(flow_used) + outstanding < CREDIT_WIDTH'(FLOW_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= CREDIT_WIDTH'(RXQ_CREDITS);
      rxq_credit  <= 1'b0;
    end else begin
      outstanding <= outstanding - CREDIT_WIDTH'(input_valid) + CREDIT_WIDTH'(grant);
      rxq_credit  <= grant;
    end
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
    if (head_rrdy) begin
      flow_dword = PRIMITIVE_RRDY_NORMAL;
    end else if (head_blocked) begin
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
      spine_word      <= {read_loss, read_one ? TYPE_FRAME_ONE[2:0] : TYPE_FRAME[2:0], 4'h0, buffer_read_data};
      spine_primitive <= 1'b0;
    end else if (flow_eligible) begin
      spine_word      <= {flow_loss[flow_head], TYPE_PRIM_FLOW[2:0], 4'h0, 32'h0, flow_dword};
      spine_primitive <= 1'b1;
    end else if (!descriptor_empty) begin
      spine_word      <= {descriptor_loss[descriptor_head], descriptor_type[descriptor_head],
                          descriptor_info[descriptor_head], 32'h0, descriptor_dword[descriptor_head]};
      spine_primitive <= 1'b1;
    end else begin
      spine_word      <= {input_loss, input_type[2:0], input_info, input_data ? input_word[63:32] : 32'h0,
                          input_dword};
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
      word_dropped     <= flow_dropped || frame_dropped;
      reserved_dropped <= input_reserved;
    end
  end

endmodule
