// =============================================================================
// physalis_clock_mux.sv
// Test clock mux selecting scan_clk in scan mode
// =============================================================================

module physalis_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static in every mode, so the select never switches a running clock
  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
