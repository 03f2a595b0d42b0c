// =============================================================================
// physalis_bench_if.sv
// Pins the test sequences drive and watch
// =============================================================================

`timescale 1ns / 1ps

interface physalis_bench_if;

  // Clocks and resets
  logic       core_clk;
  logic       ring_clk;
  logic       scan_clk;
  logic       core_rst_n;
  logic       ring_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0] rx_clk;

  // Register ring
  logic        ring_cmd_valid;
  logic        ring_cmd_ready;
  logic        ring_cmd_write;
  logic [15:0] ring_cmd_addr;
  logic [31:0] ring_cmd_wdata;
  logic        ring_rsp_valid;
  logic [31:0] ring_rsp_rdata;
  logic        ring_rsp_error;

  // Test pins
  logic       scan_mode;
  logic       scan_en;

  // Watched only
  logic [3:0] tx_idle;
  logic [3:0] pe_tx_ready;
  logic       pe_rx_valid;

endinterface
