// ----------------------------------------------------------------------------
// challenge_tb.sv : unit testbench of scu_challenge
// ----------------------------------------------------------------------------

module challenge_tb;

  import scu_pkg::*;

  localparam longint LATENCY     = 6;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        rst_n    = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data  = '0;
  logic        out_valid;
  logic [30:0] r_canon;
  logic [30:0] r_mont;

  scu_challenge u_dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .r_canon   (r_canon),
    .r_mont    (r_mont)
  );

  always #0.5 core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [63:0] vector_squeeze [$];
  logic [31:0] vector_canon [$];
  logic [31:0] vector_mont [$];

  task automatic load_vectors();
    string       vector_file;
    int          file;
    int          fields;
    string       line;
    logic [31:0] word [4];

    // +vectors=FILE replaces the committed vectors, for a run against bad data
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/challenge.hex";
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
      vector_squeeze.push_back({word[1], word[0]});
      vector_canon.push_back(word[2]);
      vector_mont.push_back(word[3]);
    end
    $fclose(file);
    if (vector_squeeze.size() == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  longint      cycle;
  longint      expect_cycle [$];
  logic [31:0] expect_canon [$];
  logic [31:0] expect_mont [$];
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

  task automatic drop_expected();
    void'(expect_cycle.pop_front());
    void'(expect_canon.pop_front());
    void'(expect_mont.pop_front());
    void'(expect_index.pop_front());
  endtask

  always @(negedge core_clk) begin
    if (rst_n) begin
      if (expect_cycle.size() > 0 && expect_cycle[0] < cycle) begin
        fail($sformatf("vector %0d: no result in cycle %0d", expect_index[0], expect_cycle[0]));
        drop_expected();
      end
      if (out_valid) begin
        if (expect_cycle.size() == 0 || expect_cycle[0] != cycle) begin
          fail($sformatf("unexpected out_valid in cycle %0d", cycle));
        end else begin
          if (32'(r_canon) != expect_canon[0] || 32'(r_mont) != expect_mont[0]
              || 32'(r_canon) >= MODULUS || 32'(r_mont) >= MODULUS) begin
            fail($sformatf("vector %0d: r = %08x, r_mont = %08x, expected %08x, %08x",
                   expect_index[0], r_canon, r_mont, expect_canon[0], expect_mont[0]));
          end else begin
            passed++;
          end
          drop_expected();
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // One reduction at a time: the next squeeze follows the output cycle at
  // the earliest. Inputs outside a squeeze carry random values.
  task automatic idle();
    in_valid = 1'b0;
    in_data  = {$urandom, $urandom};
  endtask

  task automatic issue(int index);
    in_valid = 1'b1;
    in_data  = vector_squeeze[index];
    expect_cycle.push_back(cycle + LATENCY);
    expect_canon.push_back(vector_canon[index]);
    expect_mont.push_back(vector_mont[index]);
    expect_index.push_back(index);
  endtask

  initial begin
    load_vectors();
    cycle  = 0;
    passed = 0;
    failed = 0;
    idle();

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);

    for (int index = 0; index < vector_squeeze.size(); index++) begin
      issue(index);
      @(negedge core_clk);
      idle();
      repeat (int'(LATENCY) + ((index % 4 == 3) ? int'($urandom_range(30)) : 0)) @(negedge core_clk);
    end

    repeat (int'(LATENCY) + 2) @(negedge core_clk);

    while (expect_cycle.size() != 0) begin
      fail($sformatf("vector %0d: no result by the end", expect_index[0]));
      drop_expected();
    end
    $display("challenge: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != vector_squeeze.size()) begin
      $fatal(1, "challenge unit test failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "challenge: watchdog expired");
  end

endmodule
