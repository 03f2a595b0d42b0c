// =============================================================================
// fakeram_256x64.sv
// Behavioural 256x64 SRAM with true write, for simulation only
// =============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // A write cycle reads the old word, as the kit model does. An unknown
  // address or write enable corrupts the whole array.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (int entry = 0; entry < 256; entry++) begin
          memory[entry] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
