// ----------------------------------------------------------------------------
// scu.sv : Neepawa-SCU top level
// ----------------------------------------------------------------------------

module scu
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         din_valid,
  output logic         din_ready,
  input  logic [511:0] din_data,

  output logic         dout_valid,
  input  logic         dout_ready,
  output logic [127:0] dout_data,
  output logic         dout_last,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ==========================================================================
  // Resets and crossings
  // ==========================================================================

  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic core_rst_stage_n;
  logic core_alive;
  logic core_start;
  logic core_busy;
  logic fabric_core_busy;
  logic fabric_core_reset;
  logic start_toggle;

  // One stage here and one in each tile. core_alive repeats the tile's stage,
  // so the fabric side sees the core out of reset only once the tiles are.
  always_ff @(posedge core_clk) begin
    core_rst_stage_n <= core_rst_sync_n;
  end

  always_ff @(posedge core_clk) begin
    core_alive <= core_rst_stage_n;
  end

  scu_cdc u_cdc (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .start_toggle      (start_toggle),
    .core_start        (core_start),
    .core_busy         (core_busy),
    .fabric_core_busy  (fabric_core_busy),
    .core_alive        (core_alive),
    .fabric_core_reset (fabric_core_reset)
  );

  // ==========================================================================
  // AHB-Lite registers
  // ==========================================================================

  logic [3:0]   fabric_num_vars;
  logic [255:0] fabric_seeds;
  logic         ahb_ready;
  logic         ahb_resp;
  logic         ahb_irq;

  scu_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_sync_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (ahb_ready),
    .hresp        (ahb_resp),
    .irq          (ahb_irq),
    .start_toggle (start_toggle),
    .num_vars     (fabric_num_vars),
    .seeds        (fabric_seeds),
    .core_busy    (fabric_core_busy),
    .core_reset   (fabric_core_reset),
    .core_rst_n   (core_rst_n)
  );

  // ==========================================================================
  // Sequencer, transcript and join
  // ==========================================================================

  logic         ingress_open;
  logic         ingress_ready;
  logic         egress_valid;
  logic [3:0]   num_vars;
  logic         beat_first;

  logic         absorb_next;
  logic         absorb_next_header;
  logic [287:0] absorb_data;
  logic         sponge_busy;
  logic         squeeze_valid;
  logic [63:0]  squeeze_data;

  logic         challenge_valid;
  logic [63:0]  challenge_data;
  logic         challenge_out_valid;
  logic [30:0]  challenge_canon;
  logic [30:0]  challenge_mont;

  logic         join_valid;
  logic [30:0]  join_row0_g0;
  logic [30:0]  join_row0_g1;
  logic [30:0]  join_row0_g2;
  logic [30:0]  join_row1_g0;
  logic [30:0]  join_row1_g1;
  logic [30:0]  join_row1_g2;
  logic         join_out_valid;
  logic [30:0]  join_g0;
  logic [30:0]  join_g1;
  logic [30:0]  join_g2;

  logic         broadcast_valid;
  logic [1:0]   broadcast_kind;
  logic [30:0]  broadcast_chal;

  logic [3:0]   feeder_start;
  logic [1:0]   pass_kind;
  logic         low_set;
  logic         high_set;
  logic         write_set;
  logic [7:0]   high_offset;
  logic [7:0]   group_count;
  logic [2:0]   small_half;
  logic [10:0]  split;
  logic [3:0]   feeder_write_idle;
  logic [3:0]   tail_out_valid;
  logic [511:0] tail_out_data;
  logic [127:0] tail_data;

  logic         push_valid;
  logic         push_last;
  logic [127:0] push_data;
  logic         sent_last;

  // Tile array nets, [row][column]
  logic         chain_valid [NUM_ROWS][NUM_COLS];
  logic [30:0]  chain_g0    [NUM_ROWS][NUM_COLS];
  logic [30:0]  chain_g1    [NUM_ROWS][NUM_COLS];
  logic [30:0]  chain_g2    [NUM_ROWS][NUM_COLS];
  logic         hop_valid   [NUM_ROWS][NUM_COLS];
  logic [1:0]   hop_kind    [NUM_ROWS][NUM_COLS];
  logic [30:0]  hop_chal    [NUM_ROWS][NUM_COLS];

  scu_sequencer u_sequencer (
    .core_clk            (core_clk),
    .rst_n               (core_rst_stage_n),
    .scan_en             (scan_en),
    .core_start          (core_start),
    .start_num_vars      (fabric_num_vars),
    .start_seeds         (fabric_seeds),
    .core_busy           (core_busy),
    .ingress_open        (ingress_open),
    .num_vars            (num_vars),
    .beat_first          (beat_first),
    .absorb_next         (absorb_next),
    .absorb_next_header  (absorb_next_header),
    .absorb_data         (absorb_data),
    .squeeze_valid       (squeeze_valid),
    .squeeze_data        (squeeze_data),
    .challenge_valid     (challenge_valid),
    .challenge_data      (challenge_data),
    .challenge_out_valid (challenge_out_valid),
    .challenge_canon     (challenge_canon),
    .challenge_mont      (challenge_mont),
    .row0_sum_valid      (chain_valid[0][0]),
    .row0_sum_g0         (chain_g0[0][0]),
    .row0_sum_g1         (chain_g1[0][0]),
    .row0_sum_g2         (chain_g2[0][0]),
    .row1_sum_valid      (chain_valid[1][0]),
    .row1_sum_g0         (chain_g0[1][0]),
    .row1_sum_g1         (chain_g1[1][0]),
    .row1_sum_g2         (chain_g2[1][0]),
    .join_valid          (join_valid),
    .join_row0_g0        (join_row0_g0),
    .join_row0_g1        (join_row0_g1),
    .join_row0_g2        (join_row0_g2),
    .join_row1_g0        (join_row1_g0),
    .join_row1_g1        (join_row1_g1),
    .join_row1_g2        (join_row1_g2),
    .join_out_valid      (join_out_valid),
    .join_g0             (join_g0),
    .join_g1             (join_g1),
    .join_g2             (join_g2),
    .cmd_valid           (broadcast_valid),
    .cmd_kind            (broadcast_kind),
    .cmd_chal            (broadcast_chal),
    .far_cmd_valid       (hop_valid[1][3]),
    .feeder_start        (feeder_start),
    .pass_kind           (pass_kind),
    .low_set             (low_set),
    .high_set            (high_set),
    .write_set           (write_set),
    .high_offset         (high_offset),
    .group_count         (group_count),
    .small_half          (small_half),
    .split               (split),
    .feeder_write_idle   (feeder_write_idle),
    .tail_out_valid      (tail_out_valid),
    .tail_out_data       (tail_out_data),
    .tail_data           (tail_data),
    .push_valid          (push_valid),
    .push_last           (push_last),
    .push_data           (push_data),
    .sent_last           (sent_last)
  );

  scu_sponge u_sponge (
    .core_clk           (core_clk),
    .rst_n              (core_rst_stage_n),
    .scan_en            (scan_en),
    .absorb_next        (absorb_next),
    .absorb_next_header (absorb_next_header),
    .absorb_data        (absorb_data),
    .busy               (sponge_busy),
    .squeeze_valid      (squeeze_valid),
    .squeeze_data       (squeeze_data)
  );

  scu_challenge u_challenge (
    .core_clk  (core_clk),
    .rst_n     (core_rst_stage_n),
    .in_valid  (challenge_valid),
    .in_data   (challenge_data),
    .out_valid (challenge_out_valid),
    .r_canon   (challenge_canon),
    .r_mont    (challenge_mont)
  );

  scu_join u_join (
    .core_clk  (core_clk),
    .rst_n     (core_rst_stage_n),
    .in_valid  (join_valid),
    .row0_g0   (join_row0_g0),
    .row0_g1   (join_row0_g1),
    .row0_g2   (join_row0_g2),
    .row1_g0   (join_row1_g0),
    .row1_g1   (join_row1_g1),
    .row1_g2   (join_row1_g2),
    .out_valid (join_out_valid),
    .g0        (join_g0),
    .g1        (join_g1),
    .g2        (join_g2)
  );

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic         beat_valid;
  logic         beat_upper;
  logic         beat_last_lower;
  logic         beat_last_upper;
  logic [3:0]   beat_slot_enable;
  logic [511:0] beat_data;

  scu_ingress u_ingress (
    .core_clk         (core_clk),
    .rst_n            (core_rst_stage_n),
    .scan_en          (scan_en),
    .din_valid        (din_valid),
    .din_ready        (ingress_ready),
    .din_data         (din_data),
    .open             (ingress_open),
    .num_vars         (num_vars),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_upper       (beat_upper),
    .beat_last_lower  (beat_last_lower),
    .beat_last_upper  (beat_last_upper),
    .beat_slot_enable (beat_slot_enable),
    .beat_data        (beat_data)
  );

  scu_egress u_egress (
    .core_clk   (core_clk),
    .rst_n      (core_rst_stage_n),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_last  (push_last),
    .push_data  (push_data),
    .dout_valid (egress_valid),
    .dout_ready (dout_ready),
    .dout_data  (dout_data),
    .dout_last  (dout_last),
    .sent_last  (sent_last)
  );

  // Handshake outputs in reset
  // The raw resets hold the handshake outputs low (hreadyout high) from their
  // fall, since the synchronized copies reach the port registers 3 to 4 edges
  // later. Release stays synchronized.
  assign din_ready  = ingress_ready & core_rst_n;
  assign dout_valid = egress_valid & core_rst_n;
  assign hreadyout  = ahb_ready | ~fabric_rst_n;
  assign hresp      = ahb_resp & fabric_rst_n;
  assign irq        = ahb_irq & fabric_rst_n;

  // ==========================================================================
  // Feeders
  // ==========================================================================

  logic         lower_rd_valid [NUM_COLS];
  logic         lower_rd_last  [NUM_COLS];
  logic         upper_rd_valid [NUM_COLS];
  logic         upper_rd_last  [NUM_COLS];
  logic [127:0] rd_data        [NUM_COLS];
  logic         lower_wr_valid [NUM_COLS];
  logic [63:0]  lower_wr_data  [NUM_COLS];
  logic         upper_wr_valid [NUM_COLS];
  logic [63:0]  upper_wr_data  [NUM_COLS];

  // Upper tile buses between a lower tile's north pins and the upper tile
  logic         relay_rd_valid [NUM_COLS];
  logic         relay_rd_last  [NUM_COLS];
  logic [127:0] relay_rd_data  [NUM_COLS];
  logic         relay_wr_valid [NUM_COLS];
  logic [63:0]  relay_wr_data  [NUM_COLS];

  for (genvar c = 0; c < NUM_COLS; c++) begin : g_column
    scu_feeder #(
      .COLUMN (c)
    ) u_feeder (
      .core_clk         (core_clk),
      .rst_n            (core_rst_stage_n),
      .scan_en          (scan_en),
      .start            (feeder_start[c]),
      .pass_kind        (pass_kind),
      .low_set          (low_set),
      .high_set         (high_set),
      .write_set        (write_set),
      .high_offset      (high_offset),
      .group_count      (group_count),
      .small_half       (small_half),
      .split            (split),
      .write_idle       (feeder_write_idle[c]),
      .beat_valid       (beat_valid),
      .beat_upper       (beat_upper),
      .beat_last_lower  (beat_last_lower),
      .beat_last_upper  (beat_last_upper),
      .beat_slot_enable (beat_slot_enable[c]),
      .beat_data        (beat_data[128*c +: 128]),
      .tail_out_valid   (tail_out_valid[c]),
      .tail_out_data    (tail_out_data[128*c +: 128]),
      .tail_in_data     (tail_data),
      .lower_rd_valid   (lower_rd_valid[c]),
      .lower_rd_last    (lower_rd_last[c]),
      .upper_rd_valid   (upper_rd_valid[c]),
      .upper_rd_last    (upper_rd_last[c]),
      .rd_data          (rd_data[c]),
      .lower_wr_valid   (lower_wr_valid[c]),
      .lower_wr_data    (lower_wr_data[c]),
      .upper_wr_valid   (upper_wr_valid[c]),
      .upper_wr_data    (upper_wr_data[c])
    );
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Row 1 tiles reach their feeder through the row 0 tile below. Column c+1
  // feeds the sum chain of column c, and commands run from column 0 east.
  // Bits 31 and 63 of a write beat are tied low in the tile and have no
  // timing arc, so the relay into the lower tile takes them from a tie.
  logic [7:0] tile_scan_link;

  assign scan_out[8] = 1'b0;

  scu_tile u_tile_r0c0 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_stage_n),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[0], scan_in[0]}),
    .scan_out        ({scan_out[0], tile_scan_link[0]}),

    .feed_rd_valid   (lower_rd_valid[0]),
    .feed_rd_last    (lower_rd_last[0]),
    .feed_rd_data    (rd_data[0]),
    .feed_wr_valid   (lower_wr_valid[0]),
    .feed_wr_data    (lower_wr_data[0]),

    .pass_rd_i_valid (upper_rd_valid[0]),
    .pass_rd_i_last  (upper_rd_last[0]),
    .pass_rd_i_data  (rd_data[0]),
    .pass_rd_o_valid (relay_rd_valid[0]),
    .pass_rd_o_last  (relay_rd_last[0]),
    .pass_rd_o_data  (relay_rd_data[0]),
    .pass_wr_i_valid (relay_wr_valid[0]),
    .pass_wr_i_data  ({1'b0, relay_wr_data[0][62:32], 1'b0, relay_wr_data[0][30:0]}),
    .pass_wr_o_valid (upper_wr_valid[0]),
    .pass_wr_o_data  (upper_wr_data[0]),

    .sum_i_valid     (chain_valid[0][1]),
    .sum_i_g0        (chain_g0[0][1]),
    .sum_i_g1        (chain_g1[0][1]),
    .sum_i_g2        (chain_g2[0][1]),
    .sum_o_valid     (chain_valid[0][0]),
    .sum_o_g0        (chain_g0[0][0]),
    .sum_o_g1        (chain_g1[0][0]),
    .sum_o_g2        (chain_g2[0][0]),

    .cmd_i_valid     (broadcast_valid),
    .cmd_i_kind      (broadcast_kind),
    .cmd_i_chal      (broadcast_chal),
    .cmd_o_valid     (hop_valid[0][0]),
    .cmd_o_kind      (hop_kind[0][0]),
    .cmd_o_chal      (hop_chal[0][0])
  );

  scu_tile u_tile_r0c1 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_stage_n),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[1], scan_in[1]}),
    .scan_out        ({scan_out[1], tile_scan_link[1]}),

    .feed_rd_valid   (lower_rd_valid[1]),
    .feed_rd_last    (lower_rd_last[1]),
    .feed_rd_data    (rd_data[1]),
    .feed_wr_valid   (lower_wr_valid[1]),
    .feed_wr_data    (lower_wr_data[1]),

    .pass_rd_i_valid (upper_rd_valid[1]),
    .pass_rd_i_last  (upper_rd_last[1]),
    .pass_rd_i_data  (rd_data[1]),
    .pass_rd_o_valid (relay_rd_valid[1]),
    .pass_rd_o_last  (relay_rd_last[1]),
    .pass_rd_o_data  (relay_rd_data[1]),
    .pass_wr_i_valid (relay_wr_valid[1]),
    .pass_wr_i_data  ({1'b0, relay_wr_data[1][62:32], 1'b0, relay_wr_data[1][30:0]}),
    .pass_wr_o_valid (upper_wr_valid[1]),
    .pass_wr_o_data  (upper_wr_data[1]),

    .sum_i_valid     (chain_valid[0][2]),
    .sum_i_g0        (chain_g0[0][2]),
    .sum_i_g1        (chain_g1[0][2]),
    .sum_i_g2        (chain_g2[0][2]),
    .sum_o_valid     (chain_valid[0][1]),
    .sum_o_g0        (chain_g0[0][1]),
    .sum_o_g1        (chain_g1[0][1]),
    .sum_o_g2        (chain_g2[0][1]),

    .cmd_i_valid     (hop_valid[0][0]),
    .cmd_i_kind      (hop_kind[0][0]),
    .cmd_i_chal      (hop_chal[0][0]),
    .cmd_o_valid     (hop_valid[0][1]),
    .cmd_o_kind      (hop_kind[0][1]),
    .cmd_o_chal      (hop_chal[0][1])
  );

  scu_tile u_tile_r0c2 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_stage_n),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[2], scan_in[2]}),
    .scan_out        ({scan_out[2], tile_scan_link[2]}),

    .feed_rd_valid   (lower_rd_valid[2]),
    .feed_rd_last    (lower_rd_last[2]),
    .feed_rd_data    (rd_data[2]),
    .feed_wr_valid   (lower_wr_valid[2]),
    .feed_wr_data    (lower_wr_data[2]),

    .pass_rd_i_valid (upper_rd_valid[2]),
    .pass_rd_i_last  (upper_rd_last[2]),
    .pass_rd_i_data  (rd_data[2]),
    .pass_rd_o_valid (relay_rd_valid[2]),
    .pass_rd_o_last  (relay_rd_last[2]),
    .pass_rd_o_data  (relay_rd_data[2]),
    .pass_wr_i_valid (relay_wr_valid[2]),
    .pass_wr_i_data  ({1'b0, relay_wr_data[2][62:32], 1'b0, relay_wr_data[2][30:0]}),
    .pass_wr_o_valid (upper_wr_valid[2]),
    .pass_wr_o_data  (upper_wr_data[2]),

    .sum_i_valid     (chain_valid[0][3]),
    .sum_i_g0        (chain_g0[0][3]),
    .sum_i_g1        (chain_g1[0][3]),
    .sum_i_g2        (chain_g2[0][3]),
    .sum_o_valid     (chain_valid[0][2]),
    .sum_o_g0        (chain_g0[0][2]),
    .sum_o_g1        (chain_g1[0][2]),
    .sum_o_g2        (chain_g2[0][2]),

    .cmd_i_valid     (hop_valid[0][1]),
    .cmd_i_kind      (hop_kind[0][1]),
    .cmd_i_chal      (hop_chal[0][1]),
    .cmd_o_valid     (hop_valid[0][2]),
    .cmd_o_kind      (hop_kind[0][2]),
    .cmd_o_chal      (hop_chal[0][2])
  );

  scu_tile u_tile_r0c3 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_stage_n),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[3], scan_in[3]}),
    .scan_out        ({scan_out[3], tile_scan_link[3]}),

    .feed_rd_valid   (lower_rd_valid[3]),
    .feed_rd_last    (lower_rd_last[3]),
    .feed_rd_data    (rd_data[3]),
    .feed_wr_valid   (lower_wr_valid[3]),
    .feed_wr_data    (lower_wr_data[3]),

    .pass_rd_i_valid (upper_rd_valid[3]),
    .pass_rd_i_last  (upper_rd_last[3]),
    .pass_rd_i_data  (rd_data[3]),
    .pass_rd_o_valid (relay_rd_valid[3]),
    .pass_rd_o_last  (relay_rd_last[3]),
    .pass_rd_o_data  (relay_rd_data[3]),
    .pass_wr_i_valid (relay_wr_valid[3]),
    .pass_wr_i_data  ({1'b0, relay_wr_data[3][62:32], 1'b0, relay_wr_data[3][30:0]}),
    .pass_wr_o_valid (upper_wr_valid[3]),
    .pass_wr_o_data  (upper_wr_data[3]),

    .sum_i_valid     (1'b1),
    .sum_i_g0        (31'd0),
    .sum_i_g1        (31'd0),
    .sum_i_g2        (31'd0),
    .sum_o_valid     (chain_valid[0][3]),
    .sum_o_g0        (chain_g0[0][3]),
    .sum_o_g1        (chain_g1[0][3]),
    .sum_o_g2        (chain_g2[0][3]),

    .cmd_i_valid     (hop_valid[0][2]),
    .cmd_i_kind      (hop_kind[0][2]),
    .cmd_i_chal      (hop_chal[0][2]),
    .cmd_o_valid     (hop_valid[0][3]),
    .cmd_o_kind      (hop_kind[0][3]),
    .cmd_o_chal      (hop_chal[0][3])
  );

  scu_tile u_tile_r1c0 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_stage_n),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[4], scan_in[4]}),
    .scan_out        ({scan_out[4], tile_scan_link[4]}),

    .feed_rd_valid   (relay_rd_valid[0]),
    .feed_rd_last    (relay_rd_last[0]),
    .feed_rd_data    (relay_rd_data[0]),
    .feed_wr_valid   (relay_wr_valid[0]),
    .feed_wr_data    (relay_wr_data[0]),

    .pass_rd_i_valid (1'b0),
    .pass_rd_i_last  (1'b0),
    .pass_rd_i_data  (128'd0),
    .pass_rd_o_valid (),
    .pass_rd_o_last  (),
    .pass_rd_o_data  (),
    .pass_wr_i_valid (1'b0),
    .pass_wr_i_data  (64'd0),
    .pass_wr_o_valid (),
    .pass_wr_o_data  (),

    .sum_i_valid     (chain_valid[1][1]),
    .sum_i_g0        (chain_g0[1][1]),
    .sum_i_g1        (chain_g1[1][1]),
    .sum_i_g2        (chain_g2[1][1]),
    .sum_o_valid     (chain_valid[1][0]),
    .sum_o_g0        (chain_g0[1][0]),
    .sum_o_g1        (chain_g1[1][0]),
    .sum_o_g2        (chain_g2[1][0]),

    .cmd_i_valid     (broadcast_valid),
    .cmd_i_kind      (broadcast_kind),
    .cmd_i_chal      (broadcast_chal),
    .cmd_o_valid     (hop_valid[1][0]),
    .cmd_o_kind      (hop_kind[1][0]),
    .cmd_o_chal      (hop_chal[1][0])
  );

  scu_tile u_tile_r1c1 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_stage_n),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[5], scan_in[5]}),
    .scan_out        ({scan_out[5], tile_scan_link[5]}),

    .feed_rd_valid   (relay_rd_valid[1]),
    .feed_rd_last    (relay_rd_last[1]),
    .feed_rd_data    (relay_rd_data[1]),
    .feed_wr_valid   (relay_wr_valid[1]),
    .feed_wr_data    (relay_wr_data[1]),

    .pass_rd_i_valid (1'b0),
    .pass_rd_i_last  (1'b0),
    .pass_rd_i_data  (128'd0),
    .pass_rd_o_valid (),
    .pass_rd_o_last  (),
    .pass_rd_o_data  (),
    .pass_wr_i_valid (1'b0),
    .pass_wr_i_data  (64'd0),
    .pass_wr_o_valid (),
    .pass_wr_o_data  (),

    .sum_i_valid     (chain_valid[1][2]),
    .sum_i_g0        (chain_g0[1][2]),
    .sum_i_g1        (chain_g1[1][2]),
    .sum_i_g2        (chain_g2[1][2]),
    .sum_o_valid     (chain_valid[1][1]),
    .sum_o_g0        (chain_g0[1][1]),
    .sum_o_g1        (chain_g1[1][1]),
    .sum_o_g2        (chain_g2[1][1]),

    .cmd_i_valid     (hop_valid[1][0]),
    .cmd_i_kind      (hop_kind[1][0]),
    .cmd_i_chal      (hop_chal[1][0]),
    .cmd_o_valid     (hop_valid[1][1]),
    .cmd_o_kind      (hop_kind[1][1]),
    .cmd_o_chal      (hop_chal[1][1])
  );

  scu_tile u_tile_r1c2 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_stage_n),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[6], scan_in[6]}),
    .scan_out        ({scan_out[6], tile_scan_link[6]}),

    .feed_rd_valid   (relay_rd_valid[2]),
    .feed_rd_last    (relay_rd_last[2]),
    .feed_rd_data    (relay_rd_data[2]),
    .feed_wr_valid   (relay_wr_valid[2]),
    .feed_wr_data    (relay_wr_data[2]),

    .pass_rd_i_valid (1'b0),
    .pass_rd_i_last  (1'b0),
    .pass_rd_i_data  (128'd0),
    .pass_rd_o_valid (),
    .pass_rd_o_last  (),
    .pass_rd_o_data  (),
    .pass_wr_i_valid (1'b0),
    .pass_wr_i_data  (64'd0),
    .pass_wr_o_valid (),
    .pass_wr_o_data  (),

    .sum_i_valid     (chain_valid[1][3]),
    .sum_i_g0        (chain_g0[1][3]),
    .sum_i_g1        (chain_g1[1][3]),
    .sum_i_g2        (chain_g2[1][3]),
    .sum_o_valid     (chain_valid[1][2]),
    .sum_o_g0        (chain_g0[1][2]),
    .sum_o_g1        (chain_g1[1][2]),
    .sum_o_g2        (chain_g2[1][2]),

    .cmd_i_valid     (hop_valid[1][1]),
    .cmd_i_kind      (hop_kind[1][1]),
    .cmd_i_chal      (hop_chal[1][1]),
    .cmd_o_valid     (hop_valid[1][2]),
    .cmd_o_kind      (hop_kind[1][2]),
    .cmd_o_chal      (hop_chal[1][2])
  );

  scu_tile u_tile_r1c3 (
    .core_clk        (core_clk),
    .rst_n           (core_rst_stage_n),
    .scan_en         (scan_en),
    .scan_in         ({tile_scan_link[7], scan_in[7]}),
    .scan_out        ({scan_out[7], tile_scan_link[7]}),

    .feed_rd_valid   (relay_rd_valid[3]),
    .feed_rd_last    (relay_rd_last[3]),
    .feed_rd_data    (relay_rd_data[3]),
    .feed_wr_valid   (relay_wr_valid[3]),
    .feed_wr_data    (relay_wr_data[3]),

    .pass_rd_i_valid (1'b0),
    .pass_rd_i_last  (1'b0),
    .pass_rd_i_data  (128'd0),
    .pass_rd_o_valid (),
    .pass_rd_o_last  (),
    .pass_rd_o_data  (),
    .pass_wr_i_valid (1'b0),
    .pass_wr_i_data  (64'd0),
    .pass_wr_o_valid (),
    .pass_wr_o_data  (),

    .sum_i_valid     (1'b1),
    .sum_i_g0        (31'd0),
    .sum_i_g1        (31'd0),
    .sum_i_g2        (31'd0),
    .sum_o_valid     (chain_valid[1][3]),
    .sum_o_g0        (chain_g0[1][3]),
    .sum_o_g1        (chain_g1[1][3]),
    .sum_o_g2        (chain_g2[1][3]),

    .cmd_i_valid     (hop_valid[1][2]),
    .cmd_i_kind      (hop_kind[1][2]),
    .cmd_i_chal      (hop_chal[1][2]),
    .cmd_o_valid     (hop_valid[1][3]),
    .cmd_o_kind      (hop_kind[1][3]),
    .cmd_o_chal      (hop_chal[1][3])
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~core_rst_stage_n;

  // Cycles from a tile's last beat in its lane register to its done flag, as
  // the lane schedules them
  localparam int DONE_ROUND1 = MONTMUL_LATENCY + 2;
  localparam int DONE_FOLD   = 2 * MONTMUL_LATENCY + 2;
  localparam int DONE_FINAL  = 2 * MONTMUL_LATENCY + 1;

  logic        tile_rd_valid [NUM_ROWS][NUM_COLS];
  logic        tile_rd_last  [NUM_ROWS][NUM_COLS];
  logic        tile_cmd_valid[NUM_ROWS][NUM_COLS];
  logic [1:0]  tile_cmd_kind [NUM_ROWS][NUM_COLS];

  for (genvar c = 0; c < NUM_COLS; c++) begin : g_check_nets
    assign tile_rd_valid[0][c] = lower_rd_valid[c];
    assign tile_rd_last[0][c]  = lower_rd_last[c];
    assign tile_rd_valid[1][c] = relay_rd_valid[c];
    assign tile_rd_last[1][c]  = relay_rd_last[c];

    for (genvar r = 0; r < NUM_ROWS; r++) begin : g_row
      if (c == 0) begin : g_west
        assign tile_cmd_valid[r][c] = broadcast_valid;
        assign tile_cmd_kind[r][c]  = broadcast_kind;
      end else begin : g_inner
        assign tile_cmd_valid[r][c] = hop_valid[r][c-1];
        assign tile_cmd_kind[r][c]  = hop_kind[r][c-1];
      end
    end
  end

  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_check_row
    logic       pass_open [NUM_COLS];
    logic       chain_armed;
    logic [5:0] chain_due;
    logic       chain_before;
    logic       chain_rise;
    logic       last_seen;
    logic [5:0] due_next;

    // A row's chain end turns valid one hop after each tile's done flag for
    // every column between it and column 0, so the latest tile sets the cycle.
    always_comb begin
      last_seen = 1'b0;
      due_next  = (chain_due != 6'd0) ? chain_due - 6'd1 : 6'd0;
      for (int c = 0; c < NUM_COLS; c++) begin
        logic [1:0] kind;
        int         due;
        kind = tile_cmd_valid[r][c] ? tile_cmd_kind[r][c] : hop_kind[r][c];
        due  = ((kind == PASS_FOLD) ? DONE_FOLD : (kind == PASS_FINAL) ? DONE_FINAL : DONE_ROUND1) + 1 + c;
        if (tile_rd_last[r][c]) begin
          last_seen = 1'b1;
          if (6'(due) > due_next)
            due_next = 6'(due);
        end
      end
    end

    assign chain_rise = chain_valid[r][0] & ~chain_before;

    always_ff @(posedge core_clk) begin
      if (!core_rst_stage_n) begin
        chain_armed  <= 1'b0;
        chain_due    <= '0;
        chain_before <= 1'b0;
      end else begin
        chain_armed  <= (chain_armed & (chain_due != 6'd0)) | last_seen;
        chain_due    <= due_next;
        chain_before <= chain_valid[r][0];
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst_stage_n && checks_armed) begin
        if (chain_armed && (chain_due == 6'd0))
          assert (chain_rise) else $error("scu: row %0d chain end not valid at the scheduled cycle", r);
        if (chain_rise)
          assert (chain_armed && (chain_due == 6'd0)) else $error("scu: row %0d chain end valid off schedule", r);
      end
    end

    // Every pass gives each tile its command, then its beats, then exactly
    // one last flag
    for (genvar c = 0; c < NUM_COLS; c++) begin : g_tile
      always_ff @(posedge core_clk) begin
        if (!core_rst_stage_n)
          pass_open[c] <= 1'b0;
        else
          pass_open[c] <= (pass_open[c] | tile_cmd_valid[r][c]) & ~tile_rd_last[r][c];
      end

      always_ff @(posedge core_clk) begin
        if (core_rst_stage_n && checks_armed) begin
          if (tile_cmd_valid[r][c])
            assert (!pass_open[c]) else $error("scu: tile r%0dc%0d got a command before the last beat of its pass", r, c);
          if (tile_rd_valid[r][c] || tile_rd_last[r][c])
            assert (pass_open[c] || tile_cmd_valid[r][c]) else $error("scu: tile r%0dc%0d got a beat outside its pass", r, c);
        end
      end
    end
  end

endmodule
