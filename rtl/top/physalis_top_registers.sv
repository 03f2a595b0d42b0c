// =============================================================================
// physalis_top_registers.sv
// Top ring node and top-level status registers
// =============================================================================

// Register map of instance select 0. Addresses count 32-bit registers.
// Counters are 8 bits wide, saturate at 255 and clear on read. A read in the
// cycle of an increment returns the old value and leaves 1. Writes to mapped
// registers are ignored and answered without error. Any other address is
// answered with the error bit set.
//
//   Address        Name                 Access  Bits
//   0x000          IDENTIFICATION       ro      [31:0] 0x5048_4C01
//   0x001          FLUSH_STATUS         ro      [3:0]  transmit flush in progress, lane 3..0
//   0x010 + 4*N    RX_DROPPED_N         rc      [7:0]  receive words dropped on a full store
//   0x011 + 4*N    RESERVED_DROPPED_N   rc      [7:0]  reserved-type words dropped, both directions
//   0x012 + 4*N    TX_DROPPED_N         rc      [7:0]  transmit words dropped out of frame sequence
//   0x013 + 4*N    FLUSH_COUNT_N        rc      [7:0]  transmit flushes on link down

module physalis_top_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        launch_valid,
  input  logic        launch_write,
  input  logic [3:0]  launch_select,
  input  logic [11:0] launch_address,
  input  logic [31:0] launch_data,

  output logic        ring_out_valid,
  output logic        ring_out_cmd,
  output logic        ring_out_write,
  output logic        ring_out_error,
  output logic [3:0]  ring_out_sel,
  output logic [11:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic [3:0]  rx_dropped,
  input  logic [3:0]  rx_reserved,
  input  logic [3:0]  tx_reserved,
  input  logic [3:0]  tx_dropped,
  input  logic [3:0]  flush_started,
  input  logic [3:0]  flushing
);

  localparam logic [31:0] IDENTIFICATION = 32'h5048_4C01;

  // ---------------------------------------------------------------------------
  // Entry register
  // ---------------------------------------------------------------------------

  logic        entry_valid;
  logic        entry_write;
  logic [3:0]  entry_select;
  logic [11:0] entry_address;
  logic [31:0] entry_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= launch_valid;
    end
  end

  // The command fields are held ring_clk data: load them only with the
  // synchronized launch, so the crossing stays qualified
  always_ff @(posedge clk) begin
    if (launch_valid) begin
      entry_write   <= launch_write;
      entry_select  <= launch_select;
      entry_address <= launch_address;
      entry_data    <= launch_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode and read
  // ---------------------------------------------------------------------------

  logic        serve;
  logic        counter_address;
  logic        mapped;
  logic [1:0]  read_lane;
  logic [1:0]  read_counter;
  logic [31:0] read_data;
  logic [15:0] clear;

  logic [15:0][7:0] counter;

  assign serve           = entry_valid && (entry_select == 4'd0);
  assign counter_address = entry_address[11:4] == 8'h01;
  assign read_lane       = entry_address[3:2];
  assign read_counter    = entry_address[1:0];
  assign mapped          = counter_address || (entry_address == 12'h000) || (entry_address == 12'h001);

  always_comb begin
    read_data = 32'h0;
    if (entry_address == 12'h000) begin
      read_data = IDENTIFICATION;
    end else if (entry_address == 12'h001) begin
      read_data = {28'h0, flushing};
    end else if (counter_address) begin
      read_data = {24'h0, counter[entry_address[3:0]]};
    end
  end

  always_comb begin
    clear = '0;
    if (serve && !entry_write && counter_address) begin
      clear[{read_lane, read_counter}] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Counter index is lane * 4 + kind, kinds in register order
  logic [15:0][1:0] increment;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      increment[lane * 4 + 0] = {1'b0, rx_dropped[lane]};
      increment[lane * 4 + 1] = {1'b0, rx_reserved[lane]} + {1'b0, tx_reserved[lane]};
      increment[lane * 4 + 2] = {1'b0, tx_dropped[lane]};
      increment[lane * 4 + 3] = {1'b0, flush_started[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (clear[index]) begin
          counter[index] <= {6'd0, increment[index]};
        end else if ({1'b0, counter[index]} + {7'd0, increment[index]} > 9'd255) begin
          counter[index] <= 8'd255;
        end else begin
          counter[index] <= counter[index] + {6'd0, increment[index]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Exit register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= entry_valid;
    end
  end

  // Commands for the partitions pass unchanged
  always_ff @(posedge clk) begin
    ring_out_write <= entry_write;
    ring_out_sel   <= entry_select;
    ring_out_addr  <= entry_address;
    if (serve) begin
      ring_out_cmd   <= 1'b0;
      ring_out_error <= !mapped;
      ring_out_data  <= entry_write ? entry_data : read_data;
    end else begin
      ring_out_cmd   <= 1'b1;
      ring_out_error <= 1'b0;
      ring_out_data  <= entry_data;
    end
  end

endmodule
