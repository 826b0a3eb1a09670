// ----------------------------------------------------------------------------
// montmul_tb.sv : unit testbench of scu_montmul
// ----------------------------------------------------------------------------

module montmul_tb;

  import scu_pkg::*;

  localparam int    GAP_VECTORS = 3000;

  // a = b = c = p - 1, the fold r = d = A_lo = p - 1, leaves u = 0xB0400000
  // (about 1.47p), which only the u - p correction brings below p
  localparam logic [31:0] CORNER_OPERAND = 32'h7800_0000;
  localparam logic [31:0] CORNER_RESULT  = 32'h383F_FFFF;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic        in_valid = 1'b0;
  logic [30:0] a        = '0;
  logic [30:0] b        = '0;
  logic [30:0] c        = '0;
  logic        out_valid;
  logic [30:0] y;

  scu_montmul u_dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .y         (y)
  );

  always #0.5 core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic [31:0] vector_y [$];

  task automatic load_vectors();
    string       vector_file;
    int          file;
    int          fields;
    string       line;
    logic [31:0] word [4];

    // +vectors=FILE replaces the committed vectors, for a run against bad data
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/montmul.hex";
    end
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 8 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", word[0], word[1], word[2], word[3]);
      if (fields != 4) begin
        $fatal(1, "malformed line in %s: %s", vector_file, line);
      end
      vector_a.push_back(word[0]);
      vector_b.push_back(word[1]);
      vector_c.push_back(word[2]);
      vector_y.push_back(word[3]);
    end
    $fclose(file);
    vector_a.push_front(CORNER_OPERAND);
    vector_b.push_front(CORNER_OPERAND);
    vector_c.push_front(CORNER_OPERAND);
    vector_y.push_front(CORNER_RESULT);
    if (vector_a.size() == 1) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  longint      cycle;
  longint      expect_cycle [$];
  logic [31:0] expect_y [$];
  int          expect_index [$];
  int          passed;
  int          failed;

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

  // Outputs are sampled mid-cycle, after the registers have settled
  always @(negedge core_clk) begin
    if (rst_n) begin
      if (expect_cycle.size() > 0 && expect_cycle[0] < cycle) begin
        fail($sformatf("vector %0d: no result in cycle %0d", expect_index[0], expect_cycle[0]));
        void'(expect_cycle.pop_front());
        void'(expect_y.pop_front());
        void'(expect_index.pop_front());
      end
      if (out_valid) begin
        if (expect_cycle.size() == 0 || expect_cycle[0] != cycle) begin
          fail($sformatf("unexpected out_valid in cycle %0d", cycle));
        end else begin
          if (32'(y) != expect_y[0] || 32'(y) >= 32'(MODULUS)) begin
            fail($sformatf("vector %0d: y = %08x, expected %08x", expect_index[0], y, expect_y[0]));
          end else begin
            passed++;
          end
          void'(expect_cycle.pop_front());
          void'(expect_y.pop_front());
          void'(expect_index.pop_front());
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge, so they are presented in the cycle
  // that the counter shows and are taken at the next rising edge.
  task automatic issue(int index);
    a        = 31'(vector_a[index]);
    b        = 31'(vector_b[index]);
    c        = 31'(vector_c[index]);
    in_valid = 1'b1;
    expect_cycle.push_back(cycle + 64'(MONTMUL_LATENCY));
    expect_y.push_back(vector_y[index]);
    expect_index.push_back(index);
  endtask

  task automatic idle();
    a        = 31'($urandom);
    b        = 31'($urandom);
    c        = 31'($urandom);
    in_valid = 1'b0;
  endtask

  initial begin
    int gap;

    load_vectors();
    cycle  = 0;
    passed = 0;
    failed = 0;

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);

    // Back-to-back, one operation per cycle
    for (int index = 0; index < vector_a.size(); index++) begin
      issue(index);
      @(negedge core_clk);
    end

    // Random gaps, so that idle stages hold while later ones drain
    for (int index = 0; index < GAP_VECTORS && index < vector_a.size(); index++) begin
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
    repeat (MONTMUL_LATENCY + 3) @(negedge core_clk);

    while (expect_cycle.size() != 0) begin
      fail($sformatf("vector %0d: no result by the end", expect_index[0]));
      void'(expect_cycle.pop_front());
      void'(expect_y.pop_front());
      void'(expect_index.pop_front());
    end
    $display("montmul: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "montmul unit test failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "montmul: watchdog expired");
  end

endmodule
