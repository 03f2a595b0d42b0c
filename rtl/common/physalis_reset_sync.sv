// =============================================================================
// physalis_reset_sync.sv
// Reset synchronizer with synchronous assertion stages
// =============================================================================

module physalis_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] sync_stage;
  logic [1:0]        assert_stage;

  // Asynchronous assertion, synchronized release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], 1'b1};
    end
  end

  // The assertion from the chain above is asynchronous to clk. Two plain
  // flops follow so that every synchronous-reset flop of the domain sees
  // the assertion on the same edge.
  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], sync_stage[STAGES-1]};
  end

  // Held inactive in scan shift
  assign rst_n_out = scan_mode | assert_stage[1];

endmodule
