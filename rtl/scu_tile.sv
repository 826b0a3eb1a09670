// ----------------------------------------------------------------------------
// scu_tile.sv : fold-lane tile with chain hop and feedthrough
// ----------------------------------------------------------------------------

module scu_tile
  import scu_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        feed_rd_valid,
  input  logic                        feed_rd_last,
  input  logic [127:0]                feed_rd_data,
  output logic                        feed_wr_valid,
  output logic [63:0]                 feed_wr_data,

  input  logic                        pass_rd_i_valid,
  input  logic                        pass_rd_i_last,
  input  logic [127:0]                pass_rd_i_data,
  output logic                        pass_rd_o_valid,
  output logic                        pass_rd_o_last,
  output logic [127:0]                pass_rd_o_data,
  input  logic                        pass_wr_i_valid,
  input  logic [63:0]                 pass_wr_i_data,
  output logic                        pass_wr_o_valid,
  output logic [63:0]                 pass_wr_o_data,

  input  logic                        sum_i_valid,
  input  logic [30:0]                 sum_i_g0,
  input  logic [30:0]                 sum_i_g1,
  input  logic [30:0]                 sum_i_g2,
  output logic                        sum_o_valid,
  output logic [30:0]                 sum_o_g0,
  output logic [30:0]                 sum_o_g1,
  output logic [30:0]                 sum_o_g2,

  input  logic                        cmd_i_valid,
  input  logic [1:0]                  cmd_i_kind,
  input  logic [30:0]                 cmd_i_chal,
  output logic                        cmd_o_valid,
  output logic [1:0]                  cmd_o_kind,
  output logic [30:0]                 cmd_o_chal
);

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------

  logic tile_rst_n;

  always_ff @(posedge core_clk) begin
    tile_rst_n <= rst_n;
  end

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------

  logic        cmd_round1;
  logic        done;
  logic [30:0] acc_g0;
  logic [30:0] acc_g1;
  logic [30:0] acc_g2;

  scu_lane u_lane (
    .core_clk      (core_clk),
    .rst_n         (tile_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_o_valid),
    .cmd_kind      (cmd_o_kind),
    .cmd_chal      (cmd_o_chal),
    .cmd_round1    (cmd_round1),
    .feed_rd_valid (feed_rd_valid),
    .feed_rd_last  (feed_rd_last),
    .feed_rd_data  (feed_rd_data),
    .feed_wr_valid (feed_wr_valid),
    .feed_wr_data  (feed_wr_data),
    .done          (done),
    .acc_g0        (acc_g0),
    .acc_g1        (acc_g1),
    .acc_g2        (acc_g2)
  );

  // --------------------------------------------------------------------------
  // Sum chain and command hop
  // --------------------------------------------------------------------------

  scu_chain u_chain (
    .core_clk    (core_clk),
    .rst_n       (tile_rst_n),
    .scan_en     (scan_en),
    .cmd_i_valid (cmd_i_valid),
    .cmd_i_kind  (cmd_i_kind),
    .cmd_i_chal  (cmd_i_chal),
    .cmd_o_valid (cmd_o_valid),
    .cmd_o_kind  (cmd_o_kind),
    .cmd_o_chal  (cmd_o_chal),
    .cmd_round1  (cmd_round1),
    .sum_i_valid (sum_i_valid),
    .sum_i_g0    (sum_i_g0),
    .sum_i_g1    (sum_i_g1),
    .sum_i_g2    (sum_i_g2),
    .sum_o_valid (sum_o_valid),
    .sum_o_g0    (sum_o_g0),
    .sum_o_g1    (sum_o_g1),
    .sum_o_g2    (sum_o_g2),
    .done        (done),
    .acc_g0      (acc_g0),
    .acc_g1      (acc_g1),
    .acc_g2      (acc_g2)
  );

  // --------------------------------------------------------------------------
  // Feedthrough
  // --------------------------------------------------------------------------

  scu_feedthrough u_feedthrough (
    .core_clk        (core_clk),
    .rst_n           (tile_rst_n),
    .scan_en         (scan_en),
    .pass_rd_i_valid (pass_rd_i_valid),
    .pass_rd_i_last  (pass_rd_i_last),
    .pass_rd_i_data  (pass_rd_i_data),
    .pass_rd_o_valid (pass_rd_o_valid),
    .pass_rd_o_last  (pass_rd_o_last),
    .pass_rd_o_data  (pass_rd_o_data),
    .pass_wr_i_valid (pass_wr_i_valid),
    .pass_wr_i_data  (pass_wr_i_data),
    .pass_wr_o_valid (pass_wr_o_valid),
    .pass_wr_o_data  (pass_wr_o_data)
  );

endmodule
