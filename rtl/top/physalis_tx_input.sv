// =============================================================================
// physalis_tx_input.sv
// Transmit stream input registers, lane readies and spine
// =============================================================================

module physalis_tx_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pe_tx_valid,
  output logic [3:0]  pe_tx_ready,
  input  logic [1:0]  pe_tx_lane,
  input  logic [3:0]  pe_tx_type,
  input  logic [63:0] pe_tx_data,

  output logic        spine_valid,
  output logic [1:0]  spine_lane,
  output logic [3:0]  spine_type,
  output logic [63:0] spine_data,

  input  logic [3:0]  lane_room,
  input  logic [3:0]  lane_flushing
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        accept;
  logic        input_valid;
  logic [1:0]  input_lane;
  logic [3:0]  input_type;
  logic [63:0] input_data;

  assign accept = pe_tx_valid && pe_tx_ready[pe_tx_lane];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_lane <= pe_tx_lane;
    input_type <= pe_tx_type;
    input_data <= pe_tx_data;
  end

  // ---------------------------------------------------------------------------
  // Spine towards the lane buffers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_lane <= input_lane;
    spine_type <= input_type;
    spine_data <= input_data;
  end

  // ---------------------------------------------------------------------------
  // Lane readies
  // ---------------------------------------------------------------------------

  // A lane takes at most one word every other cycle. Its buffer reads are
  // never in consecutive cycles either, so a word always reaches the buffer
  // port within two cycles of its arrival. lane_room is registered in the
  // lane with margin for the words still on the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_tx_ready <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        pe_tx_ready[lane] <= lane_room[lane] && !lane_flushing[lane]
                             && !(accept && (pe_tx_lane == 2'(lane)));
      end
    end
  end

endmodule
