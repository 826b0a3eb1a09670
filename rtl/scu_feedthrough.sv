// ----------------------------------------------------------------------------
// scu_feedthrough.sv : registered feeder buses of the upper tile
// ----------------------------------------------------------------------------

module scu_feedthrough (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_rd_i_valid,
  input  logic         pass_rd_i_last,
  input  logic [127:0] pass_rd_i_data,
  output logic         pass_rd_o_valid,
  output logic         pass_rd_o_last,
  output logic [127:0] pass_rd_o_data,

  input  logic         pass_wr_i_valid,
  input  logic [63:0]  pass_wr_i_data,
  output logic         pass_wr_o_valid,
  output logic [63:0]  pass_wr_o_data
);

  logic read_clk;
  logic write_clk;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // last can come without valid, so it is never gated
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pass_rd_o_valid <= 1'b0;
      pass_rd_o_last  <= 1'b0;
      pass_wr_o_valid <= 1'b0;
    end else begin
      pass_rd_o_valid <= pass_rd_i_valid;
      pass_rd_o_last  <= pass_rd_i_last;
      pass_wr_o_valid <= pass_wr_i_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read bus
  // --------------------------------------------------------------------------

  scu_clock_gate u_read_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (pass_rd_i_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    pass_rd_o_data <= pass_rd_i_data;
  end

  // --------------------------------------------------------------------------
  // Write bus
  // --------------------------------------------------------------------------

  scu_clock_gate u_write_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (pass_wr_i_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pass_wr_o_data <= pass_wr_i_data;
  end

endmodule
