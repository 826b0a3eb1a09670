// ----------------------------------------------------------------------------
// scu_lane.sv : fold lane with three multipliers and accumulators
// ----------------------------------------------------------------------------

module scu_lane
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [30:0]  cmd_chal,
  input  logic         cmd_round1,

  input  logic         feed_rd_valid,
  input  logic         feed_rd_last,
  input  logic [127:0] feed_rd_data,
  output logic         feed_wr_valid,
  output logic [63:0]  feed_wr_data,

  output logic         done,
  output logic [30:0]  acc_g0,
  output logic [30:0]  acc_g1,
  output logic [30:0]  acc_g2
);

  localparam logic [30:0] PRIME = MODULUS[30:0];

  // Schedule offsets from a group's anchor beat. The product multiplier's
  // results of operands taken at LOW_READY, HIGH_READY and PAIR_ISSUE arrive
  // at the three LATE offsets.
  localparam int LOW_READY  = MONTMUL_LATENCY - 1;
  localparam int HIGH_READY = MONTMUL_LATENCY;
  localparam int PAIR_ISSUE = MONTMUL_LATENCY + 1;
  localparam int LATE_LOW   = LOW_READY + MONTMUL_LATENCY;
  localparam int LATE_HIGH  = HIGH_READY + MONTMUL_LATENCY;
  localparam int LATE_PAIR  = PAIR_ISSUE + MONTMUL_LATENCY;
  localparam int LAST_STAGE = LATE_PAIR;

  // Round 1 takes its product of entries at 2 one cycle after the anchor
  localparam int ROUND1_LATE = 1 + MONTMUL_LATENCY;

  // Cycles from the registered last beat to the pass's last accumulation
  localparam logic [3:0] FINISH_ROUND1 = 4'(ROUND1_LATE);
  localparam logic [3:0] FINISH_FOLD   = 4'(LATE_PAIR);
  localparam logic [3:0] FINISH_FINAL  = 4'(LATE_HIGH);

  // --------------------------------------------------------------------------
  // Modular arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [30:0] mod_add(input logic [30:0] x, input logic [30:0] y);
    logic [32:0] sum;
    logic [32:0] reduced;
    sum     = {2'b00, x} + {2'b00, y};
    reduced = {2'b00, x} + {2'b00, y} - {2'b00, PRIME};
    return reduced[32] ? sum[30:0] : reduced[30:0];
  endfunction

  function automatic logic [30:0] mod_sub(input logic [30:0] x, input logic [30:0] y);
    logic [32:0] diff;
    logic [32:0] wrapped;
    diff    = {2'b00, x} - {2'b00, y};
    wrapped = {2'b00, x} - {2'b00, y} + {2'b00, PRIME};
    return diff[32] ? wrapped[30:0] : diff[30:0];
  endfunction

  // 2x - y lies in (-p, 2p), so one of three candidates is in range
  function automatic logic [30:0] mod_extend(input logic [30:0] x, input logic [30:0] y);
    logic [33:0] plain;
    logic [33:0] raised;
    logic [33:0] lowered;
    plain   = {2'b00, x, 1'b0} - {3'b000, y};
    raised  = {2'b00, x, 1'b0} - {3'b000, y} + {3'b000, PRIME};
    lowered = {2'b00, x, 1'b0} - {3'b000, y} - {3'b000, PRIME};
    if (plain[33])
      return raised[30:0];
    else if (!lowered[33])
      return lowered[30:0];
    else
      return plain[30:0];
  endfunction

  // --------------------------------------------------------------------------
  // Pass kind
  // --------------------------------------------------------------------------

  logic kind_round1;
  logic kind_fold;
  logic kind_final;

  assign kind_round1 = (cmd_kind == PASS_ROUND1);
  assign kind_fold   = (cmd_kind == PASS_FOLD);
  assign kind_final  = (cmd_kind == PASS_FINAL);

  // --------------------------------------------------------------------------
  // Read beat register
  // --------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_last;
  logic        beat_clk;
  logic [30:0] beat_field [4];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= feed_rd_valid;
      beat_last  <= feed_rd_last;
    end
  end

  scu_clock_gate u_beat_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (feed_rd_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_field[0] <= feed_rd_data[30:0];
    beat_field[1] <= feed_rd_data[62:32];
    beat_field[2] <= feed_rd_data[94:64];
    beat_field[3] <= feed_rd_data[126:96];
  end

  // --------------------------------------------------------------------------
  // Group timeline
  // --------------------------------------------------------------------------

  // A fold group is anchored on its high word, which always follows the low
  // word in the next cycle. Round-1 pairs and final words anchor themselves.
  logic                fold_high_due;
  logic                anchor;
  logic [LAST_STAGE:1] stage;

  assign anchor = beat_valid & (kind_round1 | kind_final | (kind_fold & fold_high_due));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fold_high_due <= 1'b0;
      stage         <= '0;
    end else begin
      fold_high_due <= beat_valid & kind_fold & ~fold_high_due;
      stage         <= {stage[LAST_STAGE-1:1], anchor};
    end
  end

  // Events of the schedule
  logic form_word;
  logic write_low;
  logic write_high;
  logic hold_fold;
  logic add_g0;
  logic add_g1;
  logic add_g2;

  assign form_word  = (kind_round1 & anchor) | (kind_fold & stage[HIGH_READY]);
  assign write_low  = form_word;
  assign write_high = (kind_round1 & stage[1]) | (kind_fold & stage[PAIR_ISSUE]);
  assign hold_fold  = kind_fold & stage[LOW_READY];
  assign add_g0     = ((kind_round1 | kind_final) & stage[HIGH_READY]) | (kind_fold & stage[LATE_LOW]);
  assign add_g1     = ((kind_round1 | kind_final) & stage[HIGH_READY]) | (kind_fold & stage[LATE_HIGH]);
  assign add_g2     = (kind_round1 & stage[ROUND1_LATE]) | (kind_final & stage[LATE_HIGH]) | (kind_fold & stage[LATE_PAIR]);

  // The product multiplier's issue and operand select are registered one
  // cycle ahead, since its first stage has no room for a decode.
  logic from_mults_next;
  logic from_pair_next;
  logic product_from_mults;
  logic product_from_pair;

  assign from_mults_next = (kind_fold & (stage[LOW_READY-1] | stage[HIGH_READY-1])) | (kind_final & stage[HIGH_READY-1]);
  assign from_pair_next  = (kind_round1 & anchor) | (kind_fold & stage[PAIR_ISSUE-1]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      product_from_mults <= 1'b0;
      product_from_pair  <= 1'b0;
    end else begin
      product_from_mults <= from_mults_next;
      product_from_pair  <= from_pair_next;
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  // In round 1 the fold multipliers take A[j]·B[j] and A[j+P]·B[j+P], so the
  // lane keeps one pair every two cycles.
  logic        mult_a_valid;
  logic [30:0] mult_a_y;
  logic        mult_b_valid;
  logic [30:0] mult_b_y;
  logic        mult_p_valid;
  logic [30:0] mult_p_y;

  logic        pair_clk;
  logic [30:0] pair_a_two;
  logic [30:0] pair_b_two;
  logic [30:0] pair_b_diff;

  scu_montmul u_mult_a (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .a         (cmd_round1 ? beat_field[2] : cmd_chal),
    .b         (cmd_round1 ? beat_field[0] : beat_field[1]),
    .c         (cmd_round1 ? 31'd0 : beat_field[0]),
    .out_valid (mult_a_valid),
    .y         (mult_a_y)
  );

  scu_montmul u_mult_b (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .a         (cmd_round1 ? beat_field[1] : cmd_chal),
    .b         (beat_field[3]),
    .c         (cmd_round1 ? 31'd0 : beat_field[2]),
    .out_valid (mult_b_valid),
    .y         (mult_b_y)
  );

  scu_montmul u_mult_p (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (product_from_mults | product_from_pair),
    .a         (product_from_mults ? mult_a_y : pair_a_two),
    .b         (product_from_mults ? mult_b_y : pair_b_two),
    .c         (31'd0),
    .out_valid (mult_p_valid),
    .y         (mult_p_y)
  );

  // --------------------------------------------------------------------------
  // Folded low entries
  // --------------------------------------------------------------------------

  logic        hold_clk;
  logic [30:0] hold_a;
  logic [30:0] hold_b;

  scu_clock_gate u_hold_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (hold_fold),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_a <= mult_a_y;
    hold_b <= mult_b_y;
  end

  // --------------------------------------------------------------------------
  // Difference form and entries at 2
  // --------------------------------------------------------------------------

  // Round 1 and the folds each have their own adders, and the pass kind
  // selects after them, to keep the kind's fanout off the carry chains.
  logic [30:0] round1_a_diff;
  logic [30:0] round1_a_two;
  logic [30:0] round1_b_diff;
  logic [30:0] round1_b_two;
  logic [30:0] fold_a_diff;
  logic [30:0] fold_a_two;
  logic [30:0] fold_b_diff;
  logic [30:0] fold_b_two;
  logic [30:0] a_low;
  logic [30:0] b_low;
  logic [30:0] a_diff;

  assign round1_a_diff = mod_sub(beat_field[1], beat_field[0]);
  assign round1_a_two  = mod_extend(beat_field[1], beat_field[0]);
  assign round1_b_diff = mod_sub(beat_field[3], beat_field[2]);
  assign round1_b_two  = mod_extend(beat_field[3], beat_field[2]);

  assign fold_a_diff = mod_sub(mult_a_y, hold_a);
  assign fold_a_two  = mod_extend(mult_a_y, hold_a);
  assign fold_b_diff = mod_sub(mult_b_y, hold_b);
  assign fold_b_two  = mod_extend(mult_b_y, hold_b);

  assign a_low  = kind_round1 ? beat_field[0] : hold_a;
  assign b_low  = kind_round1 ? beat_field[2] : hold_b;
  assign a_diff = kind_round1 ? round1_a_diff : fold_a_diff;

  scu_clock_gate u_pair_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (form_word),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_a_two  <= kind_round1 ? round1_a_two : fold_a_two;
    pair_b_two  <= kind_round1 ? round1_b_two : fold_b_two;
    pair_b_diff <= kind_round1 ? round1_b_diff : fold_b_diff;
  end

  // --------------------------------------------------------------------------
  // Write beats
  // --------------------------------------------------------------------------

  logic        write_clk;
  logic [30:0] write_lower;
  logic [30:0] write_upper;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      feed_wr_valid <= 1'b0;
    else
      feed_wr_valid <= write_low | write_high;
  end

  scu_clock_gate u_write_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (write_low | write_high),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // The low entry of B stays in place for the high beat, in the read beat
  // register in round 1 and in hold_b in a fold.
  always_ff @(posedge write_clk) begin
    if (write_high) begin
      write_lower <= b_low;
      write_upper <= pair_b_diff;
    end else begin
      write_lower <= a_low;
      write_upper <= a_diff;
    end
  end

  assign feed_wr_data = {1'b0, write_upper, 1'b0, write_lower};

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // g0 and g1 add the product multiplier in a fold and the fold multipliers
  // otherwise. Both sums are formed and a copy of the kind, taken in the
  // cycle after the command, picks one to keep the select off the carry
  // chains. No accumulation comes earlier than 5 cycles after the command.
  logic        from_product;
  logic        g0_clk;
  logic        g1_clk;
  logic        g2_clk;
  logic [30:0] g0_addend;
  logic [30:0] g1_addend;
  logic [30:0] g0_next;
  logic [30:0] g1_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      from_product <= 1'b0;
    else if (cmd_valid)
      from_product <= kind_fold;
  end

  assign g0_addend = from_product ? mult_p_y : mult_a_y;
  assign g1_addend = from_product ? mult_p_y : mult_b_y;
  assign g0_next   = from_product ? mod_add(acc_g0, mult_p_y) : mod_add(acc_g0, mult_a_y);
  assign g1_next   = from_product ? mod_add(acc_g1, mult_p_y) : mod_add(acc_g1, mult_b_y);

  scu_clock_gate u_g0_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (cmd_valid | add_g0),
    .scan_en   (scan_en),
    .gated_clk (g0_clk)
  );

  scu_clock_gate u_g1_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (cmd_valid | add_g1),
    .scan_en   (scan_en),
    .gated_clk (g1_clk)
  );

  scu_clock_gate u_g2_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (cmd_valid | add_g2),
    .scan_en   (scan_en),
    .gated_clk (g2_clk)
  );

  always_ff @(posedge g0_clk) begin
    if (cmd_valid)
      acc_g0 <= '0;
    else
      acc_g0 <= g0_next;
  end

  always_ff @(posedge g1_clk) begin
    if (cmd_valid)
      acc_g1 <= '0;
    else
      acc_g1 <= g1_next;
  end

  always_ff @(posedge g2_clk) begin
    if (cmd_valid)
      acc_g2 <= '0;
    else
      acc_g2 <= mod_add(acc_g2, mult_p_y);
  end

  // --------------------------------------------------------------------------
  // End of pass
  // --------------------------------------------------------------------------

  // done waits for the last accumulation, and for at least 8 cycles after the
  // command so that every east neighbour has cleared its sum register first.
  logic [3:0] finish_count;
  logic       finish_due;
  logic       finish_held;
  logic [2:0] settle_count;
  logic       settled;

  assign finish_due = (finish_count == 4'd1) | finish_held;
  assign settled    = (settle_count == 3'd7);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      finish_count <= '0;
      finish_held  <= 1'b0;
      settle_count <= '0;
      done         <= 1'b0;
    end else begin
      if (beat_last)
        finish_count <= kind_fold ? FINISH_FOLD : kind_final ? FINISH_FINAL : FINISH_ROUND1;
      else if (finish_count != 4'd0)
        finish_count <= finish_count - 4'd1;

      if (cmd_valid)
        settle_count <= 3'd1;
      else if (!settled)
        settle_count <= settle_count + 3'd1;

      finish_held <= finish_due & ~settled;

      if (cmd_valid)
        done <= 1'b0;
      else if (finish_due & settled)
        done <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~rst_n;

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      assert (!(from_mults_next && from_pair_next)) else $error("scu_lane: product multiplier issued twice");
      assert (!(write_low && write_high)) else $error("scu_lane: write beats overlap");
      assert (!add_g0 || (from_product ? mult_p_valid : mult_a_valid)) else $error("scu_lane: g0 added without a result");
      assert (!add_g1 || (from_product ? mult_p_valid : mult_b_valid)) else $error("scu_lane: g1 added without a result");
      assert (!add_g2 || mult_p_valid) else $error("scu_lane: g2 added without a result");

      if (mult_a_valid)
        assert (mult_a_y < PRIME) else $error("scu_lane: fold multiplier A result %h not below p", mult_a_y);
      if (mult_b_valid)
        assert (mult_b_y < PRIME) else $error("scu_lane: fold multiplier B result %h not below p", mult_b_y);
      if (mult_p_valid)
        assert (mult_p_y < PRIME) else $error("scu_lane: product multiplier result %h not below p", mult_p_y);
      if (add_g0)
        assert ((acc_g0 < PRIME) && (g0_addend < PRIME)) else $error("scu_lane: g0 accumulation out of range");
      if (add_g1)
        assert ((acc_g1 < PRIME) && (g1_addend < PRIME)) else $error("scu_lane: g1 accumulation out of range");
      if (add_g2)
        assert ((acc_g2 < PRIME) && (mult_p_y < PRIME)) else $error("scu_lane: g2 accumulation out of range");
      if (write_low)
        assert ((a_low < PRIME) && (a_diff < PRIME)) else $error("scu_lane: write word A fields out of range");
      if (write_high)
        assert ((b_low < PRIME) && (pair_b_diff < PRIME)) else $error("scu_lane: write word B fields out of range");
    end
  end

endmodule
