// ----------------------------------------------------------------------------
// scan_tile_tb.v : scan shift testbench for scu_tile
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tile_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  MAX_CYCLES   = 65536;

  // --------------------------------------------------------------------------
  // Shift clock and pattern
  // --------------------------------------------------------------------------

  reg core_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  reg [1:0]         pattern [0:MAX_CYCLES-1];
  reg [1:0]         scan_in = 2'b00;
  reg [8*1024-1:0]  pattern_file;
  reg [8*1024-1:0]  trace_file;
  integer           cycles;
  integer           cycle;
  integer           trace;

  // --------------------------------------------------------------------------
  // Tile in shift mode
  // --------------------------------------------------------------------------

  wire [1:0] scan_out;

  scu_tile dut (
    .core_clk        (core_clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .feed_rd_valid   (1'b0),
    .feed_rd_last    (1'b0),
    .feed_rd_data    (128'd0),
    .feed_wr_valid   (),
    .feed_wr_data    (),
    .pass_rd_i_valid (1'b0),
    .pass_rd_i_last  (1'b0),
    .pass_rd_i_data  (128'd0),
    .pass_rd_o_valid (),
    .pass_rd_o_last  (),
    .pass_rd_o_data  (),
    .pass_wr_i_valid (1'b0),
    .pass_wr_i_data  (64'd0),
    .pass_wr_o_valid (),
    .pass_wr_o_data  (),
    .sum_i_valid     (1'b0),
    .sum_i_g0        (31'd0),
    .sum_i_g1        (31'd0),
    .sum_i_g2        (31'd0),
    .sum_o_valid     (),
    .sum_o_g0        (),
    .sum_o_g1        (),
    .sum_o_g2        (),
    .cmd_i_valid     (1'b0),
    .cmd_i_kind      (2'd0),
    .cmd_i_chal      (31'd0),
    .cmd_o_valid     (),
    .cmd_o_kind      (),
    .cmd_o_chal      ()
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  `include "scan_shift.vh"

endmodule
