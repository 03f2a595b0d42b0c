// =============================================================================
// physalis_staging_rx.sv
// Receive staging FIFO with credit flow control
// =============================================================================

module physalis_staging_rx
  import physalis_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Words from the receive path
  input  logic [WORD_WIDTH-1:0] receive_data,
  input  logic                  receive_valid,
  input  logic                  receive_open,

  // Events from the sequencer
  input  logic                  event_valid,
  input  logic [3:0]            event_info,
  input  logic [1:0]            event_rate,
  output logic                  event_ready,
  input  logic [3:0]            events_ahead,
  input  logic                  events_ahead_held,
  input  logic                  held_change_queued,
  input  logic                  held_change_withdrawn,

  // Partition ports
  output logic [WORD_WIDTH-1:0] rxq_data,
  output logic                  rxq_valid,
  input  logic                  rxq_credit,

  // Receive word dropped, staging full
  output logic                  overflow
);

  localparam int COUNT_WIDTH   = $clog2(STAGING_DEPTH + 1);
  localparam int POINTER_WIDTH = $clog2(STAGING_DEPTH);
  localparam int CREDIT_WIDTH  = $clog2(RXQ_CREDITS + 1);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(STAGING_DEPTH - 1);

  // A mark can wait behind the sequencer's 8 queued events and one held change
  localparam int MARK_DEPTH = 10;

  // ---------------------------------------------------------------------------
  // Merge receive words and events
  // ---------------------------------------------------------------------------

  // A receive word and an event in the same cycle: the word goes first and
  // the event waits in the sequencer for the next free cycle. An event
  // also waits while the word ahead of it could take the last place but
  // one, so that an event is never dropped. A word that arrives while an
  // event offered in an earlier cycle still waits is marked behind it and
  // finds no place, so that no word passes an event.
  logic                   take_word;
  logic                   take_event;
  logic                   event_room;
  logic [WORD_WIDTH-1:0]  event_word;
  logic [WORD_WIDTH-1:0]  merge_data;
  logic                   merge_valid;
  logic                   merge_behind;
  logic [3:0]             merge_ahead;
  logic                   merge_ahead_held;
  logic [COUNT_WIDTH-1:0] fill;

  assign take_word   = receive_valid & receive_open;
  assign event_room  = (fill + COUNT_WIDTH'(merge_valid)) < COUNT_WIDTH'(STAGING_DEPTH - 1);
  assign take_event  = event_valid & ~take_word & event_room;
  assign event_ready = take_event;

  assign event_word = {TYPE_EVENT, event_info, (DATA_WIDTH - 2)'(0), event_rate};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid      <= 1'b0;
      merge_behind     <= 1'b0;
      merge_ahead      <= '0;
      merge_ahead_held <= 1'b0;
    end else begin
      merge_valid      <= take_word | take_event;
      merge_behind     <= take_word & (events_ahead != '0);
      merge_ahead      <= take_word ? events_ahead : '0;
      merge_ahead_held <= take_word & events_ahead_held;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      merge_data <= receive_data;
    end else begin
      merge_data <= event_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Credit
  // ---------------------------------------------------------------------------

  logic                    credit_return;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    credit_available;
  logic                    send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= rxq_credit;
    end
  end

  assign credit_available = credit_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDIT_WIDTH'(RXQ_CREDITS);
    end else if (send && !credit_return) begin
      credit_count <= credit_count - CREDIT_WIDTH'(1);
    end else if (!send && credit_return) begin
      credit_count <= credit_count + CREDIT_WIDTH'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO with bypass
  // ---------------------------------------------------------------------------

  // Packed, so that synthesis builds no memory read port, which would take
  // a second copy of the read pointer
  logic [STAGING_DEPTH-1:0][WORD_WIDTH-1:0] entries;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fill_after_pop;
  logic                     empty;
  logic                     bypass;
  logic                     pop;
  logic                     push;
  logic                     room;
  logic                     drop;

  logic [3:0] merge_type;
  logic       merge_frame;
  logic       merge_start;
  logic       merge_end;

  assign merge_type  = merge_data[WORD_WIDTH-1:WORD_WIDTH-4];
  assign merge_frame = (merge_type == TYPE_FRAME) | (merge_type == TYPE_FRAME_ONE);
  assign merge_start = merge_type == TYPE_SOF;
  assign merge_end   = merge_type == TYPE_EOF;

  // The last place is kept for an EOF, so that a frame that lost words in
  // staging still ends, with its damage in the EOF status. A word behind a
  // waiting event finds no place.
  assign empty          = fill == '0;
  assign bypass         = merge_valid & ~merge_behind & empty & credit_available;
  assign pop            = ~empty & credit_available;
  assign fill_after_pop = fill - COUNT_WIDTH'(pop);
  assign room           = ~merge_behind
                        & (merge_end ? (fill_after_pop < COUNT_WIDTH'(STAGING_DEPTH))
                                     : (fill_after_pop < COUNT_WIDTH'(STAGING_DEPTH - 1)));
  assign push           = merge_valid & ~bypass & room;
  assign drop           = merge_valid & ~bypass & ~room;
  assign send           = bypass | pop;
  assign overflow       = drop;

  // ---------------------------------------------------------------------------
  // Loss marking
  // ---------------------------------------------------------------------------

  // A dropped SOF, EOF or primitive marks the first word kept after it on
  // the wire. Events that came before it still wait to enter, so the mark
  // is set that many words ahead, and moves one word nearer with each word
  // kept. A dropped SOF or frame word marks the EOF that closes the frame
  // as aborted.
  //
  // A mark that counted a held change stays apart until the sequencer
  // reports the change queued, or withdrawn and never to be sent. It then
  // joins the others, one word nearer if withdrawn.
  logic [MARK_DEPTH-1:0] loss_marks;
  logic [MARK_DEPTH-1:0] held_marks;
  logic [MARK_DEPTH-1:0] loss_marks_next;
  logic [MARK_DEPTH-1:0] held_marks_next;
  logic [MARK_DEPTH-1:0] new_mark;
  logic                  loss_pending;
  logic                  frame_damaged;
  logic                  keep;
  logic                  mark_drop;
  logic [WORD_WIDTH-1:0] kept_data;

  assign keep         = push | bypass;
  assign mark_drop    = drop & ~merge_frame;
  assign new_mark     = mark_drop ? (MARK_DEPTH'(1) << merge_ahead) : '0;
  assign loss_pending = loss_marks[0] | held_marks[0];

  always_comb begin
    loss_marks_next = keep ? (loss_marks >> 1) : loss_marks;
    held_marks_next = keep ? (held_marks >> 1) : held_marks;
    if (merge_ahead_held) begin
      held_marks_next = held_marks_next | new_mark;
    end else begin
      loss_marks_next = loss_marks_next | new_mark;
    end
    if (held_change_queued) begin
      loss_marks_next = loss_marks_next | held_marks_next;
      held_marks_next = '0;
    end else if (held_change_withdrawn) begin
      loss_marks_next = loss_marks_next | (held_marks_next >> 1);
      held_marks_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_marks    <= '0;
      held_marks    <= '0;
      frame_damaged <= 1'b0;
    end else begin
      loss_marks <= loss_marks_next;
      held_marks <= held_marks_next;
      if (drop && (merge_frame || merge_start)) begin
        frame_damaged <= 1'b1;
      end else if ((merge_valid && merge_end) || (keep && merge_start)) begin
        frame_damaged <= 1'b0;
      end
    end
  end

  always_comb begin
    kept_data            = merge_data;
    kept_data[WORD_LOSS] = loss_pending;
    if (merge_end && frame_damaged) begin
      kept_data[DATA_WIDTH + EOF_ABORTED] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
      entries[write_pointer] <= kept_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output flops
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxq_valid <= 1'b0;
    end else begin
      rxq_valid <= send;
    end
  end

  logic [WORD_WIDTH-1:0] head_entry;

  assign head_entry = entries[read_pointer];

  // Type and info reset to NONE so that the top never sees an unknown word
  // type, the payload needs no reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxq_data[WORD_WIDTH-1:DATA_WIDTH] <= '0;
    end else if (pop) begin
      rxq_data[WORD_WIDTH-1:DATA_WIDTH] <= head_entry[WORD_WIDTH-1:DATA_WIDTH];
    end else if (bypass) begin
      rxq_data[WORD_WIDTH-1:DATA_WIDTH] <= kept_data[WORD_WIDTH-1:DATA_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rxq_data[DATA_WIDTH-1:0] <= head_entry[DATA_WIDTH-1:0];
    end else if (bypass) begin
      rxq_data[DATA_WIDTH-1:0] <= kept_data[DATA_WIDTH-1:0];
    end
  end

endmodule
