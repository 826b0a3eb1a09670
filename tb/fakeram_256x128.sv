// ----------------------------------------------------------------------------
// fakeram_256x128.sv : behavioral model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write cycle returns the old word, and rd_out holds while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
