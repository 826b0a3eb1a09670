// ----------------------------------------------------------------------------
// xsim_tile_tb.v : four-state reset testbench for scu_tile
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xsim_tile_tb;

  localparam real CORE_PERIOD  = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES  = 64;
  localparam int  REPORT_LIMIT = 20;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  reg core_clk = 1'b0;
  reg rst_n    = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------

  wire [1:0]   scan_out;
  wire         feed_wr_valid;
  wire [63:0]  feed_wr_data;
  wire         pass_rd_o_valid;
  wire         pass_rd_o_last;
  wire [127:0] pass_rd_o_data;
  wire         pass_wr_o_valid;
  wire [63:0]  pass_wr_o_data;
  wire         sum_o_valid;
  wire [30:0]  sum_o_g0;
  wire [30:0]  sum_o_g1;
  wire [30:0]  sum_o_g2;
  wire         cmd_o_valid;
  wire [1:0]   cmd_o_kind;
  wire [30:0]  cmd_o_chal;

  // Every data input is unknown. sum_i_valid is high, as at column 3, so
  // that the lane's done flag reaches the sum register.
  scu_tile dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .feed_rd_valid   (1'b0),
    .feed_rd_last    (1'b0),
    .feed_rd_data    ({128{1'bx}}),
    .feed_wr_valid   (feed_wr_valid),
    .feed_wr_data    (feed_wr_data),
    .pass_rd_i_valid (1'b0),
    .pass_rd_i_last  (1'b0),
    .pass_rd_i_data  ({128{1'bx}}),
    .pass_rd_o_valid (pass_rd_o_valid),
    .pass_rd_o_last  (pass_rd_o_last),
    .pass_rd_o_data  (pass_rd_o_data),
    .pass_wr_i_valid (1'b0),
    .pass_wr_i_data  ({64{1'bx}}),
    .pass_wr_o_valid (pass_wr_o_valid),
    .pass_wr_o_data  (pass_wr_o_data),
    .sum_i_valid     (1'b1),
    .sum_i_g0        ({31{1'bx}}),
    .sum_i_g1        ({31{1'bx}}),
    .sum_i_g2        ({31{1'bx}}),
    .sum_o_valid     (sum_o_valid),
    .sum_o_g0        (sum_o_g0),
    .sum_o_g1        (sum_o_g1),
    .sum_o_g2        (sum_o_g2),
    .cmd_i_valid     (1'b0),
    .cmd_i_kind      (2'bxx),
    .cmd_i_chal      ({31{1'bx}}),
    .cmd_o_valid     (cmd_o_valid),
    .cmd_o_kind      (cmd_o_kind),
    .cmd_o_chal      (cmd_o_chal)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  integer cycles  = 0;
  integer unknown = 0;

  task check(input [8*16-1:0] name, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown = unknown + 1;
      if (unknown <= REPORT_LIMIT)
        $display("XSIM unknown %0t %0s %b", $time, name, value);
    end
  endtask

  // pass_rd_o_last counts without its valid, since a tile takes a lone
  // last beat as the end of its pass
  task check_outputs;
    begin
      cycles = cycles + 1;
      check("feed_wr_valid", feed_wr_valid);
      check("pass_rd_o_valid", pass_rd_o_valid);
      check("pass_rd_o_last", pass_rd_o_last);
      check("pass_wr_o_valid", pass_wr_o_valid);
      check("sum_o_valid", sum_o_valid);
      check("cmd_o_valid", cmd_o_valid);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    check_outputs;
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) begin
      @(negedge core_clk);
      check_outputs;
    end

    $display("XSIM summary level=scu_tile core_cycles=%0d fabric_cycles=0 reads=0 unknown=%0d mismatches=0",
             cycles, unknown);
    $finish;
  end

endmodule
