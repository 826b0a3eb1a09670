// ----------------------------------------------------------------------------
// scan_top_tb.v : scan shift testbench for scu
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_top_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  MAX_CYCLES   = 65536;

  // --------------------------------------------------------------------------
  // Shift clocks and pattern
  // --------------------------------------------------------------------------

  // Both domains shift at the same rate and phase, so one cycle count
  // serves every chain
  reg core_clk   = 1'b0;
  reg fabric_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2) fabric_clk = ~fabric_clk;

  reg [8:0]         pattern [0:MAX_CYCLES-1];
  reg [8:0]         scan_in = 9'd0;
  reg [8*1024-1:0]  pattern_file;
  reg [8*1024-1:0]  trace_file;
  integer           cycles;
  integer           cycle;
  integer           trace;

  // --------------------------------------------------------------------------
  // Top level in shift mode
  // --------------------------------------------------------------------------

  wire [8:0] scan_out;

  scu dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
    .din_valid    (1'b0),
    .din_ready    (),
    .din_data     (512'd0),
    .dout_valid   (),
    .dout_ready   (1'b0),
    .dout_data    (),
    .dout_last    (),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .irq          (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  `include "scan_shift.vh"

endmodule
