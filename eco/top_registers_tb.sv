// =============================================================================
// top_registers_tb.sv
// Unit test of the 16-bit top counters
// =============================================================================

// Checks physalis_top_registers alone against a reference model of the top
// counters of release 1.3: 16 bits, saturating at FFFFh, cleared on read, a
// read in the cycle of an increment returning the old count and leaving the
// increment (2 where a receive and a transmit reserved word meet). The
// block's bench cannot reach these cases from the ports: the partition never
// passes a reserved word to the top, and saturation takes 65,535 counts.

`timescale 1ns/1ps

module top_registers_tb;

  localparam logic [31:0] IDENTIFICATION = 32'h5048_4C02;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        launch_valid = 1'b0;
  logic        launch_write = 1'b0;
  logic [3:0]  launch_select = '0;
  logic [11:0] launch_address = '0;
  logic [31:0] launch_data = '0;
  logic [3:0]  rx_dropped = '0;
  logic [3:0]  rx_reserved = '0;
  logic [3:0]  tx_reserved = '0;
  logic [3:0]  tx_dropped = '0;
  logic [3:0]  flush_started = '0;
  logic [3:0]  flushing = '0;

  logic        ring_out_valid;
  logic        ring_out_cmd;
  logic        ring_out_write;
  logic        ring_out_error;
  logic [3:0]  ring_out_sel;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;

  physalis_top_registers dut (.*);

  always #0.4165 clk = !clk;

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  // Counter index is lane * 4 + kind, kinds in register order
  int unsigned model [16];
  logic        entry_valid;
  logic        entry_write;
  logic [3:0]  entry_select;
  logic [11:0] entry_address;
  logic        expect_read;
  logic [31:0] expected_data;
  logic        expected_error;
  int          errors = 0;
  int          reads = 0;
  int          saturated_reads = 0;
  int          double_reads = 0;

  function automatic int unsigned increment(int index);
    int lane = index / 4;
    case (index % 4)
      0: return int'(rx_dropped[lane]);
      1: return int'(rx_reserved[lane]) + int'(tx_reserved[lane]);
      2: return int'(tx_dropped[lane]);
      default: return int'(flush_started[lane]);
    endcase
  endfunction

  task automatic fail(string text);
    $display("UNIT FAIL: %s at %0t", text, $time);
    errors++;
  endtask

  always @(posedge clk) begin
    logic serve;
    logic read_counter;
    int   index;

    if (expect_read) begin
      if (!ring_out_valid || ring_out_cmd || ring_out_error !== expected_error ||
          ring_out_data !== expected_data) begin
        fail($sformatf("read returned valid %b cmd %b error %b data %08h, expected error %b data %08h",
                       ring_out_valid, ring_out_cmd, ring_out_error, ring_out_data,
                       expected_error, expected_data));
      end
      reads++;
    end

    serve = rst_n && entry_valid && entry_select == 4'd0;
    read_counter = serve && !entry_write && entry_address[11:4] == 8'h01;
    index = int'(entry_address[3:0]);
    expect_read = serve && !entry_write;
    expected_data = entry_address == 12'h000 ? IDENTIFICATION :
                    entry_address == 12'h001 ? {28'h0, flushing} :
                    entry_address[11:4] == 8'h01 ? model[index] : 32'h0;
    expected_error = !(entry_address == 12'h000 || entry_address == 12'h001 ||
                       entry_address[11:4] == 8'h01);
    if (read_counter && model[index] == 16'hFFFF) saturated_reads++;

    for (int counter = 0; counter < 16; counter++) begin
      if (!rst_n) begin
        model[counter] = 0;
      end else if (read_counter && counter == index) begin
        if (increment(counter) == 2) double_reads++;
        model[counter] = increment(counter);
      end else begin
        model[counter] = model[counter] + increment(counter) > 'hFFFF ? 'hFFFF :
                         model[counter] + increment(counter);
      end
    end

    entry_valid   <= rst_n && launch_valid;
    entry_write   <= launch_write;
    entry_select  <= launch_select;
    entry_address <= launch_address;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic read(int index);
    launch_valid   = 1'b1;
    launch_write   = 1'b0;
    launch_select  = 4'd0;
    launch_address = 12'h010 + 12'(index);
    step();
    launch_valid = 1'b0;
  endtask

  task automatic set_increments(logic [3:0] rx, logic [3:0] reserved_rx, logic [3:0] reserved_tx,
                                logic [3:0] tx, logic [3:0] flush);
    rx_dropped    = rx;
    rx_reserved   = reserved_rx;
    tx_reserved   = reserved_tx;
    tx_dropped    = tx;
    flush_started = flush;
  endtask

  initial begin
    step(4);
    rst_n = 1'b1;
    step(2);

    // Random traffic and reads, every kind of request at the top's address
    for (int cycle = 0; cycle < 20000; cycle++) begin
      set_increments($urandom, $urandom, $urandom, $urandom, $urandom);
      flushing = $urandom;
      launch_valid   = ($urandom % 3) == 0;
      launch_write   = ($urandom % 8) == 0;
      launch_select  = ($urandom % 8) == 0 ? 4'($urandom) : 4'd0;
      launch_address = ($urandom % 8) == 0 ? 12'($urandom % 3) : 12'h010 + 12'($urandom % 16);
      launch_data    = $urandom;
      step();
    end
    launch_valid = 1'b0;

    // Every counter past 255, then to FFFEh, and over it by a double increment
    for (int index = 0; index < 16; index++) read(index);
    set_increments('1, '1, '0, '1, '1);
    step(65534);
    set_increments('0, '1, '1, '0, '0);
    step(1);
    set_increments('0, '0, '0, '0, '0);
    step(3);
    for (int index = 0; index < 16; index++) read(index);
    step(3);

    // Saturated counts stay at FFFFh
    set_increments('1, '1, '1, '1, '1);
    step(65536);
    set_increments('0, '0, '0, '0, '0);
    step(3);
    for (int index = 0; index < 16; index++) read(index);
    step(3);

    // A read in the cycle of a double increment leaves 2
    for (int lane = 0; lane < 4; lane++) begin
      set_increments('0, 4'(1 << lane), 4'(1 << lane), '0, '0);
      step(5);
      launch_valid   = 1'b1;
      launch_address = 12'h011 + 12'(4 * lane);
      step();
      launch_valid = 1'b0;
      step();
      set_increments('0, '0, '0, '0, '0);
      step(3);
      read(4 * lane + 1);
      step(3);
    end

    step(4);
    $display("UNIT reads %0d, of them %0d at FFFFh and %0d in the cycle of a double increment",
             reads, saturated_reads, double_reads);
    if (saturated_reads < 16) fail("fewer than 16 reads of a saturated counter");
    if (double_reads < 4) fail("fewer than 4 reads in the cycle of a double increment");
    if (errors == 0) $display("UNIT PASS");
    $finish;
  end

endmodule
