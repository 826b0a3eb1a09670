// ----------------------------------------------------------------------------
// scu_ingress.sv : table stream input register and beat count
// ----------------------------------------------------------------------------

module scu_ingress
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         din_valid,
  output logic         din_ready,
  input  logic [511:0] din_data,

  input  logic         open,
  input  logic [3:0]   num_vars,

  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_upper,
  output logic         beat_last_lower,
  output logic         beat_last_upper,
  output logic [3:0]   beat_slot_enable,
  output logic [511:0] beat_data
);

  // --------------------------------------------------------------------------
  // Beat count
  // --------------------------------------------------------------------------

  // max(1, 2^(n-3)) beats, 512 at n = 12
  logic [9:0] beat_count;
  logic [3:0] slot_enable;

  always_comb begin
    beat_count = 10'd1;
    if (num_vars > 4'd3)
      beat_count = 10'd1 << (num_vars - 4'd3);
  end

  // Slots that carry a pair, fewer than four for n = 1 and 2
  always_comb begin
    case (num_vars)
      4'd1:    slot_enable = 4'b0001;
      4'd2:    slot_enable = 4'b0011;
      default: slot_enable = 4'b1111;
    endcase
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic       accept;
  logic [9:0] beats_left;
  logic       single_beat;
  logic       next_upper;
  logic       started;

  assign accept = din_valid & din_ready;

  // din_ready drops at the edge that takes the last beat, so no beat beyond
  // the instance's count is ever accepted.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      din_ready   <= 1'b0;
      beats_left  <= '0;
      single_beat <= 1'b0;
      next_upper  <= 1'b0;
      started     <= 1'b0;
    end else if (open) begin
      din_ready   <= 1'b1;
      beats_left  <= beat_count;
      single_beat <= (beat_count == 10'd1);
      next_upper  <= 1'b0;
      started     <= 1'b0;
    end else if (accept) begin
      din_ready   <= (beats_left != 10'd1);
      beats_left  <= beats_left - 10'd1;
      next_upper  <= ~next_upper;
      started     <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid       <= 1'b0;
      beat_first       <= 1'b0;
      beat_upper       <= 1'b0;
      beat_last_lower  <= 1'b0;
      beat_last_upper  <= 1'b0;
      beat_slot_enable <= '0;
    end else begin
      beat_valid       <= accept;
      beat_first       <= accept & ~started;
      beat_upper       <= next_upper;
      beat_last_lower  <= accept & (single_beat | (~next_upper & (beats_left == 10'd2)));
      beat_last_upper  <= accept & (single_beat | (next_upper & (beats_left == 10'd1)));
      beat_slot_enable <= slot_enable;
    end
  end

  logic data_clk;

  scu_clock_gate u_data_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= din_data;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~rst_n;

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      if (started && (beats_left != 10'd0))
        assert (din_ready) else $error("scu_ingress: din_ready low with %0d beats left", beats_left);
      if (open)
        assert (!din_ready && (beats_left == 10'd0)) else $error("scu_ingress: opened while beats are still due");
    end
  end

endmodule
