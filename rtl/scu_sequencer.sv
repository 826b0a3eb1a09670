// ----------------------------------------------------------------------------
// scu_sequencer.sv : instance, round and pass control
// ----------------------------------------------------------------------------

module scu_sequencer
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         core_start,
  input  logic [3:0]   start_num_vars,
  input  logic [255:0] start_seeds,
  output logic         core_busy,

  output logic         ingress_open,
  output logic [3:0]   num_vars,
  input  logic         beat_first,

  output logic         absorb_next,
  output logic         absorb_next_header,
  output logic [287:0] absorb_data,
  input  logic         squeeze_valid,
  input  logic [63:0]  squeeze_data,

  output logic         challenge_valid,
  output logic [63:0]  challenge_data,
  input  logic         challenge_out_valid,
  input  logic [30:0]  challenge_canon,
  input  logic [30:0]  challenge_mont,

  input  logic         row0_sum_valid,
  input  logic [30:0]  row0_sum_g0,
  input  logic [30:0]  row0_sum_g1,
  input  logic [30:0]  row0_sum_g2,
  input  logic         row1_sum_valid,
  input  logic [30:0]  row1_sum_g0,
  input  logic [30:0]  row1_sum_g1,
  input  logic [30:0]  row1_sum_g2,

  output logic         join_valid,
  output logic [30:0]  join_row0_g0,
  output logic [30:0]  join_row0_g1,
  output logic [30:0]  join_row0_g2,
  output logic [30:0]  join_row1_g0,
  output logic [30:0]  join_row1_g1,
  output logic [30:0]  join_row1_g2,
  input  logic         join_out_valid,
  input  logic [30:0]  join_g0,
  input  logic [30:0]  join_g1,
  input  logic [30:0]  join_g2,

  output logic         cmd_valid,
  output logic [1:0]   cmd_kind,
  output logic [30:0]  cmd_chal,
  input  logic         far_cmd_valid,

  output logic [3:0]   feeder_start,
  output logic [1:0]   pass_kind,
  output logic         low_set,
  output logic         high_set,
  output logic         write_set,
  output logic [7:0]   high_offset,
  output logic [7:0]   group_count,
  output logic [2:0]   small_half,
  output logic [10:0]  split,
  input  logic [3:0]   feeder_write_idle,

  input  logic [3:0]   tail_out_valid,
  input  logic [511:0] tail_out_data,
  output logic [127:0] tail_data,

  output logic         push_valid,
  output logic         push_last,
  output logic [127:0] push_data,
  input  logic         sent_last
);

  // Cycles from a round absorb to the squeeze and to the challenge
  localparam int SQUEEZE_DUE   = 24;
  localparam int CHALLENGE_DUE = SQUEEZE_DUE + 6;

  // Feeder c starts SQUEEZE_DUE + c cycles after the absorb, or one cycle
  // later in a pass with upper-tile groups. The first word (slot 0 for an
  // upper tile, slot 2 for a lower one) then enters its tile's input
  // register at the edge that registers the command.
  localparam int START_DUE = SQUEEZE_DUE - 1;

  // ==========================================================================
  // Instance
  // ==========================================================================

  logic         start;
  logic         seed_clk;
  logic [255:0] seeds;

  assign start = core_start & ~core_busy;

  scu_clock_gate u_seed_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n)
      num_vars <= 4'd0;
    else
      num_vars <= start_num_vars;
  end

  always_ff @(posedge seed_clk) begin
    seeds <= start_seeds;
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  logic       header_go;
  logic       header_wait;
  logic       round_wait;
  logic       sums_armed;
  logic       final_pass;
  logic [3:0] round;
  logic       join_fire;
  logic       round_absorb;
  logic       last_round;
  logic [1:0] end_valid;

  assign join_fire    = sums_armed & end_valid[0] & end_valid[1];
  assign round_absorb = join_out_valid & ~final_pass;
  assign last_round   = (round == num_vars);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_busy   <= 1'b0;
      header_go   <= 1'b0;
      header_wait <= 1'b0;
      round_wait  <= 1'b0;
      sums_armed  <= 1'b0;
      final_pass  <= 1'b0;
      round       <= '0;
    end else begin
      header_go <= start;

      if (start)
        core_busy <= 1'b1;
      else if (sent_last)
        core_busy <= 1'b0;

      if (header_go)
        header_wait <= 1'b1;
      else if (squeeze_valid)
        header_wait <= 1'b0;

      if (round_absorb)
        round_wait <= 1'b1;
      else if (squeeze_valid)
        round_wait <= 1'b0;

      // Armed once the command has passed the far tile, so the chain ends
      // have dropped the previous pass's sums
      if (join_fire)
        sums_armed <= 1'b0;
      else if (far_cmd_valid & core_busy)
        sums_armed <= 1'b1;

      if (start) begin
        round      <= 4'd1;
        final_pass <= 1'b0;
      end else if (challenge_out_valid) begin
        if (last_round)
          final_pass <= 1'b1;
        else
          round <= round + 4'd1;
      end
    end
  end

  assign ingress_open = squeeze_valid & header_wait;

  // ==========================================================================
  // Transcript
  // ==========================================================================

  // The sponge registers its absorb one cycle ahead: the header follows
  // start, and a round block follows the join's fire by its 2 cycles.
  logic join_fired;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      join_fired <= 1'b0;
    else
      join_fired <= join_fire;
  end

  assign absorb_next        = start | (join_fired & ~final_pass);
  assign absorb_next_header = start;

  always_comb begin
    if (header_go)
      absorb_data = {seeds, 28'd0, num_vars};
    else
      absorb_data = {192'd0, 1'b0, join_g2, 1'b0, join_g1, 1'b0, join_g0};
  end

  assign challenge_valid = squeeze_valid & round_wait;
  assign challenge_data  = squeeze_data;

  // ==========================================================================
  // Chain ends and join
  // ==========================================================================

  logic        end_clk;
  logic [92:0] end_sums [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      end_valid <= '0;
    else
      end_valid <= {row1_sum_valid, row0_sum_valid};
  end

  scu_clock_gate u_end_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (sums_armed),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk) begin
    end_sums[0] <= {row0_sum_g2, row0_sum_g1, row0_sum_g0};
    end_sums[1] <= {row1_sum_g2, row1_sum_g1, row1_sum_g0};
  end

  assign join_valid   = join_fire;
  assign join_row0_g0 = end_sums[0][30:0];
  assign join_row0_g1 = end_sums[0][61:31];
  assign join_row0_g2 = end_sums[0][92:62];
  assign join_row1_g0 = end_sums[1][30:0];
  assign join_row1_g1 = end_sums[1][61:31];
  assign join_row1_g2 = end_sums[1][92:62];

  // ==========================================================================
  // Pass program
  // ==========================================================================

  // Pass m (2 to n) folds table m-1 into table m with P' = 2^(n-m). Table 1
  // is split across both sets, and table k >= 2 lies in set k mod 2.
  logic [3:0]  next_table;
  logic [3:0]  next_half_log;
  logic [11:0] next_half;
  logic        program_load;
  logic        upper_first;

  assign next_table    = round + 4'd1;
  assign next_half_log = num_vars - next_table;
  assign next_half     = 12'd1 << next_half_log;
  assign program_load  = start | round_absorb;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_kind   <= PASS_ROUND1;
      low_set     <= 1'b0;
      high_set    <= 1'b0;
      write_set   <= 1'b0;
      high_offset <= '0;
      group_count <= '0;
      small_half  <= '0;
      split       <= '0;
      upper_first <= 1'b0;
    end else if (start) begin
      pass_kind   <= PASS_ROUND1;
      split       <= (start_num_vars == 4'd1) ? 11'd1 : 11'd1 << (start_num_vars - 4'd2);
      upper_first <= 1'b0;
    end else if (round_absorb && last_round) begin
      pass_kind   <= PASS_FINAL;
      low_set     <= (num_vars == 4'd1) ? 1'b0 : num_vars[0];
      small_half  <= 3'b000;
      upper_first <= 1'b0;
    end else if (round_absorb) begin
      pass_kind   <= PASS_FOLD;
      low_set     <= (round == 4'd1) ? 1'b0 : round[0];
      high_set    <= (round == 4'd1) ? 1'b1 : round[0];
      write_set   <= next_table[0];
      high_offset <= (round == 4'd1) ? 8'd0 : next_half[9:2];
      group_count <= next_half[10:3];
      small_half  <= {next_half == 12'd4, next_half == 12'd2, next_half == 12'd1};
      upper_first <= (next_half >= 12'd8);
    end
  end

  // --------------------------------------------------------------------------
  // Feeder starts
  // --------------------------------------------------------------------------

  logic [5:0] since_absorb;
  logic       timer_running;
  logic       start_due;

  assign start_due = timer_running & (since_absorb == 6'(START_DUE) + 6'(upper_first));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      since_absorb  <= '0;
      timer_running <= 1'b0;
      feeder_start  <= '0;
    end else begin
      if (round_absorb) begin
        since_absorb  <= 6'd1;
        timer_running <= 1'b1;
      end else if (timer_running) begin
        since_absorb  <= since_absorb + 6'd1;
        timer_running <= (since_absorb != 6'(CHALLENGE_DUE));
      end

      // Column c starts one cycle after column c-1, as the command does
      feeder_start <= {feeder_start[2:0], start | start_due};
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_kind  <= PASS_ROUND1;
      cmd_chal  <= '0;
    end else begin
      cmd_valid <= start | challenge_out_valid;
      if (start) begin
        cmd_kind <= PASS_ROUND1;
        cmd_chal <= '0;
      end else if (challenge_out_valid) begin
        cmd_kind <= last_round ? PASS_FINAL : PASS_FOLD;
        cmd_chal <= challenge_mont;
      end
    end
  end

  // ==========================================================================
  // Tail bus
  // ==========================================================================

  logic         tail_clk;
  logic [127:0] tail_next;

  always_comb begin
    tail_next = '0;
    for (int c = 0; c < NUM_COLS; c++) begin
      if (tail_out_valid[c])
        tail_next = tail_next | tail_out_data[128*c +: 128];
    end
  end

  scu_clock_gate u_tail_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (|tail_out_valid),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= tail_next;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // loop_count reads k in the cycle k cycles after both chain ends showed
  // valid sums. instance_count reads k + 1 in the cycle k cycles after the
  // first din beat was accepted, so it holds the count at the next edge.
  logic        loop_running;
  logic [7:0]  loop_count;
  logic [7:0]  loop_max;
  logic        instance_running;
  logic [15:0] instance_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      loop_running     <= 1'b0;
      loop_count       <= '0;
      loop_max         <= '0;
      instance_running <= 1'b0;
      instance_count   <= '0;
    end else begin
      if (start) begin
        loop_running <= 1'b0;
        loop_max     <= '0;
      end else if (join_fire && !final_pass) begin
        loop_running <= 1'b1;
        loop_count   <= 8'd2;
      end else if (loop_running) begin
        if (far_cmd_valid) begin
          loop_running <= 1'b0;
          if (loop_count > loop_max)
            loop_max <= loop_count;
        end
        if (loop_count != 8'hFF)
          loop_count <= loop_count + 8'd1;
      end

      if (start || push_last) begin
        instance_running <= 1'b0;
      end else if (beat_first) begin
        instance_running <= 1'b1;
        instance_count   <= 16'd2;
      end else if (instance_running && (instance_count != 16'hFFFF)) begin
        instance_count <= instance_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Result beats
  // ==========================================================================

  logic        hold_clk;
  logic [92:0] held_sums;
  logic [31:0] status;

  scu_clock_gate u_hold_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (round_absorb),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_sums <= {join_g2, join_g1, join_g0};
  end

  assign status = {instance_count, loop_max, 4'd0, num_vars};

  always_comb begin
    push_valid = 1'b0;
    push_last  = 1'b0;
    push_data  = '0;
    if (join_out_valid && final_pass) begin
      push_valid = 1'b1;
      push_last  = 1'b1;
      push_data  = {status, 1'b0, join_g2, 1'b0, join_g1, 1'b0, join_g0};
    end else if (challenge_out_valid) begin
      push_valid = 1'b1;
      push_data  = {1'b0, challenge_canon, 1'b0, held_sums[92:62], 1'b0, held_sums[61:31], 1'b0, held_sums[30:0]};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~rst_n;

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      assert (!(core_start && core_busy)) else $error("scu_sequencer: start while busy");
      if (program_load)
        assert (&feeder_write_idle) else $error("scu_sequencer: pass program changed with writes in flight");
      if (challenge_out_valid)
        assert (timer_running && (since_absorb == 6'(CHALLENGE_DUE))) else $error("scu_sequencer: challenge not at the scheduled cycle");
      if (join_fire)
        assert (!round_wait && !timer_running) else $error("scu_sequencer: round sums while the previous challenge is pending");
      assert (!(join_out_valid && challenge_out_valid)) else $error("scu_sequencer: two result beats in one cycle");
      assert (!(squeeze_valid && !header_wait && !round_wait)) else $error("scu_sequencer: unexpected squeeze");
    end
  end

endmodule
