// ----------------------------------------------------------------------------
// scu_clock_gate.sv : integrated clock gate wrapper
// ----------------------------------------------------------------------------

module scu_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Open while the domain is in reset, so gated flops see their synchronous reset
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
