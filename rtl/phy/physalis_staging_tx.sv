// =============================================================================
// physalis_staging_tx.sv
// Transmit staging FIFO, credit return and frame requests
// =============================================================================

module physalis_staging_tx
  import physalis_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  core_rst_n,     // asynchronous reset port, for assertions
  /* verilator lint_on UNUSEDSIGNAL */

  // Partition ports. The info field is zero on transmit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_WIDTH-1:0] txq_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  txq_valid,
  output logic                  txq_credit,
  output logic                  txq_start,

  // Link state from the sequencer
  input  logic                  link_open,

  // Transmit path
  input  logic                  start_request,
  output logic [3:0]            word_type,
  output logic [DATA_WIDTH-1:0] word_data,
  output logic                  word_valid,
  input  logic                  word_take,

  // Transmit word dropped while the link is down
  output logic                  dropped
);

  // The head register is one of the STAGING_DEPTH entries
  localparam int ARRAY_DEPTH   = STAGING_DEPTH - 1;
  localparam int ENTRY_WIDTH   = 4 + DATA_WIDTH;
  localparam int COUNT_WIDTH   = $clog2(STAGING_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(ARRAY_DEPTH);
  localparam int PENDING_WIDTH = $clog2(2 * STAGING_DEPTH + 2);
  localparam int FLIGHT_WIDTH  = $clog2(TXQ_ANSWER_CYCLES + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(ARRAY_DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Input flops
  // ---------------------------------------------------------------------------

  logic                   in_valid;
  logic [ENTRY_WIDTH-1:0] in_data;
  logic [3:0]             in_type;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= txq_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {txq_data[71:68], txq_data[DATA_WIDTH-1:0]};
  end

  assign in_type = in_data[ENTRY_WIDTH-1 -: 4];

  // ---------------------------------------------------------------------------
  // Frame tracking
  // ---------------------------------------------------------------------------

  logic in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_open) begin
      in_frame <= 1'b0;
    end else if (in_valid && in_type == TYPE_SOF) begin
      in_frame <= 1'b1;
    end else if (in_valid && in_type == TYPE_EOF) begin
      in_frame <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register and array
  // ---------------------------------------------------------------------------

  // Packed, as in the receive staging FIFO
  logic [ARRAY_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fill;
  logic                     array_empty;
  logic                     take;
  logic                     head_free;
  logic                     pop;
  logic                     load_input;
  logic                     push;

  assign array_empty = fill == '0;
  assign take        = word_valid & word_take;
  assign head_free   = ~word_valid | take;
  assign pop         = link_open & head_free & ~array_empty;
  assign load_input  = link_open & head_free & array_empty & in_valid;
  assign push        = link_open & in_valid & ~load_input;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_open) begin
      word_valid <= 1'b0;
    end else if (head_free) begin
      word_valid <= pop | load_input;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {word_type, word_data} <= entries[read_pointer];
    end else if (load_input) begin
      {word_type, word_data} <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_open) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_WIDTH'(1);
      end
      if (push && !pop) begin
        fill <= fill + COUNT_WIDTH'(1);
      end else if (pop && !push) begin
        fill <= fill - COUNT_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------

  // On link loss every held entry and every arriving word is freed at once,
  // so the pulses are counted and returned one a cycle.
  logic [PENDING_WIDTH-1:0] freed;
  logic [PENDING_WIDTH-1:0] pending;
  logic                     credit_next;

  assign dropped = in_valid & ~link_open;

  always_comb begin
    if (link_open) begin
      freed = PENDING_WIDTH'(take);
    end else begin
      freed = PENDING_WIDTH'(fill) + PENDING_WIDTH'(word_valid) + PENDING_WIDTH'(in_valid);
    end
  end

  assign credit_next = (pending != '0) | (freed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= '0;
      txq_credit <= 1'b0;
    end else begin
      pending    <= pending + freed - PENDING_WIDTH'(credit_next);
      txq_credit <= credit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame and primitive requests
  // ---------------------------------------------------------------------------

  // A request goes out in every dword slot outside a frame while staging
  // has room for the answers of all requests in flight, this one included.
  // Requests stop when an SOF reaches the input flop and start again after
  // its EOF. An answer still in flight then joins the queue as a new item.
  logic [TXQ_ANSWER_CYCLES-2:0] answer_due;
  logic [FLIGHT_WIDTH-1:0]      in_flight;
  logic [COUNT_WIDTH:0]         committed;
  logic                         room;
  logic                         frame_arriving;
  logic                         start_next;

  assign committed      = (COUNT_WIDTH + 1)'(fill) + (COUNT_WIDTH + 1)'(word_valid) + (COUNT_WIDTH + 1)'(in_valid)
                        + (COUNT_WIDTH + 1)'(in_flight);
  assign room           = committed < (COUNT_WIDTH + 1)'(STAGING_DEPTH);
  assign frame_arriving = in_valid & (in_type == TYPE_SOF);
  assign start_next     = start_request & link_open & ~in_frame & ~frame_arriving & room;

  // answer_due[0] is high one cycle before an answer reaches the input flop.
  // txq_start is the first stage of the delay line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txq_start  <= 1'b0;
      answer_due <= '0;
      in_flight  <= '0;
    end else begin
      txq_start  <= start_next;
      answer_due <= {txq_start, answer_due[TXQ_ANSWER_CYCLES-2:1]};
      in_flight  <= in_flight + FLIGHT_WIDTH'(start_next) - FLIGHT_WIDTH'(answer_due[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // rst_n holds a random value for two edges after power-up, so the
  // asynchronous reset port also disables each assertion.

  word_type_sent: assert property (
    @(posedge clk) disable iff (!core_rst_n || !rst_n)
    !in_valid || (in_type != TYPE_NONE)
  );

  push_into_free_entry: assert property (
    @(posedge clk) disable iff (!core_rst_n || !rst_n)
    !push || pop || (fill < COUNT_WIDTH'(ARRAY_DEPTH))
  );

endmodule
