// =============================================================================
// physalis_ring_node.sv
// Register ring node of one lane
// =============================================================================

module physalis_ring_node
  import physalis_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Ring from the west neighbour
  input  logic                       ring_in_valid,
  input  logic                       ring_in_cmd,
  input  logic                       ring_in_write,
  input  logic                       ring_in_error,
  input  logic [RING_SEL_WIDTH-1:0]  ring_in_sel,
  input  logic [RING_ADDR_WIDTH-1:0] ring_in_addr,
  input  logic [RING_DATA_WIDTH-1:0] ring_in_data,

  // Ring to the east neighbour
  output logic                       ring_out_valid,
  output logic                       ring_out_cmd,
  output logic                       ring_out_write,
  output logic                       ring_out_error,
  output logic [RING_SEL_WIDTH-1:0]  ring_out_sel,
  output logic [RING_ADDR_WIDTH-1:0] ring_out_addr,
  output logic [RING_DATA_WIDTH-1:0] ring_out_data,

  // Register file access
  output logic                       access_valid,
  output logic                       access_write,
  output logic [RING_ADDR_WIDTH-1:0] access_addr,
  output logic [RING_DATA_WIDTH-1:0] access_write_data,
  input  logic [RING_DATA_WIDTH-1:0] access_read_data,
  input  logic                       access_error
);

  // ---------------------------------------------------------------------------
  // Input flops
  // ---------------------------------------------------------------------------

  logic                       in_valid;
  logic                       in_cmd;
  logic                       in_write;
  logic                       in_error;
  logic [RING_SEL_WIDTH-1:0]  in_sel;
  logic [RING_ADDR_WIDTH-1:0] in_addr;
  logic [RING_DATA_WIDTH-1:0] in_data;

  // Control fields are reset so that no control output is unknown after
  // reset. Address and data are qualified by valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_cmd   <= 1'b0;
      in_write <= 1'b0;
      in_error <= 1'b0;
      in_sel   <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_cmd   <= ring_in_cmd;
      in_write <= ring_in_write;
      in_error <= ring_in_error;
      in_sel   <= ring_in_sel;
    end
  end

  always_ff @(posedge clk) begin
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Serve or pass
  // ---------------------------------------------------------------------------

  logic serve;

  assign serve = in_valid & in_cmd & (in_sel == RING_SEL_WIDTH'(1));

  assign access_valid      = serve;
  assign access_write      = in_write;
  assign access_addr       = in_addr;
  assign access_write_data = in_data;

  // Middle stage, aligned with the registered read data of the register file
  logic                       middle_valid;
  logic                       middle_served;
  logic                       middle_cmd;
  logic                       middle_write;
  logic                       middle_error;
  logic [RING_SEL_WIDTH-1:0]  middle_sel;
  logic [RING_ADDR_WIDTH-1:0] middle_addr;
  logic [RING_DATA_WIDTH-1:0] middle_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid  <= 1'b0;
      middle_served <= 1'b0;
      middle_cmd    <= 1'b0;
      middle_write  <= 1'b0;
      middle_error  <= 1'b0;
      middle_sel    <= '0;
    end else begin
      middle_valid  <= in_valid;
      middle_served <= serve;
      middle_cmd    <= in_cmd & ~serve;
      middle_write  <= in_write;
      middle_error  <= in_error;
      if (in_cmd && !serve) begin
        middle_sel <= in_sel - RING_SEL_WIDTH'(1);
      end else begin
        middle_sel <= in_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    middle_addr <= in_addr;
    middle_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Output flops
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_cmd   <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_error <= 1'b0;
      ring_out_sel   <= '0;
    end else begin
      ring_out_valid <= middle_valid;
      ring_out_cmd   <= middle_cmd;
      ring_out_write <= middle_write;
      ring_out_sel   <= middle_sel;
      if (middle_served) begin
        ring_out_error <= access_error;
      end else begin
        ring_out_error <= middle_error;
      end
    end
  end

  // A served write answers with its own write data
  always_ff @(posedge clk) begin
    ring_out_addr <= middle_addr;
    if (middle_served && !middle_write) begin
      ring_out_data <= access_read_data;
    end else begin
      ring_out_data <= middle_data;
    end
  end

endmodule
