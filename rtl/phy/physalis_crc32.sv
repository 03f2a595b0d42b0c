// =============================================================================
// physalis_crc32.sv
// Frame CRC-32, one character per cycle
// =============================================================================

module physalis_crc32 (
  input  logic        clk,
  input  logic        rst_n,    // synchronous, loads the seed
  input  logic        init,     // load the seed, wins over enable
  input  logic        enable,   // fold data into the remainder
  input  logic [7:0]  data,     // one character, HGFEDCBA
  output logic [31:0] crc       // CRC field for the data so far, first character in [7:0]
);

  // Bits enter MSB first, characters in wire order, as in the frame CRC that
  // takes dword bit 31 first. This is the non-reflected form of the
  // polynomial, so it differs from the Ethernet FCS bit order.
  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] SEED       = 32'hFFFF_FFFF;

  logic [31:0] remainder;

  function automatic logic [31:0] fold(input logic [31:0] value, input logic [7:0] character);
    logic feedback;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      feedback = value[31] ^ character[bit_index];
      value    = {value[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return value;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      remainder <= SEED;
    end else if (enable) begin
      remainder <= fold(remainder, data);
    end
  end

  // Complemented remainder, bits 31:24 sent first
  assign crc = ~{remainder[7:0], remainder[15:8], remainder[23:16], remainder[31:24]};

endmodule
