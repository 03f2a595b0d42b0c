// =============================================================================
// BUFx2_ASAP7_75t_R.sv
// Behavioural buffer for simulation outside sign-off
// =============================================================================

module BUFx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
