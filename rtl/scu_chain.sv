// ----------------------------------------------------------------------------
// scu_chain.sv : sum-chain hop and command register
// ----------------------------------------------------------------------------

module scu_chain
  import scu_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_i_valid,
  input  logic [1:0]  cmd_i_kind,
  input  logic [30:0] cmd_i_chal,
  output logic        cmd_o_valid,
  output logic [1:0]  cmd_o_kind,
  output logic [30:0] cmd_o_chal,
  output logic        cmd_round1,

  input  logic        sum_i_valid,
  input  logic [30:0] sum_i_g0,
  input  logic [30:0] sum_i_g1,
  input  logic [30:0] sum_i_g2,
  output logic        sum_o_valid,
  output logic [30:0] sum_o_g0,
  output logic [30:0] sum_o_g1,
  output logic [30:0] sum_o_g2,

  input  logic        done,
  input  logic [30:0] acc_g0,
  input  logic [30:0] acc_g1,
  input  logic [30:0] acc_g2
);

  localparam logic [30:0] PRIME = MODULUS[30:0];

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  // The kind and challenge hold for the whole pass, and the lane uses them
  // from here. cmd_round1 is decoded before its register, so the lane's
  // multiplier operand muxes take their select straight from a flop.
  logic cmd_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      cmd_o_valid <= 1'b0;
    else
      cmd_o_valid <= cmd_i_valid;
  end

  scu_clock_gate u_cmd_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (cmd_i_valid),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    if (!rst_n) begin
      cmd_o_kind <= PASS_ROUND1;
      cmd_round1 <= 1'b1;
    end else begin
      cmd_o_kind <= cmd_i_kind;
      cmd_round1 <= (cmd_i_kind == PASS_ROUND1);
    end
  end

  always_ff @(posedge cmd_clk) begin
    cmd_o_chal <= cmd_i_chal;
  end

  // --------------------------------------------------------------------------
  // Sum register
  // --------------------------------------------------------------------------

  // sum_i goes through the adders straight into this register, so the hop
  // keeps one register. Its input budget covers the channel and the adder.
  logic sum_load;
  logic sum_clk;

  assign sum_load = done & sum_i_valid & ~sum_o_valid & ~cmd_o_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      sum_o_valid <= 1'b0;
    else if (cmd_o_valid)
      sum_o_valid <= 1'b0;
    else if (sum_load)
      sum_o_valid <= 1'b1;
  end

  scu_clock_gate u_sum_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // Each hop adder is mapped as a module of its own, so that sum_i meets
  // one balanced adder and a select, not logic shared with the lane.
  logic [30:0] acc      [3];
  logic [30:0] sum_in   [3];
  logic [30:0] sum_next [3];

  assign acc[0]    = acc_g0;
  assign acc[1]    = acc_g1;
  assign acc[2]    = acc_g2;
  assign sum_in[0] = sum_i_g0;
  assign sum_in[1] = sum_i_g1;
  assign sum_in[2] = sum_i_g2;

  for (genvar value = 0; value < 3; value++) begin : g_hop
    scu_hop_adder u_adder (
      .sum_in  (sum_in[value]),
      .own     (acc[value]),
      .sum_out (sum_next[value])
    );
  end

  always_ff @(posedge sum_clk) begin
    sum_o_g0 <= sum_next[0];
    sum_o_g1 <= sum_next[1];
    sum_o_g2 <= sum_next[2];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~rst_n;

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed && sum_load) begin
      assert ((sum_i_g0 < PRIME) && (sum_i_g1 < PRIME) && (sum_i_g2 < PRIME)) else $error("scu_chain: incoming sum not below p");
      assert ((acc_g0 < PRIME) && (acc_g1 < PRIME) && (acc_g2 < PRIME)) else $error("scu_chain: accumulator not below p");
    end
  end

endmodule
