// ----------------------------------------------------------------------------
// tile_tb.sv : unit testbench of the fold-lane tile
// ----------------------------------------------------------------------------

module tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scu_pkg::*;

  // Edges from the registered last beat to the pass's last accumulation
  localparam int FINISH_ROUND1 = MONTMUL_LATENCY + 2;
  localparam int FINISH_FOLD   = 2 * MONTMUL_LATENCY + 2;
  localparam int FINISH_FINAL  = 2 * MONTMUL_LATENCY + 1;
  localparam int DONE_MINIMUM  = 8;

  localparam int PASS_WORDS  = 12;
  localparam int READ_WORDS  = 6;
  localparam int WRITE_WORDS = 4;
  localparam int NEVER       = 32'h7FFF_FFFF;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         feed_rd_valid;
  logic         feed_rd_last;
  logic [127:0] feed_rd_data;
  logic         feed_wr_valid;
  logic [63:0]  feed_wr_data;
  logic         pass_rd_i_valid;
  logic         pass_rd_i_last;
  logic [127:0] pass_rd_i_data;
  logic         pass_rd_o_valid;
  logic         pass_rd_o_last;
  logic [127:0] pass_rd_o_data;
  logic         pass_wr_i_valid;
  logic [63:0]  pass_wr_i_data;
  logic         pass_wr_o_valid;
  logic [63:0]  pass_wr_o_data;
  logic         sum_i_valid;
  logic [30:0]  sum_i_g0;
  logic [30:0]  sum_i_g1;
  logic [30:0]  sum_i_g2;
  logic         sum_o_valid;
  logic [30:0]  sum_o_g0;
  logic [30:0]  sum_o_g1;
  logic [30:0]  sum_o_g2;
  logic         cmd_i_valid;
  logic [1:0]   cmd_i_kind;
  logic [30:0]  cmd_i_chal;
  logic         cmd_o_valid;
  logic [1:0]   cmd_o_kind;
  logic [30:0]  cmd_o_chal;

  scu_tile dut (
    .core_clk (clk),
    .*
  );

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [31:0] pass_memory  [0:4095];
  logic [31:0] read_memory  [0:65535];
  logic [31:0] write_memory [0:65535];

  string cases_dir;

  // --------------------------------------------------------------------------
  // Edge count and reset copy
  // --------------------------------------------------------------------------

  int   edge_count = 0;
  logic reset_copy = 1'b0;
  logic edge_in_reset = 1'b1;

  always @(posedge clk) begin
    edge_count    <= edge_count + 1;
    edge_in_reset <= !reset_copy;
    reset_copy    <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Expected state
  // --------------------------------------------------------------------------

  int errors = 0;
  int checks = 0;

  int write_edge [0:4095];
  int write_word [0:4095];
  int write_head = 0;
  int write_tail = 0;
  int write_next = 0;

  int          command_edge = NEVER;
  logic [1:0]  command_kind;
  logic [30:0] command_chal;

  int          sum_clear_edge = NEVER;
  int          sum_rise_edge  = NEVER;
  logic [92:0] sum_expected;
  logic        sum_previous_valid = 1'b0;
  logic [92:0] sum_previous;

  logic         through_rd_valid;
  logic         through_rd_last;
  logic [127:0] through_rd_data;
  logic [127:0] through_rd_held;
  logic         through_wr_valid;
  logic [63:0]  through_wr_data;
  logic [63:0]  through_wr_held;

  int   guard_passes = 0;
  logic checks_on    = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("tile_tb: edge %0d: %s", edge_count, message);
  endtask

  // --------------------------------------------------------------------------
  // Per-cycle checks, at the falling edge after each rising edge
  // --------------------------------------------------------------------------

  task automatic check_cycle();
    logic [63:0] expected_beat;
    int          word;

    if (!checks_on)
      return;
    checks++;

    if (scan_out !== 2'b00)
      fail("scan_out not tied low");

    // Command hop
    if (edge_in_reset || edge_count != command_edge) begin
      if (cmd_o_valid !== 1'b0)
        fail("unexpected cmd_o_valid");
    end else if ((cmd_o_valid !== 1'b1) || (cmd_o_kind !== command_kind) || (cmd_o_chal !== command_chal)) begin
      fail("command not forwarded");
    end

    // Write beats
    if (write_head < write_tail && edge_count == write_edge[write_head]) begin
      word = write_word[write_head] * WRITE_WORDS;
      expected_beat = {write_memory[word + 1], write_memory[word]};
      if ((feed_wr_valid !== 1'b1) || (feed_wr_data !== expected_beat))
        fail($sformatf("write %0d low beat: valid %b data %h, expected %h", write_word[write_head], feed_wr_valid, feed_wr_data, expected_beat));
    end else if (write_head < write_tail && edge_count == write_edge[write_head] + 1) begin
      word = write_word[write_head] * WRITE_WORDS;
      expected_beat = {write_memory[word + 3], write_memory[word + 2]};
      if ((feed_wr_valid !== 1'b1) || (feed_wr_data !== expected_beat))
        fail($sformatf("write %0d high beat: valid %b data %h, expected %h", write_word[write_head], feed_wr_valid, feed_wr_data, expected_beat));
      write_head++;
    end else if (feed_wr_valid !== 1'b0) begin
      fail("write beat outside its slot");
    end

    // Sum register
    if (edge_in_reset) begin
      if (sum_o_valid !== 1'b0)
        fail("sum_o_valid set in reset");
    end else if (edge_count >= sum_rise_edge) begin
      if ((sum_o_valid !== 1'b1) || ({sum_o_g2, sum_o_g1, sum_o_g0} !== sum_expected))
        fail($sformatf("sum_o valid %b %h %h %h, expected %h", sum_o_valid, sum_o_g2, sum_o_g1, sum_o_g0, sum_expected));
    end else if (edge_count >= sum_clear_edge) begin
      if (sum_o_valid !== 1'b0)
        fail("sum_o_valid before the pass's sums are ready");
    end else if (sum_previous_valid) begin
      if ((sum_o_valid !== 1'b1) || ({sum_o_g2, sum_o_g1, sum_o_g0} !== sum_previous))
        fail("previous pass's sums not held");
    end

    // Feedthrough, one register per leg
    if (edge_in_reset) begin
      if ((pass_rd_o_valid !== 1'b0) || (pass_rd_o_last !== 1'b0) || (pass_wr_o_valid !== 1'b0))
        fail("feedthrough valid set in reset");
    end else begin
      if ((pass_rd_o_valid !== through_rd_valid) || (pass_rd_o_last !== through_rd_last) || (pass_rd_o_data !== through_rd_held))
        fail("read feedthrough mismatch");
      if ((pass_wr_o_valid !== through_wr_valid) || (pass_wr_o_data !== through_wr_held))
        fail("write feedthrough mismatch");
    end
  endtask

  // Drive random feedthrough traffic for the next edge
  task automatic drive_feedthrough();
    pass_rd_i_valid = 1'($urandom_range(0, 1));
    pass_rd_i_last  = ($urandom_range(0, 7) == 0);
    pass_rd_i_data  = {$urandom, $urandom, $urandom, $urandom};
    pass_wr_i_valid = 1'($urandom_range(0, 1));
    pass_wr_i_data  = {$urandom, $urandom};

    through_rd_valid = pass_rd_i_valid;
    through_rd_last  = pass_rd_i_last;
    through_rd_data  = pass_rd_i_data;
    through_wr_valid = pass_wr_i_valid;
    through_wr_data  = pass_wr_i_data;
  endtask

  // Advance one cycle: check the edge that passed, then set up the next one
  task automatic step();
    @(negedge clk);
    // Clock gates are held open in reset, so gated data loads there too
    if (pass_rd_i_valid || edge_in_reset)
      through_rd_held = through_rd_data;
    if (pass_wr_i_valid || edge_in_reset)
      through_wr_held = through_wr_data;
    check_cycle();
    drive_feedthrough();
    cmd_i_valid   = 1'b0;
    cmd_i_kind    = 2'($urandom);
    cmd_i_chal    = 31'($urandom);
    feed_rd_valid = 1'b0;
    feed_rd_last  = 1'b0;
    feed_rd_data  = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic apply_reset();
    rst_n              = 1'b0;
    sum_previous_valid = 1'b0;
    sum_rise_edge      = NEVER;
    sum_clear_edge     = NEVER;
    repeat (4)
      step();
    rst_n = 1'b1;
    repeat (2)
      step();
  endtask

  // --------------------------------------------------------------------------
  // One pass
  // --------------------------------------------------------------------------

  task automatic run_pass(input int index, inout int read_index);
    int          base;
    logic [1:0]  kind;
    int          reads;
    int          writes;
    int          delay;
    logic        tied;
    int          idle;
    int          record;
    int          gap;
    logic [31:0] flags;
    logic        high_due;
    int          beat_edge;
    int          last_edge;
    int          done_edge;
    int          raise_cycle;
    int          written;

    base   = 1 + index * PASS_WORDS;
    kind   = pass_memory[base][1:0];
    tied   = pass_memory[base][5];
    reads  = pass_memory[base + 2];
    writes = pass_memory[base + 3];
    delay  = $signed(pass_memory[base + 4]);
    idle   = pass_memory[base + 11];

    if (pass_memory[base][4])
      apply_reset();

    // Command cycle
    cmd_i_valid  = 1'b1;
    cmd_i_kind   = kind;
    cmd_i_chal   = pass_memory[base + 1][30:0];
    command_edge = edge_count + 1;
    command_kind = kind;
    command_chal = pass_memory[base + 1][30:0];
    sum_i_g0     = pass_memory[base + 5][30:0];
    sum_i_g1     = pass_memory[base + 6][30:0];
    sum_i_g2     = pass_memory[base + 7][30:0];
    sum_i_valid  = tied;

    sum_previous       = sum_expected;
    sum_previous_valid = (sum_rise_edge != NEVER);
    sum_expected       = {pass_memory[base + 10][30:0], pass_memory[base + 9][30:0], pass_memory[base + 8][30:0]};
    sum_clear_edge     = command_edge + 1;
    sum_rise_edge      = NEVER;

    // Read beats
    high_due  = 1'b0;
    last_edge = NEVER;
    written   = 0;
    for (int beat = 0; beat < reads; beat++) begin
      record = (read_index + beat) * READ_WORDS;
      gap    = read_memory[record];
      flags  = read_memory[record + 1];
      repeat (gap)
        step();
      feed_rd_valid = flags[0];
      feed_rd_last  = flags[1];
      if (flags[0])
        feed_rd_data = {read_memory[record + 5], read_memory[record + 4], read_memory[record + 3], read_memory[record + 2]};
      beat_edge = edge_count + 1;
      if (flags[1])
        last_edge = beat_edge;

      // Write slot of this beat's word
      if (flags[0] && kind == PASS_FOLD && high_due) begin
        write_edge[write_tail] = beat_edge + LANE_FOLD_WR_LATENCY;
        write_word[write_tail] = write_next;
        write_tail++;
        write_next++;
        written++;
      end else if (flags[0] && kind == PASS_ROUND1) begin
        write_edge[write_tail] = beat_edge + LANE_R1_WR_LATENCY;
        write_word[write_tail] = write_next;
        write_tail++;
        write_next++;
        written++;
      end
      if (flags[0] && kind == PASS_FOLD)
        high_due = !high_due;
    end
    read_index += reads;
    step();

    if (written != writes)
      fail($sformatf("pass %0d: %0d write words scheduled, vectors hold %0d", index, written, writes));
    if (last_edge == NEVER)
      fail($sformatf("pass %0d: vectors carry no last beat", index));

    // Done and the sum register
    case (kind)
      PASS_ROUND1: done_edge = last_edge + FINISH_ROUND1;
      PASS_FOLD:   done_edge = last_edge + FINISH_FOLD;
      default:     done_edge = last_edge + FINISH_FINAL;
    endcase
    if (done_edge < command_edge + DONE_MINIMUM) begin
      done_edge = command_edge + DONE_MINIMUM;
      guard_passes++;
    end

    raise_cycle = tied ? edge_count : done_edge + delay;
    if (raise_cycle < edge_count)
      raise_cycle = edge_count;
    sum_rise_edge = ((done_edge > raise_cycle) ? done_edge : raise_cycle) + 1;

    while (edge_count < sum_rise_edge) begin
      if (edge_count == raise_cycle)
        sum_i_valid = 1'b1;
      step();
    end
    sum_i_valid = 1'b1;

    repeat (idle)
      step();
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    int passes;
    int read_index;

    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    $readmemh({cases_dir, "/tile_pass.hex"}, pass_memory);
    $readmemh({cases_dir, "/tile_read.hex"}, read_memory);
    $readmemh({cases_dir, "/tile_write.hex"}, write_memory);
    passes = pass_memory[0];
    if (passes == 0)
      $fatal(1, "tile_tb: no vectors in %s", cases_dir);

    scan_en     = 1'b0;
    scan_in     = 2'b00;
    rst_n       = 1'b0;
    sum_i_valid = 1'b1;
    sum_i_g0    = '0;
    sum_i_g1    = '0;
    sum_i_g2    = '0;
    drive_feedthrough();
    step();
    apply_reset();
    checks_on = 1'b1;

    read_index = 0;
    for (int index = 0; index < passes; index++)
      run_pass(index, read_index);

    repeat (4)
      step();
    if (write_head != write_tail)
      fail($sformatf("%0d write words never seen", write_tail - write_head));

    $display("tile: %0d passes, %0d read beats, %0d write words, %0d passes on the done minimum",
             passes, read_index, write_next, guard_passes);
    $display("tile: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "tile_tb failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "tile_tb watchdog");
  end

endmodule
