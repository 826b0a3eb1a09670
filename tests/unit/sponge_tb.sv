// ----------------------------------------------------------------------------
// sponge_tb.sv : unit testbench of scu_sponge
// ----------------------------------------------------------------------------

module sponge_tb;

  localparam longint ROUNDS     = 24;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic         core_clk      = 1'b0;
  logic         rst_n         = 1'b0;
  logic         absorb_next        = 1'b0;
  logic         absorb_next_header = 1'b0;
  logic [287:0] absorb_data   = '0;
  logic         busy;
  logic         squeeze_valid;
  logic [63:0]  squeeze_data;

  scu_sponge u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .absorb_next        (absorb_next),
    .absorb_next_header (absorb_next_header),
    .absorb_data        (absorb_data),
    .busy          (busy),
    .squeeze_valid (squeeze_valid),
    .squeeze_data  (squeeze_data)
  );

  always #0.5 core_clk = ~core_clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic         vector_header [$];
  logic [287:0] vector_data [$];
  logic [63:0]  vector_squeeze [$];

  task automatic load_vectors();
    string       vector_file;
    int          file;
    int          fields;
    string       line;
    logic [31:0] word [12];

    // +vectors=FILE replaces the committed vectors, for a run against bad data
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/sponge.hex";
    end
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 8 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h",
                       word[0], word[1], word[2], word[3], word[4], word[5],
                       word[6], word[7], word[8], word[9], word[10], word[11]);
      if (fields != 12 || word[0] > 1) begin
        $fatal(1, "malformed line in %s: %s", vector_file, line);
      end
      vector_header.push_back(word[0][0]);
      vector_data.push_back({word[9], word[8], word[7], word[6], word[5], word[4], word[3], word[2], word[1]});
      vector_squeeze.push_back({word[11], word[10]});
    end
    $fclose(file);
    if (vector_header.size() == 0) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  // The absorb of cycle t is squeezed in cycle t+24 and busy is high from
  // t+1 through t+24.
  longint      cycle;
  longint      absorb_cycle;
  int          expect_index;
  logic [63:0] expect_squeeze;
  logic        pending;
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

  always @(negedge core_clk) begin
    if (rst_n) begin
      if (pending && busy != (cycle > absorb_cycle && cycle <= absorb_cycle + ROUNDS)) begin
        fail($sformatf("vector %0d: busy = %0d in cycle %0d after the absorb", expect_index, busy, cycle - absorb_cycle));
      end
      if (!pending && busy) begin
        fail($sformatf("busy without a permutation in cycle %0d", cycle));
      end
      if (squeeze_valid) begin
        if (!pending || cycle != absorb_cycle + ROUNDS) begin
          fail($sformatf("unexpected squeeze_valid in cycle %0d", cycle));
        end else if (squeeze_data != expect_squeeze) begin
          fail($sformatf("vector %0d: squeeze %016x, expected %016x", expect_index, squeeze_data, expect_squeeze));
        end else begin
          passed++;
        end
      end
      if (pending && cycle == absorb_cycle + ROUNDS) begin
        if (!squeeze_valid) begin
          fail($sformatf("vector %0d: no squeeze in cycle %0d", expect_index, cycle));
        end
        pending = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Unused words of a round block and every input outside an absorb carry
  // random values, which the unit must ignore.
  function automatic logic [287:0] random_data();
    logic [287:0] data;
    for (int word = 0; word < 9; word++) begin
      data[32*word +: 32] = $urandom;
    end
    return data;
  endfunction

  task automatic idle();
    absorb_next        = 1'b0;
    absorb_next_header = 1'($urandom);
    absorb_data        = random_data();
  endtask

  // The absorb is requested one cycle ahead of its data
  task automatic request(int index);
    absorb_next        = 1'b1;
    absorb_next_header = vector_header[index];
    absorb_data        = random_data();
  endtask

  task automatic absorb(int index);
    logic [287:0] data;
    logic [287:0] noise;
    data  = vector_data[index];
    noise = random_data();
    if (!vector_header[index]) begin
      data[287:96] = noise[287:96];
    end
    absorb_next        = 1'b0;
    absorb_next_header = 1'($urandom);
    absorb_data        = data;
    absorb_cycle   = cycle;
    expect_index   = index;
    expect_squeeze = vector_squeeze[index];
    pending        = 1'b1;
  endtask

  initial begin
    int gap;

    load_vectors();
    cycle   = 0;
    passed  = 0;
    failed  = 0;
    pending = 1'b0;
    idle();

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);

    // Each absorb follows in the first cycle after busy, or after a gap
    for (int index = 0; index < vector_header.size(); index++) begin
      request(index);
      @(negedge core_clk);
      absorb(index);
      @(negedge core_clk);
      idle();
      repeat (int'(ROUNDS) - 1) @(negedge core_clk);
      gap = (index % 3 == 2) ? $urandom_range(4) : 0;
      repeat (gap) @(negedge core_clk);
    end

    repeat (4) @(negedge core_clk);

    if (pending) begin
      fail($sformatf("vector %0d: squeeze missing at the end", expect_index));
    end
    $display("sponge: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != vector_header.size()) begin
      $fatal(1, "sponge unit test failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "sponge: watchdog expired");
  end

endmodule
