// ----------------------------------------------------------------------------
// scu_join.sv : row join and conversion to canonical form
// ----------------------------------------------------------------------------

module scu_join
  import scu_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [30:0] row0_g0,
  input  logic [30:0] row0_g1,
  input  logic [30:0] row0_g2,
  input  logic [30:0] row1_g0,
  input  logic [30:0] row1_g1,
  input  logic [30:0] row1_g2,
  output logic        out_valid,
  output logic [30:0] g0,
  output logic [30:0] g1,
  output logic [30:0] g2
);

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  logic stage_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid   <= stage_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Sum and REDC, one copy per value
  // --------------------------------------------------------------------------
  // 2^-32 = 2^-27 2^-5, and since p = 15 2^27 + 1, dividing by 2^k for k up
  // to 27 needs no quotient multiply: (x - lo p) / 2^k = (x >> k) - 15 2^(27-k) lo.
  logic [30:0] row0 [3];
  logic [30:0] row1 [3];
  logic [30:0] joined [3];

  assign row0 = '{row0_g0, row0_g1, row0_g2};
  assign row1 = '{row1_g0, row1_g1, row1_g2};

  for (genvar value = 0; value < 3; value++) begin : g_value

    // ------------------------------------------------------------------------
    // Stage 1: v = (row0 + row1) 2^-27, taken on the two addends, in (-2p, 31)
    // ------------------------------------------------------------------------
    // The +1 of both complemented 16 lo terms
    localparam logic [32:0] FIRST_CONSTANT = 33'h1_0000_0020;

    logic [26:0] low0;
    logic [26:0] low1;
    logic [32:0] term [6];
    logic [32:0] first_sum;
    logic [32:0] first_carry;
    logic [32:0] second_sum;
    logic [32:0] second_carry;
    logic [32:0] third_sum;
    logic [32:0] third_carry;
    logic [32:0] last_sum;
    logic [32:0] last_carry;

    assign low0 = row0[value][26:0];
    assign low1 = row1[value][26:0];

    assign term[0] = 33'(row0[value][30:27]) | FIRST_CONSTANT;
    assign term[1] = 33'(row1[value][30:27]);
    assign term[2] = 33'(low0);
    assign term[3] = 33'(low1);
    assign term[4] = {2'b0, ~low0, 4'b0};
    assign term[5] = {2'b0, ~low1, 4'b0};

    assign first_sum    = term[0] ^ term[1] ^ term[2];
    assign first_carry  = {(term[0][31:0] & term[1][31:0]) | (term[0][31:0] & term[2][31:0]) | (term[1][31:0] & term[2][31:0]), 1'b0};
    assign second_sum   = term[3] ^ term[4] ^ term[5];
    assign second_carry = {(term[3][31:0] & term[4][31:0]) | (term[3][31:0] & term[5][31:0]) | (term[4][31:0] & term[5][31:0]), 1'b0};
    assign third_sum    = first_sum ^ first_carry ^ second_sum;
    assign third_carry  = {(first_sum[31:0] & first_carry[31:0]) | (first_sum[31:0] & second_sum[31:0]) | (first_carry[31:0] & second_sum[31:0]), 1'b0};
    assign last_sum     = third_sum ^ third_carry ^ second_carry;
    assign last_carry   = {(third_sum[31:0] & third_carry[31:0]) | (third_sum[31:0] & second_carry[31:0]) | (third_carry[31:0] & second_carry[31:0]), 1'b0};

    logic [32:0] shifted;

    always_ff @(posedge core_clk) begin
      shifted <= last_sum + last_carry;
    end

    // ------------------------------------------------------------------------
    // Stage 2: w = v 2^-5 in [-1.04p, 0], then w, w + p or w + 2p
    // ------------------------------------------------------------------------
    logic [4:0]  remainder;
    logic [32:0] base [3];
    logic [32:0] base_sum;
    logic [32:0] base_majority;
    logic [32:0] base_carry;
    logic [32:0] candidate [3];
    logic [30:0] result;

    assign remainder = shifted[4:0];

    assign base[0] = {{5{shifted[32]}}, shifted[32:5]};
    assign base[1] = {2'b0, ~remainder, 26'b0};
    assign base[2] = {6'b0, remainder, 22'b0};

    assign base_sum      = base[0] ^ base[1] ^ base[2];
    assign base_majority = (base[0] & base[1]) | (base[0] & base[2]) | (base[1] & base[2]);
    assign base_carry    = {base_majority[31:0], 1'b0};

    // The offset adds 0, p or 2p and the +1 of the complemented 2^26 term
    for (genvar multiple = 0; multiple < 3; multiple++) begin : g_candidate
      localparam logic [32:0] OFFSET = 33'(multiple) * 33'(MODULUS) + 33'h1_8400_0000;

      logic [32:0] sum;
      logic [32:0] majority;
      logic [32:0] carry;

      assign sum                 = base_sum ^ base_carry ^ OFFSET;
      assign majority            = (base_sum & base_carry) | (base_sum & OFFSET) | (base_carry & OFFSET);
      assign carry               = {majority[31:0], 1'b0};
      assign candidate[multiple] = sum + carry;
    end

    always_comb begin
      if (!candidate[0][32]) begin
        result = '0;
      end else if (!candidate[1][32]) begin
        result = candidate[1][30:0];
      end else begin
        result = candidate[2][30:0];
      end
    end

    always_ff @(posedge core_clk) begin
      joined[value] <= result;
    end
  end

  assign g0 = joined[0];
  assign g1 = joined[1];
  assign g2 = joined[2];

endmodule
