// ----------------------------------------------------------------------------
// scu_ahb.sv : AHB-Lite register slave on fabric_clk
// ----------------------------------------------------------------------------

module scu_ahb (
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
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
  output logic         start_toggle,
  output logic [3:0]   num_vars,
  output logic [255:0] seeds,
  input  logic         core_busy,
  input  logic         core_reset,
  input  logic         core_rst_n
);

  // --------------------------------------------------------------------------
  // Register map (word index haddr[5:2])
  // --------------------------------------------------------------------------

  localparam logic [3:0] INDEX_CONTROL    = 4'h0;
  localparam logic [3:0] INDEX_STATUS     = 4'h1;
  localparam logic [3:0] INDEX_IRQ_STATUS = 4'h2;
  localparam logic [3:0] INDEX_IRQ_ENABLE = 4'h3;
  localparam logic [3:0] INDEX_NUM_VARS   = 4'h4;

  localparam logic [2:0] SIZE_WORD        = 3'b010;
  localparam logic [3:0] NUM_VARS_RESET   = 4'd12;
  localparam logic [3:0] NUM_VARS_MAX     = 4'd12;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        data_write;
  logic        data_check;
  logic        data_refuse;
  logic        bus_ready;
  logic [3:0]  data_index;
  logic        instance_started;
  logic        busy_risen;
  logic        irq_done;
  logic        irq_enable;
  logic [31:0] seed [8];

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  logic check_fail;
  logic write_strobe;
  logic start_accept;
  logic done_clear;

  // A wait cycle is inserted only where the response depends on hwdata, so
  // that hresp can still come from a register.
  assign check_fail = (data_index == INDEX_NUM_VARS) ? (hwdata[3:0] == 4'd0) | (hwdata[3:0] > NUM_VARS_MAX) : hwdata[0];

  assign write_strobe = (data_write & ~data_refuse) | ((data_check | data_refuse) & ~check_fail);
  assign start_accept = write_strobe & (data_index == INDEX_CONTROL) & hwdata[0];
  assign done_clear   = write_strobe & (data_index == INDEX_IRQ_STATUS) & hwdata[0];

  // --------------------------------------------------------------------------
  // Instance tracking
  // --------------------------------------------------------------------------

  logic instance_end;
  logic started_next;
  logic risen_next;
  logic done_next;
  logic enable_next;
  logic busy_next;

  assign instance_end = instance_started & busy_risen & ~core_busy;

  always_comb begin
    started_next = instance_started;
    risen_next   = busy_risen | (instance_started & core_busy);
    if (core_reset | instance_end) begin
      started_next = 1'b0;
      risen_next   = 1'b0;
    end else if (start_accept) begin
      started_next = 1'b1;
      risen_next   = 1'b0;
    end
  end

  // A busy fall seen in the same cycle as the core reset copy is taken as an
  // end by reset, since the two levels cross on separate synchronizers.
  assign done_next   = (instance_end & ~core_reset) | (irq_done & ~done_clear);
  assign enable_next = (write_strobe & (data_index == INDEX_IRQ_ENABLE)) ? hwdata[0] : irq_enable;
  assign busy_next   = started_next | core_busy;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic [3:0]  address_index;
  logic        address_take;
  logic        is_seed;
  logic        is_config;
  logic        decoded;
  logic        address_error;
  logic        address_check;
  logic        core_reset_seen;
  logic        address_refuse;
  logic [3:0]  num_vars_next;
  logic [31:0] seed_next;
  logic [31:0] read_value;

  assign address_index = haddr[5:2];
  assign address_take  = hsel & hready & htrans[1];
  assign is_seed       = address_index[3];
  assign is_config     = (address_index == INDEX_NUM_VARS) | is_seed;
  assign decoded       = (haddr[11:6] == 6'd0) & ((address_index <= INDEX_NUM_VARS) | is_seed);

  assign address_error = (hsize != SIZE_WORD) | (haddr[1:0] != 2'd0) | ~decoded | (hwrite & is_config & busy_next);

  assign address_check = hwrite & ~address_error & ((address_index == INDEX_NUM_VARS) | ((address_index == INDEX_CONTROL) & (busy_next | core_reset)));

  // Core reset at once
  // core_rst_n is taken unsynchronized, so that a START sampled after its fall
  // is refused. It reaches two registers: data_refuse, which alone decides the
  // refusal and turns the data phase into the wait state of a checked write,
  // so a late arrival gives either a whole OKAY or a whole refusal, and the
  // read data of STATUS.CORE_RESET (hrdata[1]), which may then take either
  // value.
  assign core_reset_seen = core_reset | ~core_rst_n;
  assign address_refuse  = hwrite & ~address_error & ~address_check & (address_index == INDEX_CONTROL) & ~core_rst_n;

  // Reads return the values as they stand after this edge, so a read right
  // behind a write sees the new value.
  assign num_vars_next = (write_strobe & (data_index == INDEX_NUM_VARS)) ? hwdata[3:0] : num_vars;
  assign seed_next     = (write_strobe & data_index[3] & (data_index[2:0] == address_index[2:0])) ? hwdata : seed[address_index[2:0]];

  always_comb begin
    read_value = 32'd0;
    if (is_seed) begin
      read_value = seed_next;
    end else begin
      case (address_index)
        INDEX_STATUS:     read_value[1:0] = {core_reset_seen, busy_next};
        INDEX_IRQ_STATUS: read_value[0]   = done_next;
        INDEX_IRQ_ENABLE: read_value[0]   = enable_next;
        INDEX_NUM_VARS:   read_value[3:0] = num_vars_next;
        default:          read_value      = 32'd0;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Bus state
  // --------------------------------------------------------------------------

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      bus_ready   <= 1'b1;
      hresp       <= 1'b0;
      data_write  <= 1'b0;
      data_check  <= 1'b0;
      data_refuse <= 1'b0;
    end else if (data_check | data_refuse) begin
      bus_ready   <= ~check_fail;
      hresp       <= check_fail;
      data_write  <= 1'b0;
      data_check  <= 1'b0;
      data_refuse <= 1'b0;
    end else if (!bus_ready) begin
      bus_ready   <= 1'b1;
    end else begin
      bus_ready   <= ~(address_take & (address_error | address_check));
      hresp       <= address_take & address_error;
      data_write  <= address_take & hwrite & ~address_error & ~address_check;
      data_check  <= address_take & address_check;
      data_refuse <= address_take & address_refuse;
    end
  end

  assign hreadyout = bus_ready & ~data_refuse;

  always_ff @(posedge fabric_clk) begin
    if (bus_ready & address_take) begin
      data_index <= address_index;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (bus_ready & address_take & ~hwrite) begin
      hrdata <= read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Control and interrupt
  // --------------------------------------------------------------------------

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      instance_started <= 1'b0;
      busy_risen       <= 1'b0;
      start_toggle     <= 1'b0;
      irq_done         <= 1'b0;
      irq_enable       <= 1'b0;
      irq              <= 1'b0;
    end else begin
      instance_started <= started_next;
      busy_risen       <= risen_next;
      start_toggle     <= start_toggle ^ start_accept;
      irq_done         <= done_next;
      irq_enable       <= enable_next;
      irq              <= done_next & enable_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instance configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      num_vars <= NUM_VARS_RESET;
    end else if (write_strobe & (data_index == INDEX_NUM_VARS)) begin
      num_vars <= hwdata[3:0];
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_seed
    always_ff @(posedge fabric_clk) begin
      if (!fabric_rst_n) begin
        seed[word] <= 32'd0;
      end else if (write_strobe & (data_index == 4'(8 + word))) begin
        seed[word] <= hwdata;
      end
    end

    assign seeds[32*word +: 32] = seed[word];
  end

endmodule
