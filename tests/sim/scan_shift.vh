// ----------------------------------------------------------------------------
// scan_shift.vh : pattern shift of the scan testbenches
// ----------------------------------------------------------------------------

  // scan_out is recorded mid-cycle, then the next pattern bit is applied
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("trace=%s", trace_file) || cycles > MAX_CYCLES) begin
      $display("SCAN error: +cycles, +pattern and +trace are needed, at most %0d cycles", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end

    $fclose(trace);
    $display("SCAN summary cycles=%0d", cycles);
    $finish;
  end
