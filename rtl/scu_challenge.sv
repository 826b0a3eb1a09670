// ----------------------------------------------------------------------------
// scu_challenge.sv : squeeze reduction and conversion to Montgomery form
// ----------------------------------------------------------------------------

module scu_challenge
  import scu_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [30:0] r_canon,
  output logic [30:0] r_mont
);

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------
  // One three-stage reduction serves two passes: the squeeze in cycles t to
  // t+2, then r * 2^32 in cycles t+3 to t+5.
  logic [3:1] canonical_pass;
  logic [3:1] montgomery_pass;

  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      canonical_pass  <= '0;
      montgomery_pass <= '0;
    end else begin
      if (checks_armed)
        assert (!(in_valid && (|canonical_pass || |montgomery_pass))) else $error("squeeze while a reduction runs");
      canonical_pass  <= {canonical_pass[2:1], in_valid};
      montgomery_pass <= {montgomery_pass[2:1], canonical_pass[3]};
    end
  end

  assign out_valid = montgomery_pass[3];

  // --------------------------------------------------------------------------
  // Stage 1: fold bits 31 to 63
  // --------------------------------------------------------------------------
  // With x = H 2^31 + L and 2^31 = 2^27 - 1 mod p, repeated folding gives
  // x = L + 2^27 sum(H[4k+3:4k]) - sum(H >> 4k) mod p for k = 0 to 8. The
  // inputs are zero when idle, so that the stages do not toggle.
  localparam int ROWS   = 13;
  localparam int LEVELS = 5;

  function automatic int row_count(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // -v = ~v + 1 - 2^w for each w-bit row v = H >> 4k
  function automatic logic [35:0] fold_constant();
    logic [35:0] constant;
    constant = '0;
    for (int shift = 0; shift < 9; shift++) begin
      constant = constant + 36'd1 - (36'd1 << (33 - 4 * shift));
    end
    return constant;
  endfunction

  logic [30:0] reduced;
  logic [63:0] fold_in;
  logic [32:0] high;
  logic [32:0] high_inverted;
  logic [35:0] fold_row [ROWS];

  assign fold_in       = ({64{in_valid}} & in_data) | ({64{canonical_pass[3]}} & {1'b0, reduced, 32'b0});
  assign high          = fold_in[63:31];
  assign high_inverted = ~high;

  assign fold_row[0] = 36'(fold_in[30:0]);
  assign fold_row[1] = 36'(high_inverted);
  assign fold_row[2] = 36'(high_inverted[32:4]);

  // From k = 2 on, the nibbles fill the free bits 27 to 30 of the rows
  for (genvar shift = 2; shift < 9; shift++) begin : g_shift_row
    assign fold_row[shift+1] = 36'(high_inverted[32:4*shift]) | {5'b0, high[4*shift-5:4*shift-8], 27'b0};
  end

  assign fold_row[10] = {5'b0, high[31:28], 27'b0};
  assign fold_row[11] = {8'b0, high[32], 27'b0};
  assign fold_row[12] = fold_constant();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = row_count(level);

    logic [35:0] row [COUNT];

    if (level == 0) begin : g_rows
      assign row = fold_row;
    end else begin : g_adders
      localparam int PREVIOUS = row_count(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [35:0] first;
        logic [35:0] second;
        logic [35:0] third;

        assign first  = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third  = g_level[level-1].row[3*group+2];

        assign row[2*group]   = first ^ second ^ third;
        assign row[2*group+1] = {(first[34:0] & second[34:0]) | (first[34:0] & third[34:0]) | (second[34:0] & third[34:0]), 1'b0};
      end

      for (genvar spare = 3 * GROUPS; spare < PREVIOUS; spare++) begin : g_spare
        assign row[2*GROUPS+spare-3*GROUPS] = g_level[level-1].row[spare];
      end
    end
  end

  logic [35:0] fold_sum;
  logic [35:0] fold_carry;

  always_ff @(posedge core_clk) begin
    fold_sum   <= g_level[LEVELS].row[0];
    fold_carry <= g_level[LEVELS].row[1];
  end

  // --------------------------------------------------------------------------
  // Stage 2: carry resolution
  // --------------------------------------------------------------------------
  // The folded value lies in (-3.4p, 8p)
  logic [35:0] folded;

  always_ff @(posedge core_clk) begin
    folded <= fold_sum + fold_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 3: second fold and final correction
  // --------------------------------------------------------------------------
  // v = L + 2^27 H - H for the signed H = folded >> 31 lies in (-0.3p, 1.6p)
  logic [32:0] high_signed;
  logic [32:0] high_shifted;
  logic [32:0] base_sum;
  logic [32:0] base_majority;
  logic [32:0] base_carry;
  logic [32:0] candidate [3];
  logic [32:0] correction [3];
  logic [30:0] result;

  assign high_signed   = {{28{folded[35]}}, folded[35:31]};
  assign high_shifted  = high_signed << 27;
  assign base_sum      = 33'(folded[30:0]) ^ high_shifted ^ ~high_signed;
  assign base_majority = (33'(folded[30:0]) & high_shifted) | (33'(folded[30:0]) & ~high_signed) | (high_shifted & ~high_signed);
  assign base_carry    = {base_majority[31:0], 1'b0};

  // v - p, v and v + p, each with the +1 of the complement of H
  assign correction[0] = 33'd1 - 33'(MODULUS);
  assign correction[1] = 33'd1;
  assign correction[2] = 33'd1 + 33'(MODULUS);

  for (genvar index = 0; index < 3; index++) begin : g_candidate
    logic [32:0] sum;
    logic [32:0] carry;

    assign sum              = base_sum ^ base_carry ^ correction[index];
    assign carry            = {(base_sum[31:0] & base_carry[31:0]) | (base_sum[31:0] & correction[index][31:0]) | (base_carry[31:0] & correction[index][31:0]), 1'b0};
    assign candidate[index] = sum + carry;
  end

  always_comb begin
    if (!candidate[0][32]) begin
      result = candidate[0][30:0];
    end else if (!candidate[1][32]) begin
      result = candidate[1][30:0];
    end else begin
      result = candidate[2][30:0];
    end
  end

  always_ff @(posedge core_clk) begin
    reduced <= result;
    if (canonical_pass[2]) begin
      r_canon <= result;
    end
  end

  assign r_mont = reduced;

endmodule
