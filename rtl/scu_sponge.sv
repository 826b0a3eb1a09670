// ----------------------------------------------------------------------------
// scu_sponge.sv : Keccak-f[1600] sponge, one round per cycle
// ----------------------------------------------------------------------------

module scu_sponge (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         absorb_next,
  input  logic         absorb_next_header,
  input  logic [287:0] absorb_data,
  output logic         busy,
  output logic         squeeze_valid,
  output logic [63:0]  squeeze_data
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int ROUNDS     = 24;
  localparam int RATE_LANES = 17;

  // Rotation of lane x + 5y
  function automatic int rotation(int lane);
    case (lane)
      0:       return 0;
      1:       return 1;
      2:       return 62;
      3:       return 28;
      4:       return 27;
      5:       return 36;
      6:       return 44;
      7:       return 6;
      8:       return 55;
      9:       return 20;
      10:      return 3;
      11:      return 10;
      12:      return 43;
      13:      return 25;
      14:      return 39;
      15:      return 41;
      16:      return 45;
      17:      return 15;
      18:      return 21;
      19:      return 8;
      20:      return 18;
      21:      return 2;
      22:      return 61;
      23:      return 56;
      default: return 14;
    endcase
  endfunction

  // Round constants hold ones only at bits 63, 31, 15, 7, 3, 1 and 0
  function automatic logic [6:0] round_bits(logic [4:0] index);
    case (index)
      5'd0:    return 7'b0000001;
      5'd1:    return 7'b0011010;
      5'd2:    return 7'b1011110;
      5'd3:    return 7'b1110000;
      5'd4:    return 7'b0011111;
      5'd5:    return 7'b0100001;
      5'd6:    return 7'b1111001;
      5'd7:    return 7'b1010101;
      5'd8:    return 7'b0001110;
      5'd9:    return 7'b0001100;
      5'd10:   return 7'b0110101;
      5'd11:   return 7'b0100110;
      5'd12:   return 7'b0111111;
      5'd13:   return 7'b1001111;
      5'd14:   return 7'b1011101;
      5'd15:   return 7'b1010011;
      5'd16:   return 7'b1010010;
      5'd17:   return 7'b1001000;
      5'd18:   return 7'b0010110;
      5'd19:   return 7'b1100110;
      5'd20:   return 7'b1111001;
      5'd21:   return 7'b1011000;
      5'd22:   return 7'b0100001;
      default: return 7'b1110100;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Round control
  // --------------------------------------------------------------------------
  logic [4:0] round;
  logic       running;
  logic       step;
  logic       absorb_valid;
  logic       absorb_header;

  assign step = absorb_valid | running;

  // The absorb controls gate every state bit, so they are registered here,
  // inside the sponge's fence, from requests made one cycle ahead. Driven
  // from the sequencer they crossed the band and missed by 364 ps placed.
  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      absorb_valid  <= 1'b0;
      absorb_header <= 1'b0;
    end else begin
      absorb_valid  <= absorb_next;
      absorb_header <= absorb_next & absorb_next_header;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      round         <= '0;
      running       <= 1'b0;
      squeeze_valid <= 1'b0;
    end else begin
      if (checks_armed)
        assert (!(absorb_valid && busy)) else $error("absorb while the permutation runs");
      if (step) begin
        round <= (round == 5'(ROUNDS - 1)) ? '0 : round + 5'd1;
      end
      running       <= step && round != 5'(ROUNDS - 1);
      squeeze_valid <= running && round == 5'(ROUNDS - 1);
    end
  end

  assign busy = running | squeeze_valid;

  // --------------------------------------------------------------------------
  // Padded block
  // --------------------------------------------------------------------------
  // A round block is 3 words, a header block 9. pad10*1 puts 0x01 in the
  // byte after the data and 0x80 in byte 135 of the rate.
  logic [64*RATE_LANES-1:0] block;

  always_comb begin
    block                  = '0;
    block[95:0]            = absorb_data[95:0];
    if (absorb_header) begin
      block[287:96]        = absorb_data[287:96];
      block[288]           = 1'b1;
    end else begin
      block[96]            = 1'b1;
    end
    block[64*RATE_LANES-1] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Round input
  // --------------------------------------------------------------------------
  // The absorb is merged into round 0. A header block starts from the zero
  // state.
  logic [24:0][63:0] state;
  logic [24:0][63:0] round_in;

  for (genvar lane = 0; lane < 25; lane++) begin : g_round_in
    if (lane < RATE_LANES) begin : g_rate
      assign round_in[lane] = (state[lane] & {64{!(absorb_valid && absorb_header)}})
                            ^ (block[64*lane +: 64] & {64{absorb_valid}});
    end else begin : g_capacity
      assign round_in[lane] = state[lane] & {64{!(absorb_valid && absorb_header)}};
    end
  end

  // --------------------------------------------------------------------------
  // Theta
  // --------------------------------------------------------------------------
  logic [63:0] parity [5];
  logic [63:0] theta [25];

  for (genvar x = 0; x < 5; x++) begin : g_parity
    assign parity[x] = round_in[x] ^ round_in[x+5] ^ round_in[x+10] ^ round_in[x+15] ^ round_in[x+20];
  end

  for (genvar lane = 0; lane < 25; lane++) begin : g_theta
    localparam int X = lane % 5;

    assign theta[lane] = round_in[lane]
                       ^ parity[(X + 4) % 5]
                       ^ {parity[(X + 1) % 5][62:0], parity[(X + 1) % 5][63]};
  end

  // --------------------------------------------------------------------------
  // Rho and pi
  // --------------------------------------------------------------------------
  logic [63:0] moved [25];

  for (genvar lane = 0; lane < 25; lane++) begin : g_rho_pi
    localparam int X      = lane % 5;
    localparam int Y      = lane / 5;
    localparam int TARGET = Y + 5 * ((2 * X + 3 * Y) % 5);
    localparam int SHIFT  = rotation(lane);

    if (SHIFT == 0) begin : g_keep
      assign moved[TARGET] = theta[lane];
    end else begin : g_rotate
      assign moved[TARGET] = {theta[lane][63-SHIFT:0], theta[lane][63:64-SHIFT]};
    end
  end

  // --------------------------------------------------------------------------
  // Chi and iota
  // --------------------------------------------------------------------------
  logic [24:0][63:0] round_out;
  logic [6:0]  round_bit;
  logic [63:0] round_constant;

  assign round_bit      = round_bits(round);
  assign round_constant = {round_bit[6], 31'b0, round_bit[5], 15'b0, round_bit[4], 7'b0,
                           round_bit[3], 3'b0, round_bit[2], 1'b0, round_bit[1], round_bit[0]};

  for (genvar lane = 0; lane < 25; lane++) begin : g_chi
    localparam int X = lane % 5;
    localparam int Y = lane / 5;

    if (lane == 0) begin : g_iota
      assign round_out[lane] = moved[lane]
                             ^ (~moved[(X + 1) % 5 + 5 * Y] & moved[(X + 2) % 5 + 5 * Y])
                             ^ round_constant;
    end else begin : g_plain
      assign round_out[lane] = moved[lane]
                             ^ (~moved[(X + 1) % 5 + 5 * Y] & moved[(X + 2) % 5 + 5 * Y]);
    end
  end

  // --------------------------------------------------------------------------
  // State register
  // --------------------------------------------------------------------------
  logic state_clk;

  scu_clock_gate u_clock_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= round_out;
  end

  assign squeeze_data = state[0];

endmodule
