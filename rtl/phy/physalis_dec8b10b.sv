// =============================================================================
// physalis_dec8b10b.sv
// 8b/10b decoder with running disparity check
// =============================================================================

module physalis_dec8b10b (
  input  logic       clk,
  input  logic       rst_n,              // synchronous, running disparity to negative

  // Code in, one character per cycle at most
  input  logic       code_valid,
  input  logic [9:0] code,               // {j,h,g,f,i,e,d,c,b,a}, a is received first

  // First stage, one cycle after the code
  output logic       char_valid,
  output logic [7:0] char_data,          // HGFEDCBA
  output logic       char_k,
  output logic       code_violation,     // in no column of the code table

  // Second stage, one cycle after the first
  output logic       check_valid,
  output logic       disparity_error     // valid code from the column of the other disparity
);

  // ---------------------------------------------------------------------------
  // Sub-blocks
  // ---------------------------------------------------------------------------

  logic [5:0] block6;   // abcdei, a in bit 5
  logic [3:0] block4;   // fghj, f in bit 3

  assign block6 = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign block4 = {code[6], code[7], code[8], code[9]};

  // 6b table, both columns
  logic [4:0] value6;
  logic       valid6;

  always_comb begin
    valid6 = 1'b1;
    case (block6)
      6'b100111, 6'b011000: value6 = 5'd0;
      6'b011101, 6'b100010: value6 = 5'd1;
      6'b101101, 6'b010010: value6 = 5'd2;
      6'b110001:            value6 = 5'd3;
      6'b110101, 6'b001010: value6 = 5'd4;
      6'b101001:            value6 = 5'd5;
      6'b011001:            value6 = 5'd6;
      6'b111000, 6'b000111: value6 = 5'd7;
      6'b111001, 6'b000110: value6 = 5'd8;
      6'b100101:            value6 = 5'd9;
      6'b010101:            value6 = 5'd10;
      6'b110100:            value6 = 5'd11;
      6'b001101:            value6 = 5'd12;
      6'b101100:            value6 = 5'd13;
      6'b011100:            value6 = 5'd14;
      6'b010111, 6'b101000: value6 = 5'd15;
      6'b011011, 6'b100100: value6 = 5'd16;
      6'b100011:            value6 = 5'd17;
      6'b010011:            value6 = 5'd18;
      6'b110010:            value6 = 5'd19;
      6'b001011:            value6 = 5'd20;
      6'b101010:            value6 = 5'd21;
      6'b011010:            value6 = 5'd22;
      6'b111010, 6'b000101: value6 = 5'd23;
      6'b110011, 6'b001100: value6 = 5'd24;
      6'b100110:            value6 = 5'd25;
      6'b010110:            value6 = 5'd26;
      6'b110110, 6'b001001: value6 = 5'd27;
      6'b001110, 6'b001111,
      6'b110000:            value6 = 5'd28;
      6'b101110, 6'b010001: value6 = 5'd29;
      6'b011110, 6'b100001: value6 = 5'd30;
      6'b101011, 6'b010100: value6 = 5'd31;
      default: begin
        value6 = 5'd0;
        valid6 = 1'b0;
      end
    endcase
  end

  // 4b table, K28 with negative 6b sub-block takes the complement of the
  // balanced codes
  logic       k28;
  logic       k28_positive;
  logic [3:0] block4_table;
  logic [2:0] value4;
  logic       balanced4;

  assign k28          = (block6 == 6'b001111) | (block6 == 6'b110000);
  assign k28_positive = block6 == 6'b110000;
  assign balanced4    = (block4 == 4'b1001) | (block4 == 4'b0101) | (block4 == 4'b1010) | (block4 == 4'b0110);
  assign block4_table = (k28_positive && balanced4) ? ~block4 : block4;

  always_comb begin
    case (block4_table)
      4'b1011, 4'b0100: value4 = 3'd0;
      4'b1001:          value4 = 3'd1;
      4'b0101:          value4 = 3'd2;
      4'b1100, 4'b0011: value4 = 3'd3;
      4'b1101, 4'b0010: value4 = 3'd4;
      4'b1010:          value4 = 3'd5;
      4'b0110:          value4 = 3'd6;
      default:          value4 = 3'd7;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Disparity of each sub-block
  // ---------------------------------------------------------------------------

  // A sub-block either leaves the running disparity alone or forces it, and
  // a forcing sub-block is legal after one disparity only:
  //   more ones, or 000111 / 0011: sets positive
  //   more zeros, or 111000 / 1100: sets negative
  //   unbalanced: needs the opposite disparity before it
  //   000111, 111000, 0011, 1100: need the disparity they set
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       heavy6;
  logic       light6;
  logic       sets6;
  logic       result6;
  logic       needs6;
  logic       heavy4;
  logic       light4;
  logic       sets4;
  logic       result4;
  logic       needs4;

  assign ones6   = 3'(block6[0]) + 3'(block6[1]) + 3'(block6[2]) + 3'(block6[3]) + 3'(block6[4]) + 3'(block6[5]);
  assign ones4   = 3'(block4[0]) + 3'(block4[1]) + 3'(block4[2]) + 3'(block4[3]);
  assign heavy6  = ones6 > 3'd3;
  assign light6  = ones6 < 3'd3;
  assign sets6   = heavy6 | light6 | (block6 == 6'b000111) | (block6 == 6'b111000);
  assign result6 = heavy6 | (block6 == 6'b000111);
  assign needs6  = light6 | (block6 == 6'b000111);
  assign heavy4  = ones4 > 3'd2;
  assign light4  = ones4 < 3'd2;
  assign sets4   = heavy4 | light4 | (block4 == 4'b0011) | (block4 == 4'b1100);
  assign result4 = heavy4 | (block4 == 4'b0011);
  assign needs4  = light4 | (block4 == 4'b0011);

  // ---------------------------------------------------------------------------
  // Code table membership
  // ---------------------------------------------------------------------------

  // The 4b sub-block must fit the disparity that the 6b sub-block forces.
  // The alternate x.7 follows only e = i = 1 (D17, D18, D20), e = i = 0
  // (D11, D13, D14) and the K23, K27, K28, K29 and K30 sub-blocks. The
  // primary x.7 never follows e = i or K28.
  logic ends_ones;
  logic ends_zeros;
  logic k_seven6;
  logic valid4;
  logic valid;
  logic k_char;

  assign ends_ones  = block6[1] & block6[0] & ~sets6;
  assign ends_zeros = ~block6[1] & ~block6[0] & ~sets6;

  always_comb begin
    case (block6)
      6'b111010, 6'b000101,
      6'b110110, 6'b001001,
      6'b101110, 6'b010001,
      6'b011110, 6'b100001,
      6'b001111, 6'b110000: k_seven6 = 1'b1;
      default:              k_seven6 = 1'b0;
    endcase
  end

  assign valid4 = (block4 != 4'b0000) & (block4 != 4'b1111);

  assign valid = valid6
               & valid4
               & ~(sets6 & sets4 & (needs4 != result6))
               & ~((block4 == 4'b0111) & ~ends_ones & ~k_seven6)
               & ~((block4 == 4'b1000) & ~ends_zeros & ~k_seven6)
               & ~((block4 == 4'b1110) & (ends_ones | k28))
               & ~((block4 == 4'b0001) & (ends_zeros | k28));

  assign k_char = k28 | (k_seven6 & ((block4 == 4'b0111) | (block4 == 4'b1000)));

  // ---------------------------------------------------------------------------
  // Stage 1: decode, and the disparity outcome for either disparity before it
  // ---------------------------------------------------------------------------

  logic middle_negative;
  logic middle_positive;
  logic after_negative;
  logic after_positive;
  logic error_negative;
  logic error_positive;

  assign middle_negative = sets6 ? result6 : 1'b0;
  assign middle_positive = sets6 ? result6 : 1'b1;
  assign after_negative  = sets4 ? result4 : middle_negative;
  assign after_positive  = sets4 ? result4 : middle_positive;
  assign error_negative  = (sets6 & needs6) | (sets4 & (needs4 != middle_negative));
  assign error_positive  = (sets6 & ~needs6) | (sets4 & (needs4 != middle_positive));

  logic flip_negative;
  logic flip_positive;
  logic error_if_negative;
  logic error_if_positive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      char_valid <= 1'b0;
    end else begin
      char_valid <= code_valid;
    end
  end

  always_ff @(posedge clk) begin
    char_data         <= {value4, value6};
    char_k            <= k_char;
    code_violation    <= code_valid & ~valid;
    flip_negative     <= code_valid & after_negative;
    flip_positive     <= code_valid & ~after_positive;
    error_if_negative <= code_valid & valid & error_negative;
    error_if_positive <= code_valid & valid & error_positive;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: running disparity loop, a select and an XOR
  // ---------------------------------------------------------------------------

  logic running_disparity;   // 1 = positive

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_disparity <= 1'b0;
      check_valid       <= 1'b0;
      disparity_error   <= 1'b0;
    end else begin
      running_disparity <= running_disparity ^ (running_disparity ? flip_positive : flip_negative);
      check_valid       <= char_valid;
      disparity_error   <= running_disparity ? error_if_positive : error_if_negative;
    end
  end

endmodule
