// ----------------------------------------------------------------------------
// join_tb.sv : unit testbench of scu_join
// ----------------------------------------------------------------------------

module join_tb;

  import scu_pkg::*;

  localparam longint LATENCY     = 2;
  localparam int     GAP_VECTORS = 2000;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic        in_valid = 1'b0;
  logic [30:0] row0 [3];
  logic [30:0] row1 [3];
  logic        out_valid;
  logic [30:0] g [3];

  scu_join u_dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .row0_g0   (row0[0]),
    .row0_g1   (row0[1]),
    .row0_g2   (row0[2]),
    .row1_g0   (row1[0]),
    .row1_g1   (row1[1]),
    .row1_g2   (row1[2]),
    .out_valid (out_valid),
    .g0        (g[0]),
    .g1        (g[1]),
    .g2        (g[2])
  );

  always #0.5 core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [2:0][31:0] vector_row0 [$];
  logic [2:0][31:0] vector_row1 [$];
  logic [2:0][31:0] vector_joined [$];

  task automatic load_vectors();
    string       vector_file;
    int          file;
    int          fields;
    string       line;
    logic [31:0] word [9];

    // +vectors=FILE replaces the committed vectors, for a run against bad data
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/join.hex";
    end
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 8 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h", word[0], word[1], word[2],
                       word[3], word[4], word[5], word[6], word[7], word[8]);
      if (fields != 9) begin
        $fatal(1, "malformed line in %s: %s", vector_file, line);
      end
      vector_row0.push_back({word[2], word[1], word[0]});
      vector_row1.push_back({word[5], word[4], word[3]});
      vector_joined.push_back({word[8], word[7], word[6]});
    end
    $fclose(file);
    if (vector_row0.size() == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  longint           cycle;
  logic [2:0][31:0] expect_joined;
  longint           expect_cycle [$];
  int               expect_index [$];
  int               passed;
  int               failed;

  // Mismatches are counted, so that the run ends with its summary
  task automatic fail(string message);
    failed++;
    if (failed <= 20) begin
      $display("ERROR: %s", message);
    end
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (rst_n) begin
      if (expect_cycle.size() > 0 && expect_cycle[0] < cycle) begin
        fail($sformatf("vector %0d: no result in cycle %0d", expect_index[0], expect_cycle[0]));
        void'(expect_cycle.pop_front());
        void'(expect_index.pop_front());
      end
      if (out_valid) begin
        if (expect_cycle.size() == 0 || expect_cycle[0] != cycle) begin
          fail($sformatf("unexpected out_valid in cycle %0d", cycle));
        end else begin
          expect_joined = vector_joined[expect_index[0]];
          for (int value = 0; value < 3; value++) begin
            if (32'(g[value]) != expect_joined[value] || 32'(g[value]) >= MODULUS) begin
              fail($sformatf("vector %0d: g%0d = %08x, expected %08x", expect_index[0], value,
                     g[value], expect_joined[value]));
            end else begin
              passed++;
            end
          end
          void'(expect_cycle.pop_front());
          void'(expect_index.pop_front());
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic idle();
    in_valid = 1'b0;
    for (int value = 0; value < 3; value++) begin
      row0[value] = 31'($urandom);
      row1[value] = 31'($urandom);
    end
  endtask

  task automatic issue(int index);
    logic [2:0][31:0] words0;
    logic [2:0][31:0] words1;
    words0   = vector_row0[index];
    words1   = vector_row1[index];
    in_valid = 1'b1;
    for (int value = 0; value < 3; value++) begin
      row0[value] = 31'(words0[value]);
      row1[value] = 31'(words1[value]);
    end
    expect_cycle.push_back(cycle + LATENCY);
    expect_index.push_back(index);
  endtask

  initial begin
    int gap;

    load_vectors();
    cycle  = 0;
    passed = 0;
    failed = 0;
    idle();

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);

    // Back-to-back, then with random gaps
    for (int index = 0; index < vector_row0.size(); index++) begin
      issue(index);
      @(negedge core_clk);
    end
    for (int index = 0; index < GAP_VECTORS && index < vector_row0.size(); index++) begin
      gap = $urandom_range(3);
      while (gap > 0) begin
        idle();
        @(negedge core_clk);
        gap--;
      end
      issue(index);
      @(negedge core_clk);
    end

    idle();
    repeat (int'(LATENCY) + 3) @(negedge core_clk);

    while (expect_cycle.size() != 0) begin
      fail($sformatf("vector %0d: no result by the end", expect_index[0]));
      void'(expect_cycle.pop_front());
      void'(expect_index.pop_front());
    end
    $display("join: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "join unit test failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "join: watchdog expired");
  end

endmodule
