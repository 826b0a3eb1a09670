// ----------------------------------------------------------------------------
// scu_pkg.sv : shared constants of the sumcheck round unit
// ----------------------------------------------------------------------------

package scu_pkg;

  // --------------------------------------------------------------------------
  // Field
  // --------------------------------------------------------------------------
  localparam logic [31:0] MODULUS          = 32'h7800_0001;  // p = 2^31 - 2^27 + 1
  localparam logic [31:0] MODULUS_INV      = 32'h8800_0001;  // p^-1 mod 2^32 = 2^31 + 2^27 + 1
  localparam logic [31:0] R_MOD_P          = 32'h0FFF_FFFE;  // 2^32 mod p, Montgomery one
  localparam logic [31:0] R2_MOD_P         = 32'h45DD_DDE3;  // 2^64 mod p
  localparam int          FIELD_BITS       = 31;

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------
  localparam int NUM_ROWS          = 2;
  localparam int NUM_COLS          = 4;
  localparam int MULTS_PER_LANE    = 3;
  localparam int MAX_VARS          = 12;
  localparam int TILE_SCAN_CHAINS  = 2;
  localparam int TOP_SCAN_CHAINS   = 9;   // 8 core_clk chains, 1 fabric_clk chain

  // --------------------------------------------------------------------------
  // Latencies (cycles)
  // --------------------------------------------------------------------------
  localparam int MONTMUL_LATENCY      = 5;  // operands in cycle t, result in cycle t+5
  localparam int LANE_R1_WR_LATENCY   = 1;  // round-1 pair registered at edge e, low write beat from edge e+1
  localparam int LANE_FOLD_WR_LATENCY = 6;  // high word of a group registered at edge e, low write beat from edge e+6

  // --------------------------------------------------------------------------
  // Pass kinds on the command chain
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PASS_ROUND1 = 2'd0,
    PASS_FOLD   = 2'd1,
    PASS_FINAL  = 2'd2
  } pass_kind_t;

endpackage
