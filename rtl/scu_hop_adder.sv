// ----------------------------------------------------------------------------
// scu_hop_adder.sv : sum-chain hop modular adder
// ----------------------------------------------------------------------------

module scu_hop_adder
  import scu_pkg::*;
(
  input  logic [30:0] sum_in,
  input  logic [30:0] own,
  output logic [30:0] sum_out
);

  localparam logic [32:0] PRIME = {1'b0, MODULUS};

  logic [32:0] plain;
  logic [32:0] reduced;

  assign plain   = {2'b00, sum_in} + {2'b00, own};
  assign reduced = {2'b00, sum_in} + {2'b00, own} - PRIME;
  assign sum_out = reduced[32] ? plain[30:0] : reduced[30:0];

endmodule
