// ----------------------------------------------------------------------------
// scu_montmul.sv : pipelined carry-save Montgomery multiply-add
// ----------------------------------------------------------------------------

module scu_montmul
  import scu_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [30:0] a,
  input  logic [30:0] b,
  input  logic [30:0] c,
  output logic        out_valid,
  output logic [30:0] y
);

  // --------------------------------------------------------------------------
  // Valid pipeline and stage clocks
  // --------------------------------------------------------------------------
  logic [MONTMUL_LATENCY:1] stage_valid;
  logic [MONTMUL_LATENCY:1] stage_load;
  logic [MONTMUL_LATENCY:1] stage_clk;

  assign stage_load = {stage_valid[MONTMUL_LATENCY-1:1], in_valid};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar stage = 1; stage <= MONTMUL_LATENCY; stage++) begin : g_stage_clock
    scu_clock_gate u_clock_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (stage_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  assign out_valid = stage_valid[MONTMUL_LATENCY];

  // --------------------------------------------------------------------------
  // Dadda plan of the two half products
  // --------------------------------------------------------------------------
  // Bank 0 sums the partial products of b[15:0] and bank 1 those of b[30:16]
  // with c at bit 32. Splitting the array keeps both trees at 16 rows, six
  // adder levels, so that stage 1 closes and only four vectors are stored.
  localparam int BANKS      = 2;
  localparam int COLUMNS    = 64;
  localparam int LEVELS     = 6;
  localparam int MAX_HEIGHT = 16;

  localparam int PLAN_HEIGHT = 0;
  localparam int PLAN_FULL   = 1;
  localparam int PLAN_HALF   = 2;

  // One byte per bank, level, column and item, in a flat vector
  localparam int PLAN_BITS = BANKS * (LEVELS + 1) * COLUMNS * 3 * 8;

  typedef logic [PLAN_BITS-1:0] plan_t;

  function automatic int plan_index(int bank, int level, int column, int item);
    return (((bank * (LEVELS + 1) + level) * COLUMNS + column) * 3 + item) * 8;
  endfunction

  function automatic int first_row(int bank);
    return (bank == 0) ? 0 : 16;
  endfunction

  function automatic int low_row(int bank, int column);
    return (column - 30 > first_row(bank)) ? column - 30 : first_row(bank);
  endfunction

  function automatic int product_count(int bank, int column);
    int high_row;
    high_row = (bank == 0) ? 15 : 30;
    if (column < high_row) begin
      high_row = column;
    end
    return (high_row >= low_row(bank, column)) ? high_row - low_row(bank, column) + 1 : 0;
  endfunction

  function automatic int addend_count(int bank, int column);
    return (bank == 1 && column >= 32 && column <= 62) ? 1 : 0;
  endfunction

  // Heights 13, 9, 6, 4, 3, 2
  function automatic int level_target(int level);
    int target;
    target = 2;
    for (int step = LEVELS - 1; step > level; step--) begin
      target = target * 3 / 2;
    end
    return target;
  endfunction

  function automatic plan_t make_plan();
    plan_t plan;
    int    height;
    int    carries;
    int    excess;
    plan = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        height = product_count(bank, column) + addend_count(bank, column);
        plan[plan_index(bank, 0, column, PLAN_HEIGHT) +: 8] = 8'(height);
      end
      for (int level = 0; level < LEVELS; level++) begin
        carries = 0;
        for (int column = 0; column < COLUMNS; column++) begin
          height = int'(plan[plan_index(bank, level, column, PLAN_HEIGHT) +: 8]);
          excess = height + carries - level_target(level);
          if (excess < 0) begin
            excess = 0;
          end
          plan[plan_index(bank, level, column, PLAN_FULL) +: 8]       = 8'(excess / 2);
          plan[plan_index(bank, level, column, PLAN_HALF) +: 8]       = 8'(excess % 2);
          plan[plan_index(bank, level + 1, column, PLAN_HEIGHT) +: 8] = 8'(height + carries - excess);
          carries = excess / 2 + excess % 2;
        end
      end
    end
    return plan;
  endfunction

  localparam plan_t PLAN = make_plan();

  // --------------------------------------------------------------------------
  // Stage 1: partial products and Dadda trees
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][63:0] bank_sum;
  logic [BANKS-1:0][63:0] bank_carry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      logic [MAX_HEIGHT-1:0] heap [COLUMNS];

      if (level == 0) begin : g_products
        for (genvar column = 0; column < COLUMNS; column++) begin : g_column
          localparam int LOW   = low_row(bank, column);
          localparam int COUNT = product_count(bank, column);

          for (genvar bit_index = 0; bit_index < MAX_HEIGHT; bit_index++) begin : g_bit
            if (bit_index < COUNT) begin : g_product
              assign heap[column][bit_index] = a[column - LOW - bit_index] & b[LOW + bit_index];
            end else if (bit_index == COUNT && addend_count(bank, column) == 1) begin : g_addend
              assign heap[column][bit_index] = c[column - 32];
            end else begin : g_empty
              assign heap[column][bit_index] = 1'b0;
            end
          end
        end
      end else begin : g_adders
        for (genvar column = 0; column < COLUMNS; column++) begin : g_column
          localparam int HEIGHT    = int'(PLAN[plan_index(bank, level - 1, column, PLAN_HEIGHT) +: 8]);
          localparam int FULL      = int'(PLAN[plan_index(bank, level - 1, column, PLAN_FULL) +: 8]);
          localparam int HALF      = int'(PLAN[plan_index(bank, level - 1, column, PLAN_HALF) +: 8]);
          localparam int PASS      = HEIGHT - 3 * FULL - 2 * HALF;
          localparam int PREV_FULL = (column > 0) ? int'(PLAN[plan_index(bank, level - 1, column - 1, PLAN_FULL) +: 8]) : 0;
          localparam int NEXT      = int'(PLAN[plan_index(bank, level, column, PLAN_HEIGHT) +: 8]);

          logic [MAX_HEIGHT-1:0] here;
          logic [MAX_HEIGHT-1:0] right;

          assign here = g_level[level-1].heap[column];

          if (column > 0) begin : g_right
            assign right = g_level[level-1].heap[column-1];
          end else begin : g_edge
            assign right = '0;
          end

          for (genvar bit_index = 0; bit_index < MAX_HEIGHT; bit_index++) begin : g_bit
            if (bit_index < FULL) begin : g_full_sum
              assign heap[column][bit_index] = here[3*bit_index] ^ here[3*bit_index+1] ^ here[3*bit_index+2];
            end else if (bit_index < FULL + HALF) begin : g_half_sum
              assign heap[column][bit_index] = here[3*FULL] ^ here[3*FULL+1];
            end else if (bit_index < FULL + HALF + PASS) begin : g_pass
              assign heap[column][bit_index] = here[bit_index + 2*FULL + HALF];
            end else if (bit_index < FULL + HALF + PASS + PREV_FULL) begin : g_full_carry
              localparam int ADDER = bit_index - FULL - HALF - PASS;
              assign heap[column][bit_index] = (right[3*ADDER]   & right[3*ADDER+1])
                                             | (right[3*ADDER]   & right[3*ADDER+2])
                                             | (right[3*ADDER+1] & right[3*ADDER+2]);
            end else if (bit_index < NEXT) begin : g_half_carry
              assign heap[column][bit_index] = right[3*PREV_FULL] & right[3*PREV_FULL+1];
            end else begin : g_empty
              assign heap[column][bit_index] = 1'b0;
            end
          end
        end
      end
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : g_out
      assign bank_sum[bank][column]   = g_level[LEVELS].heap[column][0];
      assign bank_carry[bank][column] = g_level[LEVELS].heap[column][1];
    end
  end

  logic [BANKS-1:0][63:0] partial_sum;
  logic [BANKS-1:0][63:0] partial_carry;

  always_ff @(posedge stage_clk[1]) begin
    partial_sum   <= bank_sum;
    partial_carry <= bank_carry;
  end

  // --------------------------------------------------------------------------
  // Carry-save adders
  // --------------------------------------------------------------------------
  // The product, the quotient and q p stay in carry-save form, as in the
  // kernels of "Low-Power Multiplication Method for Public-Key
  // Cryptosystem", Section 6.1, and carries are resolved once, in stage 4.
  function automatic logic [63:0] add3_sum(logic [63:0] first, logic [63:0] second, logic [63:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [63:0] add3_carry(logic [63:0] first, logic [63:0] second, logic [63:0] third);
    return {(first[62:0] & second[62:0]) | (first[62:0] & third[62:0]) | (second[62:0] & third[62:0]), 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 2: merge, quotient and fold by 2^27
  // --------------------------------------------------------------------------
  logic [63:0] merge_sum;
  logic [63:0] merge_carry;
  logic [63:0] product_sum;
  logic [63:0] product_carry;

  assign merge_sum     = add3_sum(partial_sum[0], partial_carry[0], partial_sum[1]);
  assign merge_carry   = add3_carry(partial_sum[0], partial_carry[0], partial_sum[1]);
  assign product_sum   = add3_sum(merge_sum, merge_carry, partial_carry[1]);
  assign product_carry = add3_carry(merge_sum, merge_carry, partial_carry[1]);

  // q = t * (1 + 2^27 + 2^31) mod 2^32 with t = T mod 2^32. Below bit 27 the
  // quotient vectors are the product vectors themselves, so only bits 27 to
  // 31 are compressed. Rows are weighted from bit 27 and only their low five
  // bits are kept.
  logic [63:0] quotient_row [6];
  logic [63:0] quotient_level1 [4];
  logic [63:0] quotient_level2 [3];

  assign quotient_row[0] = 64'(product_sum[31:27]);
  assign quotient_row[1] = 64'(product_carry[31:27]);
  assign quotient_row[2] = 64'(product_sum[4:0]);
  assign quotient_row[3] = 64'(product_carry[4:0]);
  assign quotient_row[4] = 64'({product_sum[0], 4'b0});
  assign quotient_row[5] = 64'({product_carry[0], 4'b0});

  for (genvar group = 0; group < 2; group++) begin : g_quotient_level1
    assign quotient_level1[2*group]   = add3_sum(quotient_row[3*group], quotient_row[3*group+1], quotient_row[3*group+2]);
    assign quotient_level1[2*group+1] = add3_carry(quotient_row[3*group], quotient_row[3*group+1], quotient_row[3*group+2]);
  end

  assign quotient_level2[0] = add3_sum(quotient_level1[0], quotient_level1[1], quotient_level1[2]);
  assign quotient_level2[1] = add3_carry(quotient_level1[0], quotient_level1[1], quotient_level1[2]);
  assign quotient_level2[2] = quotient_level1[3];

  // With A and B the quotient vectors below bit 31 and top the XOR of their
  // bit 31, Q = A + B - 2^31 top is congruent to q and lies in [-2^31, 2^32).
  // Then (T - Q p) / 2^27 = F + (16 top - A_high - B_high) p, where
  // F = T_s_high + T_c_high - 15 (T_s_low + T_c_low) is formed here. These
  // rows are 38-bit two's complement, weighted from bit 27 of T. The
  // constant holds the +1 of every complement in both stages.
  localparam logic [63:0] FOLD_CONSTANT = 64'h30_0000_0002;

  logic [63:0] fold_row [6];
  logic [63:0] fold_level1 [4];
  logic [63:0] fold_level2 [3];

  assign fold_row[0] = 64'(product_sum[63:27]);
  assign fold_row[1] = 64'(product_carry[63:27]);
  assign fold_row[2] = 64'(product_sum[26:0]);
  assign fold_row[3] = 64'(product_carry[26:0]);
  assign fold_row[4] = 64'({~product_sum[26:0], 4'b0}) | FOLD_CONSTANT;
  assign fold_row[5] = 64'({~product_carry[26:0], 4'b0});

  for (genvar group = 0; group < 2; group++) begin : g_fold_level1
    assign fold_level1[2*group]   = add3_sum(fold_row[3*group], fold_row[3*group+1], fold_row[3*group+2]);
    assign fold_level1[2*group+1] = add3_carry(fold_row[3*group], fold_row[3*group+1], fold_row[3*group+2]);
  end

  assign fold_level2[0] = add3_sum(fold_level1[0], fold_level1[1], fold_level1[2]);
  assign fold_level2[1] = add3_carry(fold_level1[0], fold_level1[1], fold_level1[2]);
  assign fold_level2[2] = fold_level1[3];

  logic [37:0] fold_sum;
  logic [37:0] fold_carry;
  logic [4:0]  quotient_sum;
  logic [4:0]  quotient_carry;

  always_ff @(posedge stage_clk[2]) begin
    fold_sum       <= 38'(add3_sum(fold_level2[0], fold_level2[1], fold_level2[2]));
    fold_carry     <= 38'(add3_carry(fold_level2[0], fold_level2[1], fold_level2[2]));
    quotient_sum   <= 5'(add3_sum(quotient_level2[0], quotient_level2[1], quotient_level2[2]));
    quotient_carry <= 5'(add3_carry(quotient_level2[0], quotient_level2[1], quotient_level2[2]));
  end

  // --------------------------------------------------------------------------
  // Stage 3: quotient terms
  // --------------------------------------------------------------------------
  logic [3:0]  quotient_a;
  logic [3:0]  quotient_b;
  logic        quotient_top;
  logic [63:0] reduce_row [5];
  logic [63:0] reduce_level1 [4];
  logic [63:0] reduce_level2 [3];
  logic [37:0] reduce_sum;
  logic [37:0] reduce_carry;

  assign quotient_a   = quotient_sum[3:0];
  assign quotient_b   = quotient_carry[3:0];
  assign quotient_top = quotient_sum[4] ^ quotient_carry[4];

  assign reduce_row[0] = 64'(fold_sum);
  assign reduce_row[1] = 64'(fold_carry);
  assign reduce_row[2] = 64'({~quotient_a, quotient_a, 23'b0, ~quotient_a});
  assign reduce_row[3] = 64'({~quotient_b, quotient_b, 23'b0, ~quotient_b});
  assign reduce_row[4] = 64'({{4{quotient_top}}, 26'b0, quotient_top, 4'b0});

  assign reduce_level1[0] = add3_sum(reduce_row[0], reduce_row[1], reduce_row[2]);
  assign reduce_level1[1] = add3_carry(reduce_row[0], reduce_row[1], reduce_row[2]);
  assign reduce_level1[2] = reduce_row[3];
  assign reduce_level1[3] = reduce_row[4];

  assign reduce_level2[0] = add3_sum(reduce_level1[1], reduce_level1[2], reduce_level1[3]);
  assign reduce_level2[1] = add3_carry(reduce_level1[1], reduce_level1[2], reduce_level1[3]);
  assign reduce_level2[2] = reduce_level1[0];

  assign reduce_sum   = 38'(add3_sum(reduce_level2[0], reduce_level2[1], reduce_level2[2]));
  assign reduce_carry = 38'(add3_carry(reduce_level2[0], reduce_level2[1], reduce_level2[2]));

  // Bits 0 to 4 of the two vectors add up to 0 or 32, so the carry into bit
  // 5 is set exactly when either vector has a low bit set.
  logic [32:0] reduced_sum;
  logic [32:0] reduced_carry;
  logic        reduced_carry_in;

  always_ff @(posedge stage_clk[3]) begin
    reduced_sum      <= reduce_sum[37:5];
    reduced_carry    <= reduce_carry[37:5];
    reduced_carry_in <= |reduce_sum[4:0];
  end

  // --------------------------------------------------------------------------
  // Stage 4: carry resolution
  // --------------------------------------------------------------------------
  // The carry-in rides on an extra low bit, so that the sum is a plain
  // two-operand adder
  logic [33:0] residue_sum;
  logic [32:0] residue;

  assign residue_sum = {reduced_sum, 1'b1} + {reduced_carry, reduced_carry_in};

  always_ff @(posedge stage_clk[4]) begin
    residue <= residue_sum[33:1];
  end

  // --------------------------------------------------------------------------
  // Stage 5: final correction
  // --------------------------------------------------------------------------
  // u = (a b + c 2^32 - Q p) / 2^32 lies in (-p, 1.97p)
  logic [32:0] residue_low;
  logic [32:0] residue_high;
  logic [30:0] result;

  assign residue_low  = residue + 33'(MODULUS);
  assign residue_high = residue - 33'(MODULUS);

  always_comb begin
    if (!residue_high[32]) begin
      result = residue_high[30:0];
    end else if (!residue[32]) begin
      result = residue[30:0];
    end else begin
      result = residue_low[30:0];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    y <= result;
  end

endmodule
