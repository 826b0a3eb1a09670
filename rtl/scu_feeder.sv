// ----------------------------------------------------------------------------
// scu_feeder.sv : column SRAM pair, addresses and tile bus steering
// ----------------------------------------------------------------------------

module scu_feeder
  import scu_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   pass_kind,
  input  logic         low_set,
  input  logic         high_set,
  input  logic         write_set,
  input  logic [7:0]   high_offset,
  input  logic [7:0]   group_count,
  input  logic [2:0]   small_half,
  input  logic [10:0]  split,
  output logic         write_idle,

  input  logic         beat_valid,
  input  logic         beat_upper,
  input  logic         beat_last_lower,
  input  logic         beat_last_upper,
  input  logic         beat_slot_enable,
  input  logic [127:0] beat_data,

  output logic         tail_out_valid,
  output logic [127:0] tail_out_data,
  input  logic [127:0] tail_in_data,

  output logic         lower_rd_valid,
  output logic         lower_rd_last,
  output logic         upper_rd_valid,
  output logic         upper_rd_last,
  output logic [127:0] rd_data,
  input  logic         lower_wr_valid,
  input  logic [63:0]  lower_wr_data,
  input  logic         upper_wr_valid,
  input  logic [63:0]  upper_wr_data
);

  // A write reaches the SRAM pins 9 + LANE_FOLD_WR_LATENCY cycles after the
  // read of its group's low word, plus this stage. The sum must be odd so
  // that pass 2's in-place writes fall between the set-0 reads.
  localparam int WRITE_PAD = (LANE_FOLD_WR_LATENCY % 2 == 1) ? 1 : 0;

  localparam logic [1:0] COLUMN_BITS = 2'(COLUMN);

  logic kind_round1;
  logic kind_fold;
  logic kind_final;

  assign kind_round1 = (pass_kind == PASS_ROUND1);
  assign kind_fold   = (pass_kind == PASS_FOLD);
  assign kind_final  = (pass_kind == PASS_FINAL);

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Work of this column
  // --------------------------------------------------------------------------

  // small_half is one-hot for P' = 4, 2 and 1, and zero for P' >= 8
  logic       wide;
  logic       lower_busy;
  logic [7:0] lower_groups;
  logic [7:0] upper_groups;
  logic       tail_dest;
  logic       tail_source;
  logic [1:0] tail_slot;

  assign wide       = (small_half == 3'b000);
  assign lower_busy = small_half[2] | (small_half[1] & (COLUMN < 2)) | (small_half[0] & (COLUMN == 0));

  always_comb begin
    lower_groups = 8'd0;
    upper_groups = 8'd0;
    if (kind_final) begin
      lower_groups = (COLUMN == 0) ? 8'd1 : 8'd0;
    end else if (kind_fold) begin
      lower_groups = wide ? group_count : 8'(lower_busy);
      upper_groups = wide ? group_count : 8'd0;
    end
  end

  // A tail source reads in slot 2 - P' of its own schedule, which is the
  // cycle of its destination's low-word read, since columns start one cycle
  // apart. The tail register then makes up for the high-word slot.
  assign tail_dest   = kind_fold & ((small_half[1] & (COLUMN < 2)) | (small_half[0] & (COLUMN == 0)));
  assign tail_source = kind_fold & ((small_half[1] & (COLUMN >= 2)) | (small_half[0] & (COLUMN == 1)));
  assign tail_slot   = small_half[1] ? 2'd0 : 2'd1;

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------

  // Slots 0 and 1 read the upper tile's words j and j+P', slots 2 and 3 the
  // lower tile's, so each tile takes one group every 4 cycles.
  logic       running;
  logic [1:0] slot;
  logic       first_period;
  logic [7:0] lower_left;
  logic [7:0] upper_left;
  logic [6:0] lower_index;
  logic [6:0] upper_index;

  logic upper_low;
  logic upper_high;
  logic upper_lone;
  logic lower_low;
  logic lower_high;
  logic lower_lone;
  logic tail_send;
  logic lower_step;

  assign upper_low  = running & (slot == 2'd0) & (upper_left != 8'd0);
  assign upper_high = running & (slot == 2'd1) & (upper_left != 8'd0);
  assign upper_lone = running & (slot == 2'd1) & first_period & (upper_groups == 8'd0);
  assign lower_low  = running & (slot == 2'd2) & (lower_left != 8'd0);
  assign lower_high = running & (slot == 2'd3) & (lower_left != 8'd0) & kind_fold;
  assign lower_lone = running & (slot == 2'd3) & first_period & (lower_groups == 8'd0);
  assign tail_send  = running & (slot == tail_slot) & first_period & tail_source;
  assign lower_step = kind_final ? lower_low : lower_high;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      slot         <= '0;
      first_period <= 1'b0;
      lower_left   <= '0;
      upper_left   <= '0;
      lower_index  <= '0;
      upper_index  <= '0;
    end else if (start) begin
      running      <= ~kind_round1;
      slot         <= '0;
      first_period <= 1'b1;
      lower_left   <= lower_groups;
      upper_left   <= upper_groups;
      lower_index  <= '0;
      upper_index  <= '0;
    end else if (running) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        first_period <= 1'b0;
        if ((upper_left == 8'd0) && ((lower_left == 8'd0) || ((lower_left == 8'd1) && lower_step)))
          running <= 1'b0;
      end
      if (upper_high) begin
        upper_left  <= upper_left - 8'd1;
        upper_index <= upper_index + 7'd1;
      end
      if (lower_step) begin
        lower_left  <= lower_left - 8'd1;
        lower_index <= lower_index + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read request
  // --------------------------------------------------------------------------

  logic       read_request;
  logic       read_set;
  logic [7:0] read_address;

  assign read_request = upper_low | upper_high | lower_low | (lower_high & ~tail_dest) | tail_send;
  assign read_set     = (upper_high | lower_high | tail_send) ? high_set : low_set;

  always_comb begin
    if (upper_low)
      read_address = {upper_index, 1'b1};
    else if (upper_high)
      read_address = {upper_index, 1'b1} + high_offset;
    else if (lower_low)
      read_address = {lower_index, 1'b0};
    else if (lower_high)
      read_address = {lower_index, 1'b0} + high_offset;
    else
      read_address = 8'd0;
  end

  // --------------------------------------------------------------------------
  // Beat tags
  // --------------------------------------------------------------------------

  // A tag follows each read through the SRAM access, the SRAM output and the
  // read register, and steers the beat into the tile bus registers.
  typedef struct packed {
    logic valid;
    logic upper;
    logic data;
    logic last;
    logic read;
    logic set;
    logic tail_in;
    logic tail_out;
  } tag_t;

  tag_t tag_issue;
  tag_t tag_access;
  tag_t tag_output;
  tag_t tag_register;

  always_comb begin
    tag_issue.valid    = upper_low | upper_high | upper_lone | lower_low | lower_high | lower_lone | tail_send;
    tag_issue.upper    = upper_low | upper_high | upper_lone;
    tag_issue.data     = upper_low | upper_high | lower_low | lower_high;
    tag_issue.last     = (upper_high & (upper_left == 8'd1)) | upper_lone
                       | (lower_low & kind_final) | (lower_high & (lower_left == 8'd1)) | lower_lone;
    tag_issue.read     = read_request;
    tag_issue.set      = read_set;
    tag_issue.tail_in  = lower_high & tail_dest;
    tag_issue.tail_out = tail_send;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_access   <= '0;
      tag_output   <= '0;
      tag_register <= '0;
    end else begin
      tag_access   <= tag_issue;
      tag_output   <= tag_access;
      tag_register <= tag_output;
    end
  end

  // ==========================================================================
  // Write path
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Lower tile delay
  // --------------------------------------------------------------------------

  // The upper tile's beats come back two cycles later through the
  // feedthrough. Holding the lower tile's beats back by the same two cycles
  // puts every write at a fixed offset from its read or its din beat, so
  // writes never meet on one SRAM, whatever the gaps in the stream.
  logic [1:0]  delay_valid;
  logic [63:0] delay_first;
  logic [63:0] delay_second;
  logic        first_clk;
  logic        second_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[0], lower_wr_valid};
  end

  scu_clock_gate u_first_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (lower_wr_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  // Bits 31 and 63 are tied low in the tile, since every field is below p.
  // They are not taken from its port, which has no timing arc for them.
  always_ff @(posedge first_clk) begin
    delay_first <= {1'b0, lower_wr_data[62:32], 1'b0, lower_wr_data[30:0]};
  end

  scu_clock_gate u_second_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (delay_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    delay_second <= delay_first;
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  // Source 0 is the lower tile, source 1 the upper tile. A word is its low
  // beat {dA, A} followed by its high beat {dB, B}.
  logic        source_valid [2];
  logic [63:0] source_data  [2];
  logic        high_due     [2];
  logic [63:0] low_half     [2];
  logic [7:0]  write_count  [2];
  logic        complete     [2];
  logic        write_set_of [2];
  logic [7:0]  write_addr_of[2];

  assign source_valid[0] = delay_valid[1];
  assign source_data[0]  = delay_second;
  assign source_valid[1] = upper_wr_valid;
  assign source_data[1]  = upper_wr_data;

  for (genvar s = 0; s < 2; s++) begin : g_source
    logic        due;
    logic [7:0]  count;
    logic [63:0] low;
    logic        low_clk;
    logic [8:0]  beat_index;
    logic [10:0] pair_index;
    logic [10:0] split_offset;
    logic        upper_half;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        due   <= 1'b0;
        count <= '0;
      end else begin
        if (source_valid[s])
          due <= ~due;
        if (start)
          count <= '0;
        else if (source_valid[s] && due)
          count <= count + 8'd1;
      end
    end

    scu_clock_gate u_low_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (source_valid[s] & ~due),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= source_data[s];
    end

    assign high_due[s]    = due;
    assign write_count[s] = count;
    assign low_half[s]    = low;
    assign complete[s]    = source_valid[s] & due;

    // Round 1: the tile's n-th word is pair j = 4b + COLUMN of din beat
    // b = 2n + row. Table 1 keeps j below split in set 0 at address b and the
    // rest in set 1 at address (j - split) >> 2.
    assign beat_index   = {count, 1'(s)};
    assign pair_index   = {beat_index, COLUMN_BITS};
    assign split_offset = pair_index - split;
    assign upper_half   = (pair_index >= split);

    always_comb begin
      if (kind_round1) begin
        write_set_of[s]  = upper_half;
        write_addr_of[s] = upper_half ? split_offset[9:2] : beat_index[7:0];
      end else begin
        write_set_of[s]  = write_set;
        write_addr_of[s] = {count[6:0], 1'(s)};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write request
  // --------------------------------------------------------------------------

  logic         write_request;
  logic         write_request_set;
  logic [7:0]   write_request_addr;
  logic [127:0] write_request_data;

  logic         write_go;
  logic         write_go_set;
  logic [7:0]   write_go_addr;
  logic [127:0] write_go_data;

  assign write_request      = complete[0] | complete[1];
  assign write_request_set  = complete[1] ? write_set_of[1]  : write_set_of[0];
  assign write_request_addr = complete[1] ? write_addr_of[1] : write_addr_of[0];
  assign write_request_data = complete[1] ? {source_data[1], low_half[1]} : {source_data[0], low_half[0]};

  if (WRITE_PAD == 1) begin : g_pad
    logic pad_clk;

    always_ff @(posedge core_clk) begin
      if (!rst_n)
        write_go <= 1'b0;
      else
        write_go <= write_request;
    end

    scu_clock_gate u_pad_gate (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .enable    (write_request),
      .scan_en   (scan_en),
      .gated_clk (pad_clk)
    );

    always_ff @(posedge pad_clk) begin
      write_go_set  <= write_request_set;
      write_go_addr <= write_request_addr;
      write_go_data <= write_request_data;
    end
  end else begin : g_no_pad
    assign write_go      = write_request;
    assign write_go_set  = write_request_set;
    assign write_go_addr = write_request_addr;
    assign write_go_data = write_request_data;
  end

  assign write_idle = ~lower_wr_valid & ~upper_wr_valid & ~(|delay_valid)
                    & ~high_due[0] & ~high_due[1] & ~write_go;

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic         sram_enable [2];
  logic         sram_write  [2];
  logic [7:0]   sram_addr   [2];
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata  [2];
  logic         wdata_clk;

  // Checks judge nothing before the first reset, which clears a random start
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk)
    checks_armed <= checks_armed | ~rst_n;

  for (genvar m = 0; m < 2; m++) begin : g_pins
    logic read_here;
    logic write_here;

    assign read_here  = read_request & (read_set == 1'(m));
    assign write_here = write_go & (write_go_set == 1'(m));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        sram_enable[m] <= 1'b0;
        sram_write[m]  <= 1'b0;
      end else begin
        sram_enable[m] <= read_here | write_here;
        sram_write[m]  <= write_here;
      end
    end

    always_ff @(posedge core_clk) begin
      if (read_here || write_here)
        sram_addr[m] <= write_here ? write_go_addr : read_address;
    end

    always_ff @(posedge core_clk) begin
      if (rst_n && checks_armed)
        assert (!(read_here && write_here)) else $error("scu_feeder %0d: read and write meet on SRAM S%0d", COLUMN, m);
    end
  end

  scu_clock_gate u_wdata_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (write_go),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= write_go_data;
  end

  scu_sram u_sram_s0 (
    .clk   (core_clk),
    .enable(sram_enable[0]),
    .write (sram_write[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  scu_sram u_sram_s1 (
    .clk   (core_clk),
    .enable(sram_enable[1]),
    .write (sram_write[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // The macro's clock-to-output leaves little of the cycle, so read data is
  // registered beside the SRAMs before it travels to the tiles.
  logic [127:0] read_word;
  logic         read_clk;

  scu_clock_gate u_read_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (tag_output.read),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= tag_output.set ? sram_rdata[1] : sram_rdata[0];
  end

  assign tail_out_valid = tag_register.tail_out;
  assign tail_out_data  = read_word;

  // ==========================================================================
  // Tile buses
  // ==========================================================================

  // Both tiles of the column take their beats from one data register, since
  // the slots never give them a beat in the same cycle.
  logic lower_round1;
  logic upper_round1;
  logic lower_load;
  logic upper_load;
  logic data_clk;

  assign lower_round1 = beat_valid & ~beat_upper & beat_slot_enable;
  assign upper_round1 = beat_valid & beat_upper & beat_slot_enable;
  assign lower_load   = lower_round1 | (tag_register.data & ~tag_register.upper);
  assign upper_load   = upper_round1 | (tag_register.data & tag_register.upper);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lower_rd_valid <= 1'b0;
      lower_rd_last  <= 1'b0;
      upper_rd_valid <= 1'b0;
      upper_rd_last  <= 1'b0;
    end else begin
      lower_rd_valid <= lower_load;
      lower_rd_last  <= (beat_valid & beat_last_lower) | (tag_register.last & ~tag_register.upper);
      upper_rd_valid <= upper_load;
      upper_rd_last  <= (beat_valid & beat_last_upper) | (tag_register.last & tag_register.upper);
    end
  end

  scu_clock_gate u_data_gate (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .enable    (lower_load | upper_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (beat_valid)
      rd_data <= beat_data;
    else if (tag_register.tail_in)
      rd_data <= tail_in_data;
    else
      rd_data <= read_word;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (rst_n && checks_armed) begin
      if (sram_write[0] || sram_write[1])
        assert ((sram_wdata[31:0] < MODULUS) && (sram_wdata[63:32] < MODULUS)
             && (sram_wdata[95:64] < MODULUS) && (sram_wdata[127:96] < MODULUS))
          else $error("scu_feeder %0d: SRAM write word %h has a field not below p", COLUMN, sram_wdata);
      assert (!(lower_load && upper_load)) else $error("scu_feeder %0d: both tiles take a beat in one cycle", COLUMN);
      assert (!(complete[0] && complete[1])) else $error("scu_feeder %0d: two write words complete in one cycle", COLUMN);
      assert (!(beat_valid && tag_register.valid)) else $error("scu_feeder %0d: din beat meets an SRAM beat", COLUMN);
      if (start)
        assert (write_idle) else $error("scu_feeder %0d: pass started with writes in flight", COLUMN);
      if (lower_round1)
        assert (!lower_rd_valid) else $error("scu_feeder %0d: round-1 pairs to the lower tile less than 2 cycles apart", COLUMN);
      if (upper_round1)
        assert (!upper_rd_valid) else $error("scu_feeder %0d: round-1 pairs to the upper tile less than 2 cycles apart", COLUMN);
    end
  end

endmodule
