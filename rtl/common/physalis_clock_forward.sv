// =============================================================================
// physalis_clock_forward.sv
// Forwarded transmit clock driver
// =============================================================================

module physalis_clock_forward (
  input  logic clk,
  output logic clk_out
);

  // The forwarded clock is timed against the launch flops' clock-to-Q. This
  // cell stands for that matched delay, so it keeps its name through synthesis
  // and the flow sizes it against the launch flops.
  BUFx2_ASAP7_75t_R u_match (
    .A (clk),
    .Y (clk_out)
  );

endmodule
